# DITSO-RGBIR

DITSO-RGBIR is the RGB-IR separation and Bayer remosaic block of a day-night camera companion chip. It takes the
12-bit raw stream of a sensor with a 4x4 RGB-IR mosaic, estimates the IR content at every pixel, removes the IR
crosstalk from the colour samples with a slope fitted over a 5 x 5 window, and remosaics the result to Bayer. It gives
one Bayer pixel and its IR estimate per cycle at 148.5 MHz, with an APB4 register file on a 50 MHz clock and a BIST
port to its six 256x64 SRAM line buffers. It is hardened flat in IHP SG13G2 on an L-shaped outline, as `ditso_rgbir`.

![Routed design](runs/layout.png)

The picture shows the routed design of run R2, drawn from its GDS: the six SRAMs in the upper-left corner with their
pin channels, the window and regression arrays at the inner corner of the L, the divider's slices below the column,
and the notch left for the D-PHY receiver. The strip under the column holds no logic, only the wires to the output
pins on the left edge and the APB pins on the bottom edge.

## Targets and results

Figures from the runs in the table of runs (`runs/`), on the commits they name. The sign-off figures are from run
S1, the full `signoff run` on the routed design of R2. Its verdict is not SIGNOFF PASS: two checks fail and stand
in `signoff/pending`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Function | bit-exact Bayer and IR against the model | 12 of 12 testbench runs pass | S1 (bench) |
| Throughput | one pixel per cycle, no stall | 0 stall cycles in every run | S1 (bench) |
| Workload, 1280 x 24 at 1,650 cycles a line | under 50,000 cycles | 44,213 cycles | S1 (bench) |
| Latency | 3 line times + 56 = 5,006 cycles | 4,983 cycles (D = 33) | S1 (bench) |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | S1 (coverage) |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | S1 (mutants) |
| Gate-level simulation | testbench passes on the netlists | 24 of 24 on the synthesized and the final netlist | S1 (gatesim) |
| Equivalence and RTL | final netlist equal to synthesis and RTL | pass | S1 (equiv, rtl) |
| Crossings | every crossing has its scheme | pass | S1 (crossings) |
| Size | about 31,000 cells, ceiling 62,000 | 35,143 logic cells, 7,288 flip-flops | P4 |
| Core clock at slow, 5% OCV, 200 ps | 148.5 MHz, setup slack >= 0 | +0.051 ns | S1 (slack) |
| Hold at fast | slack >= 0 | +0.053 ns | S1 (slack) |
| Clocks | built tree, clock-pin slew, port registers near the mean | pass; clk skew 0.483 ns after the tree | S1 (clocks), C2 |
| SRAM clock advance | 0.79 to 1.25 ns at slow | 1.024 ns mean, 0.788 ns for the upper pair | C2 |
| Slew, capacitance, fanout | Liberty's limits | 13 capacitance and 2 slew misses | S1 (electrical) |
| Outline | L, bounding box 1.3:1, notch 40% x 45% | 2005.44 x 1542.66 um, notch 40.0% x 45.1% | frozen outline |
| Utilization | 53% at the start | 52.9% entering placement, 55.2% placed | P4 |
| Pin edges and output order | as the specification places them | all pass | check_floorplan, P4 |
| Layers | Metal1 to Metal5 for signals, TopMetal1 grid, no TopMetal2 | pass | S1 (routing, grid) |
| Scan | full scan, 8 chains, no chain mixing clocks | 1,005 and 6 x 1,006 on clk, 247 on pclk; shift simulation passes on the final netlist | scan_shift on R2 |
| Routing | no overflow, no DRC marker | 0 overflow, 0 router markers, no open or short | G2, S1 (routing) |
| Antennas | no violation | pass | S1 (antenna) |
| Static IR drop | 3% per rail | 0.41% on VDD, 0.25% on VSS | S1 (ir) |
| DRC and LVS | clean | LVS passes; DRC fails on 2 markers of rule NW.b1 | S1 (drc, lvs) |
| Sign-off | SIGNOFF PASS in both modes at both corners | SIGNOFF OPEN with the pending list: electrical and DRC | S1 |
| Hand-off views | GDS, LEF, netlist, SDC, Liberty at three corners | `make views` built all eleven from the final database (LEF, two netlists, Liberty and SPEF at slow, typical and fast, SDC, GDS); the models were not compared with flat timing | R2 |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description (ports, registers, output pin order), implementation guide, verification, design review |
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

The design has been through the whole back end and a full sign-off run (S1). Function, logic, timing in both modes at
every corner, clocks, placement, routing, antennas, the power grid, static IR drop and LVS pass. Two checks are
open and stand in `signoff/pending`: 13 capacitance and 2 slew misses that the repair on the routed wires left on the
long channel wires, and DRC rule NW.b1 where a row turns its NWell to an SRAM across the 2 um halo. The second needs a
floorplan change and another pass through the back end. The run record Second pass: fenced placement and routing
gives the causes and the fixes.

`make signoff` rebuilds everything from a clean checkout, runs `signoff` and the project's own checks and builds the
hand-off views. The own checks are the scan-shift simulation, the four-state reset simulation, the floorplan check
(utilization, pin sides and order, macro orientation), the slice check and the clock report with the SRAM clock
offset.
