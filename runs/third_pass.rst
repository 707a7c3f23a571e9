Third pass: NWell halo, long channel wires and electrical rounds
================================================================

Runs P5, C3, G3, R3 and S2 take the frozen RTL through the back end again with the fixes that S1 called for. P5 to
G3 were first run in the working build (commits aa50fde to faccd33). The run of record is ``make signoff`` from a
clean clone of commit 2d23b70 with an empty build folder, which repeated P5 to G3 exactly (same slacks, overflow and
antenna counts) and went on to R3 and S2. Every stage ran on 4 threads, detailed routing and the repairs on the
routed database on 8.

NWell clearance at the SRAMs
----------------------------

S1's DRC failed on rule NW.b1 (1.8 um of PWell between NWells of different nets) at the top row of channel 0 and the
bottom row of channel 1. The kit's SRAM layout draws its NWell 0.225 um beyond its pin edge, and a row's NWell
reaches 0.39 um beyond the row, so a row that turned its NWell side to a pin edge across the 2 um halo left 1.57 and
1.41 um of PWell. The halo is now 2.5 um, derived in the implementation guide (section SRAM column). It cuts the two
rows and one row in the back gap above the fifth SRAM, 9,287 um2 of rows (0.5% of 1,849,412 um2), and channels 0
and 1 keep 21 rows each. The channels keep their height, so no track is lost.

``make check-nwell`` fills a copy of the placement, streams it, measures every SRAM NWell against every row NWell
and runs the kit's NWell table. On the placement of the 2 um halo it failed:

.. code-block:: text

   check_nwell: 1620 SRAM NWell polygons, 201 row NWell polygons, 2 places under 1.8 um
   FAIL clearance: 2 places where a row cell's NWell is under 1.8 um from an SRAM's NWell
     (13.20, 1408.65) to (798.81, 1410.21)
     (13.20, 983.11) to (799.05, 984.51)

and on P5 it passed with no place under 1.8 um and no marker of the deck. The deck's NWell table found no NW.b1
marker on either placement, where the SRAMs and the rows share one supply net. Why S1's run of the same table saw
them as different nets was not found, and the clearance check holds the 1.8 um whatever the nets.

Long channel wires and the scripted registers
---------------------------------------------

S1 had 13 capture-register outputs over the 300 fF limit, up to 358.8 fF. A capture register stands under its SRAM
data pin, up to 790 um from its channel's mouth, and R2's channel wires extracted at up to 0.45 fF/um against the
0.17 fF/um of the placement estimate. The longest wire without a repeater is now 500 um (``MAX_WIRE_LENGTH``), so
each such wire gets a repeater in its channel at placement.

Ten capture registers, five divider registers and one sliding-sum register of S1 had been upsized by the repairs,
which left them unfixed on their sites. Both sizes of the scan flip-flop have the same 300 fF capacitance limit, so
the upsizing cleared nothing. ``sg13g2_sdfrbpq_2`` is now barred from every repair, and the scripted registers keep
the size, site and fixed status that the slice stage gives them.

The first placement with these changes read -0.728 ns, on ``A_MEN`` of ``g_buffer[1]``:

.. code-block:: text

   1    0.190    2.450    1.802    4.351 ^ _72192_/Y (sg13g2_a22oi_1)
   1    0.188    0.579    1.177    5.529 ^ place12505/X (sg13g2_buf_2)

Global placement had left the BIST gate ``_72192_``, a member of channel 0's fence, 1,000 um below its channel, and
the detailed placer then carried it into the fence and away from its repair buffers. The resize stage now carries
every channel cell that global placement left outside its channel into it before the repair (669 cells), and removes
the placer's own buffers on their nets (9), which would otherwise stay behind.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Figure
     - S1's pass (P4, C2, G2)
     - This pass
   * - P5
     - utilization over the L
     - 55.2%
     - 55.8%
   * - P5
     - worst setup, placement estimate
     - -0.043 ns
     - -0.052 ns
   * - C3
     - worst setup and hold after the tree
     - -0.03 and +0.04 ns
     - -0.23 and +0.01 ns
   * - C3
     - SRAM clock advance by pair, slow
     - 0.788, 1.098, 1.186 ns
     - 0.934, 0.876, 1.005 ns
   * - C3
     - ``clk`` spread at the flip-flops, slow
     - 0.483 ns
     - 0.429 ns (0.198 ns for the middle 90%)
   * - G3
     - overflow
     - 0
     - 0
   * - G3
     - worst setup and hold, global-route estimate
     - +0.46 and -0.09 ns
     - +0.34 and 0.00 ns

The worst paths after the tree are SRAM data inputs of the upper pair (``A_DIN[1]``, -0.23 ns), which the repair at
global route closes.

Routing and the repairs on the routed wires (R3)
------------------------------------------------

Detailed routing took 19 minutes and left 2 markers, a Metal4 spacing of the ``capture[27]`` net of ``g_buffer[2]``
to a VSS pin at the SRAM's pin edge. The repairs on the routed wires then took five attempts, each started again
from the routed database of R3:

.. list-table::
   :header-rows: 1

   * - Commit
     - What stopped it
     - Change
   * - 2d23b70
     - DRT-0352 (input route guides are congested) in the first diode round, after the incremental route of 1,262
       touched nets had ended congested
     - set the congestion allowance before ``repair_antennas``, and on refusal route the guides again (2ae4925)
   * - 2ae4925
     - the same refusal, and the retry routed most of the design again (22,528 markers after one pass, 150 after
       seven); stopped by hand
     - the routed repair no longer splits wires over 500 um, 188 nets that placement had already buffered (a0706d6)
   * - a0706d6
     - 754 touched nets, the route still congested, the same refusal and the same large retry; stopped by hand
     - refused guides get their congestion mark cleared instead, and the diode rounds also reroute marker nets
       (18cd81f)
   * - 18cd81f
     - the first reroute kept 12 shorts with the Metal4 strip along the SRAM pin edges through 20 passes; stopped
       by hand
     - blockages at the ends of the Metal4 supply pins instead of the strip (28dae82)
   * - 28dae82
     - none; the eco stage ended with one marker net, and the electrical rounds of 6b7b504 and 5e70458 ran
     - none

With blockages at the supply pins alone the incremental route still ended congested (GRT-0115), but the router took
the diode rounds' guides, so the cleared marks were not needed.

The eco stage (setup margin 0.02 ns, hold 0.03 ns) started from -0.49 ns setup and -0.01 ns hold on the extracted
wires, with 15 slew and 10 capacitance misses. Its repair reached -0.113 ns (``RSZ-0062``: not every setup miss
repaired) and added 46 hold buffers. The electrical rounds then counted, on a fresh extraction each:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Slew
     - Capacitance
     - Nets with router markers
   * - after the eco stage
     - 7 (``A_DIN`` of ``g_buffer[3]``, up to 1.49 ns against 0.595)
     - 5 (capture registers of ``g_buffer[2]``, up to 0.38 pF)
     - 1
   * - after round 1
     - 5
     - 5
     - 1
   * - after round 2
     - 5
     - 5
     - 1
   * - after round 3
     - 5
     - 5
     - 1

Round 1 cleared the two worst slews with ``sg13g2_buf_1`` repeaters and nothing after it changed. The five capture
registers drive repeaters that placement inserted for their long wires, but legalization put those repeaters in the
spine beside the SRAM (``wire16795`` at (804, 1129) for ``capture[31]``), 515 um from the register, and the repair on
the routed wires added no buffer to those nets in any round. The marker net is ``capture[27]`` of ``g_buffer[2]``,
whose route climbs to Metal5 at the SRAM's pin edge to cross the SRAM to its repeater in the spine: a 1 um blockage
at each of its markers only moved the climb to the next gap between the SRAM's Metal4 shapes (from x = 302.8 to
381.0 um). The electrical rounds repair no timing, so the ``sg13g2_buf_1`` repeaters of round 1 made ``A_DIN[2]`` of
``g_buffer[3]`` the worst setup path of the final database.

The flow's own timing of the final database (``make final-timing``):

.. code-block:: text

   func   fast  setup   2.486 ns  tns    0.000 ns  hold   0.031 ns
   func   slow  setup  -0.336 ns  tns   -0.602 ns  hold   0.118 ns
   shift  fast  setup  23.066 ns  tns    0.000 ns  hold   0.030 ns
   shift  slow  setup  21.932 ns  tns    0.000 ns  hold   0.118 ns

The electrical stage's output had to be restored once. The ``final-timing`` step of ``make signoff`` runs its own
make, which read a Makefile in which a commit pulled during the run had added the router report to the stage's
inputs, so it began the stage again. It was stopped, the stage's output was restored from the database of its last
round (``electrical_3.odb``, the file that the stage had copied) and stamped with the digest of the changed command,
and ``make signoff`` was started again from there. Every earlier stage was up to date.

Sign-off (S2)
-------------

``make signoff`` ran ``signoff run signoff/ditso_rgbir.toml --record`` on the final database of R3, both modes, at
the slow, typical and fast corners, in 30 minutes, nearly all of it in DRC. The pending list was empty, so the verdict is
SIGNOFF FAIL:

.. code-block:: text

   figures: bench_cycles=44213 bench_latency_cycles=4983 bench_stall_cycles=0 synth_cells=44453 die_area_um2=3.0937e+06
   core_area_um2=2.9991e+06 cell_area_um2=8.9486e+05 wire_length_um=2.9403e+06 power_mw=107.96 period_ns=6.734
   setup_slack_ns=-0.1981 hold_slack_ns=0.05298 timed_endpoints=44970 exceptions=26 excepted_endpoints=15211
   SIGNOFF FAIL ditso_rgbir (not signed off): 26 passed; failed: routing, slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - S1 (R2)
     - S2 (R3)
   * - drc
     - fail, 2 markers of NW.b1 at the SRAM pin edges
     - pass
   * - electrical
     - 13 capacitance (worst 358.8 fF) and 2 slew misses
     - 5 capacitance (worst 380.4 fF, ``capture[31]`` of ``g_buffer[2]``) and 5 slew misses (worst 0.777 ns,
       ``A_DIN[13]`` of ``g_buffer[3]``)
   * - slack
     - pass, setup +0.051 ns, hold +0.053 ns
     - fail, setup -0.198 ns (func, slow, ``A_DIN[2]`` of ``g_buffer[3]``), hold +0.053 ns
   * - routing
     - pass
     - fail, 1 marker: Metal4 spacing of ``capture[27]`` of ``g_buffer[2]`` to the SRAM at (430.56, 1072.85)
   * - ir
     - 0.41% on VDD, 0.25% on VSS
     - 0.27% on VDD, 0.25% on VSS
   * - every other check
     - pass
     - pass (lvs, antenna, grid, clocks, gatesim 24 of 24, equiv, crossings and the rest)

The NW.b1 fix holds: the deck's front-end, back-end and extra rules found nothing. Its NWell table on the whole die
still reports 258 markers of NW.b1, all inside the lowest SRAM (x = 14.2 to 797.1 um, y = 526.54 to 599.88 um):
gaps of 1.66 um between the SRAM's own NWell regions, which the deck takes as different nets there. Sign-off does not
count them, since the kit's SRAM is a black box to it. The same table on the SRAM's layout alone finds none, and all
six SRAMs have the same supply connections in the database (468 VDD and 474 VSS vias over each), so why the deck
separates those nets in the lowest SRAM alone was not found. No marker lies between a row and an SRAM.

The setup miss is new. The electrical rounds repair slew and capacitance but no timing, and their two
``sg13g2_buf_1`` repeaters on ``A_DIN[2]`` of ``g_buffer[3]`` (0.62 and 0.52 ns) made it the worst path. The flow read
-0.336 ns on it and sign-off -0.198 ns. On the same database and SPEF, the flow's session with the flow platform's
Liberty views, which sign-off reads, gives -0.1981 ns, exactly sign-off's figure. The kit's newer views that the flow
reads make the cells 1 to 6% slower on this path. The implementation guide (Flow timing against sign-off) gives the
comparison.

Own checks on S2
----------------

``make signoff`` ran the project's own checks on the same build after sign-off:

.. list-table::
   :header-rows: 1

   * - Script
     - Result on the final database of R3
   * - ``scripts/reset_xsim.py``
     - 3 passed, 0 failed (each reset alone after both, and power-up)
   * - ``scripts/scan_shift.py``
     - 9 passed, 0 failed: a pattern shifted through all eight chains (1,005 and 6 x 1,006 on ``clk``, 247 on ``pclk``)
       arrived after exactly the chain length
   * - ``scripts/check_floorplan.py``
     - 29 passed, 0 failed (utilization, keep-outs, pin sides and order, macro orientation, layers, chains, slices)
   * - ``scripts/check_slices.py``
     - 3,015 passed, 7 failed: 5 divider and 2 regression-sum registers are on their sites, in their orientation and
       of their size, but placed rather than fixed. They were fixed in the global-route database and placed in the
       eco stage's, whose timing repair changed their status without moving or resizing them. S1 had 16, which the
       repairs had resized.
   * - ``scripts/check_nwell.py`` on ``final.gds``
     - pass: no SRAM NWell within 1.8 um of a row's NWell, and no marker of the kit's NWell table run through the kit's
       own runner. Sign-off's run of that table on its checked copy of the layout reports the 258 markers inside the
       lowest SRAM that are described above, which it does not count.
   * - ``scripts/clock_report.tcl`` on the routed layout
     - ``clk`` mean insertion 2.23 ns at slow (spread 0.57 ns, 0.20 ns for the middle 90%) and 0.96 ns at fast; SRAM
       advance 0.70, 0.69 and 0.90 ns by pair at slow, 0.35, 0.34 and 0.41 ns at fast (implementation guide, SRAM
       clock advance)
   * - ``make views`` and the view checks
     - twelve views written; ``make check-abstract`` and ``make check-sdc`` pass and ``make check-models`` fails at
       every corner for the model writer's limits (record Hand-off views of S2)

The ``clk`` spread of 0.57 ns at slow (8% of the period, against 0.483 ns after the tree of C2) comes from its tails.
The middle 90% of the flip-flops lie within 0.20 ns. The earliest are slope and regression registers next to the
root at the inner corner of the L (2.04 ns), and the latest are capture registers of ``g_buffer[3]`` in the middle
channel (2.61 ns), at the end of the longest branch, round the column. The tree builder balances with buffer levels
and stops there. Reducing the spread would take a trunk of its own into the channels, balanced to the mean, which the
clock stage does not build. The late tail gives the SRAM read path into the capture registers more time and takes it
from the capture registers' outgoing paths, and no path of either kind is the worst one of S2. The SRAM advance of
the upper two pairs fell from 0.93 and 0.88 ns after the tree to 0.70 and 0.69 ns on the routed layout, below the
0.79 ns at which the inputs need no hold buffer. The implementation guide now states the range from the SRAM paths'
own bounds (0.3 to 1.25 ns), and S2's hold of +0.053 ns shows that the repairs' hold buffers cover it.

The slice check is listed in ``signoff/pending``, and so are the three failing sign-off checks, each with its cause
and its next step.
