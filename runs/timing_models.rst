Timing models from flat timing
==============================

Run V1 built the hand-off views of release 1.2 from S5's final database with ``make views`` at commit 03a1bef, in
S5's build folder. No stage before the views had changed input but the GDS stage, which now writes without time
stamps (run S5G below). The timing models are new: ``flow/characterize.tcl`` measures the block's boundary in
flat timing, one OpenSTA session per corner, and ``flow/timing_model.py`` writes a late and an early Liberty model
of each corner from it. The implementation guide (Timing models) describes the method.

Tolerance
---------

``make check-models`` times the final netlist with each corner's SPEF and the project constraints, and a wrapper of
the late and the early model with the same port budgets, the constraints' derates on everything but the model and
the model's arcs underated. For every port group and check the wrapper's worst slack must lie within 20 ps of flat
timing and never more than 5 ps above it, and each clock's insertion range within 20 ps at both ends and never
narrower than flat by more than 5 ps.

Result
------

On V1's views ``make check-models`` ends ``3 passed, 0 failed``. The largest differences, model minus flat slack in
ps, per corner and group (setup and hold columns give the input side for inputs and the output side for outputs):

.. list-table:: Release 1.2 models against flat timing (ps)
   :header-rows: 1

   * - Group
     - Slow setup
     - Slow hold
     - Typical setup
     - Typical hold
     - Fast setup
     - Fast hold
   * - ``s_axis_*``
     - -0.6
     - -2.6
     - -1.9
     - +0.9
     - -5.7
     - +0.7
   * - ``m_axis_*``
     - -2.9
     - -0.1
     - +0.0
     - -1.4
     - -0.0
     - -5.5
   * - ``apb_*`` in
     - -1.8
     - +1.3
     - -1.2
     - +0.9
     - -0.8
     - +0.6
   * - ``apb_*`` out
     - -0.0
     - -1.0
     - +0.0
     - -0.9
     - -0.0
     - -0.6
   * - ``bist_*`` in
     - -4.0
     - -2.7
     - -1.6
     - -1.7
     - -5.5
     - -6.3
   * - ``bist_*`` out
     - +0.0
     - -3.0
     - -1.8
     - +0.0
     - -6.5
     - -0.0
   * - ``scan_*`` in
     - -3.6
     - -2.7
     - -2.1
     - +1.1
     - -5.9
     - -5.8
   * - ``scan_*`` out
     - -2.9
     - -3.0
     - -1.8
     - -1.4
     - -6.5
     - -5.5
   * - ``rst_n``
     - -0.8
     - none
     - -0.6
     - none
     - -0.4
     - none
   * - ``presetn``
     - -0.4
     - none
     - -0.3
     - none
     - -0.2
     - none
   * - ``clk`` insertion, earliest and latest
     - -3.0
     - +2.9
     - -0.0
     - +1.8
     - -0.0
     - +6.4
   * - ``pclk`` insertion, earliest and latest
     - -0.0
     - +1.2
     - -0.0
     - +0.9
     - -0.0
     - +0.7

The most optimistic port slack is +1.5 ps at slow, +1.1 ps at typical and +0.8 ps at fast, each an input hold of
``scan_in``. The reset ports have no hold check, since the constraints take it off them. The fast model against slow
flat timing fails, as it must (36 failures). ``make check-abstract`` (22 passed) and ``make check-sdc`` (12 passed) pass
on the same views.

Before, on S5's models from ``write_timing_model`` (the earlier check, which applied the derates to the whole
wrapper), the largest differences were, in ns:

.. list-table:: S5's models against flat timing (ns)
   :header-rows: 1

   * - Group
     - Slow
     - Typical
     - Fast
   * - inputs, setup and hold
     - +0.075 to +0.243
     - +0.076 to +0.146
     - +0.056 to +0.098
   * - outputs, setup and hold
     - -0.041 to +0.071
     - -0.054 to +0.078
     - -0.052 to +0.074
   * - ``rst_n``, ``presetn``
     - +1.902, +0.977
     - +1.241, +0.620
     - +0.876, +0.430
   * - ``clk`` insertion
     - -0.092
     - -0.037
     - -0.005
   * - ``pclk`` insertion
     - -0.070
     - -0.039
     - -0.018

Steps
-----

Each step was judged with ``make check-models`` on S5's views, with the models written outside the views folder.

1. Measured with the project constraints as read, the input setup came out wrong by exactly each port's budget
   (-2.67 ns on ``s_axis_*``, -9.0 ns on ``apb_*``). The sign-off helper that the SDC sources refuses to replace or
   unset an input delay that has a reference pin, so the zero budgets were added to the old ones. The session now
   sets the budgets aside while the SDC is read and sets its own.
2. A load change on an output port did not reach the delay: every load up to 90 fF gave the ``m_axis_tdata[3]``
   arrival of 3.405 ns, the SDC's 90 fF, because OpenSTA keeps a port net's reduced parasitics with its first load.
   Reading the SPEF again after each load gives 3.284 ns at 0 fF and 3.534 ns at 200 fF.
3. With each clock pin at its net's total capacitance, the wrapper's ``clk`` insertion came out 45 ps late at typical,
   since the specification's driver is faster into the routed net than into a lumped load, and every input hold and
   output setup moved with it. A lumped capacitance matched to the insertion with the driver counted at its full delay
   put it 91 to 105 ps early at slow: OpenSTA counts a driving cell only beyond its unloaded delay (0.096 ns for
   ``sg13g2_buf_4`` at slow). Counted that way, the insertion matched within 5 ps.
4. One capacitance for the late and the early side left both ends of the insertion range 2 to 4 ps short, because the
   driver's delay takes the derate of its side. Each model now takes its own.
5. Input transitions of 0.02 ns and loads of 70 and 90 fF joined the tables, since the driver gives 0.013 to 0.03 ns
   into the block's input nets and the specification's loads fell between points. A clock transition of 0.1 ns joined
   too. Slow and typical then passed, and fast stayed up to 7 ps optimistic on input hold.
6. A register's arrival depends on the port's transition through its own branch of the tree, so a capacitance
   matched at the latest register left other registers' clocks early. The models now match every register's rising
   arrival and take the largest capacitance on the late side and the smallest on the early side (at fast 0.160 and
   0.145 pF for ``clk``, against 0.215 pF of net). Every corner then passed.

Run S5G
-------

``signoff run signoff/ditso_rgbir.toml`` on S5's database with the GDS rewritten without time stamps ended
``SIGNOFF PASS ditso_rgbir: 30 passed`` (setup +0.1228 ns, hold +0.0607 ns, 107.6 mW), the figures of S5. The GDS
records equal S5's but for the dates, and two writes of the same DEF give the same SHA-256.

Not checked
-----------

- The clock pins' capacitance is matched to the specification's driver, ``sg13g2_buf_4``. With another driver the
  lumped capacitance is an approximation whose error was not measured.
- The removal arcs of ``rst_n`` and ``presetn`` are measured with the hold exception lifted. The check does not
  compare them, because the constraints give the reset ports no hold check.
- Output transitions are compared only through the slacks that they change.
- The models are for functional mode only, and the typical corner's parasitics are the nominal extraction.
- Rebuilding the views in a second folder gave the same bytes in every file but the first line of each model, which
  names the folder of its measurements.

Reset arcs by check and other clock drivers
-------------------------------------------

The constraints now bound both reset ports into the data input of the held bus synchronizer
(``u_core_reset_pclk.stage1_reg/D``, one ``pclk`` period), beside the older bounds into the ``RESET_B`` pins of
``u_core_reset`` (``clk``) and ``u_apb_reset`` (``pclk``). The characterization gave every bounded port one recovery
arc per clock, measured on the worst path to that clock, so the setup into ``D`` was written as recovery.
``presetn`` had a single recovery arc against ``pclk`` that carried the ``D`` path, 0.41 ns above its reset pins at
slow, and ``rst_n`` a recovery and a removal arc against ``pclk``, the removal being the hold of ``D`` with the
exception lifted. The per-port slacks of the check could not see this, because each port's worst slack was right.

``flow/characterize.tcl`` now takes the kind of each arc from the check that OpenSTA reports at each bounded pin and
writes one arc per port, clock and kind. ``RESET_B`` pins give recovery, and removal with the hold exception lifted.
``D`` gives setup and no hold arc, because the constraints take hold off both ports. ``scripts/check_models.py`` lists
every path end from each bounded port in the flat and the wrapper timing and compares them by clock and kind, with
the tolerance of the port groups.

Measured on release 1.3's database, the views of run S6 (netlist ``a1547b7d61754985``, SPEF files as listed in the
integration notes) and the constraints of this commit. The three corners were characterized side by side with
``flow/characterize.tcl``, the models written with ``flow/timing_model.py`` as ``flow/views.py`` runs them, and the
check run on them. Only the pins ``rst_n`` and ``presetn`` changed in each model (58 lines).

.. list-table:: Bounded arcs, model minus flat slack (ps), slow, typical and fast
   :header-rows: 1

   * - Arc
     - Release 1.3 models
     - New models
   * - ``presetn`` recovery, ``pclk``
     - -406.5, -251.3, -151.5
     - -0.4, -0.3, -0.2
   * - ``presetn`` setup, ``pclk``
     - no arc (FAIL)
     - -0.8, -0.5, -0.2
   * - ``rst_n`` recovery, ``clk``
     - -0.8, -0.6, -0.4
     - -0.8, -0.6, -0.4
   * - ``rst_n`` setup, ``pclk``
     - written as recovery (FAIL)
     - -1.2, -0.7, -0.3

The new models end ``3 passed, 0 failed``. The port groups and insertion ranges are those of release 1.3: the largest
difference is 4.0 ps at slow (``bist_din[11]`` input setup), 2.0 ps at typical and 6.4 ps at fast (``bist_dout[9]``
output setup and the ``clk`` insertion), and the most optimistic port slack is +1.4, +1.1 and +0.8 ps, each an input
hold of ``scan_in``. Release 1.3's own models fail the new check at every corner (four failures each), and the fast
model against slow flat timing fails with 45.

The check also times flat and wrapper with ``sg13g2_buf_2``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` on the clock
ports in turn. The earliest and latest register arrival of the model, less that of flat timing:

.. list-table:: Insertion with other clock drivers, model minus flat (ps), earliest and latest register
   :header-rows: 1

   * - Driver
     - Clock
     - Slow
     - Typical
     - Fast
   * - ``sg13g2_buf_2``
     - ``clk``
     - -28.4, -29.4
     - -41.2, -43.0
     - -31.2, -23.6
   * - ``sg13g2_buf_2``
     - ``pclk``
     - -3.4, -2.4
     - -3.1, -2.2
     - -3.6, -3.1
   * - ``sg13g2_buf_8``
     - ``clk``
     - +25.4, +29.7
     - +19.6, +23.1
     - +12.1, +17.0
   * - ``sg13g2_buf_8``
     - ``pclk``
     - +3.4, +4.7
     - +3.1, +4.1
     - +2.2, +3.0
   * - ``sg13g2_buf_16``
     - ``clk``
     - +29.7, +25.6
     - +17.7, +20.2
     - +11.1, +14.2
   * - ``sg13g2_buf_16``
     - ``pclk``
     - +4.4, +5.6
     - +3.8, +4.8
     - +2.6, +3.4

The largest error is 29.7 ps at slow, 43.0 ps at typical and 31.2 ps at fast on ``clk``, and 5.6, 4.8 and 3.6 ps on
``pclk``. A weaker driver puts the model's registers early, which is optimistic at the latest register, and a
stronger one late, optimistic at the earliest. The check limits the error to 50 ps, the constraints' hold
uncertainty, because it moves every register of a clock alike and so acts as skew against the chip's registers.

Not checked:

- ``sg13g2_buf_2`` gives ``clk`` a transition of 0.72 ns at slow, beyond the models' 0.5 ns limit, so that row is
  extrapolated from the tables.
- The other drivers are compared on the rising edge and on the insertion range only, not on the port slacks.
- The removal arcs are still not compared, as the constraints give the reset ports no hold check.
- The models were written outside a build folder, and ``flow/views.py`` as a whole (abstract, readback, standalone
  constraints) was not run. Release 1.3's views are unchanged.
