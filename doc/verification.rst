DITSO-RGBIR verification
========================

The block is verified against the integer Python model in ``model/``, which follows the arithmetic of the
specification. The model writes the input and expected files of ten cases into ``tests/cases/``
(``python3 model/gen_cases.py`` remakes them), and the self-checking testbench in ``tb/`` compares every output beat
of the RTL with them. The testbench was written from the specification and the interface description alone.

Testbench
---------

You run the testbench through the sign-off command, which builds it with Verilator and runs each entry of
``bench.plusargs`` in ``design.json``:

.. code-block:: sh

   signoff run signoff/ditso_rgbir.toml --only lock,design,bench,coverage,mutants

Every run checks each compared beat against the expected file, that ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tlast`` are 0 whenever ``m_axis_tvalid`` is 0 (also 1 ns after ``rst_n`` asserts between clock edges), that
every output line is WIDTH beats in consecutive cycles, that D is the same for every pixel and at most 56, that
``apb_prdata`` is 0 outside a read's access phase, and it prints ``FIGURE stall_cycles``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Design review
   * - ``workload``
     - 1280 x 24 at 1,650 cycles a line; prints ``FIGURE cycles`` and ``FIGURE latency_cycles``
     -
   * - ``frames``
     - the borders case (8x8, 10x10, 18x14, 30x8) and the change case, back to back at the minimum horizontal and
       vertical blanking, each configuration committed during the previous frame
     - DR-3, DR-5, DR-10
   * - ``clamp_bypass``
     - slope limits that clamp, LO = HI, zero denominators and negative numerators, bypass
     -
   * - ``saturate``
     - Bayer outputs at 0 and at 4095
     -
   * - ``apb``
     - every register with every ``apb_pstrb`` pattern, reset values, ``apb_pslverr`` cases, ERROR write-1-to-clear,
       FRAME_COUNT and its crossing delay, a commit while pending, and a write and a commit racing a start of frame
     - DR-2
   * - ``bist``
     - write and read-back of every buffer at the latency of 5, ``bist_rsel`` 6 and 7, unselected buffers, requests in
       a core reset, BIST in mid-frame, and the rows that two frames leave in the buffers
     -
   * - ``errors``
     - a short line, a long line, a start of frame inside a frame, missing lines, an extra line in the tail and a start
       of frame below the minimum vertical blanking, each followed by a bit-exact frame
     - DR-5, DR-11
   * - ``core_reset``
     - ``rst_n`` alone inside an output line, after one commit and with a second pending, reads during the reset, and
       an APB read and a start of frame in the first cycle after release. Then, twice, ``rst_n`` asserted one ``clk``
       cycle after a start of frame that loads a pending commit and before the next ``pclk`` edge, with STATUS read
       back to back at alternate ``pclk`` phases: UPDATE_PENDING may read 0 for one cycle at most while
       CORE_CONFIGURED reads 0, STATUS reads configured and not pending from 16 ``pclk`` cycles after the release, and
       the next frame runs on the held configuration. Commits sent back to back through a core reset are refused
       while a request stands and accepted from 16 ``pclk`` cycles after the release, and the next frame runs on the
       accepted one
     - DR-1, DR-12, RC-3
   * - ``core_reset_pulse``
     - 1,144 ``rst_n`` pulses of 2, 5, 10 and 20 ns, 0.5 to 29.5 ns after a load of the core and 0 to 20 ns before a
       commit's request rises, at clock phases spread over a ``clk`` period, with commits 1 to 5 ``pclk`` edges after
       the pulse and pairs of commits back to back: no commit is lost (a short probe frame at the expected width, or a
       bit-exact frame on the other configuration of case swap), STATUS reads configured and idle from 16 ``pclk``
       cycles with no frame, and ERROR stays 0
     - RC-1, RC2-4; RC-2, RC2-1 as checks only
   * - ``apb_reset``
     - ``presetn`` alone with a pending commit, which is cancelled, ``apb_pready`` during it, the core keeping its
       configuration, STATUS in the first access after release, and an access in the first cycle after release
     - DR-1, DR-13, RC-4
   * - ``apb_reset_access``
     - accesses that meet the sampled APB reset: a read of SLOPE_G and writes of WIDTH set up in the first edges
       after ``presetn`` rises, accesses set up while ``presetn`` is low and one in its access phase when the reset
       takes effect (done, at the first edge with ``apb_pready`` 1), a read that completes as the reset takes effect,
       a commit in each of these cases (``apb_pslverr``, nothing committed) and commits at and after the edge at which
       ``apb_pready`` rises (accepted)
     - RC-5
   * - ``apb_reset_first_load``
     - the block configured and idle, ``rst_n`` alone for 108 ns, and ``presetn`` low from 12.0 ns before to 5.8 ns
       after one of four ``pclk`` edges around the edge P at which the APB side raises its own request for the
       core's first load (84.7 ns after the release), with the nearest ``clk`` edge at 11 positions from 1 ns after P
       to 3 ns before it and at 0.169 ns before P: STATUS reads configured and not pending in every read from 16
       ``pclk`` cycles after ``presetn`` rises, and a commit after that is accepted and the next frame runs on it
       (bit-exact in every fifth trial, a width probe otherwise); 45 trials
     - R5-3
   * - ``cfg_first_load``
     - the first load after a core reset, with ``presetn`` released after ``rst_n`` and a commit in the first cycles
       after it, starts of frame dropped without error until the core has loaded, and the bound on the first
       accepted one
     - DR-14
   * - ``config_first_frame``
     - WIDTH 64, HEIGHT 8, CTRL and the slopes written and committed after the bound, following both resets and
       ``rst_n`` alone, and committed while ``rst_n`` is held low: the first frame (64 x 8 at a line period of 128)
       runs bit-exact on that configuration, FRAME_COUNT reads 1 and ERROR 0
     -
   * - ``first_load_bound``
     - 22 release cases (both resets in three orders at several phases, ``rst_n`` alone with no commit, with a
       commit in the reset and with a commit before it that the core has not loaded): a start of frame at 5 ``pclk``
       plus 4 ``clk`` cycles after the later release, or 6 ``pclk`` plus 10 ``clk`` cycles if a request stood through
       the core reset, is accepted and earlier ones are dropped with no error bit and no count; STATUS reads configured and not pending
       from 16 ``pclk`` cycles, and a commit is refused while the core's first load runs and accepted after it
     - DR-14
   * - ``apb_reset_pending``
     - configuration A loaded and B committed, then ``presetn`` alone 0 to 3 clk cycles before a start of frame
       (case pending); every frame must match the model under A or under B and never under the reset values, and
       ERROR must stay 0
     - DR-15
   * - ``steep_slope``
     - case steep, with colour at 2.1 to 2.6 times IR and a frame in which num reaches 380,250, HI = 700; the
       generator counts 811 output pixels with num >= den > 0 and the run fails if the count is 0. It runs in the
       bench entry ``+test=saturate,steep_slope``, because the sign-off command takes at most 12 entries
     - DR-16
   * - ``error_crossing``
     - two starts of frame at ``clk`` edges E and E + 1, at E and E + 2, and four in a row, at seven ``pclk``
       phases: SOF_IN_FRAME reads 1 600 cycles later; the bit cleared between the events and set again; an isolated
       event readable 3 to 4 ``pclk`` cycles after the second ``clk`` edge after its sampling edge, a following one
       within 10 ``pclk`` cycles
     - RC-4
   * - ``error_fill``
     - a short line, a long line and a start of frame in an output line, with the rest of the line at
       ``m_axis_tdata`` = 0 from K = 2 cycles after the offending beat, and the next frame unmasked
     - DR-17

Held bus reset runs
-------------------

ECO 1 (release 1.3) changed the reset of the held bus, and release 2.0 carries the change in its RTL. Its four
testbench runs came with the ECO's patch and are now part of the testbench and of ``design.json``, whose twelve bench
entries are those of the ECO's configuration: ``apb_reset`` and ``apb_reset_pending`` share one entry, so that the
four runs fit in the twelfth. Each run
first commits a configuration that differs from the reset values in every field that a frame shows (WIDTH, HEIGHT
and the six slope limits, and with BYPASS in a second pass), so that a kept and a reset held bus give different
frames.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Covers
   * - ``held_keep_after_core``
     - ``presetn`` asserted 1.8 to 3.4 ns after ``rst_n`` is released: the held bus is kept, the working registers
       read their reset values, and the committed frame at the first-load bound is bit-exact
     - ECO1-1, ECO1-2
   * - ``held_keep_before_core``
     - ``rst_n`` asserted 0.8 to 3.6 ns after ``presetn`` is released: the held bus is kept as above
     - ECO1-1, ECO1-2
   * - ``held_reset_overlap``
     - both ports asserted together for exactly three ``pclk`` periods: the whole held bus returns to the reset
       values, and a frame on the reset configuration is bit-exact
     - ECO1-1
   * - ``held_keep_short_overlap``
     - ``presetn`` pulsed low for half a ``clk`` period inside ``rst_n``, at least 2 ns from each rising ``pclk``
       edge: no edge sees both ports asserted, so the held bus is kept as above, and no edge samples the APB reset,
       so the working registers keep the committed values
     - ECO1-1
   * - ``held_commit_apb_reset``
     - a commit of a configuration that differs in every field that a frame shows, with ``presetn`` alone asserted
       3 ns, one and two ``pclk`` periods (each 0.2 ns either side) and three periods plus 3 ns before the commit's
       access edge and 3 ns after it, both configurations in either role: the commit's ``apb_pslverr``, a frame on the
       old configuration, and after ``rst_n`` alone a frame on exactly the expected one, the old or the whole new
     - the defect of a mix in the held bus under ``presetn`` alone (release 2.0), with
       ``scripts/check_held_load.py``
   * - ``presetn_sample``
     - ``rst_n`` held low with nothing pending, a commit of one of the two configurations of case swap whose access
       phase ends one or two ``pclk`` edges after the edge P, and ``presetn`` low for 4 to 14 ns with its fall or its
       rise 0.05 to 0.95 ns before P. The APB reset is read from ``apb_pready``. If the APB side was not reset, the
       commit must answer without ``apb_pslverr`` and be the configuration that the core loads after ``rst_n`` is
       released; if it was, the core may run on the commit, on the reset values or, after a refused commit, on the
       configuration held before, always whole. Width probes and one bit-exact frame tell the loaded configuration.
       48 trials by default, 4 in the bench
     - R5-2, with ``scripts/sample_sim.py``

``held_keep_after_core``, ``held_keep_before_core`` and ``held_keep_short_overlap`` fail on the frozen design, which
resets the held bus in each case; ``held_reset_overlap`` passes on both. ``held_keep_short_overlap`` was added for a
mutant that survived the first three: ``test_mode`` stuck at 1 in ``ditso_held_reset_sync``, which makes the held
bus reset the raw OR of the ports. That OR follows the short pulse and resets the held bus, so the run fails on the
mutant. The edge-aligned case of the old defect, ``presetn`` asserting at the ``pclk`` edge where the ``pclk``
synchronizer of ``rst_n`` released, cannot be shown by zero-delay simulation. ``scripts/check_held_reset.py`` covers it
by structure, and ``scripts/reset_edge_sweep.py`` sweeps it on the routed netlists with delays as evidence (record
ECO 1).

``presetn_sample`` shows its case only with a sampling model of the synchronizers' first stages, because zero-delay
simulation resolves both synchronizers that sample ``presetn`` alike. ``scripts/sample_sim.py`` builds the testbench
with ``tests/sampling/ditso_sampled_reset_sync.sv`` in place of the RTL synchronizer: its first stage takes the old
or the new value at random when its input changed less than 1 ns before the clock edge, from a seed of its own for
each instance. With seed 1 the run passes on the current RTL, with 26 edges that the two synchronizers resolved
differently, and fails on release 2.1's RTL, where 15 of 48 trials lose a commit that answered without
``apb_pslverr`` (12 and 14 with seeds 2 and 3). ``apb_reset_first_load`` needs no model and fails on release 2.1's
RTL in the 6 of 45 trials in which the ``clk`` edge falls 0.027 to 0.187 ns before P, the case's own input among
them: STATUS still reads 3 (configured, pending) 20.7 ``pclk`` cycles after ``presetn`` rises. CI runs both on the
current RTL and on release 2.1's.

Results
-------

The figures below come from the sign-off of run RE2 (``make signoff`` at commit 2647e25's testbench, release 2.2's
RTL).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench
     - 16 of 16 items (12 entries, 25 runs) pass; workload 44,213 cycles, latency 4,983 cycles (D = 33), 0 stall
       cycles
   * - Line coverage
     - 100% (842 of 842)
   * - Branch coverage
     - 99.1% (326 of 329); the missed ones are in the divider and in the test-mode bypass of both reset
       synchronizer modules
   * - Mutants over all modules
     - 30 of 30 caught (100%)
   * - Mutants in control logic
     - 20 of 20 caught (100%), one more proved equivalent and one set aside by the sign-off command's rule (a change
       of a RAM's idle pins, unused reads or scan mode)
   * - Gate-level simulation
     - 24 of 24, every entry on the synthesized and the final netlist

Run F1, the testbench at commit 8bb5763 on release 2.1's RTL, gave the same figures as ``first_load_bound`` gives on
release 2.2's RTL at commit 2647e25. It gives the first accepted start of frame after a reset
(record First accepted start of frame after a reset). With no update request standing through the core reset it
comes at most 109.19 ns after the later release, within the bound of 5 ``pclk`` plus 4 ``clk`` cycles (126.94 ns),
and with one standing at most 156.83 ns after the release of ``rst_n``, within 6 ``pclk`` plus 10 ``clk`` cycles
(187.34 ns). With the standing bound set to 5 ``pclk`` plus 4 ``clk`` cycles in a scratch copy, ``core_reset``,
``config_first_frame`` and ``first_load_bound`` fail.

The draw of mutants follows the RTL, so the numbers differ from those of earlier releases. On release 2.0's RTL 29 of
30 and 19 of 20 were caught. Mutant 103 of this draw, the frame control's line-length check with its BIST condition
stuck true, survived the first run on release 2.1's RTL, and the ``errors`` run now sends a lone start of frame with
``s_axis_tlast`` in Tail and in Abort, which must set SOF_IN_FRAME alone.

Mutant 110 of release 2.2's draw, ``timer_running & period_known`` stuck at 1 in the frame control's
``period_boundary``, survives every run. It is equivalent in functional mode: both uses of ``period_boundary`` sit in
the Active and Tail arms, where ``timer_running`` is 1, and are ANDed with a condition on ``periods``, which can leave
0 only through ``period_wrap``, which needs ``period_known``, and ``period_known`` stays 1 until the next start of frame
in Idle. So ``period_known`` at 0 in Active or Tail implies ``periods`` at 0, and the mutant changes no register. With
``scan_en`` at 1 every clock gate opens and the mutant could show, which is scan mode. A k-induction proof of that
invariant on a scratch copy of the frame control with ``scan_en`` at 0 passed, and failed as it should with
``scan_en`` free; the proof setup is not part of the repository. The sign-off command set the mutant aside by its
rule in RE2's sign-off, and reported it as a survivor in CI's run and in the ``--release`` run on RE2's build, in
which 19 of 20 control mutants were caught against the 14 required.

Limits of the directed runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These weaknesses of the runs above are known and not closed:

* ``steep_slope`` also passed on a copy of the RTL in which the divider's first-stage compare of num with den was
  tied off, because the restoring stages already saturate at 1023 in this RTL. It catches a divider that wraps, not
  the loss of that compare.
* The cycle in which the APB side raises the update request by itself after a reset, and the latest ``presetn``
  offset at which a pending configuration is still loaded, are not stated in the specification. ``cfg_first_load``
  therefore checks the ``apb_pslverr`` of a commit right after ``presetn`` only against the configuration that then
  runs, and ``apb_reset_pending`` accepts A or B at every offset.
* In ``error_fill`` a beat "leaves" at the edge that loads the output register, one edge before a receiver takes it.
  The latency D counts to the receiver's edge.
* A mix of CTRL fields under ``presetn`` is not covered, since A and B both have BYPASS = 0.
* In zero-delay simulation the core's acknowledge and its request for its first load reach ``pclk`` on the same
  edge, so the single cycle in which UPDATE_PENDING can read 0 after a request that stood through a core reset never
  appears, and the path of a commit accepted in that cycle is not reached on the RTL. The runs that check it passed
  on a scratch copy of the RTL that opens such a cycle.
* ``core_reset_pulse`` runs at the bench's clocks. It catches the review's findings RC-1 and RC2-4 on copies of the
  RTL that reintroduce them, but passes on copies without the fixes of RC3-1 and RC3-2, which the review showed at a
  62.5 MHz ``clk``, and no run reaches RC4-1, which needs a synchronizer sample to resolve late.
* ``held_commit_apb_reset`` leaves out ``presetn`` asserted exactly two ``pclk`` periods before the access edge,
  where either outcome is allowed, and tests 0.2 ns either side instead.
* ``presetn_sample`` in the bench, without the sampling model, cannot fail on release 2.1's RTL. Only
  ``scripts/sample_sim.py`` shows the case, in CI. The model randomizes only the first stage of the two sampled
  reset synchronizers, within 1 ns before the edge. It does not let a late sample reach the second stage, and every
  other synchronizer stays ideal. While the model runs, the testbench does not check ``apb_pready`` against a sample
  taken within 1 ns of a ``presetn`` edge, and it takes the APB reset from ``apb_pready`` itself.
* ``apb_reset_first_load`` checks the loaded configuration with a width probe in most trials, places the ``clk``
  edge no closer than 0.023 ns to P, and derives P from the clock periods of 148.5 and 50 MHz.
* ``core_reset`` places the reset that follows a load from the known clock phases. The core loads at the second
  ``clk`` edge after the start-of-frame beat, which the specification does not state. If that edge moved, the run
  would still pass but no longer catch mutant 109 of release 1.3's draw.

Own checks
----------

These scripts cover what the sign-off command does not. Each was seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Bad input that fails it
   * - ``model/check_model.py``
     - hand-computed cases for every rule of the arithmetic, the border rules and the count table, and the fast path
       of the model against its direct path
     - ``--self-test-bad``, a copy of the model that truncates instead of rounding
   * - ``scripts/check_floorplan.py``
     - outline, utilization over the L, keep-outs, pin sides and order, macro orientation and column, routing layers,
       scan flip-flops and chains, slice sites
     - ``--damage``, one SRAM turned to R180 in memory (``make check-floorplan-bad``)
   * - ``scripts/reset_xsim.py``
     - a four-state simulation in Icarus: no output is unknown after each reset alone, and ``pclk`` runs for at least
       three edges while both resets are asserted; ``--design`` names another design description
     - ``--inject-x``, a register left without a reset in a scratch copy; ``--stop-pclk``, ``pclk`` held low during
       the joint reset
   * - ``scripts/check_held_reset.py``
     - the held bus reset in a gate-level netlist: with ``test_mode`` and ``scan_en`` at 0 every reset pin of the 84
       held-bus flip-flops reaches the second stage of ``u_core_reset_pclk`` through buffers and inverters only, and
       with ``test_mode`` at 1 its cone is ``rst_n | presetn`` of the ports; run on the synthesis and the final netlist
     - ``--damage``, a copy of the netlist with one held-bus register reset from ``u_apb_reset`` (CI, on the
       synthesis); release 1.2's netlists, whose cone holds two synchronizer registers through a NAND3
   * - ``scripts/check_held_load.py``
     - the registers that the held bus loads from, in a gate-level netlist: with ``test_mode`` and ``scan_en`` at 0,
       every register in the fan-in of the held bus's data inputs and of its clock gate's enable is reset from a
       ``pclk`` stage with no asynchronous reset, or from the AND of such stages (the APB reset, from both sampled
       synchronizers), or not at all, so that none changes between two ``pclk`` edges; run on the synthesis and the
       final netlist
     - ``--damage``, a copy of the netlist with one working register reset from the core reset synchronizer (CI, on
       the synthesis); release 2.0's synthesis, 85 registers reset from an APB reset that ``presetn`` clears at once
   * - ``scripts/sample_sim.py``
     - a run of the testbench built with a sampling model of the sampled reset synchronizer's first stage
       (``presetn_sample``), or with the RTL as it is (``--no-model``, for ``apb_reset_first_load``), on the RTL of
       the working tree or of a commit (``--rev``); it fails when a run fails, and with the model also when no edge
       was resolved differently by the two synchronizers
     - ``--rev bac216d``, release 2.1's RTL, for both runs (CI)
   * - ``scripts/reset_report.tcl``
     - each reset tree at one corner: sinks, insertion and spread, and at the reset pins slew and recovery at slow
       (at most 0.40 ns, at least +1.0 ns) and removal at fast (at least +0.05 ns); no foreign buffer in a tree
     - ``RESET_REPORT_DAMAGE=1``, 1.5 pF on a core reset leaf
   * - ``scripts/spare_report.py``
     - the spare cells: count and share, present, FIRM and unchanged against their record, dont_touch, every input
       tied within the fanout limit, flip-flops on no chain or clock, reach of 200 um from every standard cell, a
       ``clk`` and a core reset leaf with room for a load within 200 um of every group
     - ``--damage far-group`` (a group moved to the core's corner: reach, record and leaves fail), ``untie`` and
       ``moved`` (CI)
   * - ``scripts/kit_timing.py``
     - setup at slow in functional mode with the kit's Liberty on sign-off's parasitics, at least 0 ns, beside
       sign-off's figure
     - release 1.3's database, -0.008 ns
   * - ``scripts/scan_shift.py``
     - a pattern shifted through every scan chain of the netlist, at the length of each chain
     - ``--break cut``, a scratch copy of the netlist with one scan connection of chain 0 cut
   * - ``scripts/check_slices.py``
     - every scripted register at its scripted site and orientation, in the placed or routed database
     - a list of sites with one register's site moved by 4.8 um
   * - ``scripts/check_nwell.py``
     - 1.8 um between every SRAM NWell and every row NWell (rule NW.b1 whatever the nets), and the kit's NWell table,
       on a filled copy of a placement or on the final GDS
     - the placement with the earlier 2 um SRAM halo (two rows under 1.8 um)
   * - ``scripts/check_antenna.py``
     - the antenna rules on the final GDS, the metal and gates inside the SRAMs included, with a copy of the kit's
       antenna deck (made at run time) in which a driver or diode counts only from the metal layer that joins it;
       a cumulative metal ratio up to 220 may stand against the limit of 200 and is listed, and any other item fails
       (``make check-antenna``, in ``make signoff``)
     - a gate on a 48 um2 plate of Metal1 and Metal2 with no diffusion joined, from ``scripts/antenna_sample.py``
       (CI); the same plate joined at Metal1 to a diffusion passes
   * - ``scripts/check_models.py``
     - each corner's late and early timing model in a wrapper against flat timing of the netlist with its SPEF, port
       slack by group, every bounded path end by its check kind and the clock insertion, within 20 ps and never more
       than 5 ps optimistic; the clock insertion with sg13g2_buf_2, buf_8 and buf_16 on the clock ports within 50 ps
     - the fast model against slow flat timing (``--model-corner fast --flat-corner slow``)
   * - ``scripts/check_abstract.py``
     - the LEF as written against the final database, the netlists and the pin plan: pins, supplies on TopMetal1, no
       TopMetal2, the notch
     - ``--damage``, one pixel input moved to Metal4 in a copy of the LEF
   * - ``scripts/check_sdc_standalone.py``
     - the hand-off SDC read in a fresh OpenSTA session with the views alone, with both clocks defined and
       ``check_setup`` clean
     - ``--damage``, one reference pin renamed in a copy

The flow's own stops were each seen to fail once, by hand on scratch copies: a misspelled register in a copy of the
SDC stops the run with "matches nothing", removed ``m_axis_*`` output delays stop it at ``check_setup``, an
overlapping, off-grid or too tall SRAM column makes the macro stage exit 1, and a disconnected SRAM supply pin fails
the supply check. These are not repeated in CI.
