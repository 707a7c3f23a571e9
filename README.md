# DITSO-RGBIR

DITSO-RGBIR is the RGB-IR separation and Bayer remosaic block of a day-night camera companion chip. It takes the
12-bit raw stream of a sensor with a 4x4 RGB-IR mosaic, estimates the IR content at every pixel, removes the IR
crosstalk from the colour samples with a slope fitted over a 5 x 5 window, and remosaics the result to Bayer. It gives
one Bayer pixel and its IR estimate per cycle at 148.5 MHz, with an APB4 register file on a 50 MHz clock and a BIST
port to its six 256x64 SRAM line buffers. It is hardened flat in IHP SG13G2 on an L-shaped outline, as `ditso_rgbir`.

![Placed design](runs/layout.png)

The picture shows the placed design of run P3: the six SRAMs in the upper-left corner, the window and regression
arrays at the inner corner of the L, and the notch left for the D-PHY receiver.

## Targets and results

Figures from the runs in the table of runs (`runs/`), on the commits they name. Sign-off (`signoff run` in full) has not been
run yet, so no figure below is signed off.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Function | bit-exact Bayer and IR against the model | 9 of 9 testbench runs pass | signoff bench, b8713e7 |
| Throughput | one pixel per cycle, no stall | 0 stall cycles in every run | signoff bench, b8713e7 |
| Workload, 1280 x 24 at 1,650 cycles a line | under 50,000 cycles | 44,213 cycles | signoff bench, b8713e7 |
| Latency | 3 line times + 56 = 5,006 cycles | 4,983 cycles (D = 33) | signoff bench, b8713e7 |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | signoff coverage, b8713e7 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | signoff mutants, b8713e7 |
| Gate-level simulation | testbench passes on the netlists | 9 runs pass on the synthesized and the clock-tree netlist | signoff gatesim, C1 |
| Size | about 31,000 cells, ceiling 62,000 | 35,250 logic cells, 7,287 flip-flops | P3 |
| Core clock at slow, 5% OCV, 200 ps | 148.5 MHz, setup slack >= 0 | -0.102 ns placed, -0.03 ns after the tree, -2.99 ns routed | P3, C1, R1 |
| Hold at fast | slack >= 0 | +0.01 ns after the tree, -0.02 ns at global route | C1, G1 |
| Outline | L, bounding box 1.3:1, notch 40% x 45% | 2005.44 x 1542.66 um, notch 40.0% x 45.1% | frozen outline |
| Utilization | 53% at the start | 52.9% entering placement, 55.3% placed | P3 |
| Pin edges and output order | as the specification places them | all pass | check_floorplan, P3 |
| Layers | Metal1 to Metal5 for signals, TopMetal1 grid, no TopMetal2 | all pass | check_floorplan, P3 |
| SRAM clock advance | 0.79 to 1.25 ns at slow | 0.850 ns | C1 |
| Scan | full scan, 8 chains, no chain mixing clocks | 7 x 1,006 on clk, 245 on pclk, shift simulation passes | scan_shift, P3 |
| Routing | no overflow, no DRC marker | 2,823 overflow, 693 router markers, 194 antenna nets | G1, R1 |
| Static IR drop | 3% per rail | not run | |
| DRC and LVS | clean | not run | |
| Sign-off | SIGNOFF PASS in both modes at both corners | not run | |
| Hand-off views | GDS, LEF, netlist, SDC, Liberty at three corners | not built | |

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
with `N passed, M failed`. It took 13 minutes on 8 threads in a clean clone.

`make route` continues to the routed database and `make gds` to the GDS. `make signoff` rebuilds everything from a
clean checkout and runs `signoff` and the project's own checks.

## Status

The specification, model, RTL, testbench and the flow through detailed placement are complete, and CI holds them
at every landing. REG_H is 5, chosen by the trial synthesis. The placed design is legal on the designed floorplan, and
its slow-corner worst slack with scan flip-flops and clock gates is -0.102 ns, within the 5% target of -0.34 ns.

The back end is in its first pass and is open: the first routed database and GDS exist, but nets that cross the SRAM
column leave 693 router markers and -2.99 ns of setup slack, and no hand-off view or sign-off run exists yet. The open
items stand in `signoff/pending`, and the run record Clock tree and routing gives their cause and the next fix. The RTL is not frozen
yet, and neither is the outline in `flow/ditso_rgbir.outline.json`, although it has been sized at 53%.

`make signoff` is written but has not yet run to completion, because routing has not.
