Placement on the L-shaped floorplan
===================================

Runs P1 to P3 placed the full netlist at REG_H = 5 on the frozen outline, with scan flip-flops, clock gates and the
scripted slices in. Timing is the placed estimate at the slow corner with 5% derates and 200 ps setup uncertainty.
P3 is the run of commit bc43d03, rebuilt from a clean clone with ``make place`` on 4 threads, and it gave the same
figures as the working build of that commit.

Cause and fix
-------------

P1, on an earlier netlist with wire-length-driven global placement, ended at -0.37 ns, beyond the 5% target of
-0.34 ns. Its path report was not kept. P2 turned on timing-driven global placement and ended at -0.035 ns. P3 adds the scan chains, stitched by location right after global placement and before repair, and the
buffers that repair then put on the chains and on the scan enable. It ends at -0.102 ns.

The worst path of P2 and P3 is one fanout: the window unit's left-border flag (``first_delayed[2]``) drives the
direction choice of all five IR estimators. It is 0.10 ns short, and the next paths, into the slope unit's products,
have 0 to 0.07 ns of slack. Both are within the target, so the RTL was left as it is. The flag can be duplicated per
estimator if the paths get worse after routing.

.. code-block:: text

   utilization over the L                          55.3 %
   worst setup slack                            -0.102 ns
   total negative slack                         -0.102 ns
     -0.102 ns  u_datapath.first_delayed[2]_reg/Q -> u_datapath.g_estimator[3].u_estimator.use_second_reg/D
      0.001 ns  u_datapath.first_delayed[2]_reg/Q -> u_datapath.g_estimator[1].u_estimator.use_first_reg/D
      0.019 ns  u_datapath.u_slope.count[1]_reg/Q -> u_datapath.u_slope.cross_high[16]_reg/D

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup slack
     - Total negative slack
     - Utilization over the L
   * - P1
     - wire-length-driven global placement (earlier netlist)
     - -0.37 ns
     - not recorded
     - not recorded
   * - P2
     - timing-driven global placement
     - -0.035 ns
     - -0.035 ns
     - 54.6%
   * - P3
     - scan chains stitched after global placement
     - -0.102 ns
     - -0.102 ns
     - 55.3%

Floorplan findings
------------------

The picture of P3 (runs/layout.png, drawn by scripts/layout_picture.py from the placed DEF) shows the free area as
one connected region, as DR-6 asked. The window and sliding-sum arrays sit at the inner corner of the L, the divider
in the bottom arm, and the output stage at the left edge below the column. The capture registers fill two rows at
each pin edge (DR-8), and ``check_placement`` on the placed database of P3 reports nothing. Repair clusters buffers at the three
channel mouths, where the captured words turn down the spine.

The cell area by region was read by scripts/region_report.py on the globally routed database of the same flow,
after the clock tree:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Cell area
     - Utilization of its rows
   * - Bottom arm
     - 24,666
     - 456,478 um2
     - 53.1%
   * - Spine
     - 9,203
     - 176,147 um2
     - 45.0%
   * - Pin channels
     - 2,593
     - 58,709 um2
     - 30.0%
   * - Left strip below the column
     - 8,531
     - 191,534 um2
     - 47.9%

No region runs near the 85 to 89% that DR-6 found in the first plan. The channel mouths are the tight spot, and the
run record Clock tree and routing follows them up.

Not checked at placement: hold (the tree is not built yet) and routed congestion.
