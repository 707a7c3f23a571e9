# DITSO-RGBIR

DITSO-RGBIR is the RGB-IR separation and Bayer remosaic block of a day-night camera companion chip. It takes the
12-bit raw stream of a sensor with a 4x4 RGB-IR mosaic, estimates the IR content at every pixel, removes the IR
crosstalk from the colour samples with a slope fitted over a 5 x 5 window, and remosaics the result to Bayer. It gives
one Bayer pixel and its IR estimate per cycle at 148.5 MHz, with an APB4 register file on a 50 MHz clock and a BIST
port to its six 256x64 SRAM line buffers. It is hardened flat in IHP SG13G2 on an L-shaped outline, as `ditso_rgbir`.

![Routed design](runs/release_2_3_final.png)

The picture shows release 2.3's routed design (run RF1), drawn by `scripts/layout_picture.py` from its final DEF:
the six SRAMs in the upper-left corner with their pin channels, the window and regression arrays at the inner corner
of the L, the divider's slices below the column, and the notch left for the D-PHY receiver. The spare cell groups are
red and the reset trees' buffers green. The strip under the column holds no logic but a band of port buffers at its
bottom, and the wires to the output pins on the left edge and the APB pins on the bottom edge.

**Release 2.3 (commit c4cdd05, tag `v2.3`) is the signed-off release.** It keeps release 2.2's RTL, outline and pins and is laid
out anew with an antenna diode beside each SRAM input that has no driver beside it and beside each gate that an SRAM
output drives (record Release 2.3: diodes at the block's edges). Release 2.2's GDS broke the kit's antenna rule inside
an SRAM (220.6 against 200 on the strict check, run RF0), which sign-off's antenna check, reading the SRAMs only
through their LEF, did not see. Run RF1, `make signoff THREADS=8` from an empty build folder, signed release 2.3 off
(`SIGNOFF PASS ditso_rgbir: 30 passed`, 31 with `--release`, setup +0.256 ns, hold +0.088 ns, kit Liberty +0.064 ns),
and every own check passed. The strict antenna check passes with one gate standing at 202.8, within its allowance of
220: `hold21586`, the first load of the input port `apb_pwdata[9]`, whose net has no driver inside the block (row
`antenna-gds` of `signoff/pending`). The open items of release 2.2 below stay as they are.

Release 2.2 (commit 9adae3b, tag `v2.2`) is the release before. It mends two defects of release 2.1 in how
the ports take `presetn`, in the RTL, and is laid out anew on the same outline and pins (record Release 2.2: mended
resets). The APB side is now also reset while the held bus is, so a `presetn` edge that the two `pclk`
synchronizers resolve differently can no longer reset the held bus alone and lose a commit that answered without
`apb_pslverr` (R5-2 of the design review). The APB side's own request for the core's first load waits until the
fourth `pclk` edge after an APB reset takes effect, so a short `presetn` at the core's first load no longer keeps
UPDATE_PENDING at 1 until the next start of frame (R5-3). The testbench runs `presetn_sample` (with a sampling model
of the synchronizers' first stages) and `apb_reset_first_load` fail on release 2.1's RTL and pass on release 2.2's.
Run RE2, `make signoff THREADS=8` from a clean checkout with an empty build folder, signed it off
(`SIGNOFF PASS ditso_rgbir: 30 passed`, setup +0.230 ns, hold +0.092 ns) in both modes at the slow, typical and fast
corners, with the setup goal of +0.15 ns and the hold goal of +0.05 ns met, and the flow's own timing with the kit's
newer Liberty read +0.038 ns on the same parasitics. Every own check of the build passed, the check of the timing
models among them. The integration notes (section Release) say what changes for the chip: nothing at the pins, and
one rule of the resets. One finding of the design review stays open (RC4-1, a row of the project's own in
`signoff/pending`): a short `rst_n` pulse just after the core's first load, with two synchronizer samples that
resolve late, can keep UPDATE_PENDING at 1 until the next start of frame; no commit is lost. Release 2.2 also misses
a figure of release 2.0's specification, as release 2.1 does (row `first-frame-bound` in `signoff/pending`, record
First accepted start of frame after a reset). If an update request stands through a core reset, the first start of
frame is accepted only from 6 `pclk` + 10 `clk` cycles after the release of `rst_n`, not from 5 `pclk` + 4 `clk`,
because the core acknowledges that request without a load and loads after it has fallen and risen again. Every other
release of the resets meets 5 `pclk` + 4 `clk`.

Release 2.1 (commit bac216d) repaired four defects of release 2.0 at the ports and was signed off in run RC4.
Release 2.0 (commit a60a0e3) is revision B, the first layout with planned reset trees and spare cells, and release
1.3 (commit f2de1bf) the release of the old layout with ECO 1. ECO 1's patch and scripts run at release 1.3's
commit; `scripts/reset_edge_sweep.py`, ECO 1's delay sweep on release 1.3's netlists, stays in the tree outside the
build and CI.

## Targets and results

Release 2.3's figures, from run RF1 at commit b68ad79, are those of release 2.2 below except these:

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Antennas on the GDS, the SRAMs' inside included | no gate over the limit of 200; up to 220 may stand | pass: no SRAM gate over 200, one gate standing at 202.8 (`hold21586/A`, port net `apb_pwdata[9]`) | check-antenna on RF1 |
| Core clock at slow | 148.5 MHz, setup slack >= 0; goal +0.15 ns | +0.256 ns | RF1 (slack, goals) |
| Hold at fast | slack >= 0; goal +0.05 ns | +0.088 ns | RF1 (slack, goals) |
| Kit's Liberty (0.1.4) | setup slack >= 0 at slow on sign-off's parasitics | +0.064 ns | kit-timing on RF1 |
| Reset trees | recovery >= +1.0 ns and slew <= 0.40 ns at slow, removal >= +0.05 ns at fast | core recovery +3.891 ns and slew 0.155 ns at slow, removal +0.464 ns at fast | reset-report-signoff on RF1 |
| Static IR drop, power | 3% per rail; at the workload | pass; 111.1 mW | RF1 (ir, power) |
| Sign-off | SIGNOFF PASS in both modes at every corner | **SIGNOFF PASS ditso_rgbir: 30 passed**; with `--release`, 31 passed | RF1 |
| Hand-off views | the fifteen views, their checks | check-models 3 of 3 (a `clk` driven by `sg13g2_buf_2` up to 45.5 ps early, within 50 ps), check-abstract 22 of 22, check-sdc 12 of 12 | RF1 |

Release 2.2's figures, from run RE2 (`runs/signoff.csv` and the record Release 2.2), whose stages ran on the scripts
of commit 5223169 and whose sign-off ran on the testbench of commit 2647e25:

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Function | bit-exact Bayer and IR against the model | 16 of 16 bench items (12 entries, 25 runs), the two runs of the mended resets among them | RE2 (bench) |
| Mended resets | a commit answered without `apb_pslverr` and without an APB reset is held; UPDATE_PENDING reads 0 within 16 `pclk` cycles after a short `presetn` at the first load | `presetn_sample` 48 of 48 with the sampling model (release 2.1: 15 lost); `apb_reset_first_load` 45 of 45 (release 2.1: 6 failed) | `scripts/sample_sim.py` (CI) |
| Workload, 1280 x 24 at 1,650 cycles a line | under 50,000 cycles | 44,213 cycles, latency 4,983, no stall | RE2 (bench) |
| First accepted start of frame after a reset | 5 `pclk` + 4 `clk` cycles, 126.94 ns (release 2.0's specification) | met with no update request standing through the core reset (109.19 ns at worst); **missed** with one standing (156.83 ns at worst, bound 6 `pclk` + 10 `clk`, 187.34 ns) | `first_load_bound` at 2647e25 (as F1) |
| Coverage and mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control | pass (lines 842 of 842, branches 326 of 329; mutants 30 of 30 and 20 of 20) | RE2 (coverage, mutants) |
| Gate-level simulation, equivalence, crossings | as release 2.0 | pass (24 of 24 gate-level runs) | RE2 (gatesim, equiv, rtl, crossings) |
| Size | about 31,000 cells, ceiling 62,000 | 34,993 logic cells (buffers and ties aside), 7,304 flip-flops and 94 spare flip-flops | RE2 |
| Core clock at slow | 148.5 MHz, setup slack >= 0; goal +0.15 ns | +0.230 ns | RE2 (slack, goals) |
| Hold at fast | slack >= 0; goal +0.05 ns | +0.092 ns | RE2 (slack, goals) |
| Kit's Liberty (0.1.4) | setup slack >= 0 at slow on sign-off's parasitics | +0.038 ns | kit-timing on RE2 |
| Reset trees | recovery >= +1.0 ns and slew <= 0.40 ns at slow, removal >= +0.05 ns at fast | core recovery +3.877 ns and slew 0.147 ns at slow, removal +0.492 ns at fast; APB and held bus recovery over +16 ns | reset-report-signoff on RE2 |
| Spare cells | every standard cell within 200 um of a group, with a `clk` and a core reset leaf near each group | 11 of 11; 178.6 um at most | spare-report on RE2 |
| Pins, pin order, outline | release 1.3's | pass | RE2 (frozen) |
| Slew, capacitance, fanout | Liberty's limits | pass at every corner in both modes | RE2 (electrical) |
| Routing, antennas, DRC, LVS | clean | pass | RE2 |
| Static IR drop, power | 3% per rail; at the workload | 0.22% on VDD, 0.27% on VSS; 111.1 mW | RE2 (ir, power) |
| Own checks | scan shift (8 chains), four-state reset, floorplan (routed), slices, NWell, held bus reset and load, clock report | all pass: scan shift 9 of 9, four-state reset 3 of 3, floorplan 29 of 29 and 28 of 28 routed, slices 3,022 of 3,022, NWell no marker, held bus reset 168 of 168 and held bus load 86 of 86 on the synthesis and the views' netlist, clock and reset report | RE2 |
| Sign-off | SIGNOFF PASS in both modes at every corner | **SIGNOFF PASS ditso_rgbir: 30 passed**; with `--release`, 31 passed | RE2 |
| Hand-off views | the fifteen views, their checks | check-models 3 of 3 (within 6 ps of flat timing, at most 0.1 ps optimistic; a `clk` driven by `sg13g2_buf_2` up to 39.1 ps early, within the 50 ps allowed), check-abstract 22 of 22, check-sdc 12 of 12 | RE2 |

Release 1.3's figures, from run S5 (`runs/signoff.csv` as of release 1.3's commit) and the runs in the table of runs (`runs/`), on the commits they name. Run
S6 rebuilt S5's final database byte for byte and gave the same figures.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Function | bit-exact Bayer and IR against the model | 12 of 12 testbench runs pass | S5 (bench) |
| Throughput | one pixel per cycle, no stall | 0 stall cycles in every run | S5 (bench) |
| Workload, 1280 x 24 at 1,650 cycles a line | under 50,000 cycles | 44,213 cycles | S5 (bench) |
| Latency | 3 line times + 56 = 5,006 cycles | 4,983 cycles (D = 33) | S5 (bench) |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | S5 (coverage) |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | S5 (mutants) |
| Gate-level simulation | testbench passes on the netlists | 24 of 24 on the synthesized and the final netlist | S5 (gatesim) |
| Equivalence and RTL | final netlist equal to synthesis and RTL | pass | S5 (equiv, rtl) |
| Crossings | every crossing has its scheme | pass | S5 (crossings) |
| Size | about 31,000 cells, ceiling 62,000 | 35,143 logic cells, 7,288 flip-flops | S5 |
| Core clock at slow, 5% OCV, 200 ps | 148.5 MHz, setup slack >= 0 | +0.123 ns (core reset recovery into a capture register) | S5 (slack) |
| Hold at fast | slack >= 0 | +0.061 ns | S5 (slack) |
| Clocks | built tree, clock-pin slew, port registers near the mean | pass; port registers of clk within 0.20 ns of the mean at slow (limit 0.5 ns); clk spread 0.59 ns at slow on the routed layout, 0.16 ns for the middle 90% | S5 (clocks), clock report |
| SRAM clock advance | 0.3 to 1.25 ns at slow | 0.86 ns at slow (0.85, 0.85 and 0.87 by pair), 0.40 ns at fast, on the routed layout | S5, clock report |
| Slew, capacitance, fanout | Liberty's limits | pass at every corner in both modes; worst slew 0.530 ns at `A_DIN[3]` of `g_buffer[3]` against 0.595 ns | S5 (electrical) |
| Output loads | as the specification derives them | 90 fF pixel output, 70 fF APB and scan, 50 fF BIST | S5 (slack) |
| Outline | L, bounding box 1.3:1, notch 40% x 45% | 2005.44 x 1542.66 um, notch 40.0% x 45.1% | frozen outline |
| Utilization | 53% at the start | 52.9% entering placement, 55.7% placed | S5 |
| Pin edges and output order | as the specification places them | all pass (29 of 29) | check_floorplan on S5 |
| Layers | Metal1 to Metal5 for signals, TopMetal1 grid, no TopMetal2 | pass | S5 (routing, grid) |
| Scan | full scan, 8 chains, no chain mixing clocks | 1,005 and 6 x 1,006 on clk, 247 on pclk; shift simulation passes on the final netlist (9 of 9) | scan_shift on S5 |
| Routing | no overflow, no DRC marker | 0 overflow, no marker | S5 (routing) |
| Antennas | no violation | pass | S5 (antenna) |
| Static IR drop | 3% per rail | 0.21% on VDD, 0.23% on VSS | S5 (ir) |
| Power | at the workload | 107.6 mW | S5 (power) |
| DRC and LVS | clean | pass, no marker in any table of the deck | S5 (drc, lvs) |
| Slice check | every scripted register on its site, of its size and fixed | 3,022 of 3,022 | check_slices on S5 |
| Four-state reset | every reset leaves the outputs known, from an all-X start | 3 of 3 cases (each reset alone after a joint reset, both from power-up), RTL in Icarus | reset_xsim in S5 |
| Sign-off | SIGNOFF PASS in both modes at every corner | **SIGNOFF PASS**, 29 checks passed; with `--release`, 30 passed | S5 |
| Hand-off views | GDS, LEF, netlist, SDC, Liberty at three corners | all fifteen views of release 1.2; the LEF (22 of 22) and SDC (12 of 12) checks pass, and the late and early timing models match flat timing within 20 ps and at most 5 ps optimistic (largest difference 6.5 ps, most optimistic 1.5 ps); S6 rebuilt every view byte for byte | V1, S6 |

ECO 1, the held bus's own reset synchronizer (release 1.3), has its own sign-off configuration with the same limits
and these targets of its own:

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sign-off of the ECO | SIGNOFF PASS in both modes at every corner | **SIGNOFF PASS**, 30 checks passed, frozen and goals among them; setup +0.117 ns, hold +0.061 ns | S6 |
| Frozen layout | pins, pin order, outline, placement and clock tree of the frozen database kept | kept; only the old OR and the gate that fed it removed | S6 (frozen) |
| Cells added, removed, resized, moved | at most 2, 2, 0 and 0, from the patch | 2, 2, 0 and 0 | S6 (goals) |
| Nets rerouted | at most 15 | 13 | S6 (goals) |
| Changed behaviour | the four new runs pass on the ECO; three of them fail on the frozen design | as required | S6 (bench), EC1 |
| Held bus reset structure | every reset pin of the held bus from the second synchronizer stage, or the ports' OR in test mode | 168 of 168 on the ECO; the frozen netlists fail | check_held_reset in S6 |
| Workload | as the frozen design | 44,213 cycles, latency 4,983, no stall | S6 (bench) |
| Hand-off views | the twelve view kinds of release 1.2, models by the same method | fifteen files; LEF 22 of 22, SDC 12 of 12, models within 6.4 ps and at most 1.4 ps optimistic | S6 |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description (ports, registers, output pin order), implementation guide, verification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `tests/` | the testbench's frame cases, the benches of the reset, scan-shift and reset-edge simulations, and the sampling model of the reset synchronizer |
| `model/` | integer Python reference model and the generator of `tests/cases/` |
| `constraints/` | the SDC, with the mode (`func` or `shift`) taken from `SIGNOFF_MODE` |
| `flow/` | synthesis, scan, floorplan, grid, placement, spare cells, reset trees, clock tree, routing, GDS and view stages under make, and the block's pin contract |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | table of runs, run records, layout picture |

## Tools

The flow needs the machine's Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the
IHP SG13G2 kit under `$PDK_ROOT`. Sign-off is the installed `signoff` command, which the project needs and does not
contain: only its SIGNOFF PASS counts as signed off. Its antenna check reads each SRAM only through the SRAM's LEF,
so it cannot judge the nets into and out of the SRAMs, whose faults show only with the metal and gates inside them.
For those, the project's strict antenna check of the final GDS (`make check-antenna`, run by `make signoff`) stands
in, and the item stays open as row `antenna-gds` of `signoff/pending`.

## Test command

```sh
make ci
```

`make ci` (which `.ci/run` calls) runs the model's self-check, the testbench, coverage and mutants through
`signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation, `presetn_sample` with the
sampling model and `apb_reset_first_load` on the current RTL and on release 2.1's (`scripts/sample_sim.py`), the
flow through detailed
placement, the floorplan check, the slice check, the spare cell report without its clock leaf checks,
`signoff run --early` on the placed database, the scan-shift simulation and the held bus reset and load checks on
the synthesis, and ends with `N passed, M failed`. Every own check is also run on a bad input that it must fail. In a
clean clone with an empty HOME it took 8 minutes on a 15-core machine (20 passed, 0 failed, on commit a835739), and 11
minutes on commit 2fe4863 while a flow run shared the machine (20 passed, 0 failed). On release 2.0's flow, commit
40566b7, it passed the same way (20 passed, 0 failed, about 10 minutes beside two flow runs). On release 2.1, commit a427c27, it passed with 22 steps (22 passed, 0 failed, about 14 minutes beside the
`--release` run of RC4), the held bus load check and its bad input among them. On commit 2647e25 it passed with 26
steps (26 passed, 0 failed, about 15 minutes beside a flow run, with `CI_THREADS=3`).

`make route` continues to the routed database and `make gds` to the GDS. `make signoff` rebuilds everything from a
clean checkout and runs `signoff`, the hand-off views and the project's own checks. Release 1.3 and earlier are
rebuilt from their commits with the `make signoff` of those commits.

## Status

The RTL was frozen at commit 74be810 for releases 1.0 to 1.3, and with it the outline: a die bounding box of 2005.44 x
1542.66 um with the notch at x >= 1203.36 um and y >= 847.14 um, a core inset of 13.44 um and 2,535,849 um2 of die
area. Revision B changes the RTL once, at commit 8426bc0, to fold ECO 1 into it, and keeps the outline and every pin
(`flow/ditso_rgbir.pins.def`, written from release 1.3's final database, is sign-off's frozen reference). Release 2.1
changes the RTL at the ports, in commits c0bdab1 to 4e285c7, and release 2.2 in its resets, in commits 188c986 and
5223169. Both keep the outline and every pin.

Run RF1 is the run of record of release 2.3: `make signoff THREADS=8` with an empty build folder at commit b68ad79,
whose later commits change only documents and records (record Release 2.3). Run RF0 rebuilt release 2.2's GDS, RF2
tried a wider antenna repair that changed nothing, and RF3, with diodes at the input ports as well, stopped in its
eco stage.

Run RE2 is the run of record of release 2.2: `make signoff THREADS=8` in a clean worktree with an empty build folder,
started at commit 5223169 and brought to 2647e25, which changes only the testbench, `scripts/sample_sim.py`, CI and
documents, during its eco stage, before its sign-off. Run RE1, the same at the default of four threads, gave the
same placement, clock tree, global route and detailed-routing marker counts and was stopped in detailed routing
(record Release 2.2).

Run RC4 is the run of record of release 2.1: `make signoff` in a clean clone with an empty build folder, started at
commit 4e285c7, brought to 6f273a4 during its detailed routing, before its eco stage, and to 2f14379, which changes
only the testbench, before its sign-off. Commit 6f273a4 changes only the routed setup repair, so every stage of RC4
ran on the scripts of 6f273a4. Runs RC1 to RC3 before it were stopped when the review of the changed handshake
changed the RTL; RC1's database served to make the routed setup repair go on past RSZ-0074 (record Release 2.1).

Run RB5 is the run of record of release 2.0: `make signoff` in a clean clone with an empty build folder, started at
commit 2bbe68d and brought to 40566b7 during its detailed routing, before its electrical rounds. That commit changes
only the electrical rounds' script, so every stage of RB5 ran on the scripts of 40566b7. The commits after it change
only documents and records. Runs RB1 to RB4 before it stopped in detailed routing (RB1, RB2), were not resumed after
a session ended (RB3), or signed off with two own checks failing (RB4: 55 capture registers at the wrong size and
-0.038 ns on the kit's Liberty); the record Revision B gives each and the fix that followed.

Release 1.3's run of record is S6, and release 1.2's is S5. Run S5 was `make signoff` in a clean clone with an empty build folder, started as `make eco` at
commit d85c104, brought to commit 8774ba5 before its eco stage began and to b5cc15f, which changes no stage input,
before its sign-off, so that every stage ran on the scripts of b5cc15f (`make signoff` found every earlier stage up
to date against them). The run
record Fifth pass: repeaters at the far loads gives its history. Its verdict is SIGNOFF PASS, 29 checks passed, with
setup at +0.123 ns and hold at +0.061 ns in both modes at every corner, and the project's scan-shift simulation (all
eight chains), four-state reset simulation, floorplan check, slice check (3,022 of 3,022), NWell check on the final
GDS and clock report pass on the same build. The workload takes 44,213 cycles with no stall and a latency of 4,983
cycles on that build, within exit criterion E2. `signoff run signoff/ditso_rgbir.toml --release` on S5's build ended
SIGNOFF PASS with 30 checks passed. Commits after b5cc15f changed no stage before the views but the GDS writer, which
now leaves out the time stamps; run S5G signed off S5's database again with that GDS (SIGNOFF PASS, 30 checks).

Run S6, the run of record of release 1.3 for both configurations, was `make signoff` in a clean clone with an empty build folder,
started at commit 7302cc5 and brought to commit 6365293 during the frozen flow's routed repair, before any stage of
ECO 1 began; that commit adds one testbench run to the ECO's patch and changes no input of any frozen stage. It
rebuilt S5's final database and release 1.2's GDS and fifteen views byte for byte and signed the frozen design off
again (SIGNOFF PASS, 29 checks). It then built ECO 1 on that database, the same database byte for byte as run EC1,
and signed it off (SIGNOFF PASS, 30 checks, setup +0.117 ns, hold +0.061 ns). The project's own scripts passed on both. The record ECO 1 gives the edits,
the tests on both designs and the delay sweep of the old defect.

S5 closed the last sign-off miss of run S4, four slew misses at two SRAM inputs of `g_buffer[3]` and one weak
driver's net, by a buffer beside each such load in the electrical rounds. Runs S3 and S4 before it closed the NWell
markers at the SRAM edges, the capture registers' capacitance, the setup slack and the router markers at the SRAM pin
edges, and the slice check's misses; the table of runs (`runs/index.rst`) lists every run and its record.

Every release is a commit; the tags are only names for them.

| Release | Commit | Tag | Views |
|---|---|---|---|
| 2.2 | 9adae3b | `v2.2` | run RE2, `make signoff THREADS=8` from a clean checkout: the mended resets in the RTL, the same pins, a new netlist, SPEF, models and scan chain order (integration notes, section Release) |
| 2.1 | bac216d | `v2.1` | run RC4, `make signoff` from a clean checkout: the four repairs at the ports in the RTL, the same pins, a new netlist, SPEF, models and scan chain order (integration notes, section Release) |
| 2.0 | a60a0e3 | `v2.0` | revision B from run RB5, `make signoff` from a clean checkout: the same pins and function as 1.3, a new netlist, SPEF, models and scan chain order, and spare cells (integration notes, section Release) |
| 1.3 | f2de1bf | `v1.3` | ECO 1 from run S6, with the held bus reset of the specification's release 1.3, which needs `pclk` running while both resets are asserted (integration notes, section Resets) |
| 1.2 | 3eb4e11 | `v1.2` | S5's database from run V1, with timing models characterized from flat timing (record Timing models from flat timing) and the GDS and SPEF written without dates |
| 1.1 | 3001b71 | `v1.1` | S5, with the models of `write_timing_model`, which missed flat timing by up to 0.24 ns |
| 1.0 | c6f6cbd | `v1.0` | S4, which was not signed off |

A rebuild of the same database gives the same checksums, which the integration notes (section Release) list for
releases 2.2, 2.1, 2.0, 1.3 and 1.2.

The flow's timing reads the kit's newer Liberty files and sign-off the flow platform's copies, which makes the flow
0.14 to 0.26 ns more pessimistic on the worst paths; the implementation guide (Flow timing against sign-off) gives
the comparison.

`make signoff` rebuilds everything from a clean checkout, runs `signoff` and the project's own checks and builds the
hand-off views. `make check-models`, `make check-abstract` and `make check-sdc` check the views. The integration
notes describe the block for the chip and its release.
