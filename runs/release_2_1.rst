Release 2.1: repairs at the ports
=================================

Release 2.0 had four defects at its ports, each shown by a directed case at the ports.

- An APB access that met the APB reset completed with ``apb_pslverr`` 0 without being done. The outcome of an access
  was registered only at the edge that ended its setup phase, and the synchronized APB reset cleared it, so a read of
  SLOPE_G set up in the first edge after ``presetn`` rose returned 0, and a write or a commit set up then did nothing.
- No configuration could be committed before the first frame after a reset. While the core read unconfigured, the
  APB side raised the update request itself with the held bus as it stood (the reset values after power-up) and
  refused every commit while it was up, and the core loaded only at a start of frame.
- Two error events of one kind within about one ``pclk`` period left their ERROR bit clear, because each event
  flipped a toggle and two flips between two ``pclk`` samples cancel.
- A commit that met an APB reset alone could leave a mix of fields in the held bus. The APB reset cleared the
  working registers and the commit enable between two ``pclk`` edges while the held bus, which only the reset of both
  ports clears, sampled them.

The repair decides an access that meets the APB reset once the reset has ended (a commit then answers
``apb_pslverr``), lets the core ask for its first load after a reset and load it at once, sends each error bit by a
toggle that waits for its acknowledge, and samples ``presetn`` with a synchronizer whose stages have no reset, so
that every register of the APB side changes just after a ``pclk`` edge. Each defect has a testbench run that fails on
release 2.0's RTL and passes now (``apb_reset_access``, ``config_first_frame`` and ``first_load_bound``,
``error_crossing``, ``held_commit_apb_reset``), and ``scripts/check_held_load.py`` checks the structure behind the
fourth: it fails on release 2.0's synthesis with 85 registers reset from ``u_apb_reset``, whose stages ``presetn``
cleared at once, and passes on release 2.1's synthesis and final netlist (86 registers).

The changed handshake went through four rounds of review by simulation at the ports (design review, section Release
2.1). The first form of the repair let a core that came out of a short reset reload a request that it had already
acknowledged, and the second acknowledge dropped a later commit's request (RC-1). A withdrawal of such requests raced
a load (RC2-1, RC2-2), and acknowledges from around a short reset could still pair with later commits at a slow
``clk`` (RC3-1). The final form, commit 4e285c7, acknowledges a request that stood through a core reset without a
load, keeps the core's request for its first load up until that load's acknowledge has fallen and counts it as a
pending update, and keeps the ``pclk`` synchronizers of the core's signals running through an APB reset alone. One
finding stays open, RC4-1: with a ``rst_n`` pulse of about 2 ns just after the core's first load and two
synchronizer samples that resolve late, UPDATE_PENDING can stay 1 until the next start of frame. No commit is lost.

Runs RC1 to RC3
---------------

Run RC1 (``make gds``, commit c0bdab1) routed with no marker, and its eco stage stopped in the setup repair with
RSZ-0074 on a net whose global route reached 1 of its 4 pins::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_46790_/Y' and net '_11560_' at grid
   (1580400, 450000): found route to 1 pins, expected 4

Its routed database served to find a repair that goes on. A global route of the changed nets between the slew and
the setup repair, a full global route of every net before the repair, and placement estimates for the changed nets
all stopped on the same net. The repair without global routes loaded crashed in the router's callback, and the
repair without rebuffering stopped on another net, then crashed in buffer removal (signal 11 in ``stitchTrees``).
The routed setup repair (``repair_setup_routed`` in ``flow/reroute.tcl``, commit 6f273a4) therefore runs without
buffer removal and keeps a net as it is when it cannot read the net's global route, at most ``ECO_KEPT_NETS`` of
them. On RC1's database it kept two nets and took the setup slack from -0.552 ns to -0.025 ns against its 0.06 ns
margin, and the eco stage went on to its reroute and diode round. Runs RC2 (bc2d868) and RC3 (3ea77bd) were stopped
in detailed routing and at the clock tree when the review's next round changed the RTL.

Run RC4
-------

Run RC4 is ``make signoff`` in a clean clone with an empty build folder, started at commit 4e285c7 and brought to
6f273a4 during its detailed routing, before the eco stage, and to 2f14379, which changes only the testbench, before
its sign-off. The ``make`` that began the run held the earlier flow Makefile, so its eco stage ran without
``ECO_KEPT_NETS`` among its settings. ``make signoff`` found that setting new and ran the eco stage and the
electrical rounds again, with the same repair (73 cells resized, +0.038 ns against the margin) and the same result.

Detailed routing ended with no marker. Before its repair the routed setup slack was -0.49 ns on the kit's Liberty
(RB5: -0.59 ns), and the repair kept no net and left +0.038 ns against the 0.06 ns margin. One electrical round
cleared three slew misses. Sign-off passed at once::

   PASS  slack        39 of 39 items passed
   PASS  goals        6 of 6 items passed
   PASS  drc          3 of 3 items passed, 1320 s
   SIGNOFF PASS ditso_rgbir: 30 passed; not applicable: rebuilt, levels, faults, record
   kit Liberty, flow's timing              0.069  (first reported path ends at u_linebuf.unpack[36]_reg)
   platform Liberty, sign-off              0.273
   signoff: every step ran

.. list-table:: Release 2.0 (run RB5) against release 2.1 (run RC4)
   :header-rows: 1

   * - Figure
     - RB5
     - RC4
   * - Logic cells at synthesis (buffers and ties aside), flip-flops
     - 34,897, 7,288
     - 35,142, 7,301
   * - Setup slack at slow, sign-off (goal +0.15 ns)
     - +0.256 ns
     - +0.273 ns
   * - Hold slack at fast, sign-off (goal +0.05 ns)
     - +0.093 ns
     - +0.096 ns
   * - Setup slack at slow, kit's Liberty on sign-off's parasitics
     - +0.053 ns
     - +0.069 ns
   * - Core reset recovery and slew at slow, removal at fast (sign-off's parasitics)
     - +3.690 ns, 0.143 ns, +0.478 ns
     - +3.426 ns, 0.151 ns, +0.562 ns
   * - Spare cells: groups, largest distance, capture registers
     - 46, 179.1 um, 159.8 um
     - 46, 181.3 um, 159.8 um
   * - Timing models with ``sg13g2_buf_2`` on ``clk``, worst early (check-models allows 50 ps)
     - 56.9 ps (fails)
     - 45.0 ps (passes)
   * - Standard-cell area (sign-off), power at the workload
     - 952,353 um2, 110.8 mW
     - 954,576 um2, 111 mW

Every own check of ``make signoff`` passed on RC4's build: scan shift 9 of 9, four-state reset 3 of 3, floorplan 29 of
29 and routed 28 of 28, slices 3,022 of 3,022, NWell, clock and reset reports, spare report 11 of 11, held bus reset
168 of 168 and held bus load 86 of 86 on the synthesis and on the views' netlist, check-models 3 of 3, check-abstract
22 of 22, check-sdc 12 of 12 and kit-timing. The check of the models, which failed on RB5 for a ``clk`` driven by
``sg13g2_buf_2``, passes on RC4 without a change to the flow or the check: the models place the ``clk`` registers
up to 39.4 ps (slow) and 45.0 ps (typical) early with that driver, and every port and bounded path end is within
3 ps of flat timing. The ``clk`` port net is as long as in RB5, so a new layout can move that figure either way.

After the records were written, ``signoff run signoff/ditso_rgbir.toml --release`` on RC4's build, with the open
finding RC4-1 listed as a row of the project's own in ``signoff/pending``, ended ``SIGNOFF PASS ditso_rgbir: 31
passed``, its record check comparing 18 of 18 figures with RC4's. A CI dry run (``.ci/run`` in a clean clone of
commit a427c27 with an empty HOME) passed 22 steps, 0 failed, in about 14 minutes beside that run.

The picture ``release_2_1_final.png`` is of RC4's final database, drawn by ``scripts/layout_picture.py`` from its
final DEF.

Not run or not closed:

- RC4-1 stays open (design review). No testbench run reaches it, because zero-delay simulation resolves no
  synchronizer sample late.
- The review's findings RC3-1 and RC3-2 are shown only by the review's own simulations at a 62.5 MHz ``clk`` and with
  a model of late samples, which are not kept in the repository. ``core_reset_pulse`` runs at the bench's clocks.
- ``scripts/reset_edge_sweep.py``, the delay sweep of ECO 1, was not run on release 2.1's netlists.
