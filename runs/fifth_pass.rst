Fifth pass: repeaters at the far loads
======================================

Run S4 ended with four slew misses that its three electrical rounds could not remove. This pass finds their cause on
S4's database, adds a repair for them to the electrical rounds, tries it on S4's databases (runs E1 and E2), and then
runs ``make signoff`` from a clean clone with an empty build folder (run S5).

Cause
-----

The four misses of S4, read on its final database:

.. list-table::
   :header-rows: 1

   * - Pin
     - Driver
     - Route
   * - ``A_DIN[36]`` of ``g_buffer[3]``, 0.776 ns
     - ``channel_buffer_15015580``, ``sg13g2_buf_16`` after two upsizings, at (803.04, 1105.86) in the spine
     - 1,809 um: right into the spine, up through the 10 um gap behind ``g_buffer[2]`` (y 1192 to 1197) to the
       column's left margin, down it on Metal2 at x 12.48 to y 1033, and along the channel to the pin at
       (491.0, 982.75)
   * - ``A_ADDR[2]`` of ``g_buffer[3]``, 0.654 ns
     - ``wire19672``, ``sg13g2_buf_16``, at (800.64, 1086.96)
     - 2,025 um
   * - ``_68156_/Y`` and ``_68158_/A1``, 2.57 ns
     - ``_68156_``, ``sg13g2_a221oi_1``, at (852.48, 1241.94)
     - 522 um to the ``sg13g2_a21oi_1`` at (850.56, 863.94)

The straight route from either buffer to its pin is about 500 um. The channel between ``g_buffer[2]`` and
``g_buffer[3]`` had no horizontal track left for these two nets after the earlier rounds had routed others again,
so the router took them round the SRAM. A larger driver cannot mend the resistance of such a route, and the
``sg13g2_a221oi_1`` has no larger size; ``repair_design`` on extracted wires cannot buffer (RSZ-0075).

Change
------

The electrical rounds now buffer such loads first (``flow/electrical_repair.tcl``, implementation guide, section
Routing and repair): an SRAM input with a slew miss gets an ``sg13g2_buf_8`` in its channel, four rows beyond the
halo from its pin, and a net whose driver cannot grow and is weaker than that buffer gets one beside its driver.
The other nets are upsized as before. The rounds may now run four times.

E1: one round on S4's last electrical database
----------------------------------------------

One round of ``flow/eco_electrical.tcl`` on S4's ``electrical_3.odb`` with S4's last extraction, then a fresh
extraction and a count (the first version of the procedure, which differs from the committed one only in its
structure; the committed one inserts the same three buffers on that database):

.. code-block:: text

   ROUND t5a misses: slew 4 capacitance 0 fanout 0 markers 0 setup 10
   repeaters: u_linebuf.g_buffer[3].u_ram.u_macro/A_DIN[36] missed its slew on channel_net_15015568: sg13g2_buf_8 at (491.02, 1000.50)
   repeaters: u_linebuf.g_buffer[3].u_ram.u_macro/A_ADDR[2] missed its slew on net19660: sg13g2_buf_8 at (409.66, 1000.50)
   repeaters: _30853_ is driven by _68156_ (sg13g2_a221oi_1), which cannot grow: sg13g2_buf_8 beside it
   ROUND t5b misses: slew 0 capacitance 0 fanout 0 markers 0 setup 10

The legalizer put the two channel buffers at (491.04, 1000.02) and (409.44, 1000.02), 20 and 24 um of wire from
their pins, and the reroute shortened the two long nets to 881 and 956 um. The worst setup path through each pin, in
the flow's timing at slow:

.. list-table::
   :header-rows: 1

   * - Through
     - S4
     - After E1
   * - ``A_DIN[36]`` of ``g_buffer[3]``
     - 1.726 ns
     - 2.344 ns
   * - ``A_ADDR[2]`` of ``g_buffer[3]``
     - 1.929 ns
     - 2.357 ns
   * - ``_68158_/A1``
     - 0.142 ns
     - 1.965 ns

The ten setup misses that the flow counts before and after are the same endpoints, all of them passing in S4's
sign-off (the flow reads the kit's slower Liberty, implementation guide, Flow timing against sign-off).

E2: the electrical stage on S4's eco database, and sign-off
------------------------------------------------------------

The electrical stage of commit 8774ba5 (``flow/eco_rounds.py`` on 8 threads) ran on S4's ``eco.odb`` in a scratch
folder, and the finish and GDS stages and ``signoff run signoff/ditso_rgbir.toml -j 4`` followed on its result, with
S4's synthesis netlist, in a scratch clone of the same commit. S4's eco stage differs from the present one only in
not fixing the scripted registers again after its diode rounds (5 were placed; the first electrical round fixed
them again). The rounds counted, on a fresh extraction each:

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
     - 7 buffers: six beside ``A_DIN`` inputs of ``g_buffer[3]`` and one after ``_68156_``; 15 skew buffers on
       11 flip-flops
   * - 2
     - 0
     - 0
     - 0
     - 2
     - 2 skew buffers
   * - 3 (final)
     - 0
     - 0
     - 0
     - 1
     - none; the round changed nothing and the stage ended

The setup miss left in the flow's view is the clock gate ``u_frame.u_line_gate.u_icg/GATE`` at -0.008 ns, which no
skew buffer may take. The stage took about 30 minutes, against 87 for S4's. Sign-off:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 347 s
           fail pending/*: nothing fails under the pending row ditso_rgbir:electrical: remove the row
   PASS  slack        39 of 39 items passed, 348 s
   PASS  routing      6 of 6 items passed, 420 s
   figures: ... cell_area_um2=8.9336e+05 wire_length_um=2.944e+06 power_mw=107.6 period_ns=6.734
   setup_slack_ns=0.1228 hold_slack_ns=0.060743 timed_endpoints=44975 exceptions=26 excepted_endpoints=15221
   SIGNOFF FAIL ditso_rgbir (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

Every slew, capacitance and fanout check passed; ``electrical`` failed only on its pending row, which is removed.
Every other check passed, DRC and LVS among them. The slice check passed on all 3,022 registers of its final
database. E2 is a trial on S4's routed database, not a clean build; S5 below is the run of record.

S5: ``make signoff`` from a clean clone
---------------------------------------

S5 started as ``make eco`` in a clean clone of commit d85c104 with an empty build folder, on 4 threads and detailed
routing and the routed repairs on 8. The clone was brought to 8774ba5 before the eco stage began and to b5cc15f
(which changes only the pending list and the run records) before its sign-off, and ``make signoff`` then went on in
the same build: it found every stage up to ``eco`` up to date against the files of b5cc15f and ran the rest. Every
stage of S5 therefore ran on the scripts of b5cc15f. Synthesis, placement, the clock tree, global and detailed
routing gave databases byte for byte equal to S4's. Its eco stage fixed 5 scripted registers again after its diode
rounds, which S4's did not, and from there the electrical stage's database came out byte for byte equal to E2's.

The electrical rounds counted as in E2 (8 slews, then 0, 0; 7 repeaters and 17 skew buffers) and ended after two
repairs, in 21 minutes (S4: 87). On the final database the six repeaters beside ``A_DIN[2]``, ``[4]``, ``[8]``,
``[14]``, ``[22]`` and ``[25]`` of ``g_buffer[3]`` stand at their pins' x, 20 to 21 um of wire from them, with 562
to 849 um of wire before them, and the one after ``_68156_`` drives its 518 um. The procedure does not check where
the legalizer puts a repeater: in a full channel it could land far from its pin, and only the next round's count
would show it. The flow's own timing of the final database, with the kit's Liberty:

.. code-block:: text

   func   slow  setup  -0.008 ns  tns   -0.008 ns  hold   0.101 ns
   func   fast  setup   2.459 ns  tns    0.000 ns  hold   0.030 ns
   shift  slow  setup  21.850 ns  tns    0.000 ns  hold   0.101 ns
   shift  fast  setup  22.956 ns  tns    0.000 ns  hold   0.030 ns

The -0.008 ns is the clock gate ``u_frame.u_line_gate.u_icg/GATE`` above. Sign-off:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 100 s
   PASS  slack        39 of 39 items passed, 102 s
   PASS  clocks       16 of 16 items passed, 202 s
   PASS  routing      6 of 6 items passed, 335 s
   PASS  lvs          10 of 10 items passed, 570 s
   figures: bench_cycles=44213 bench_latency_cycles=4983 bench_stall_cycles=0 synth_cells=44453
   die_area_um2=3.0937e+06 core_area_um2=2.9991e+06 cell_area_um2=8.9336e+05 wire_length_um=2.944e+06
   power_mw=107.6 period_ns=6.734 setup_slack_ns=0.1228 hold_slack_ns=0.060743 timed_endpoints=44975
   exceptions=26 excepted_endpoints=15221 max_delays_ns=66.734
   SIGNOFF PASS ditso_rgbir: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed in both modes at every corner. The worst setup path is the core reset's recovery into
``capture[12]`` of ``g_buffer[4]`` at slow (+0.123 ns), and the worst hold path ``bist_rsel[0]`` into
``u_bist.edge_rsel[0]`` at fast (+0.061 ns); ``s5_worst_paths.txt`` holds the worst setup and hold paths at slow and
fast. The worst slew is ``A_DIN[3]`` of ``g_buffer[3]`` at 0.530 ns against 0.595 ns at slow. With fewer skew
buffers, the port registers of ``clk`` are within 0.196 ns of their mean at slow (S4: 0.406 ns, limit 0.5 ns), the
furthest being ``u_bist.bist_dout[62]``. DRC ran the deck's 862 rules with no marker; IR drop is 0.21% on VDD and
0.23% on VSS.

``signoff run signoff/ditso_rgbir.toml --release -j 6`` on the same build, with the same pending list, ended
``SIGNOFF PASS ditso_rgbir: 30 passed; not applicable: frozen, rebuilt, levels, faults``.

.. list-table:: Own checks on S5
   :header-rows: 1

   * - Script
     - Result
   * - reset simulation
     - 3 passed, 0 failed
   * - scan shift
     - 9 passed, 0 failed, all eight chains (1,005, six of 1,006 and 247 flip-flops)
   * - floorplan check
     - 29 passed, 0 failed
   * - slice check
     - 3,022 passed, 0 failed
   * - NWell check on the final GDS
     - pass, no marker and no clearance under 1.8 um
   * - clock report, routed
     - ``clk`` mean 2.239 ns at slow (2.007 to 2.597, middle 90% within 0.156 ns), 0.962 ns at fast; SRAM advance
       0.85, 0.85 and 0.87 ns by pair at slow (0.858 ns over all six) and 0.40 ns at fast

Views of S5
-----------

``make signoff`` built all twelve views from S5's final database in 177 seconds, and the view checks ran on them at
commit b5cc15f: ``make check-abstract`` 22 passed, ``make check-sdc`` 12 passed, ``make check-models`` 0 passed and 3
failed, for the limits of the model writer (record Hand-off views of S2). Worst differences of the models from flat
timing, model slack less flat slack with the derates, in ns:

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
     - -0.092, -0.070
     - -0.037, -0.039
     - within 20 ps

Other figures of S5
-------------------

* Antennas: the flow's own antenna check after the last reroute of the electrical rounds found 0 nets over the
  ratio, as did sign-off's ``antenna`` check. The two nets that the flow kept reporting in run R2 are no longer
  reported by either.
* Clock spread: ``clk`` spreads 0.59 ns at slow over all flip-flops (9% of the period) and 0.156 ns over the middle
  90%, set by its tails as the run record Third pass: NWell halo, long channel wires and electrical rounds explains;
  the 17 skew buffers of the electrical rounds move the flip-flops that they delay by 0.09 ns each at slow.
* Flow against sign-off: the flow's worst setup slack at slow is -0.008 ns (the clock gate above) and sign-off's
  +0.123 ns (the reset recovery into ``capture[12]`` of ``g_buffer[4]``); sign-off's worst setup check of any data or
  clock-gate input is +0.166 ns (into ``u_bist.u_dout_gate``), so that clock gate passes by at least as
  much. The flow reads the kit's newer Liberty files, as the implementation guide explains (Flow timing against
  sign-off).
