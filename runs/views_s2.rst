Hand-off views of S2 against the final database
================================================

``make views`` wrote twelve views from the final database of R3 in 186 seconds, in the build of run S2 (commit
5e70458). The three view checks then ran on them from commit e72058d, whose check scripts differ from 5e70458 only
in ``scripts/check_models.py``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the views of S2
     - Bad input
   * - ``make check-abstract``
     - 22 passed, 0 failed: 300 signal pins on their edges and layers, VDD and VSS on TopMetal1, no TopMetal2 shape,
       size equal to the die's bounding box, the notch obstructed on Metal1 to TopMetal1
     - ``--damage`` (``s_axis_tvalid`` moved to Metal4): 20 passed, 2 failed
   * - ``make check-sdc``
     - 12 passed, 0 failed: both standalone SDC files read with no warning in a fresh OpenSTA session with the views,
       clocks defined and propagated, ``check_setup`` clean
     - ``--damage`` (one reference pin renamed): 8 passed, 4 failed
   * - ``make check-models``
     - 0 passed, 3 failed: no corner within 20 ps
     - fast model against slow flat timing: fails

The LEF of R2 had obstructed TopMetal2 over the notch, which the views stage now leaves out. The abstract shows the
notch as obstructed on every layer from Metal1 to TopMetal1, so a router keeps out of it; the D-PHY receiver is
placed there as a cell, and TopMetal2 is free over the whole bounding box.

Timing models against flat timing
---------------------------------

The check times each corner's model in a wrapper with the constraints' budgets, loads, driving cells and 5% derates,
and the netlist with its SPEF flat, in functional mode, and compares the worst slack of each port group. Figures are
the model's slack less the flat slack, in ns, with the derates in both runs:

.. list-table::
   :header-rows: 1

   * - Group
     - Slow
     - Typical
     - Fast
   * - ``s_axis_*`` input setup / hold
     - +0.074 / +0.205
     - +0.074 / +0.102
     - +0.064 / +0.058
   * - ``m_axis_*`` output setup / hold
     - -0.034 / +0.070
     - -0.052 / +0.076
     - -0.048 / +0.071
   * - ``apb_*`` input setup / hold
     - +0.229 / +0.164
     - +0.142 / +0.098
     - +0.094 / +0.059
   * - ``apb_*`` output setup / hold
     - -0.046 / +0.059
     - -0.032 / +0.043
     - -0.027 / +0.038
   * - ``bist_*`` input setup / hold
     - +0.072 / +0.219
     - +0.073 / +0.113
     - +0.063 / +0.059
   * - ``bist_*`` output setup / hold
     - +0.039 / +0.021
     - -0.008 / +0.047
     - -0.024 / +0.058
   * - ``scan_*`` input setup / hold
     - +0.103 / +0.225
     - +0.082 / +0.144
     - +0.068 / +0.091
   * - ``scan_*`` output setup / hold
     - -0.030 / +0.063
     - -0.034 / +0.062
     - -0.036 / +0.065
   * - ``rst_n``, ``presetn`` setup
     - +1.854, +0.973
     - +1.202, +0.617
     - +0.842, +0.427
   * - ``clk``, ``pclk`` insertion
     - -0.106, -0.066
     - -0.039, -0.037
     - -0.007, -0.018

A positive figure means that the model is optimistic. The check names a cause for each item over 20 ps:

* Output hold, 0.02 to 0.08 ns optimistic at every corner: one clock-to-output table per output serves the late and
  the early path (a limit of the model writer).
* ``rst_n`` and ``presetn``: their ``set_max_delay -ignore_clock_latency`` bound becomes an ordinary setup arc, which
  takes off the clock arrival at the synchronizers (a limit of the model writer).
* Input setup and hold: the model's checks take no delay derate. Without the derates in either run, the inputs agree
  within 0.01 to 0.08 ns, so most of the gap is the derate.
* Output setup, 0.03 to 0.05 ns pessimistic, and the clock insertion at slow, 0.1 ns early: the model counts each
  output's load twice and takes the clock port as an ideal source. A views stage that left ``set_load`` out while
  writing the models removed the first, but on the same database made the slow output setup 0.07 to 0.11 ns
  optimistic, because of the second, so it was not adopted. The check itself cannot tell the two apart per item and
  labels them "cause not established".

Other ways of writing the models were timed with the same check on the database and SPEF of S2. Figures at slow,
model less flat slack with the derates, in ns:

.. list-table::
   :header-rows: 1

   * - Models written
     - Input setup / hold, ``s_axis_*`` ``apb_*`` ``bist_*`` ``scan_*``
     - Output setup / hold, ``m_axis_*`` ``apb_*`` ``bist_*`` ``scan_*``
     - ``clk``, ``pclk`` insertion
   * - As in S2
     - +0.074/+0.205, +0.229/+0.164, +0.072/+0.219, +0.103/+0.225
     - -0.034/+0.070, -0.046/+0.059, +0.039/+0.021, -0.030/+0.063
     - -0.106, -0.066
   * - Without ``set_load``
     - as in S2
     - +0.089/-0.032, +0.069/-0.029, +0.107/-0.039, +0.107/-0.032
     - -0.106, -0.066
   * - Without ``set_load``, driving cell kept on the clock ports
     - +0.415/-0.165, +0.365/-0.048, +0.414/-0.173, +0.461/-0.163
     - -0.275/+0.302, -0.083/+0.117, -0.275/+0.311, -0.275/+0.316
     - +0.276, +0.084
   * - Without ``set_load``, clock ports at the slew of their driver at the port net's loads
     - +0.179/+0.101, +0.293/+0.099, +0.178/+0.102, +0.225/+0.112
     - -0.020/+0.072, +0.001/+0.040, -0.021/+0.081, -0.021/+0.086
     - +0.025, +0.009
   * - The same, with the data ports also at their driver's slew
     - +0.162/+0.117, +0.277/+0.121, +0.161/+0.117, +0.174/+0.188
     - as the row above
     - +0.025, +0.009

A derate of 2.0 late and 0.5 early, or a ``set_clock_latency -source`` on the clocks, leaves the written model
unchanged. The driving cell on a clock port adds its delay, 0.26 ns at slow, to every arc, and the wrapper's driver
adds it again. A port's own transition does not replace the driver either: the writer takes it as an ideal ramp at
the port, which the ``clk`` port net (0.19 pF of wire to two buffers) then degrades; at the port's driven slew the
``clk`` insertion came out 43 ps late, so the rows above set each clock port to the transition that gives the slower
of its loads its driven slew (0.286 ns rise at slow, against 0.368 ns at the port). What is left of the ``clk``
insertion, 23 to 25 ps late at every corner, is the driver's delay into the model pin's lumped capacitance against
its delay into the port net's resistance and capacitance. Without ``set_load`` and at the driven slew the outputs
agree within 22 ps in setup at every corner, but the input setup with the derates grows 0.06 to 0.12 ns more
optimistic at slow (0.02 to 0.05 ns at typical and fast), and the ``bist_*`` output hold at slow 0.06 ns more, so the
models of S2 are kept. Without derates in either run the fourth row is within 0.08 ns on every input and the fifth
within 0.04 ns.

The models are therefore for planning, and the integration notes tell the chip's engineer to time the block with the
netlist, its SPEF and the standalone SDC.

SPEF per corner
---------------

The kit gives one set of extraction rules, nominal. The slow and fast SPEF files are that extraction with the
capacitance unit scaled by 1.12 and 0.88, and the typical file is the nominal one, as sign-off reads the layout.
Resistance is nominal in all three. The header of each file names its unit (``*C_UNIT 1.12 PF``, ``1 PF`` and
``0.88 PF``).

Release run
-----------

``signoff run signoff/ditso_rgbir.toml --release`` on the build of S2 ended:

.. code-block:: text

   SIGNOFF FAIL ditso_rgbir (not signed off): 27 passed; failed: routing, slack, electrical; not applicable: frozen,
   rebuilt, levels, faults

It found the same three failures as S2. At this size the release bar leaves out the kit's extra DRC rules, and the
remaining rules found nothing.
