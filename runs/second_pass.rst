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
