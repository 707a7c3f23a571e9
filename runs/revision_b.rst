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
