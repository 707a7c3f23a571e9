Second pass: fenced placement and routing
=========================================

Runs P4, C2, G2 and R2 take the frozen RTL (commit 74be810) through the back end again with the fixes that R1 called
for. They ran in the working build of the commits that the table of runs names, on 4 threads (8 for detailed
routing).

Cause
-----

R1 left 693 router markers over the SRAM column and -2.99 ns of setup slack, because about 400 nets had to cross
the column. A count on the clock-tree database of R1 found 207 nets with pins both in a pin channel and in the
strip under the column, and 204 with pins in two or more channels. Three things put them there:

* The global placer, which does not know that an SRAM leaves no vertical track, put the row rotation and unpack
  registers of the line buffers under the column (19,000 um2 of them) and in the channels, between the capture
  registers that feed them and the window unit.
* Repair then put long-wire and fanout buffers on those nets in the channels and on the SRAMs, 160 of them in the
  lowest channel alone.
* The channel buffers covered only nets into SRAM pins, not nets into the channels' registers (scan enable, resets,
  capture clock gates).

Fix
---

The implementation guide describes the fix in its section Fences:

* Global placement runs with hard blockages over the three channels and the strip under the column. An attempt with
  OpenROAD's placement regions diverged at once (GPL-0304), because the placer counted every SRAM as fixed area in
  every region, and a second placement pass that was to let other logic back under the column did not converge, so
  the strip stays free of logic and carries the wires to the output and APB pins.
* Every net that reaches a channel and anything else gets a buffer at that channel's mouth before repair (376).
* Each channel is an exclusive fence for legalization, and new cells in the column are adopted or moved to the
  spine. An inclusive fence over the spine made the legalizer move other cells out by up to 870 um (-12.3 ns), and
  was dropped.
* Tree nets with more than eight loads are split (12 buffers), and global routing runs up to 50 congestion
  iterations, since one edge at a channel mouth still overflowed after 15 and none after 18.

Placement and tree
------------------

.. code-block:: text

   fences: 528 new cells put in a channel or the spine, 111 stray cells moved out of the column
   fences: 0 cells inside a fence that they do not belong to
   utilization over the L                          55.2 %
   worst setup slack                            -0.043 ns
     -0.043 ns  u_datapath.first_delayed[2]_reg/Q -> u_datapath.g_estimator[4].u_estimator.use_second_reg/D
      0.012 ns  u_datapath.row_phase[0]_reg/Q -> u_datapath.u_divider.slope[3]_reg/D
      0.021 ns  u_frame.row_pointer[0]_reg/Q -> u_linebuf.rotate[194]_reg/D

scripts/clock_report.tcl on the clock-tree database of C2, placement estimate:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Mean insertion
     - Skew
     - SRAM offset
   * - ``clk``
     - slow
     - 7,041
     - 2.251 ns
     - 0.483 ns
     - 1.024 ns (pairs 0.788, 1.098 and 1.186 ns)
   * - ``clk``
     - fast
     - 7,041
     - 1.191 ns
     - 0.395 ns
     - 0.468 ns
   * - ``pclk``
     - slow
     - 247
     - 1.070 ns
     - 0.146 ns
     -
   * - ``pclk``
     - fast
     - 247
     - 0.473 ns
     - 0.065 ns
     -

The skew of ``clk`` fell from 0.678 to 0.483 ns. The upper pair's advance, 0.788 ns, is 2 ps short of the range that
the implementation guide derives (0.79 to 1.25 ns); sign-off timing on the routed layout judges the SRAM paths
themselves.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          357943        122333           34.18%             0 /  0 /  0
   Metal3          418866        167399           39.96%             0 /  0 /  0
   Metal4          467275         45734            9.79%             0 /  0 /  0
   Metal5          556319         60014           10.79%             0 /  0 /  0
   Total          1800403        395480           21.97%             0 /  0 /  0
   [INFO ANT-0002] Found 4 net violations.
   worst slack max 0.46
   worst slack min -0.09

Antenna repair took 117 violations to 4 in two iterations. The repair on the global route (``GRT_REPAIR``) legalized
the whole design after each of its steps and was stopped after eleven minutes. It is off, and the hold slack of
-0.09 ns is left to the repair on the routed database.

Detailed route (R2)
-------------------

Detailed routing started from zero overflow and took 34 minutes on 8 threads (R1: 87 minutes for ten passes).

.. code-block:: text

   markers after each pass: 21504, 8714, 7803, 271, 2, 2, ... 2 (20 passes)
   violation type: Metal Spacing
     srcs: net:VSS net:u_linebuf.g_buffer\[2\].capture\[27\]
     bbox = (338.7800, 1072.8250) - (338.9800, 1072.8800) on Layer Metal4

The two markers that stayed lie at the pin edge of an SRAM: the router ended a capture register's output on Metal4
at the edge, to climb to Metal5 over the SRAM, next to one of the SRAM's Metal4 supply pins, which run to the edge.
Rerouting the net alone moved the marker by 5 um to the next supply pin. A Metal4 routing blockage, 1 um deep,
along every SRAM pin edge removed both after four passes, and the repair stage now adds it (the implementation
guide, section Routing and repair).

Repair on the routed wires (R2)
-------------------------------

The flow's own extraction read -0.83 ns of setup and -0.04 ns of hold slack on the routed database. The ``eco``
stage then repaired 15 slew, 23 capacitance and 1 fanout misses (17 buffers, 12 cells resized), 152 setup endpoints
(34 cells resized) and 34 hold endpoints (29 buffers), rerouted 458 nets and added diodes in three rounds:

.. code-block:: text

   markers after the reroute: 2373, 486, 439, 59, 14, 12, 12, 10, 0
   antenna nets: 43 -> 75 diodes -> 3 -> 4 diodes -> 2 -> 17 diodes -> 2
   func   slow  setup  -0.168 ns  tns   -1.166 ns  hold   0.134 ns
   func   fast  setup   2.501 ns  tns    0.000 ns  hold   0.030 ns
   shift  slow  setup  21.304 ns  tns    0.000 ns  hold   0.134 ns
   shift  fast  setup  22.879 ns  tns    0.000 ns  hold   0.030 ns

The timing lines are the flow's, on its own extraction of the final database. Sign-off's extraction of the same
database reads +0.051 ns of setup slack at slow (below), so the flow's extraction is about 0.22 ns more pessimistic
on the worst path. The cause of the difference has not been looked into. The two antenna nets that the flow's
check keeps reporting are long wires into a channel (``channel_net_1515404`` and ``net13762``); sign-off's antenna
check passes them.

A second round of the repair, run by hand on the result with a setup margin of 0.2 ns, upsized a fixed register of
the divider's slices onto its neighbour and stopped in legalization (DPL-0033). Its slew and capacitance repair had
found the same misses that sign-off reports below. That round is not part of the flow.

Sign-off (S1)
-------------

``signoff run signoff/ditso_rgbir.toml --record`` on R2, both modes, at the slow, typical and fast corners, took 50
minutes, most of it in DRC. Its verdict was SIGNOFF FAIL: electrical and drc failed, and rtl failed only because the
pending list still held a row for the merged slope count, under which nothing failed any more. That row is gone and
the two open checks stand in the pending list, so the same run now ends SIGNOFF OPEN. The figures below are from its
reports and ``runs/signoff.csv``, which it wrote:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, coverage, mutants, gatesim
     - pass; gatesim 24 of 24 on the synthesized and the final netlist
   * - equiv, rtl, structure, crossings, size
     - pass (rtl failed only because the pending row of the merged slope count no longer had anything under it)
   * - slack
     - pass; worst setup +0.051 ns (``func``, slow), worst hold +0.053 ns (fast)
   * - clocks, sdc, constrained, exceptions, corners, parasitics
     - pass
   * - electrical
     - fail: 13 capture-register outputs over 300 fF (worst 358.8 fF) and 2 SRAM inputs over their 0.595 ns slew
       limit (worst ``A_ADDR[1]`` of ``g_buffer[3]``, 1.069 ns), at slow and typical in both modes
   * - placement, macros, grid, routing, antenna
     - pass; no router marker, open or short
   * - power, ir
     - pass; static drop 0.41% on VDD and 0.25% on VSS at the modelled TopMetal2 feed points
   * - lvs
     - pass
   * - drc
     - fail: rule NW.b1 at two places, the top row of the first channel (406.0, 1409.4) and the bottom row of the
       second (406.1, 983.8); the front-end, back-end and extra rules found nothing else. Density was not checked

.. code-block:: text

   figures: ... cell_area_um2=8.7571e+05 wire_length_um=2.9384e+06 power_mw=107.08 period_ns=6.734
   setup_slack_ns=0.050836 hold_slack_ns=0.05284 timed_endpoints=44991
   SIGNOFF FAIL ditso_rgbir (not signed off): 26 passed; failed: rtl, drc, electrical

The capacitance misses come from the first repair's reroute and diodes on the long channel wires, which it did not
check again. The DRC markers are of rule NW.b1, 1.8 um of PWell between NWells of different nets: where a row turns
its NWell side to an SRAM across the 2 um halo, the row's NWell comes within 1.6 um of the SRAM's. The deck's own
report holds 259 more markers of the rule along the bottom edge of the lowest SRAM and one beside the fifth, which
the sign-off command does not count; the same fix covers them. The
remedy is a floorplan change, either a halo of at least 4 um on those edges or one more row cut there, and needs
the back end to run again. Both stand in signoff/pending.

Own checks on S1
----------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result on the final database of R2
   * - ``scripts/scan_shift.py``
     - 9 passed, 0 failed: a pattern shifted through all eight chains (1,005 and 6 x 1,006 on ``clk``, 247 on ``pclk``) arrived
       after exactly the chain length, with no flip-flop out of order
   * - ``scripts/reset_xsim.py``
     - 3 passed, 0 failed (each reset alone after both, and power-up)
   * - ``scripts/check_slices.py``
     - 3,006 passed, 16 failed: every register is on its scripted site in its orientation, but 16 that the repairs
       resized (10 capture registers, 5 of the divider and 1 of the sliding sums) are no longer marked fixed
   * - ``scripts/clock_report.tcl``
     - on the clock-tree database of C2 (table above); not run on the routed database
