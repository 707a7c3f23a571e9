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

Not reached in this session: the end of the electrical rounds, the final database, sign-off, the hand-off views and
their checks, the own checks on the final netlist, the reset report on sign-off's parasitics and the timing on the
kit's Liberty beside sign-off's. Those decide the setup goal of +0.15 ns. With -0.039 ns left on the kit's Liberty
after round 3, and sign-off's copy 0.13 to 0.17 ns kinder on release 1.3's worst paths, the goal is likely missed by
some tens of ps, and the routed repair without pin swaps is one cause to look at first.

Before and after
~~~~~~~~~~~~~~~~

S6's figures are release 1.3's sign-off. Revision B's are from RB3 as far as it got, on the flow's own timing unless
marked.

.. list-table::
   :header-rows: 1

   * - Figure
     - S6 (release 1.3)
     - RB3 (revision B)
   * - Setup slack at slow, sign-off
     - +0.117 ns (core reset recovery)
     - not yet signed off
   * - Hold slack at fast, sign-off
     - +0.061 ns
     - not yet signed off
   * - Worst recovery slack at a reset pin, slow
     - +0.117 ns (sign-off)
     - +3.332 ns (routed, flow extraction)
   * - Worst reset pin slew, slow
     - 0.95 ns
     - 0.154 ns (routed, flow extraction)
   * - Core reset insertion, slow
     - 5.4 ns in the net
     - 1.121 to 1.497 ns
   * - Flow timing on the kit's Liberty
     - -0.008 ns on sign-off's parasitics
     - not yet measured
   * - Logic cells (buffers and ties aside), placed
     - 35,143
     - 35,449
   * - Spare cells
     - none
     - 598 gates and flip-flops in 46 groups, 184 ties
   * - Utilization over the L, placed
     - 55.7%
     - 56.6%, spares included
   * - Standard cell area, placed
     - not recorded here
     - 823,444 um2
   * - Wire length after routing
     - 2,944,000 um (sign-off)
     - 2,944,334 um (end of the eco stage)
   * - Power at the workload
     - 107.6 mW (sign-off)
     - not yet measured
