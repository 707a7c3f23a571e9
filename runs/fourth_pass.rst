Fourth pass: capture size, back band, pin-edge strip and clock skew
====================================================================

Runs S3 and S4 are ``make signoff`` from clean clones with empty build folders, each started early in the session
and run side by side. S3 started at commit 71c65b3 (its check scripts and documents were brought to 1f48af6 during
the run, with no stage input changed). S4 started at commit 74c159e, and the scripts of its eco and electrical
stages and of its finish stage were brought to c6f6cbd before those stages began, so every stage of S4 ran on the
scripts of c6f6cbd. Its sign-off read the pending list of commit 4aacbb2, written for S3, and its view checks ran at
commit fa65812. Every stage ran on 4 threads, detailed routing and the repairs on the routed database on 8.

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

The electrical rounds counted, on a fresh extraction each:

.. list-table::
   :header-rows: 1

   * - Count
     - Slew
     - Capacitance
     - Router marker nets
     - Setup misses (flow's view)
     - Repair
   * - 1
     - 8
     - 0
     - 1
     - 8
     - 6 drivers upsized, 19 skew buffers on 12 flip-flops
   * - 2
     - 5
     - 0
     - 1
     - 12
     - 3 drivers upsized, 5 skew buffers
   * - 3
     - 5
     - 0
     - 0
     - 9
     - 2 drivers upsized, 2 skew buffers
   * - 4 (final)
     - 4
     - 0
     - 0
     - 10
     - none, the rounds end

Each round cleared the slews that it upsized, but its reroute of the touched nets made other ``A_DIN`` and
``A_ADDR`` inputs of ``g_buffer[3]`` worse (``A_DIN[36]`` went to 1.10 ns in the third count). These inputs are driven
by channel buffers in the spine across about 640 um of channel wire. The net of ``_68156_``, an ``sg13g2_a221oi_1``
with no larger size, stayed 0.06 ns over its 2.507 ns limit, and ``repair_design`` left it. The flow's view still
counted 10 setup misses at the end, all within sign-off's margin, since the flow reads the kit's slower Liberty.

S4: sign-off
------------

.. code-block:: text

   figures: ... cell_area_um2=8.9395e+05 wire_length_um=2.9761e+06 power_mw=107.7 period_ns=6.734
   setup_slack_ns=0.043203 hold_slack_ns=0.060121 timed_endpoints=44975 exceptions=26 excepted_endpoints=15221
   SIGNOFF FAIL ditso_rgbir (not signed off): 26 passed; failed: routing, slack; open: electrical

``slack`` and ``routing`` failed only because their pending rows, written for S3, matched no miss; the rows are
removed. Setup now passes, at +0.043 ns (a recovery path into a capture register of ``g_buffer[4]``), and hold at +0.060 ns.
The 26 skew buffers took ``use_first`` of estimator 2 from -0.086 ns in S3 to a pass. They cost clock margin
elsewhere: ``bist_dout[38]``, a port register that took four of them, is now clocked 0.406 ns after the mean of the
port registers, against the clocks check's limit of 0.5 ns (S3: 0.079 ns). The skew proc does not yet look at that
limit. Routing passes with no marker:
the strip kept every net off the SRAMs' Metal4 at the pin edges, and the two markers against the strip itself were
routed away in the eco stage's rounds. DRC passes with no marker in any table. The one open item is ``electrical``:

.. code-block:: text

   u_linebuf.g_buffer[3].u_ram.u_macro/A_DIN[36]    0.595200    0.775725   -0.180524 (VIOLATED)
   _68158_/A1                              2.507400    2.570470   -0.063070 (VIOLATED)
   _68156_/Y                               2.507400    2.568989   -0.061589 (VIOLATED)
   u_linebuf.g_buffer[3].u_ram.u_macro/A_ADDR[2]    0.595200    0.654250   -0.059050 (VIOLATED)

The two SRAM inputs are also over at typical and fast. S3, without the strip, had no slew miss after its rounds, so
the strip very likely made the routes into ``g_buffer[3]``'s pins longer; this was not measured. A stronger
``CHANNEL_BUFFER`` from placement on, and a buffer after ``_68156_``, are the next steps.

.. list-table:: Own checks on S4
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
     - 3,021 passed, 1 failed: ``capture[10]`` of ``g_buffer[2]`` on its site and of its size, status placed. The
       electrical stage's last round fixed every scripted register again before its reroute, and the diode rounds
       of that reroute set this one placed (it was fixed in ``electrical_2.odb`` and placed in
       ``electrical_3.odb``). The repair stages now fix the registers again after the reroute as well; that change
       has not run in a full pass.
   * - NWell check on the final GDS
     - pass, no marker and no clearance under 1.8 um
   * - clock report, routed
     - ``clk`` mean 2.242 ns at slow (2.021 to 2.648, middle 90% within 0.148 ns), 0.964 ns at fast; SRAM advance
       0.84, 0.85 and 0.88 ns by pair at slow and 0.40 ns at fast

``signoff run signoff/ditso_rgbir.toml --release`` on S4's build, with the pending list that lists only
``electrical`` among sign-off's checks, ended ``SIGNOFF FAIL ditso_rgbir (not signed off): 29 passed; failed:
electrical``. The same on S3's build, with its pending list, ended with 28 passed and ``routing`` and ``slack``
failed.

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

Views of S4
-----------

``make signoff`` built all twelve views from S4's final database in 212 seconds, and the view checks ran on them
from commit fa65812: ``make check-abstract`` 22 passed, ``make check-sdc`` 12 passed, ``make check-models`` 0 passed
and 3 failed. Worst differences of the models from flat timing, model slack less flat slack with the derates, in ns:

.. list-table::
   :header-rows: 1

   * - Group
     - Slow
     - Typical
     - Fast
   * - inputs, setup / hold
     - +0.235 / +0.243
     - +0.146 / +0.129
     - +0.098 / +0.070
   * - outputs, setup / hold
     - -0.041 / +0.071
     - -0.054 / +0.078
     - -0.052 / +0.074
   * - ``rst_n``, ``presetn``
     - +1.902, +0.977
     - +1.241, +0.620
     - +0.876, +0.430
   * - ``clk``, ``pclk`` insertion
     - -0.108, -0.070
     - -0.038, -0.039
     - within 20 ps
