Fourth pass: capture size, back band, pin-edge strip and clock skew
====================================================================

Runs S3 and S4 are ``make signoff`` from clean clones with empty build folders, each started early in the session
and run side by side. S3 started at commit 71c65b3 (its check scripts and documents were brought to 1f48af6 during
the run, with no stage input changed). S4 started at commit 74c159e, and the scripts of its eco and electrical
stages and of its finish stage were brought to c6f6cbd before those stages began, so every stage of S4 ran on the
scripts of c6f6cbd. Every stage ran on 4 threads, detailed routing and the repairs on the routed database on 8.

Changes from S2
---------------

.. list-table::
   :header-rows: 1

   * - Miss in S2
     - Cause
     - Change
     - Runs
   * - 5 capture registers of ``g_buffer[2]`` over 300 fF (worst 380.4 fF)
     - first size of the scan flip-flop (300 fF limit) driving the channel wire to a repeater that legalization put
       in the spine, 515 um away
     - the slice stage gives the 384 capture registers ``sg13g2_sdfrbpq_2`` (600 fF) and records each size
     - S3, S4
   * - 5 slews at ``A_DIN`` of ``g_buffer[3]`` (worst 0.777 ns)
     - ``sg13g2_buf_4`` channel buffers in the spine, 640 um from their pins, with 316 fF of wire; the electrical
       rounds' ``repair_design`` sizes from wire-load models (EST-0027) and added ``sg13g2_buf_1`` repeaters
     - the rounds upsize the driver in place (``sg13g2_buf_4`` to ``sg13g2_buf_16``); ``sg13g2_buf_1`` barred from
       the routed repairs
     - S3, S4
   * - setup -0.198 ns on ``A_DIN[2]`` of ``g_buffer[3]``
     - the two ``sg13g2_buf_1`` repeaters above
     - as above
     - S3, S4
   * - 7 scripted registers not fixed
     - the eco stage's timing repair set them placed
     - each repair stage fixes them again on their site, orientation and size
     - S3, S4
   * - 258 NW.b1 markers in the deck's NWell table, inside the lowest SRAM
     - sign-off's reduced SRAM copy kept the bit array's NWell strips, 2.41 um above the rows under the lowest SRAM
     - rows under that SRAM's back edge cut back over a 10 um band, which is blocked
     - S3, S4
   * - 1 router marker, Metal4 spacing at an SRAM pin edge
     - a capture net climbing to Metal5 at the pin edge
     - Metal4 strip along every pin edge from global routing on (S4 only)
     - S4

The cause of the NW.b1 markers was found on S2's checked copy of the layout. Sign-off's DRC replaces each SRAM by a
copy that keeps only the SRAM's NWell within about 2.5 um of a cell's NWell, with no tap or contact. The lowest SRAM
is placed MX, so its back edge, where the 260 NWell strips of the bit array end, faced the top row below the column
2.41 um away. The copy kept all 260 strips, each a net of its own, and the 258 gaps of 1.66 um between them broke
NW.b1 for different nets. The table, run on a cut-out of that copy, gave the same 258 markers, none with the strips
taken out, and none on the real SRAM layout. The reduction rule was inferred from the shapes, not read in sign-off.

S3: sign-off
------------

.. code-block:: text

   figures: ... cell_area_um2=8.9292e+05 wire_length_um=2.9435e+06 power_mw=107.54 period_ns=6.734
   setup_slack_ns=-0.085837 hold_slack_ns=0.053916 timed_endpoints=44975 exceptions=26 excepted_endpoints=15221
   SIGNOFF FAIL ditso_rgbir (not signed off): 26 passed; failed: electrical; open: routing, slack

``electrical`` failed only because its pending row no longer matched a miss: every slew, capacitance and fanout check
passed at every corner in both modes (worst slew 0.578 ns at ``A_DIN[8]`` of ``g_buffer[3]`` against 0.595 ns). DRC
passed with no marker in any of the deck's tables, the NWell table included, so the back band removed all 258. The
slice check passed on all 3,022 registers.

Two misses were left. Setup missed by 0.086 ns on one endpoint, ``use_first`` of estimator 2, a 30-stage path from
``first_delayed[2]``. The capture register is clocked 0.19 ns before the launching register, and the repair on the
extracted wires could only size cells: every buffering move failed (RSZ-0075) for want of estimated parasitics. The
flow read -0.341 ns on the same path, 0.255 ns more pessimistic than sign-off. One router marker remained, Metal4
spacing of ``capture[29]`` of ``g_buffer[2]`` to the SRAM at (426.72, 1072.85), where the net climbs to Metal5 at the
pin edge; three electrical rounds with blockages at its markers moved the climb along the edge.

.. list-table:: Own checks on S3
   :header-rows: 1

   * - Script
     - Result
   * - reset simulation
     - 3 passed, 0 failed
   * - scan shift
     - 9 passed, 0 failed, all eight chains
   * - floorplan check
     - 29 passed, 0 failed
   * - slice check
     - 3,022 passed, 0 failed
   * - NWell check on the final GDS
     - pass, no marker and no clearance under 1.8 um
   * - clock report, routed
     - ``clk`` mean 2.241 ns at slow (2.011 to 2.573, middle 90% within 0.139 ns), 0.967 ns at fast; SRAM advance
       0.85 ns at slow and 0.40 ns at fast

Fixes for S4
------------

The setup miss and the marker led to two more changes, made while S3 was in its electrical rounds and before S4
reached the stages concerned:

* The electrical rounds count setup misses in functional mode as well. A flip-flop that misses gets a chain of
  ``sg13g2_buf_2`` buffers on its clock pin, one for each 0.08 ns that it lacks, and the last buffer comes off again
  while hold or removal at its other inputs, or the setup of what it launches, is under its margin. On S3's eco
  database the first version, which checked hold at ``D`` alone, made the scan input of ``use_second`` of estimator
  2 miss hold by 0.041 ns, so every input is now checked after the buffers are in.
* A Metal4 strip 1 um deep along every SRAM pin edge is in place from global routing on. Added only after routing,
  in R3, the same strip had left 12 shorts with the wires in it. The finish stage takes the strip and the rounds'
  marker blockages off again, since they are routing guidance and no layout shape.

S4
--

The global route of S4 had no overflow, as S3 (Metal4 use 9.43% against 9.38%). Detailed routing left two markers,
both between ``channel_net_10015518`` (``A_DIN[53]`` of ``g_buffer[3]``) and the new strip itself, 0.035 um from its
edge; the eco stage's three diode rounds kept one net with markers against the strip. Its routed timing began at
-1.160 ns in the flow's view (S3: -0.668 ns), on BIST read data, and the eco stage's repair ended at -0.172 ns.

Views of S3
-----------

``make signoff`` built all twelve views from S3's final database in 246 seconds. The view checks ran on them from
commit 1f48af6, with ``scripts/check_abstract.py`` of the next commit:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-abstract``
     - 22 passed, 0 failed. The first run failed on the notch with every layer shown as 100% obstructed: two
       layers summed to 1.0000000000000002, which the exact comparison refused. The comparison now has a tolerance
       of 1e-9, and ``--damage`` still fails (20 passed, 2 failed).
   * - ``make check-sdc``
     - 12 passed, 0 failed
   * - ``make check-models``
     - 0 passed, 3 failed, for the limits of the model writer (record Hand-off views of S2)

Worst differences of the models from flat timing, model slack less flat slack with the derates, in ns:

.. list-table::
   :header-rows: 1

   * - Group
     - Slow
     - Typical
     - Fast
   * - inputs, setup / hold
     - +0.230 / +0.228
     - +0.143 / +0.116
     - +0.096 / +0.062
   * - outputs, setup / hold
     - -0.050 / +0.083
     - -0.062 / +0.085
     - -0.057 / +0.079
   * - ``rst_n``, ``presetn``
     - +1.927, +0.978
     - +1.260, +0.621
     - +0.891, +0.430
   * - ``clk``, ``pclk`` insertion
     - -0.090, -0.071
     - -0.025, -0.040
     - +0.005, -0.018 (within 20 ps)
