DITSO-RGBIR design review
=========================

The plan of DITSO-RGBIR was reviewed before design work by reviewers who had only the requirements and the plan.
Each finding below came with a failing case, and the plan was changed for it. Findings DR-10 to DR-13 were found
while the plan was refined into the specification, and DR-14 to DR-17 in a further review of the plan against the
RTL. The last column names the testbench run (``+test=NAME``) or the
flow run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The configuration crossed on a request toggle. After two APB writes the toggle is back at 0, and a core reset
       alone clears the core's copy, so no request follows and the core runs on reset values while APB reads the
       written size. An APB reset alone flips the toggle and loads reset values. The outcome depends on whether the
       number of earlier writes is odd or even.
     - Commit bit, held bus and a four-phase request and acknowledge. The core reloads the held bus after a core
       reset. An unserved request is cancelled by an APB reset alone.
     - ``core_reset`` (after an odd and an even number of commits, with an access in the first cycle after release),
       ``apb_reset``
   * - DR-2
     - high
     - The held bus could change while a load was pending, so a start of frame between two APB writes loaded new and
       old fields together (a low slope limit above the high one), and a core flip-flop could go metastable.
     - The held bus is frozen from the commit until the acknowledge returns. STATUS shows the pending update, and a
       second commit gets ``apb_pslverr``.
     - ``apb`` (a write and a commit racing a start of frame, a second commit), sign-off crossings check
   * - DR-3
     - high
     - A right-border mirror that keeps the 4x4 phase turns about column W-2, so column W+1 needs pixel W-5, which has
       left the 5-column window. Bottom rows fail the same way in the 7-row window.
     - Top and left borders mirror about row and column 0 (at the left, on the IR columns and column sums). Right
       and bottom borders repeat the column or row one mosaic period back.
     - ``frames`` (the borders case: 8x8, 10x10, 18x14 and 30x8 against the model)
   * - DR-4
     - medium
     - At a height of 3 the 3 by 5 window holds one sample of the channel at every correct-phase blue site, so the
       denominator is always 0 and the slope is always the lower limit.
     - Height 3 is not used. Trial synthesis compares 5 and 7.
     - Trial synthesis record in runs/
   * - DR-5
     - medium
     - At a short vertical blanking the last generated row was still in the pipeline when the next start of frame
       loaded a new configuration, so the old frame's last pixels were clamped with the new frame's limits.
     - The minimum vertical blanking is V + 1 line periods. An earlier start of frame sets SOF_IN_FRAME and is dropped.
     - ``frames`` (a configuration change at minimum blanking), ``errors`` (a start of frame below it)
   * - DR-6
     - medium
     - A 1,003 um SRAM column in the 756 um bottom arm split the free area in two, joined by a 295 um gap. The datapath
       side ran at 74% before the clock tree and 85 to 89% after.
     - The column stands in the upper-left corner, ``m_axis_*`` moves to the left edge below it, and the window unit
       sits at the inner corner of the L.
     - First placement: utilization by region, congestion map and layout picture in runs/
   * - DR-7
     - medium
     - About 350 nets left each 90 um pin channel on about 370 usable tracks, about 95%.
     - BIST reaches the SRAMs through a multiplexer in front of the functional pins, the macro's BIST pins are tied
       off, and shared nets leave about 210 per channel.
     - Global route: overflow at the channel mouths in runs/
   * - DR-8
     - low
     - One flip-flop at each ``A_DOUT`` pin does not fit in one row: the pins are 11.24 um apart and a scan flip-flop
       is 16.8 um wide.
     - Two capture rows per SRAM, even bits beside the pin edge and odd bits one row further out.
     - check_placement after the slice script, and the slice check
   * - DR-9
     - low
     - The 53% utilization was sized on the plain-flip-flop netlist. With scan the placed design reads 57.6%.
     - The 53% counts the scan-mapped netlist that enters placement.
     - scripts/check_floorplan.py in CI
   * - DR-10
     - medium
     - The slope limits and the bypass bit are used about 30 cycles after a column enters the pipeline. With a
       horizontal blanking of a few cycles, the last pixels of a frame were still in the pipeline when the next start
       of frame loaded a new configuration.
     - The minimum horizontal blanking is 64 cycles, longer than the generated columns and the pipeline drain.
     - ``frames`` (every frame at exactly the minimum blanking)
   * - DR-11
     - medium
     - With the output paced by the input beats, a short input line gave a short output line.
     - Every line start runs a line sequence of WIDTH + 4 column steps from an internal counter, whatever the input
       does, so an output line always has WIDTH beats.
     - ``errors`` (a short and a long line)
   * - DR-12
     - medium
     - After a core reset alone the core loaded the held bus at its first start of frame without a request. A commit
       in the same cycles could change the bus while it was sampled.
     - While the core is not configured, the APB side raises the request itself, so the held bus is frozen before the
       core leaves reset. The core reset lasts at least 4 ``pclk`` periods.
     - ``core_reset``, sign-off crossings check
   * - DR-13
     - low
     - An APB reset alone resets the held bus at once, while the core sees the request drop only two cycles later. A
       start of frame in those cycles can load a mix of fields.
     - At first none in hardware, only a usage rule. DR-15 replaces the rule with a fix in hardware.
     - ``apb_reset`` covers a pending request that is cancelled
   * - DR-14
     - high
     - The plan let the core load the held bus at its first start of frame after a core reset without waiting for the
       request. If ``presetn`` was released after ``rst_n``, the APB side had not yet raised the request, and a commit
       in the first cycles after ``presetn`` could change the bus while the core sampled it. The core then kept a mix
       of old and new fields. RTL simulation does not show it.
     - The core loads the held bus only while it sees the synchronized request, the first load too, and until then
       drops every start of frame as in Idle, with no error. The specification bounds the first accepted start of
       frame at 5 ``pclk`` plus 4 ``clk`` cycles after the later release of the two resets, and at 6 ``pclk`` plus 10
       ``clk`` cycles if an update request stands through the core reset.
     - ``cfg_first_load``
   * - DR-15
     - high
     - An APB reset alone cleared the held bus at once, while the core saw the request fall two ``clk`` edges later.
       A start of frame in between loaded reset values or a mix, and the core kept that configuration.
     - ``presetn`` alone clears the request but keeps the held bus. The held bus is reset by the OR of the synchronized
       ``presetn`` and a new synchronizer of ``rst_n`` in the ``pclk`` domain, so only while both resets are asserted.
       The core then loads either the complete pending configuration or none. One narrow case is left: if
       ``presetn`` asserts at the very ``pclk`` edge at which the new synchronizer releases after a core reset,
       the OR of the two synchronized resets can pulse low and reset part of the held bus, which the core would
       then load. No run covers it, since RTL simulation cannot show it. ECO 1 removes that case (rows ECO1-1 to
       ECO1-5).
     - ``apb_reset_pending``; the remaining case by ECO 1's structural check and runs
   * - DR-16
     - medium
     - The slope rules give 1023 when num is at least den, but a slope of 1.0 or more put through ``num * 1024 // den``
       wraps to a small value (num = 60 and den = 1 from x = 100, 101 and y = 200, 260 give 0).
     - The RTL divider and the model already compare num with den before dividing. A model check of this window was
       added. A scratch simulation of the divider against the slope rule (2,008 cases, not kept) gave no mismatch.
     - ``steep_slope`` (bench entry ``+test=saturate,steep_slope``) and ``model/check_model.py``
   * - DR-17
     - medium
     - The values of the output line in progress at an error were not specified, so the testbench could not check
       them and a fault there would go unseen.
     - From the second clock edge after the offending beat is sampled, the rest of that line carries
       ``m_axis_tdata`` = 0, still WIDTH beats with ``m_axis_tlast`` on the last. The output stage masks the data
       while the frame control is in Abort.
     - ``error_fill``
   * - DR-18
     - high
     - The 2 um SRAM halo left 1.57 and 1.41 um of PWell where a row turned its NWell to an SRAM's pin edge, against
       the 1.8 um of rule NW.b1. The kit's SRAM layout draws its NWell 0.225 um beyond the pin edge, which its
       abstract does not show.
     - The halo is 2.5 um, derived from the NWell of both layouts in the implementation guide (SRAM column). Two rows
       at pin edges and one in a back gap are cut.
     - ``make check-nwell`` on the placement (fails on the 2 um halo), and sign-off's drc on run S2
   * - DR-19
     - medium
     - Every output was timed into 10 fF, but the pixel output drives a wire across the channel to the ISP, and the
       APB, BIST and scan outputs drive wires to their controllers.
     - The specification derives each output's load (section Port loads) and the constraints and the sign-off
       configuration set them: 90 fF on ``m_axis_*``, 70 fF on the APB read data and response and on ``scan_out``,
       50 fF on ``bist_dout``.
     - sign-off's slack and electrical checks on run S2

   * - DR-20
     - medium
     - Sign-off's DRC reads each SRAM as a reduced copy without taps. Rows 2.41 um below the lowest SRAM's back edge
       made that copy keep the bit array's NWell strips, and the deck's NWell table reported 258 NW.b1 markers
       between them (run S2), which sign-off does not count.
     - The rows under that edge are cut back to the column's right edge over a 10 um band, which is blocked
       (implementation guide, SRAM column).
     - sign-off's drc and its NWell table on run S3
   * - DR-21
     - medium
     - Capture registers of the first size drove up to 380 fF of channel wire against their 300 fF limit, and the
       routed repair strung ``sg13g2_buf_1`` repeaters into an SRAM input path that then missed setup (run S2).
     - The slice stage gives the capture registers the second size (600 fF), the electrical rounds upsize drivers in
       place, and the routed repairs may not choose ``sg13g2_buf_1`` (implementation guide, Routing and repair).
     - sign-off's electrical and slack checks on run S3, the slice check on its final database
   * - DR-22
     - medium
     - A channel net that climbed to Metal5 at an SRAM's pin edge broke the Metal4 spacing to the SRAM's
       obstructions after every repair pass, one router marker in each of runs S2 and S3.
     - Metal4 is blocked in a strip 1 um deep along every SRAM pin edge from global routing on, and the finish stage
       takes the strip off again (implementation guide, Routing and repair).
     - sign-off's routing check on run S4

ECO 1
-----

The plan of ECO 1, a reset of its own for the held bus, was reviewed before any work on it by a reviewer who had the
requirements, the architecture, the reset section of the specification and the plan. Each finding came with a
failing case and the plan was changed for it. The runs named here came with the ECO's testbench patch and are part
of the testbench since revision B folded the patch into the tree (RB-1). The record ECO 1 in ``runs/`` gives their
results on release 1.3, whose commit f2de1bf holds the ECO's patch, edit script and configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - ECO1-1
     - medium
     - With the raw OR of the ports on the synchronizer's asynchronous reset, a near-zero overlap of the two resets
       gives a runt at the reset pins of both stages, and the second stage can go metastable and reset the held bus
       in part. Port skew up to one ``pclk`` period also decides whether an overlap resets at all.
     - The OR drives the first stage's data input, neither stage has a reset from it, and the second stage resolves
       a runt. The specification requires ``pclk`` to run while both resets are asserted.
     - ``held_keep_after_core``, ``held_keep_before_core``, ``held_reset_overlap``; ``scripts/check_held_reset.py``
   * - ECO1-2
     - medium
     - The change alters specified behaviour: ``presetn`` asserted 5 ns after ``rst_n`` is released resets the held
       bus in the frozen design and keeps it after the change.
     - The specification's reset paragraph and its row for both resets are rewritten for an overlap of the ports of
       at least two ``pclk`` periods, with the release of each behaviour named.
     - ``held_keep_after_core`` and ``held_keep_before_core``, which fail on the frozen design
   * - ECO1-3
     - medium
     - A testbench run with ``presetn`` at the release edge cannot be relied on to fail on the frozen design: in RTL
       the outcome depends on the simulator's update order and is never a partial reset.
     - Deterministic runs of the changed behaviour, a structural check for the glitch itself, and the edge-aligned
       case only as a recorded netlist sweep with delays.
     - the three runs above, ``scripts/check_held_reset.py`` (fails on the frozen netlists),
       ``scripts/reset_edge_sweep.py``
   * - ECO1-4
     - medium
     - Copying the synthesized fan-in cones into the final database joins the 84 reset pins to a new net, orphans
       the signed-off reset tree, and needs filler sites that the placement comparison counts as removed cells.
     - The ECO edits by connection: the existing tree moves to the synchronizer's output, one OR2 and the bypass
       multiplexer go into opened filler sites, the old OR is removed and only those sites are refilled.
     - ``flow/eco_held_reset.tcl`` and the ``[frozen]`` table and goals of ``signoff/ditso_rgbir_eco1.toml``, in
       release 1.3's commit
   * - ECO1-5
     - low
     - A structural check that allows only buffers and inverters between the synchronizer and the held bus fails on
       the correct ECO, because the test-mode bypass is a multiplexer. The plan also named a reset of the clock
       gate's latch, which has no reset pin.
     - The check runs with ``test_mode`` and ``scan_en`` at 0 and constants propagated, and checks the test-mode
       path separately. The clock gate is taken out of the defect.
     - ``scripts/check_held_reset.py``

Revision B
----------

The plan of revision B, a new layout of release 1.3's function with ECO 1 in the RTL, planned reset trees and spare
cells, was reviewed once before any work on it, by a reviewer who had the requirements, the architecture, the ECO 1
plan, the revision B plan and the sign-off command's help. Each finding came with a failing case and the plan was
changed for it. The record Revision B in ``runs/`` gives the runs and their results. Run RB5, a clean
``make signoff``, built release 2.0's final database, on which the checks in the table ran.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RB-1
     - high
     - ECO 1's testbench runs, constraints and RTL lived only in its patch. Retiring the patch with release 1.3's
       unpatched tree leaves design.json's ECO runs without a bench, the testbench locked to the wrong version, the
       old bound on ``u_core_reset_pclk``'s reset pins matching nothing and the new path into its first stage
       unbounded, so the bench, the exceptions and the constrained check fail or DR-15 reopens.
     - Every part of the patch (RTL, constraints, design.json, testbench) is folded into the main tree, and the
       locked testbench is the patched one, so the fold came first.
     - ``signoff lock`` and the twelve bench entries with ECO 1's four runs on the RTL (CI, both pass);
       ``scripts/check_held_reset.py`` on the synthesis (168 of 168) and its ``--damage`` copy, which fails (CI);
       on run RB5's final database sign-off's bench, gatesim, exceptions, constrained and crossings checks pass, and
       the held bus check passes on the final netlist view (168 of 168)
   * - RB-2
     - high
     - Connecting a used spare flip-flop to the nearest clock and reset net takes a leaf with 8 loads to 9, over the
       kit's fanout limit, and metal alone cannot add a buffer. The nearest leaf can also be ``pclk``, a gated clock
       or the held bus reset, which makes an unsynchronized crossing or a reset that asserts only with both ports.
     - A used spare joins the clock and reset of its own domain, never the held bus reset unless it joins the held
       bus, and a chain of its clock. The spare report lists each group's nearest leaf with fewer than 8 loads of
       ``clk``, ``pclk``, the core reset and the APB reset, and requires a ``clk`` and a core reset leaf within
       200 um. Clock and reset leaves hold at most 7 loads.
     - ``scripts/spare_report.py``: 11 of 11 on run RB5's final database, and on RB3's repaired database, where it
       fails with ``--damage far-group``; the integration notes, section Spare cells
   * - RB-3
     - high
     - Spare flip-flops of type ``sg13g2_dfrbpq_1`` are not scan flip-flops, so the first ECO that uses one adds a
       register that no chain reaches, against full scan, and neither the scan simulation nor sign-off reports it.
     - The spare flip-flops are ``sg13g2_sdfrbpq_1`` with scan data and scan enable tied low, and a used spare is
       linked into a chain of its clock.
     - the spare report's count by type and its check that every spare flip-flop's pins are tied (RB5's final
       database); the scan-shift simulation through all eight chains on RB5's final netlist, and on the placed
       netlist in CI
   * - RB-4
     - medium
     - A 200 um grid cannot meet all three SRAM pin channels, whose centres are 337.56 um apart, so a channel gets
       no group and its capture registers lie about 260 um from the nearest group across an SRAM.
     - Each channel gets groups of its own on its centre line, at about 200 and 600 um from the left core edge,
       and the report's limit of 200 um covers the capture registers.
     - the spare report's distance figure, capture registers given apart: 159.8 um at most on RB5's final
       database
   * - RB-5
     - medium
     - A project script that compares the pins with a table from release 1.3's LEF copies sign-off's frozen
       comparison of pins, pin order and outline.
     - Sign-off's ``[frozen]`` table keeps pins, pin order and outline against a DEF of release 1.3's outline and
       pins, written by ``scripts/pin_contract.py`` and committed as ``flow/ditso_rgbir.pins.def``.
     - sign-off's frozen check: 3 of 3 on release 1.3's own database and on RB5's final database

Release 2.1
-----------

Release 2.1 changes the configuration handshake, the error crossing and the APB reset to repair four defects of
release 2.0 at the ports. The changed handshake was reviewed as the plan's was, by a reviewer who had the
requirements, the architecture, the changed sections of the specification and interface description, and the RTL,
and who hunted for failing cases with simulations of the ports at swept clock phases, with ideal synchronizers and
with a model in which a synchronizer samples a late change one cycle late. The review ran four rounds, each on the
RTL that closed the findings of the round before. Each finding came with a failing sequence, and the RTL and the
specification were changed for it. Run RC4, a clean ``make signoff``, built release 2.1's final database.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RC-1
     - high
     - A ``rst_n`` pulse of 2 to 20 ns just after the core acknowledged a load let the core, out of reset, load the
       still visible request again and acknowledge it a second time. The APB side took that acknowledge for a later
       commit's and dropped its request with no load (7 of 758 commits lost).
     - After a reset the core loads only once it has seen the request low, and acknowledges a request that it finds
       up before then without a load, then asks for the held bus as it stands.
     - ``core_reset_pulse``, which fails in 4 of 1,144 trials on a copy of the RTL that reloads such a request
   * - RC-2
     - high
     - After such a pulse the core's request for its first load, still seen on the APB side, raised a request to a
       core that had already reloaded, so UPDATE_PENDING stayed 1 until a start of frame.
     - As RC-1, and the APB side raises its own request only for a core that reads unconfigured (RC3-2).
     - ``core_reset_pulse`` checks STATUS idle within 16 ``pclk`` cycles of every pulse; it was not run on the RTL
       that had the defect
   * - RC-3
     - medium
     - ``rst_n`` asserted again 24 to 87 ns after a release: the APB side's own request stood through the reset and
       every commit was refused while ``rst_n`` was held.
     - Accepted as specified: a request that stands when the core reset asserts stays pending until the core has
       left reset, and the interface description says so. The APB side no longer raises a request of its own while
       the core is in reset.
     - ``core_reset``
   * - RC-4
     - medium
     - Error events in the first cycle after ``presetn`` alone were lost, because the APB reset returned the toggle
       synchronizers to 0 and a mask of four cycles hid the real toggles with the stale ones. STATUS read 0 in the
       first access after the reset.
     - The synchronizers of the core's signals and the error edge detector are reset only with both ports, and
       the mask is gone. An event that reaches the APB side during the reset is not kept, as specified.
     - ``apb_reset`` reads STATUS in the first access after the reset; events around the end of an APB reset only in
       the review's simulations (90 offsets, none lost after the reset)
   * - RC-5
     - low
     - With ``clk`` at 62.5 MHz, a commit at the edge at which ``apb_pready`` rises after a short APB reset was
       dropped by the core's acknowledge of the cancelled request, which the APB reset had hidden.
     - As RC-4: the acknowledge synchronizer keeps running through an APB reset alone, so UPDATE_PENDING reads 1
       until the old acknowledge has fallen.
     - ``apb_reset_access`` at the bench's clocks; the slow ``clk`` only in the review's simulations (1,200 trials at
       62.5 MHz, none lost)
   * - RC2-1
     - medium
     - A request withdrawn while the core neither read configured nor asked raced a load that the core had just made,
       and the request was raised again to a configured core (UPDATE_PENDING 1 until a start of frame).
     - The withdrawal was replaced by the acknowledge without a load of RC-1, so no request is dropped without an
       acknowledge.
     - ``core_reset_pulse`` as for RC-2; not run on the RTL that had the withdrawal
   * - RC2-2
     - high
     - The same race with a metastable sample left the withdrawn state set for good: every commit refused until a
       reset.
     - As RC2-1.
     - as RC2-1; the metastable sample is shown only by the review's simulations
   * - RC2-3
     - medium
     - As RC-3, for a request of the APB side's own raised on a request of the core's that arrived just before the
       reset.
     - Accepted as specified, as RC-3.
     - ``core_reset``
   * - RC2-4
     - medium
     - A core reset of 2 ns with a quick reload left CORE_CONFIGURED low for one ``pclk`` sample only, and the reset
       edge of an error toggle reached the edge detector unmasked: a false ERROR bit (8 of 400; 49 of 400 in release
       2.0).
     - The edge detector stays masked one more ``pclk`` cycle after CORE_CONFIGURED returns.
     - ``core_reset_pulse``, which fails in 3 trials on a copy of the RTL with the mask of CORE_CONFIGURED alone
   * - RC3-1
     - high
     - After a short core reset the acknowledge without a load and the acknowledge of the first load, both from
       around the reset, were taken for two later commits, and the second commit was lost (7 of 1000 at 62.5 MHz).
     - The core keeps asking for its first load until that load's acknowledge has fallen, and the APB side counts
       the asking in UPDATE_PENDING, so no commit is taken while such an acknowledge can arrive.
     - the review's simulations, no commit lost in about 18,000 trials at 148.5 and 62.5 MHz, with ideal
       synchronizers and with the metastability model.
       ``core_reset_pulse`` passes on a copy of the RTL without the fix, since the bench's clocks do not reach the
       case
   * - RC3-2
     - medium
     - A stale request of the core's for its first load made the APB side raise a request to a configured core.
     - The APB side raises its own request only while it reads the core unconfigured.
     - the review's simulations only; ``core_reset_pulse`` passes on a copy of the RTL without the fix
   * - RC3-3
     - low
     - A core reset drops the error events that the core still holds for its next toggle.
     - Accepted: the interface description says that an event just before a core reset can be lost.
     - no run; the interface description, section Register map
   * - RC4-1
     - medium
     - Open. A ``rst_n`` pulse of about 2 ns within 5 ns after the core's first load, two synchronizer samples that
       resolve late, and a commit in the single cycle between the two acknowledges: the core loads the commit, the
       APB side misses that load's acknowledge of under 20 ns, and raises its own request to the configured core.
       UPDATE_PENDING then reads 1, and every commit is refused, until the next start of frame, which loads the same
       held bus. No commit is lost. Not seen with ideal synchronizers in 650,000 trials, and in about 0.5% of the
       trials of the review's stress runs with the metastability model.
     - None in release 2.1. A start of frame or another core reset ends it. Integration notes, section Release.
     - the review's simulations only; no testbench run, since zero-delay simulation resolves no sample late

One more case of the class of the held bus defect was found by reasoning and is left as it is: FRAME_COUNT's copy on
the APB side loads from the core's held count, which ``rst_n`` clears at once, so a copy that loads as ``rst_n``
asserts can take a mix of the two values. FRAME_COUNT then reads that value for a few ``pclk`` cycles until the
cleared CORE_CONFIGURED clears it, within the eight cycles in which the specification gives it no value. No run
shows it, since zero-delay simulation cannot.

A later review of release 2.1's RTL by the same method, about 240,000 randomized trials of the whole block with
ideal synchronizers, with a first stage that takes a change within 1 ns of its edge either way, and with path delays
inside the constraints' bounds, found three more cases. Its benches drove one-beat frames and checked the loaded
configuration, STATUS, the commits and the first-load bound, at 148.5 and 50 MHz only.

.. list-table::
   :header-rows: 1
   :widths: 6 8 50 36

   * - Id
     - Severity
     - Failing case
     - Status
   * - R5-2
     - high
     - While ``rst_n`` is low, the APB reset synchronizer and the held bus reset synchronizer can resolve the same
       ``presetn`` edge differently, so the held bus is reset for one ``pclk`` cycle without an APB reset. A commit
       that completes at the edge where that reset ends answers without ``apb_pslverr`` but is not held, and is lost.
       Seen only with the sampling model, 8 times in the campaigns.
     - Mended in release 2.2 (section Release 2.2). It needs ``presetn`` to change within about 1 ns of a ``pclk``
       edge while ``rst_n`` is low, and a commit in the same cycles.
   * - R5-3
     - medium
     - A short ``presetn`` cancels the request just as the unconfigured core loads it, the acknowledge falls inside
       the APB reset, and the APB side, from stale status, raises its own request to the configured core.
       UPDATE_PENDING then reads 1, and every commit is refused, until the next start of frame, which loads the same
       held bus. No commit is lost. 7 per 100,000 trials, with ideal synchronizers and with the sampling model.
     - Mended in release 2.2 (section Release 2.2).
   * - R5-5
     - low
     - A commit that is refused delays the APB side's own request by one ``pclk`` cycle, so the first start of frame
       that the core can accept can come up to 4.98 ns after 5 ``pclk`` plus 4 ``clk`` cycles. It is under one
       ``clk`` period, so a start of frame at the first ``clk`` edge at or after that bound was accepted in every
       trial.
     - Accepted. It does not touch the bound of a request that stood through the core reset.

Release 2.2
-----------

Release 2.2 mends R5-2 and R5-3 in the RTL and keeps every other rule and figure of release 2.1. Both cases came
from the same kind of cause, a decision of the APB side that rests on a sample which another part of the block can
see differently, so every place of that kind was looked for in the RTL. The table gives the two mends and the runs
that show them, and the list after it the other places and why they stay as they are. The other places were
examined by reasoning over the RTL and its clocks, and no run covers them.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Id
     - Mend
     - Covered by
   * - R5-2
     - The APB side is also reset while the held bus reset is asserted (the APB reset is the AND of the outputs of
       both ``pclk`` synchronizers, as active-low signals). A ``presetn`` edge that the two first stages resolve
       differently then gives an APB reset alone or both resets, never a held bus reset alone, so a commit that
       completes without the APB reset is held.
     - ``presetn_sample`` with the sampling model (``scripts/sample_sim.py``): 48 of 48 trials pass, 26 edges
       resolved differently; on release 2.1's RTL 15 of 48 trials lose a commit
   * - R5-3
     - The APB side raises its own request for the core's first load only from the fourth ``pclk`` edge after an
       APB reset takes effect, counted in the held bus reset domain. The core's loads of a request that the reset
       cancelled end within 3 ``clk`` cycles of it, and its status shows them at the APB side by then.
     - ``apb_reset_first_load``: 45 of 45 trials pass; on release 2.1's RTL 6 of 45 fail, the case's input among
       them

The other places, and why they stay:

* ``presetn`` is the only port that two synchronizers take with results that must agree. ``rst_n`` reaches the core
  reset synchronizer on ``clk`` and the held bus synchronizer on ``pclk``, but either outcome of a split is
  consistent: a held bus reset without a core reset leaves the core on its loaded configuration with the APB side
  reset, and a core reset without a held bus reset makes the core load the held bus again. Every other port is
  synchronous to its clock.
* A commit in the first access after an APB reset can be accepted while the acknowledge of a load of the cancelled
  request is still on its way. That acknowledge falls within 3 ``clk`` cycles (20.2 ns) after the reset takes
  effect, so the APB side's synchronizer shows it for the last time at the third ``pclk`` edge after that edge. A
  commit whose setup phase ends at the edge at which ``apb_pready`` rises raises its request at that same third edge,
  which takes precedence, and the request can drop on an acknowledge only from the fourth. A later commit sees the
  acknowledge in UPDATE_PENDING and is refused. This holds at the specified clocks, where 3 ``clk`` cycles are
  shorter than 2 ``pclk`` cycles.
* An APB reset clears the frame count's acknowledge, which the core can take as an acknowledge and answer with a new
  count within 3 ``clk`` cycles. The APB side's request synchronizer restarts from its reset and loads a copy at the
  fourth edge after the reset takes effect at the earliest, when the core's count has long settled, so no copy takes
  a mixed value. This also rests on the specified clocks.
* The error edge detector and the synchronizers of the core's status and acknowledge run in the held bus reset
  domain since release 2.1, so an APB reset alone shows them no false edge.
