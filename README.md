# DITSO-RGBIR

DITSO-RGBIR is the RGB-IR separation and Bayer remosaic block of a day-night camera companion chip. It takes the
12-bit raw stream of a sensor with a 4x4 RGB-IR mosaic, estimates the IR content at every pixel, removes the IR
crosstalk from the colour samples with a slope fitted over a 5 x 5 window, and remosaics the result to Bayer. It gives
one Bayer pixel and its IR estimate per cycle at 148.5 MHz, with an APB4 register file on a 50 MHz clock and a BIST
port to its six 256x64 SRAM line buffers. It is hardened flat in IHP SG13G2 on an L-shaped outline, as `ditso_rgbir`.

![Routed design](runs/layout.png)

The picture shows the routed design of run S4, drawn from its GDS: the six SRAMs in the upper-left corner with their
pin channels, the window and regression arrays at the inner corner of the L, the divider's slices below the column,
and the notch left for the D-PHY receiver. The strip under the column holds no logic, only the wires to the output
pins on the left edge and the APB pins on the bottom edge.

**The design is not signed off.** Run S4, `make signoff` from a clean clone with an empty build folder, ends
SIGNOFF FAIL with one open check, `electrical`: four slew misses, on two SRAM inputs of `g_buffer[3]` (0.776 and
0.654 ns against 0.595 ns) and on one net of an `sg13g2_a221oi_1` (2.57 ns against 2.507 ns), which stand in
`signoff/pending` with their cause. Setup (+0.043 ns) and hold (+0.060 ns) pass in both modes at every corner, and
so do routing, DRC (every table of the deck, NWell included), LVS, IR drop, antennas, clocks, every functional check
and the own scripts but one: the slice check finds one register on its site and of its size that the last
electrical round left placed instead of fixed. Its `slack` and `routing` checks failed only because their pending rows, left from run S3, no longer
matched any miss; the rows are removed. The timing models of the hand-off miss the project's 20 ps check against flat
timing. Release 1.0 (tag `v1.0`, commit c6f6cbd) hands off the views of S4.

## Targets and results

Figures from run S4 (`runs/signoff.csv`) and the runs in the table of runs (`runs/`), on the commits they name.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Function | bit-exact Bayer and IR against the model | 12 of 12 testbench runs pass | S4 (bench) |
| Throughput | one pixel per cycle, no stall | 0 stall cycles in every run | S4 (bench) |
| Workload, 1280 x 24 at 1,650 cycles a line | under 50,000 cycles | 44,213 cycles | S4 (bench) |
| Latency | 3 line times + 56 = 5,006 cycles | 4,983 cycles (D = 33) | S4 (bench) |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | S4 (coverage) |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | S4 (mutants) |
| Gate-level simulation | testbench passes on the netlists | 24 of 24 on the synthesized and the final netlist | S4 (gatesim) |
| Equivalence and RTL | final netlist equal to synthesis and RTL | pass | S4 (equiv, rtl) |
| Crossings | every crossing has its scheme | pass | S4 (crossings) |
| Size | about 31,000 cells, ceiling 62,000 | 35,143 logic cells, 7,288 flip-flops | S4 |
| Core clock at slow, 5% OCV, 200 ps | 148.5 MHz, setup slack >= 0 | +0.043 ns | S4 (slack) |
| Hold at fast | slack >= 0 | +0.060 ns | S4 (slack) |
| Clocks | built tree, clock-pin slew, port registers near the mean | pass; port registers of clk within 0.41 ns of the mean at slow (limit 0.5 ns); clk spread 0.63 ns at slow on the routed layout, 0.15 ns for the middle 90% | S4 (clocks) |
| SRAM clock advance | 0.3 to 1.25 ns at slow | 0.86 ns at slow (0.84, 0.85 and 0.88 by pair), 0.40 ns at fast, on the routed layout | S4, clock report |
| Slew, capacitance, fanout | Liberty's limits | **4 slew misses**: `A_DIN[36]` and `A_ADDR[2]` of `g_buffer[3]` (0.776 and 0.654 ns against 0.595 ns), the net of `_68156_` (2.57 ns against 2.507 ns); no capacitance or fanout miss | S4 (electrical) |
| Output loads | as the specification derives them | 90 fF pixel output, 70 fF APB and scan, 50 fF BIST | S4 (slack) |
| Outline | L, bounding box 1.3:1, notch 40% x 45% | 2005.44 x 1542.66 um, notch 40.0% x 45.1% | frozen outline |
| Utilization | 53% at the start | 52.9% entering placement, 55.7% placed | S4 |
| Pin edges and output order | as the specification places them | all pass (29 of 29) | check_floorplan on S4 |
| Layers | Metal1 to Metal5 for signals, TopMetal1 grid, no TopMetal2 | pass | S4 (routing, grid) |
| Scan | full scan, 8 chains, no chain mixing clocks | 1,005 and 6 x 1,006 on clk, 247 on pclk; shift simulation passes on the final netlist (9 of 9) | scan_shift on S4 |
| Routing | no overflow, no DRC marker | 0 overflow, no marker | S4 (routing) |
| Antennas | no violation | pass | S4 (antenna) |
| Static IR drop | 3% per rail | 0.21% on VDD, 0.23% on VSS | S4 (ir) |
| Power | at the workload | 107.7 mW | S4 (power) |
| DRC and LVS | clean | pass, no marker in any table of the deck | S4 (drc, lvs) |
| Slice check | every scripted register on its site, of its size and fixed | **3,021 of 3,022**: `capture[10]` of `g_buffer[2]` on its site and of its size, but left placed, not fixed | check_slices on S4 |
| Sign-off | SIGNOFF PASS in both modes at every corner | **SIGNOFF FAIL**: electrical open | S4 |
| Hand-off views | GDS, LEF, netlist, SDC, Liberty at three corners | `make views` built all twelve; the LEF and SDC checks pass; **the timing models are up to 0.23 ns off flat timing** (1.9 ns on the resets) | S4 |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description (ports, registers, output pin order), implementation guide, verification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | integer Python reference model and the generator of `tests/cases/` |
| `constraints/` | the SDC, with the mode (`func` or `shift`) taken from `SIGNOFF_MODE` |
| `flow/` | synthesis, scan, floorplan, grid, placement, clock tree, routing and GDS stages under make |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | table of runs, run records, layout picture |

## Tools

The flow needs the machine's Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the
IHP SG13G2 kit under `$PDK_ROOT`. Sign-off is the installed `signoff` command, which the project needs and does not
contain: only its SIGNOFF PASS counts as signed off.

## Test command

```sh
make ci
```

`make ci` (which `.ci/run` calls) runs the model's self-check, the testbench, coverage and mutants through
`signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through detailed
placement, the floorplan check, `signoff run --early` on the placed database and the scan-shift simulation, and ends
with `N passed, M failed`. It took 11 minutes on 8 threads in a clean clone with an empty HOME.

`make route` continues to the routed database and `make gds` to the GDS. `make signoff` rebuilds everything from a
clean checkout and runs `signoff` and the project's own checks.

## Status

The RTL is frozen at commit 74be810, and with it the outline: a die bounding box of 2005.44 x 1542.66 um with the
notch at x >= 1203.36 um and y >= 847.14 um, a core inset of 13.44 um and 2,535,849 um2 of die area. Later changes go
in as ECOs on the frozen design.

Run S4 is the run of record: `make signoff` in a clean clone of commit 74c159e with an empty build folder, whose
eco, electrical and finish stages ran on the scripts of commit c6f6cbd, brought in before those stages began. The run
record Fourth pass: capture size, back band, pin-edge strip and clock skew gives its history and that of run S3 before
it. S4's verdict is SIGNOFF FAIL with one open item, `electrical`: four slew misses on `A_DIN[36]` and `A_ADDR[2]` of
`g_buffer[3]` and on the net of `_68156_`. Every other check of `signoff` passes, setup at +0.043 ns and hold at
+0.060 ns among them, and so do the project's scan-shift simulation (all eight chains), four-state reset simulation,
floorplan check, NWell check on the final GDS and clock report. The slice check passes on 3,021 of 3,022 registers;
the one left is on its site and of its size but was set placed by the diode rounds of the last electrical round, and
the repair stages now fix the scripted registers again after their diode rounds too (not yet run in full).

`signoff run signoff/ditso_rgbir.toml --release` on S4's build ended SIGNOFF FAIL with 29 checks passed and
`electrical` failed. Release 1.0 is tag `v1.0` on commit c6f6cbd, the scripts on which every stage of S4 ran, so that
`make signoff` of that commit rebuilds S4's database; its views are those of S4 (integration notes, section
Release). Later commits add the records of S4 and the fix of the slice check's one miss, which has not run in full.

Run S3 (`make signoff` from a clean clone of 71c65b3) ended with setup slack (-0.086 ns) and one router marker open
and no slew miss. S4 added the Metal4 strip along the SRAM pin edges and the clock skew in the electrical rounds,
which closed both, but its rounds' reroutes left the four slews.

The flow's timing reads the kit's newer Liberty files and sign-off the flow platform's copies, which makes the flow
0.14 to 0.26 ns more pessimistic on the worst paths; the implementation guide (Flow timing against sign-off) gives
the comparison.

`make signoff` rebuilds everything from a clean checkout, runs `signoff` and the project's own checks and builds the
hand-off views. `make check-models`, `make check-abstract` and `make check-sdc` check the views. The integration
notes (doc/integration.rst) describe the block for the chip and its release.
