# DITSO-RGBIR

DITSO-RGBIR is the RGB-IR separation and Bayer remosaic block of a day-night camera companion chip. It takes the
12-bit raw stream of a sensor with a 4x4 RGB-IR mosaic, estimates the IR content at every pixel, removes the IR
crosstalk from the colour samples with a slope fitted over a 5 x 5 window, and remosaics the result to Bayer. It gives
one Bayer pixel and its IR estimate per cycle at 148.5 MHz, with an APB4 register file on a 50 MHz clock and a BIST
port to its six 256x64 SRAM line buffers. It is hardened flat in IHP SG13G2 on an L-shaped outline, as `ditso_rgbir`.

![Routed design](runs/layout.png)

The picture shows the routed design of run R3, drawn from its GDS: the six SRAMs in the upper-left corner with their
pin channels, the window and regression arrays at the inner corner of the L, the divider's slices below the column,
and the notch left for the D-PHY receiver. The strip under the column holds no logic, only the wires to the output
pins on the left edge and the APB pins on the bottom edge.

**The design is not signed off.** Run S2, `make signoff` on the routed design R3 of commit 5e70458, ends SIGNOFF FAIL
on three checks, which stand in `signoff/pending` with their causes: setup slack at the slow corner (-0.198 ns on one
SRAM input), slew and capacitance (5 and 5 misses on two SRAMs' channel wires), and one router marker. The project's
slice check fails on 7 registers that are on their sites but no longer marked fixed. DRC, LVS, hold, IR drop,
antennas, clocks and every functional check pass.

## Targets and results

Figures from run S2 (`runs/signoff.csv`) and the runs in the table of runs (`runs/`), on the commits they name.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Function | bit-exact Bayer and IR against the model | 12 of 12 testbench runs pass | S2 (bench) |
| Throughput | one pixel per cycle, no stall | 0 stall cycles in every run | S2 (bench) |
| Workload, 1280 x 24 at 1,650 cycles a line | under 50,000 cycles | 44,213 cycles | S2 (bench) |
| Latency | 3 line times + 56 = 5,006 cycles | 4,983 cycles (D = 33) | S2 (bench) |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | S2 (coverage) |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | S2 (mutants) |
| Gate-level simulation | testbench passes on the netlists | 24 of 24 on the synthesized and the final netlist | S2 (gatesim) |
| Equivalence and RTL | final netlist equal to synthesis and RTL | pass | S2 (equiv, rtl) |
| Crossings | every crossing has its scheme | pass | S2 (crossings) |
| Size | about 31,000 cells, ceiling 62,000 | 35,143 logic cells, 7,288 flip-flops | P5 |
| Core clock at slow, 5% OCV, 200 ps | 148.5 MHz, setup slack >= 0 | **-0.198 ns** (one path, `A_DIN[2]` of `g_buffer[3]`) | S2 (slack) |
| Hold at fast | slack >= 0 | +0.053 ns | S2 (slack) |
| Clocks | built tree, clock-pin slew, port registers near the mean | pass; clk spread 0.57 ns at slow on the routed layout, 0.20 ns for the middle 90% | S2 (clocks), R3 |
| SRAM clock advance | 0.3 to 1.25 ns at slow | 0.70, 0.69 and 0.90 ns by pair on the routed layout | R3 |
| Slew, capacitance, fanout | Liberty's limits | **5 slew and 5 capacitance misses** | S2 (electrical) |
| Output loads | as the specification derives them | 90 fF pixel output, 70 fF APB and scan, 50 fF BIST | S2 (slack) |
| Outline | L, bounding box 1.3:1, notch 40% x 45% | 2005.44 x 1542.66 um, notch 40.0% x 45.1% | frozen outline |
| Utilization | 53% at the start | 52.9% entering placement, 55.8% placed | P5 |
| Pin edges and output order | as the specification places them | all pass | check_floorplan on S2 |
| Layers | Metal1 to Metal5 for signals, TopMetal1 grid, no TopMetal2 | pass | S2 (routing, grid) |
| Scan | full scan, 8 chains, no chain mixing clocks | 1,005 and 6 x 1,006 on clk, 247 on pclk; shift simulation passes on the final netlist | scan_shift on S2 |
| Routing | no overflow, no DRC marker | 0 overflow; **1 router marker** | G3, S2 (routing) |
| Antennas | no violation | pass | S2 (antenna) |
| Static IR drop | 3% per rail | 0.27% on VDD, 0.25% on VSS | S2 (ir) |
| Power | at the workload | 108.0 mW | S2 (power) |
| DRC and LVS | clean | pass (the deck's NWell table reports 258 NW.b1 markers inside the lowest SRAM, which sign-off does not count) | S2 (drc, lvs) |
| Slice check | every scripted register on its site and fixed | **7 of 3,022 not fixed** | check_slices on S2 |
| Sign-off | SIGNOFF PASS in both modes at every corner | **SIGNOFF FAIL**: slack, electrical, routing | S2 |
| Hand-off views | GDS, LEF, netlist, SDC, Liberty at three corners | `make views` built all twelve (LEF, two netlists, Liberty and SPEF at slow, typical and fast, standalone SDC for both modes, GDS); the LEF and SDC checks pass, the timing models are up to 0.23 ns off flat timing (record Hand-off views of S2) | S2 |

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

Run S2 is `make signoff` in a clean clone with an empty build folder, started at commit 2d23b70 and carried on at
commit 5e70458 after fixes to the repair stages on the routed wires; the stages up to detailed routing were not
changed by those fixes and were not run again. The run record Third pass: NWell halo, long channel wires and
electrical rounds gives its history. Its sign-off verdict is SIGNOFF FAIL, on:

- setup slack, -0.198 ns at the slow corner on `A_DIN[2]` of `g_buffer[3]`, through two weak repeaters that the
  electrical rounds added without a timing repair;
- slew and capacitance, 5 SRAM inputs of `g_buffer[3]` and 5 capture registers of `g_buffer[2]`, whose repeaters
  were legalized beside the SRAM instead of in the channel;
- routing, one Metal4 spacing marker where a capture register's net climbs to Metal5 at an SRAM edge.

The slice check fails on 7 registers that are on their sites but no longer fixed. DRC (now clean of NW.b1), LVS,
hold, antennas, the power grid, IR drop, clocks and every functional and formal check pass. `signoff/pending` lists
each open item with its cause and next step. The flow's timing reads the kit's newer Liberty files and sign-off the
flow platform's copies, which makes the flow 0.14 ns more pessimistic on the worst path; the implementation guide
(Flow timing against sign-off) gives the comparison.

`make signoff` rebuilds everything from a clean checkout, runs `signoff` and the project's own checks and builds the
hand-off views. The own checks are the scan-shift simulation, the four-state reset simulation, the floorplan check
(utilization, pin sides and order, macro orientation), the slice check, the NWell clearance check on the final GDS
and the clock report with the SRAM clock offset. `make check-models`, `make check-abstract` and `make check-sdc` check
the views. The integration notes (doc/integration.rst) describe the block for the chip, and no release has been made.
