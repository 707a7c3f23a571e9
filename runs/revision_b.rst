Revision B: reset trees, spare cells and closure on both Liberty revisions
==========================================================================

Revision B is a new layout of release 1.3's function on the same outline and pins, with ECO 1 in the RTL. Release
1.3 (run S6) closed at +0.117 ns of setup, set by the core reset's recovery into ``capture[12]`` of ``g_buffer[4]``:
the synchronized core reset reached about 7,000 reset pins through repair buffers, five ``sg13g2_buf_1`` in series
among them, with slews up to 0.95 ns. It had no spare cells, and the kit's Liberty (0.1.4), which the flow times
with, read -0.008 ns on its parasitics where sign-off's copy (0.1.3) read +0.117 ns.

The reset trees and the spare cells were judged on placed and globally routed databases of a working build
(``THREADS=8`` up to G4, the default of 4 in G5) before any detailed routing. Runs RT and G1 to G5 below are those
judgements. Runs RB1 and RB2 are clean ``make signoff`` runs with the default thread counts.

Reset trees on the placement (run RT)
-------------------------------------

The first trees were built on a scratch copy of the placed database, timed on the placement estimate with ideal
clocks.

- The first version cut the 7,070 sinks of the core reset to a depth of 9 instead of 10, a rounding slip, so its
  512 leaves drove 13 or 14 pins, over the fanout limit. Fixed in the depth formula.
- With the depth right (1,024 leaves), the trunk buffers took the centre of their loads. Some centres fell on an
  SRAM or in another channel's fence, and the legalizer carried those buffers by up to 1,343 um, and a leaf that
  spanned two pin channels was legalized at a channel mouth with its wires 650 um long (0.385 ns at a capture
  register's reset pin). The sinks of each pin channel are now split on their own, a channel's buffers join its
  fence, its top buffer stands in the channel's mouth, and a buffer whose centre is blocked takes its nearest load's
  place.
- The root first stood at the centre of its five loads, in the strip under the SRAM column, and drove the channel
  mouths through 0.68 ns. At the centre of the sinks the worst transition at a tree buffer's load fell to 0.559 ns,
  at a reset pin to 0.129 ns, and the worst recovery slack at a sink was +2.674 ns.

Spares and leaves at global route (runs G1 to G4)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Groups
     - Spare report
     - Setup, hold at global route
   * - G1
     - spares after global placement, with points at every pin to cover the port buffers to come; clock leaves of 8
     - 52
     - leaf checks fail for 6 or more groups (``clk`` up to 365 um, core reset up to 474 um)
     - +0.44 ns, +0.01 ns
   * - G2
     - clock leaves of at most 7 sinks; gated ``clk`` leaves counted
     - 50
     - 4 groups fail, all in the strip under the SRAM column (up to 420 um)
     - +0.47 ns, +0.03 ns
   * - G3
     - spares after resizing; the cells left under the column pulled to x = 560 um, the left pins' buffers to
       480 um, the placer's buffers on their nets removed
     - 47
     - one group fails, g06 at (541.9, 13.4) um, 282 um from a ``clk`` leaf
     - +0.47 ns, +0.03 ns
   * - G4
     - the cells under the column pulled to x = 700 um
     - 46
     - 11 of 11 pass
     - +0.47 ns, +0.03 ns
   * - G5
     - the pulled cells spread over a band of six rows from x = 560 um to the column's edge; every group within
       150 um of a register; the flow's default of four threads
     - 47
     - 11 of 11 pass
     - +0.46 ns, +0.03 ns

Run G1 showed why the leaf checks failed. The port buffers of the APB pins on the bottom edge and of the pixel
output pins on the left edge, and some placer buffers on their nets, stood beside their pins under the SRAM column,
over 400 um from any register. A group within 200 um of them cannot also be within 200 um of a clock leaf, so the
two requirements together need every standard cell within 400 um of a clocked cell. Every clock leaf with 8 sinks
was also full. The spare flip-flops' scan-chain tie nets had the name of their tie cells (``spare_g01_tie_3``), which
the scan-shift simulation's Verilog rejected, and were renamed ``spare_gNN_tie_net_K``.

Run RB1, the first clean ``make signoff`` (commit a835739, G4's settings), stopped in detailed routing with
DRT-0255: the router found no path to the pins of ``apb_paddr[7]``'s buffer in the pile of 89 port buffers that the
legalizer had made at x = 700 um on the bottom rows, and its first pass had 8,058 violations. Run G5 spreads those
cells in pin order over a band of six rows up to the column's edge, about 13 um apart, and the spare groups are held
within 150 um of a register so that a group beside the band still has clock and reset leaves in reach.

Run RB2, the second clean ``make signoff`` (commit 063d557, G5's settings), stopped in the first pass of detailed
routing with DRT-0255 again, on ``apb_prdata[16]``: its output buffer had been put in the bottom row at x = 655 um,
right above the last APB pin, and its access point at the core's edge had no path. The band now starts at
x = 680 um, right of the last bottom pin, and two rows above the core's edge, over ten rows (run G6).

Run G5's global route has no overflow (22% of the capacity used), and the worst paths are those of the placement,
the slope unit's ``cross_middle`` and ``square_middle`` registers (+0.030 ns on the placement estimate). The reset
trees at G5, on the placement estimate with the built clock tree:

.. list-table:: Reset trees at G5 (``scripts/reset_report.tcl``, flow Liberty)
   :header-rows: 1

   * - Tree
     - Reset pins
     - Insertion at slow
     - Slew at slow
     - Recovery at slow
     - Removal at fast
   * - core
     - 7,039
     - 1.192 to 1.518 ns
     - 0.130 ns
     - +3.175 ns
     - +0.652 ns
   * - APB
     - 159
     - 0.554 to 0.582 ns
     - 0.090 ns
     - +18.150 ns
     - +0.380 ns
   * - held bus
     - 84
     - 0.695 to 0.711 ns
     - 0.086 ns
     - +17.751 ns
     - +0.455 ns

.. figure:: revision_b_grt.png

   Run G5 at global route: spare groups in red, reset tree buffers in green, SRAMs in yellow. The band of pulled
   cells lies at the bottom of the strip under the column.

Clean run RB3
-------------

Run RB3 is ``make signoff`` in a clean clone with an empty build folder, started at commit c3729f6. Its stages up to
detailed routing ran unchanged from G6 and gave the same figures: 46 spare groups, the same three trees, global route
without overflow at +0.47 ns and +0.03 ns. Detailed routing took 31 minutes and ended after 18 passes with 2
markers, which the eco stage routes again.

The eco stage then stopped in its setup repair with ODB-0373: the repair tried to reconnect an input of a gate that
reads the core reset as data, and a reset tree's leaf net (``reset_core_lleaf_59_net``) is dont_touch. Pin swaps
and gate cloning both reconnect inputs, so the routed setup repair now runs without them (commit d9016af), and the run
was brought to that commit, which changes no earlier stage, and continued from its routed database. The tree stage
keeps the nets dont_touch, because ``repair_design`` would otherwise buffer the trunk wires, which are longer than
the 500 um repeater limit. The setup repair after the clock tree kept pin swaps and cloning and met no such gate in
this run, but could in another: that stage is not changed yet.

.. list-table:: Run RB3 after routing (flow timing, the kit's Liberty)
   :header-rows: 1

   * - Point
     - Setup
     - Hold
     - Left
   * - Routed, extracted, before repair
     - -0.70 ns
     - +0.03 ns
     - 105 setup endpoints under the 0.06 ns margin
   * - After the eco stage's repair
     - -0.104 ns against the margin
     - +0.070 ns against the margin
     - 17 setup endpoints, worst ``u_datapath.u_divider.slope[6]_reg``; 142 cells upsized, 74 hold buffers
   * - Electrical round 1
     - 9 setup misses
     -
     - 3 slew misses at ``A_DIN`` pins of ``g_buffer[3]`` (up to 0.73 ns against 0.60 ns), 2 nets with router
       markers; useful skew on 12 flip-flops
   * - Electrical round 2
     - 3 setup misses
     -
     - no slew miss, 1 net with router markers
   * - Electrical round 3
     - 1 setup miss, ``g_channel[2].u_sum_xy.difference[21]_reg`` at -0.039 ns, which useful skew cannot take
       (its hold slack would fall under the margin); 2 more under the 0.06 ns margin at +0.039 ns
     -
     - 1 net with router markers, 4 violations through the reroute's passes

The eco stage took 63 minutes, twice S6's, because three rounds of diodes and rerouting each ran the router's full
twenty passes on markers that stayed: Metal4 spacing and shorts against the SRAM edge strips' obstructions, on
``channel_net_13115730`` at (633.0, 983.9) um and on ``capture[33]`` of ``g_buffer[2]`` at (461.2, 1071.9) um. Its
antenna check ended with no violation.

On RB3's routed database the reset trees meet their targets on the flow's extraction and the kit's Liberty
(``scripts/reset_report.tcl`` on ``routed.odb`` with ``routed_slow.spef`` and ``routed_fast.spef``), and the spare
report passes 11 of 11 on the repaired database (``eco.odb``), where ``--damage far-group`` fails it on the record,
the reach (228.5 um) and both leaf checks:

.. list-table:: Reset trees on RB3's routed wires
   :header-rows: 1

   * - Tree
     - Insertion at slow
     - Spread
     - Slew at slow
     - Recovery at slow
     - Removal at fast
   * - core
     - 1.121 to 1.497 ns
     - 0.375 ns
     - 0.154 ns
     - +3.332 ns
     - +0.551 ns
   * - APB
     - 0.577 to 0.618 ns
     - 0.041 ns
     - 0.095 ns
     - +18.085 ns
     - +0.396 ns
   * - held bus
     - 0.693 to 0.720 ns
     - 0.027 ns
     - 0.093 ns
     - +17.755 ns
     - +0.425 ns

The session ended in RB3's fourth electrical round, and the run was not resumed.

RB3 taken to sign-off (run RB3S)
--------------------------------

To see every check that revision B meets before the next clean run, RB3's repaired database (``eco.odb``, before the
electrical rounds) was taken on to sign-off in a clone of commit fd258e8 on RB3's build folder, with
``ECO_ELECTRICAL_ROUNDS=0``: the finish stage took the eco stage's database as it was, so the slew misses and setup
misses that the rounds repair were left in. ``make signoff`` ended:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 142 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_linebuf.g_buffer[3].u_ram.u_macro/A_DIN[5] 0.7334 ns (at most 0.5952)
   PASS  slack        39 of 39 items passed, 147 s
   PASS  frozen       3 of 3 items passed, 251 s
   PASS  routing      6 of 6 items passed, 450 s
   PASS  lvs          10 of 10 items passed, 724 s
   PASS  drc          3 of 3 items passed, 2097 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail setup_slack_ns: 0.084238 (at least 0.15)
   SIGNOFF FAIL ditso_rgbir (not signed off): 28 passed; failed: electrical, goals; not applicable: rebuilt, levels, faults, record

The electrical misses are the three ``A_DIN`` slews that RB3's first electrical round had repaired. Everything that
revision B adds passed: the pins and outline against the pin contract (frozen), LVS with the 598 spare gates and flip-flops and their 184 ties,
DRC and the routing check with the two nets whose router markers touched the Metal4 strips at the SRAM pin edges, and
the reset trees on sign-off's parasitics and Liberty (core recovery +5.241 ns, slew 0.064 ns, removal +0.609 ns).
Sign-off read +0.084 ns of setup where the kit's Liberty read -0.149 ns on the same parasitics
(``scripts/kit_timing.py``), a difference of 0.233 ns against release 1.3's 0.13 to 0.17 ns. Two own checks of the
views failed: check-sdc on the spare flip-flops' clock pins, which check_setup lists as unclocked (fixed in commit
3ab4dbd), and check-models on the APB inputs, whose input hold in the models was 15.3 ps optimistic at slow
(``apb_paddr[11]``, against at most 5 ps). Those inputs' port buffers stand about 400 um from their pins, in the band
of cells pulled from under the column, so the port nets carry about 0.1 pF of wire, which the models give to the
driving cell as a lumped load.

Slew target and margin (run ST1)
--------------------------------

RB3's worst paths were not short of logic depth. 176 of its 190 routed ``clk`` paths within 0.3 ns of the worst
passed a stage with a slew over 0.45 ns, and the worst, into ``difference[21]`` of ``g_channel[2].u_sum_xy``, spent
1.56 ns in such stages:

.. code-block:: text

        7    0.083    0.550    0.548    3.352 ^ _47644_/Y (sg13g2_nor2_2)
        8    0.184    0.928    1.010    4.362 v _47662_/Y (sg13g2_nand2b_2)

The Liberty's slew limit is 2.5 ns, so ``repair_design`` had nothing to do on such nets, and the timing repair after
the tree, with a margin of 0.1 ns, stopped at +0.004 ns. The same net read 0.158 pF on the placement estimate and
0.097 pF on the global route's, against 0.184 pF extracted after the eco stage: the global route's estimate, at
+0.47 ns for RB3, says little about the routed figure (-0.70 ns before the routed repair).

Run ST1 repeated RB3's stages from resizing to global route on RB3's placement with a data slew target of 0.5 ns in
the placement repairs and a setup margin of 0.2 ns after the tree (commit b6dd9e5):

.. list-table::
   :header-rows: 1

   * - Figure
     - RB3
     - ST1
   * - Setup misses before the resize stage's repair
     - 51, worst -0.360 ns
     - 4, worst -0.168 ns
   * - Buffers added by the resize stage's slew repair
     - 2,449 in 895 nets
     - 4,767 in 1,891 nets
   * - Repair after the tree, end of the setup repair
     - +0.004 ns (margin 0.1 ns)
     - +0.201 ns (margin 0.2 ns)
   * - After legalization, placement estimate
     - -0.17 ns
     - -0.05 ns
   * - Global route estimate
     - +0.47 ns, no overflow
     - +0.44 ns, no overflow
   * - ``clk`` paths under +0.6 ns at global route with a stage over 0.45 ns
     - 3 of 6
     - 0 of 6

Every router marker that RB3's routes left was against a Metal4 strip at an SRAM pin edge, which the finish stage
takes off, and RB3S shows that sign-off's DRC and routing check pass with them. Since commit b6dd9e5 the repair stages
count such markers apart and no longer route their nets again, so they no longer keep the eco stage's diode loop and
the electrical rounds going. On RB3's reports the change set aside all 10 markers of the eco stage and the 4 of the
third electrical round, and it still names the nets of a copy in which the markers' source was an SRAM, or their
layer Metal3.

Clean run RB4
-------------

Run RB4 is ``make signoff`` in a clean clone with an empty build folder, started at commit b6dd9e5 and brought to
3ab4dbd (the check-sdc fix) during detailed routing and to ab3a347 (the models' data pin capacitance) before its
views, neither of which changes a stage before the views. Its stages up to global route gave ST1's figures again.

- Detailed routing ended with no marker, in 69 minutes while other runs shared the machine.
- The eco stage took 26 minutes instead of RB3's 63: one round of 25 diodes, with no router marker to route again.
  Before its repair the routed setup slack was -0.59 ns on the kit's Liberty (RB3: -0.70 ns), and the repair left
  -0.004 ns against the 0.06 ns margin (RB3: -0.104 ns).
- The first electrical round found 3 slews at ``A_DIN`` pins of ``g_buffer[3]`` and 5 setup misses, and repaired
  them with three repeaters and 14 clock buffers. The second left one miss, ``first_sum[10]`` of ``g_estimator[2]``
  at -0.038 ns, whose capture register is clocked 0.22 ns before the launching ``row_phase[0]``, and a clock buffer
  would have taken its hold to 0.057 ns, under the 0.07 ns margin. The third round changed nothing and the stage
  ended.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 257 s
   PASS  frozen       3 of 3 items passed, 344 s
   PASS  drc          3 of 3 items passed, 2127 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ditso_rgbir: 30 passed; not applicable: rebuilt, levels, faults, record
   kit Liberty, flow's timing             -0.038
   platform Liberty, sign-off              0.208
   signoff: failed: check-floorplan check-floorplan-routed check-slices kit-timing

Sign-off passed with setup at +0.208 ns and hold at +0.074 ns, and the views' checks passed (check-models 3 of 3 with
the data pins' capacitance, check-abstract 22 of 22, check-sdc 12 of 12), as did the scan shift through all eight
chains, the spare report (11 of 11, largest distance 179.1 um) and the reset trees on sign-off's parasitics. Two
things failed. The kit's Liberty read -0.038 ns at the estimator register above. The slice check and the floorplan
check found 55 of the 3,022 scripted registers at ``sg13g2_sdfrbpq_1`` instead of ``sg13g2_sdfrbpq_2``, all of them
capture registers: the resize stage's ``repair_design``, working to the new slew target, had swapped them, because
their own size is barred from the repairs. Commit 2bbe68d gives every scripted register its size back after each
repair, before legalization (holding them dont_touch instead stopped the resize stage with RSZ-3006 on the channel
buffers before their pins). Commit 40566b7 lets each electrical round size the cells of the paths under the setup
margin before it tries useful skew: on RB4's wires of its second round, that repair upsized two cells and left
+0.067 ns.

Clean run RB5
-------------

Run RB5 is ``make signoff`` in a clean clone with an empty build folder, started at commit 2bbe68d and brought to
40566b7 during its detailed routing, before its electrical rounds, so that every stage ran on the scripts of 40566b7.
It is release 2.0's run of record.

- The resize stage gave the 55 swapped capture registers their size back after ``repair_design`` and the clock tree
  stage 6 more after its repair. Global route: no overflow, +0.43 ns and +0.02 ns on its estimate.
- Detailed routing ended with no marker. The eco stage took 34 minutes: its repair left -0.123 ns against the
  0.06 ns margin on two endpoints, and three rounds of diodes (for 29 nets, then 1, then 1) followed. Up to 11 router
  markers against the column's Metal4 strips were set aside.
- The first electrical round found 3 slews at ``A_DIN`` pins of ``g_buffer[3]`` and 2 setup misses. Sizing took the
  design to +0.017 ns against the margin on the kit's Liberty, and one clock buffer on ``sum[23]`` of
  ``g_channel[0].u_sum_xy`` did the rest. The second extraction found no miss, and the stage ended after one round.
- The flow's final timing on its own extraction and the kit's Liberty: +0.053 ns setup at slow, +0.066 ns hold at
  fast.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  frozen       3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 2016 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ditso_rgbir: 30 passed; not applicable: rebuilt, levels, faults, record
   kit Liberty, flow's timing              0.053
   platform Liberty, sign-off              0.256
   PASS kit_timing: setup slack 0.053 ns on the kit's Liberty, at least 0.000 ns
   signoff: failed: check-models

Sign-off passed in both modes at every corner with setup at +0.256 ns (goal +0.15 ns) and hold at +0.093 ns (goal
+0.05 ns), and the kit's Liberty read +0.053 ns on sign-off's parasitics, so the layout passes on both revisions. The
reset trees meet their targets on sign-off's parasitics and Liberty (core recovery +3.690 ns and slew 0.143 ns at
slow, removal +0.478 ns at fast), the spare report passes 11 of 11 on the final database (every standard cell within
179.1 um of a group, capture registers within 159.8 um), and the scan shift (9 of 9), four-state reset (3 of 3),
floorplan (29 of 29, routed 28 of 28), slice (3,022 of 3,022), NWell, clock report and held bus reset checks (168 of
168 on the synthesis and on the views' netlist) pass, as do check-abstract (22 of 22) and check-sdc (12 of 12).

One own check failed. check-models passes at fast and fails at slow and typical on one item each: with
``sg13g2_buf_2`` driving ``clk`` the models place the registers 51.4 and 56.9 ps early against flat timing, where
the check allows 50 ps. RB4's layout read 37.9 and 46.3 ps there, and release 1.3's 43 ps. With the specification's
driver, ``sg13g2_buf_4``, every port group is within 12.1 ps and none is optimistic at any corner. The lumped
capacitance of the ``clk`` pin fits one driver only, and this layout's ``clk`` port net shields more of its
capacitance from a weak driver. The check stays as it is, and the integration notes (section Release) give the
figures to cover. A shorter ``clk`` port net (the tree's root buffer nearer the pin) is the layout change that would
close it, and it needs a new run.

``signoff run signoff/ditso_rgbir.toml --release`` on RB5's build, after the record had been written, ended
``SIGNOFF PASS ditso_rgbir: 31 passed; not applicable: rebuilt, levels, faults``, its record check comparing the run
with RB5's recorded figures (18 of 18). A first release run, started before the record was written, failed only that
check, which then compared RB5's figures with release 1.3's.


Before and after
~~~~~~~~~~~~~~~~

S6's figures are release 1.3's sign-off, RB5's release 2.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - S6 (release 1.3)
     - RB5 (release 2.0)
   * - Setup slack at slow, sign-off
     - +0.117 ns (core reset recovery)
     - +0.256 ns
   * - Hold slack at fast, sign-off
     - +0.061 ns
     - +0.093 ns
   * - Setup slack on the kit's Liberty, sign-off's parasitics
     - -0.008 ns
     - +0.053 ns
   * - Worst recovery slack at a reset pin, slow, sign-off's parasitics
     - +0.117 ns
     - +3.690 ns
   * - Worst reset pin slew, slow
     - 0.95 ns
     - 0.143 ns
   * - Core reset insertion, slow
     - 5.4 ns in the net
     - 1.066 to 1.435 ns
   * - Logic cells (buffers and ties aside), placed
     - 35,143
     - 35,449 (sign-off's count: 34,897)
   * - Spare cells
     - none
     - 598 gates and flip-flops in 46 groups, 184 ties
   * - Utilization over the L, placed
     - 55.7%
     - 57.9%, spares included
   * - Standard cell area, sign-off
     - 893,362 um2 (frozen design)
     - 952,353 um2
   * - Wire length, sign-off
     - 2,944,000 um
     - 3,024,590 um
   * - Power at the workload, sign-off
     - 107.6 mW
     - 110.8 mW
