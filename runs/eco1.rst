ECO 1: glitch-free reset of the held bus
========================================

The frozen design reset the held bus (84 flip-flops in the APB register file) by the OR of the synchronized
``presetn`` and a ``pclk`` synchronizer of ``rst_n``. Those two signals change at unrelated times, so ``presetn``
asserting at the ``pclk`` edge where the second synchronizer released could pulse the held bus reset and clear part of
it (design review DR-15). ECO 1 gives the held bus a synchronizer of its own whose data input is ``rst_n | presetn``,
with no reset from the ports, as the specification describes for release 1.3. The RTL, constraint and testbench
changes are ``eco/held_bus_reset.patch``, applied by ``make eco-src`` to a copy of the sources, and the layout change
is ``flow/eco_held_reset.tcl`` on the frozen design's final database (``make eco-edit``). Run EC1 made the ECO on
S5's final database at commit 7302cc5 and signed it off; run S6 (below) rebuilt both designs from a clean checkout.

Edits
-----

The script finds every object by query, checks the start against the plan and fails on the first difference, and
prints each edit. EC1 printed:

.. code-block:: text

   cell added u_core_reset_pclk.eco1_or (sg13g2_or2_1) at (804.96, 24.78) MX
   pin u_core_reset_pclk.eco1_or/A connected to net15271                      (rst_n input buffer)
   pin u_core_reset_pclk.eco1_or/B connected to net15270                      (presetn input buffer)
   pin u_core_reset_pclk.stage1_reg/D moved from net3 to u_core_reset_pclk.eco1_either_n
   pin u_core_reset_pclk.stage1_reg/RESET_B moved from net15271 to net3       (tie-high)
   pin u_core_reset_pclk.stage2_reg/RESET_B moved from net15271 to net3
   cell added u_core_reset_pclk.eco1_bypass (sg13g2_mux2_1) at (854.88, 62.58) MX
   pin u_core_reset_pclk.eco1_bypass/S connected to net15417                  (test_mode)
   pin u_core_reset_pclk.eco1_bypass/A0 connected to u_core_reset_pclk.stage2
   pin u_core_reset_pclk.eco1_bypass/A1 connected to u_core_reset_pclk.eco1_either_n
   pin _73183_/Y disconnected from _34883_
   pin u_core_reset_pclk.eco1_bypass/X connected to _34883_                   (the held bus reset tree)
   cell removed _73183_ (sg13g2_nand3_1) at (851.04, 32.34), the old OR of the synchronized resets
   cell removed _73182_ (sg13g2_nand2b_1) at (835.68, 24.78), left without loads

The OR and the multiplexer went into filler sites (four fill cells taken out), and the vacated and unused sites got
seven new fill cells. The existing held bus reset tree, net ``_34883_`` with its 12 buffers, 84 reset pins and the
clock gate's enable gate, keeps its wires below the multiplexer. Only the changed nets were rerouted: 38 router
markers after the first iteration, 0 after the fourth, no antenna violation on any rerouted net, and every pin on
them within its slew, capacitance and fanout limits. The stage took 685 s, and a second run gave the same database
byte for byte.

.. list-table:: Against the frozen final database (sign-off's frozen check on EC1)
   :header-rows: 1

   * - Figure
     - EC1
     - Goal
   * - cells added
     - 2
     - at most 2
   * - cells removed
     - 2
     - at most 2
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 13 (nine edited nets, the removed net and three neighbours that the router moved)
     - at most 15

Pins, pin order, outline, placement and clock tree are kept, with ``_73183_`` and ``_73182_`` listed as the only
changes to placement. Sign-off does not compare fill cells.

Timing on the changed paths
---------------------------

Slack in ns, functional mode, each corner in its own session with its own extraction, as ``flow/final_timing.tcl``
times it.

.. list-table::
   :header-rows: 1

   * - Path
     - Frozen slow
     - Frozen fast
     - ECO slow
     - ECO fast
   * - second stage to held bus reset pins, recovery
     - 16.935
     - 18.690
     - 16.980
     - 18.705
   * - second stage to held bus reset pins, removal
     - 1.053
     - 0.331
     - 1.018
     - 0.322
   * - reset ports to the first stage (frozen: to its reset pins), one ``pclk`` period
     - 17.216
     - 18.814
     - 16.810
     - 18.663
   * - held bus clock gate enable, setup
     - 16.390
     - 18.526
     - 17.308
     - 18.842
   * - held bus clock gate enable, hold
     - 2.002
     - 0.718
     - 1.807
     - 0.665

In the flow's own timing the whole design's worst slacks are unchanged, -0.008 ns setup (a clock gate, as in the
frozen design) and +0.030 ns hold at fast. In sign-off the worst setup path is the frozen design's, the core reset's
recovery into a capture register of ``g_buffer[4]``, at +0.117 ns against +0.123 ns: the inverter behind
``u_core_reset.stage2_reg`` on that path drives 0.6 fF more after the neighbouring nets were rerouted. Hold stays at
+0.061 ns.

Tests on the frozen design and on the ECO
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Test
     - Frozen design
     - ECO
   * - ``held_keep_after_core``: ``presetn`` 3.37 ns after ``rst_n`` is released
     - fails, 4 errors: the committed frame does not finish (0 of 16 lines), ERROR reads LINE_LENGTH, the core ran on
       WIDTH 1280, so the whole held bus was reset
     - passes
   * - ``held_keep_before_core``: ``rst_n`` 1.34 and 1.82 ns after ``presetn`` is released
     - fails the same way, 4 errors
     - passes
   * - ``held_reset_overlap``: both ports asserted for three ``pclk`` periods
     - passes
     - passes
   * - the eleven earlier bench entries
     - pass
     - pass
   * - ``scripts/check_held_reset.py`` on the synthesized and the final netlist
     - fails: with ``test_mode`` at 0 the cone holds ``u_core_reset_pclk.stage2_reg`` and ``u_apb_reset.stage2_reg``
       through the NAND3 ``_73183_`` (0 of 84 reset pins pass)
     - passes, 168 of 168 (84 pins in each mode), on the ECO's synthesis and on EC1's final netlist
   * - ``scripts/reset_xsim.py``, four-state reset with ``pclk`` running
     - 3 of 3
     - 3 of 3, 5 ``pclk`` edges in every joint reset; with ``pclk`` stopped during the joint reset, 0 of 3
   * - scan shift, floorplan (routed), slice check, NWell, clock report on the final database
     - pass (S5)
     - pass on EC1: 9 of 9, 28 of 28, 3,022 of 3,022, no marker, clock means equal to S5's within 1 ps

The sign-off bench runs the patched testbench with ``signoff run signoff/ditso_rgbir_eco1.toml --only bench``, on the
frozen RTL with ``-D rtl=frozen``. The testbench prints a note in every run that D is 33 cycles where a constant of
the testbench says 40. The constant is stale and only feeds that note; the latency bound itself is sign-off's goal
(4,983 of at most 5,006 cycles).

Edge-aligned case with delays
-----------------------------

``scripts/reset_edge_sweep.py`` simulates the routed netlist in Icarus with slow-corner SDF delays from OpenSTA. It
loads the held bus through the APB port with a commit that inverts every held bit, asserts ``rst_n`` alone for four
``pclk`` periods, and lets ``presetn`` fall at the second ``pclk`` port edge after the release plus an offset, for
30 ns. After each offset it reads the 84 flip-flops and loads them again. 105 offsets from -3 to +3 ns, 5 ps apart
near the edge, ran in one simulation per netlist (44 and 40 minutes). It is evidence, not a pass criterion.

.. list-table::
   :header-rows: 1

   * - Offset (ps)
     - Frozen netlist
     - ECO netlist
   * - -3000 to -170
     - all 84 reset (the synchronized resets overlap); from -540 the pulse at up to 77 reset pins is under the
       Liberty's minimum width
     - none reset
   * - -165 to -155
     - 30 reset
     - none reset
   * - -150 to -140
     - 18 reset
     - none reset
   * - -135 to -95
     - 3 reset (``held_bus[23]``, ``[42]`` and ``[83]``, which hang on the old OR's output net)
     - none reset
   * - -90 to +3000
     - none reset
     - none reset

The frozen netlist resets part of the held bus in a window of 70 ps, and the reset pins see pulses under their
minimum width over about 0.45 ns, where real flip-flops could reset in part or go metastable. The ECO netlist
resets none of it at any offset, and no pulse reaches any of its reset pins. Icarus does not run the cell models'
timing checks, so no X can appear; the harness checks 886 limits from the SDF on the held bus, the synchronizers and
the clock gate instead. Four workarounds were needed to annotate the SDF, all in copies in the build folder:
OpenSTA's preset and clear arcs enabled, escaped instance names renamed, the SRAMs' bus-pin delays merged, and the
cell models at 1 ps precision. The ECO's overlap cases, where all or none of the held bus must reset, were not run
with delays.

Sign-off of EC1
---------------

``signoff run signoff/ditso_rgbir_eco1.toml`` on EC1 passed every check but frozen, whose ``except`` list named the
four fill cells that sign-off does not compare. With them taken out, ``--only frozen,goals`` passed the frozen check.
The mutant check passed but left a new survivor in the ECO's own module: ``test_mode`` stuck at 1 in
``ditso_held_reset_sync``, which turns the held bus reset into the raw OR of the ports. None of the three runs could
tell it apart, since each holds the ports apart or together for whole ``pclk`` periods. The run
``held_keep_short_overlap`` was added to the patch: ``presetn`` pulsed for 3.37 ns inside ``rst_n``, 7 to 9.6 ns from
the nearest rising ``pclk`` edges, must keep the held bus. It passes on the ECO's RTL, fails on a copy with that
mutant (the frame after both resets does not finish, the core runs on the reset values), and fails the same way on
the frozen RTL. With it, ``--only bench,mutants`` catches the mutant; the two survivors left (the error toggles
without a reset, and the BIST condition of the line-length check) are those of the frozen design, which the
verification guide explains.

Run S6
------

``make signoff`` in a clean clone with an empty build folder, started at commit 7302cc5 and brought to commit 6365293
during the frozen flow's routed repair stage, before any stage of ECO 1 began. That commit adds
``held_keep_short_overlap`` to the patch and changes no input of a frozen stage. The run took 2 h 38 min:

- The frozen design came out byte for byte as before: ``final.odb`` equals S5's, ``final.gds`` equals release 1.2's
  (``7ea1e5723effc4bc``), and all fifteen views equal release 1.2's. ``signoff run signoff/ditso_rgbir.toml --record``
  ended ``SIGNOFF PASS ditso_rgbir: 29 passed`` (setup +0.123 ns, hold +0.061 ns), and the own scripts passed: reset
  3 of 3, scan shift 9 of 9, floorplan 29 of 29, slices 3,022 of 3,022, NWell with no marker, clock report.
- ECO 1's edit printed the edits above, 507 s, and its database equals EC1's byte for byte (``final.odb`` and
  ``final.gds``). ``signoff run signoff/ditso_rgbir_eco1.toml --record`` ended
  ``SIGNOFF PASS ditso_rgbir_eco1: 30 passed``: frozen 6 of 6, goals 9 of 9 (cells added 2, removed 2, resized 0,
  moved 0, nets rerouted 13), bench 16 of 16 with the four new runs, equivalence with the patched synthesis,
  crossings, slack (setup +0.117 ns, hold +0.061 ns), electrical, DRC and LVS. The mutant check left only the two
  survivors of the frozen design.
- ``make eco-checks`` passed: four-state reset 3 of 3 with 5 ``pclk`` edges in each joint reset, scan shift 9 of 9,
  floorplan on the routed database 28 of 28 (the fences are taken off after placement and not checked), slices
  3,022 of 3,022, NWell with no marker, clock report (``clk`` mean 2.240 ns at slow, SRAM advance 0.858 ns, as the
  frozen design), held bus reset check 168 of 168 on the final netlist and the synthesis, and the frozen netlist
  failing it.
- The views of release 1.3 passed ``make eco-check-models`` at every corner (largest difference 6.4 ps, most
  optimistic 1.4 ps), ``make eco-check-abstract`` (22) and ``make eco-check-sdc`` (12), run by hand on S6's build
  after the run. EC1 had built the same fifteen views with the same bytes.

Not checked or open
-------------------

- The ECO's overlap cases, where all or none of the held bus must reset, were not simulated with delays; the sweep
  holds the ports apart.
- The timing models of release 1.3 label the bound from ``rst_n`` and ``presetn`` to the first stage's data input as
  recovery and removal against ``pclk``, as they label the other synchronizers' reset bounds, though that pin is a
  data input. The values match flat timing (largest difference 0.8 ps).
- The testbench's note on D compares with a stale constant of 40 cycles, as said above.
