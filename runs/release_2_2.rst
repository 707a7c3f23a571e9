Release 2.2: mended resets
==========================

Release 2.1 had two defects in how its ports take ``presetn``, both found by the design review (R5-2, R5-3).

- While ``rst_n`` was low, the APB reset synchronizer and the held bus synchronizer could resolve one late change of
  ``presetn`` differently. If the held bus synchronizer took it as asserted and the APB one did not, the held bus was
  reset for one ``pclk`` cycle without an APB reset, and a commit completing then answered without ``apb_pslverr`` and
  was lost.
- A ``presetn`` pulse that cancelled the request of the core's first load as the core loaded it left the APB side with
  stale status. It raised its own request to the configured core, which then waited for a start of frame, and
  STATUS.UPDATE_PENDING read 1 and every commit was refused until then.

The mend (commits 188c986 and 5223169) resets the APB side also while the held bus is reset, so a split between the
two synchronizers gives an APB reset alone or both, and makes the APB side's own request wait until the fourth
``pclk`` edge after an APB reset takes effect, counted in the held bus reset domain, by which time the core's status
shows any load of the cancelled request. A reset of three cycles or more has passed that wait when it ends, so the
first-load bounds stay those of release 2.1: ``first_load_bound`` gives 109.19 ns and 156.83 ns at worst on the new
RTL, as run F1 did on the old. Two testbench runs fail on release 2.1's RTL and pass on release 2.2's (section
Results of the verification document):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.1 (bac216d)
     - Release 2.2
   * - ``presetn_sample``, sampling model, seed 1
     - 15 of 48 trials lose a commit
     - 48 of 48 pass, 26 edges resolved differently
   * - ``apb_reset_first_load``
     - 6 of 45 trials fail, UPDATE_PENDING at 1 after 20.7 ``pclk`` cycles
     - 45 of 45 pass

The reset-tree stage found the APB root from the test-mode bypass behind ``u_apb_reset``, which now drives one input
of the AND. It now takes the gate that drives ``u_apb_regs.apb_pready_reg/RESET_B`` (an ``sg13g2_nor2b_1`` in this
synthesis), and ``scripts/check_held_load.py`` accepts a reset that is the AND of sampled ``pclk`` stages. On the new
synthesis it passes 86 of 86 registers, and the damaged copy still fails.

Runs RE1 and RE2
----------------

A first start at 188c986 was stopped after five minutes, when the wait was moved from the release of the APB reset
to its assertion (5223169), because counted from the release it would have delayed the request after every long
APB reset. Runs RE1 and RE2 are ``make signoff`` at 5223169 in two worktrees with empty build folders, RE1 with the
default of four threads and RE2 with ``THREADS=8``. They gave the same placement, clock tree and global route, and
the same marker counts through the first three passes of detailed routing, so RE1 was stopped there. RE2 was brought
to 2647e25 during its eco stage; the commits in between change the testbench, ``scripts/sample_sim.py`` and
documents, and no stage input.

Detailed routing ended with 13 markers after 5,587 s. The eco stage's setup repair started from -0.84 ns on the
kit's Liberty (RC4: -0.49 ns), with the worst paths from ``u_datapath.first_delayed[2]_reg`` into the estimators'
gradient selects, and resized 84 cells to -0.070 ns against its 0.06 ns margin. Its reroute met congested guides
once (DRT-0352), cleared 439 guide marks and routed again, and left 4 markers against the column's routing
blockages, which sign-off's DRC passed. One electrical round found no miss. Sign-off passed at once::

   PASS  drc          3 of 3 items passed, 2308 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ditso_rgbir: 30 passed; not applicable: rebuilt, levels, faults, record
   kit Liberty, flow's timing              0.038  (first reported path ends at u_linebuf.rotate[146]_reg)
   platform Liberty, sign-off              0.230
   signoff: every step ran

.. list-table:: Release 2.1 (run RC4) against release 2.2 (run RE2)
   :header-rows: 1

   * - Figure
     - RC4
     - RE2
   * - Logic cells at synthesis (buffers and ties aside), flip-flops
     - 35,142, 7,301
     - 34,993, 7,304
   * - Setup slack at slow, sign-off (goal +0.15 ns)
     - +0.273 ns
     - +0.230 ns
   * - Hold slack at fast, sign-off (goal +0.05 ns)
     - +0.096 ns
     - +0.092 ns
   * - Setup slack at slow, kit's Liberty on sign-off's parasitics
     - +0.069 ns
     - +0.038 ns
   * - Core reset recovery and slew at slow, removal at fast (sign-off's parasitics)
     - +3.426 ns, 0.151 ns, +0.562 ns
     - +3.877 ns, 0.147 ns, +0.492 ns
   * - Spare cells: groups, largest distance, capture registers
     - 46, 181.3 um, 159.8 um
     - 47, 178.6 um, 159.8 um
   * - Timing models with ``sg13g2_buf_2`` on ``clk``, worst early (check-models allows 50 ps)
     - 45.0 ps
     - 39.1 ps
   * - Standard-cell area (sign-off), power at the workload
     - 954,576 um2, 111 mW
     - 955,238 um2, 111.1 mW

Every own check of ``make signoff`` passed on RE2's build: scan shift 9 of 9, four-state reset 3 of 3, floorplan 29
of 29 and routed 28 of 28, slices 3,022 of 3,022, NWell, clock and reset reports, spare report 11 of 11, held bus
reset 168 of 168 and held bus load 86 of 86 on the synthesis and on the views' netlist, check-models 3 of 3,
check-abstract 22 of 22 and check-sdc 12 of 12. The mutant check set mutant 110 aside by its own rule (a change
seen only in scan mode) and redrew it. ``signoff run --release`` on the same build passed with 31 checks, the record among them (SIGNOFF PASS,
``ditso_rgbir: 31 passed``). CI's checks of commit 2647e25 passed in a clean clone with an empty HOME (26 passed, 0
failed).
