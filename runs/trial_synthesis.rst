Trial synthesis at REG_H 5 and 7
================================

Run T1, on commit 2bba9e2. The RTL was synthesized flat by the flow's synthesis stage (``make synth``, and
``make synth REG_H=7 BUILD_DIR=build/trial/reg_h7``) with the slow-corner library, and once more with the hierarchy
kept (flow/synth_units.tcl, reported by flow/trial_report.py) for the split by unit. Logic cells leave out buffers
and tie cells, as the sign-off size check counts them.

.. list-table:: Flat synthesis
   :header-rows: 1

   * - REG_H
     - SRAMs
     - Logic cells
     - Flip-flops
     - Buffers
     - Area with SRAMs
   * - 5
     - 6
     - 35,167
     - 7,287
     - 9,307
     - 1,269,033 um2
   * - 7
     - 8
     - 42,243
     - 8,221
     - 11,301
     - 1,582,172 um2

Height 5 is kept. It is the nearer of the two to the planned 31,000 cells (13% above it, against 36% at height 7),
and height 3 is not an option (its denominator is always 0 at the correct-phase blue sites, see the design review).
The count is an estimate in the requirements and stays well under the ceiling of 62,000 in the limits. No logic was
added or removed to move it.

The regression unit and its twelve sliding sums are half of the logic. Going from 5 to 7 rows adds two IR
estimators, two rows to every column sum and two SRAMs with their capture, rotation and unpack registers, while the
slope, divider and the rest stay the same.

.. list-table:: Logic cells by unit, synthesized with the hierarchy kept
   :header-rows: 1

   * - Unit
     - Copies at 5
     - Logic cells at 5
     - Copies at 7
     - Logic cells at 7
   * - ``ditso_regression``
     - 1
     - 7,048
     - 1
     - 9,722
   * - ``ditso_sliding_sum``
     - 12
     - 5,532
     - 12
     - 5,622
   * - ``ditso_linebuf``
     - 1
     - 4,543
     - 1
     - 6,095
   * - ``ditso_ir_estimator``
     - 5
     - 4,045
     - 7
     - 5,663
   * - ``ditso_slope``
     - 1
     - 3,763
     - 1
     - 3,925
   * - ``ditso_divider``
     - 1
     - 3,293
     - 1
     - 3,501
   * - ``ditso_interpolator``
     - 1
     - 1,077
     - 1
     - 1,077
   * - ``ditso_bist_port``
     - 1
     - 1,058
     - 1
     - 1,266
   * - ``ditso_linebuf_ram``
     - 6
     - 936
     - 8
     - 1,248
   * - ``ditso_corrector``
     - 1
     - 721
     - 1
     - 721
   * - ``ditso_frame_control``
     - 1
     - 689
     - 1
     - 708
   * - ``ditso_delay_line``
     - 2
     - 668
     - 2
     - 668
   * - ``ditso_apb_regs``
     - 1
     - 616
     - 1
     - 625
   * - ``ditso_window``
     - 1
     - 589
     - 1
     - 757
   * - ``ditso_linebuf_sequencer``
     - 1
     - 433
     - 1
     - 449
   * - ``ditso_core_config``
     - 1
     - 165
     - 1
     - 165
   * - ``ditso_clock_gate``
     - 51
     - 153
     - 55
     - 165
   * - ``ditso_datapath``
     - 1
     - 149
     - 1
     - 149
   * - ``ditso_core_status``
     - 1
     - 81
     - 1
     - 81
   * - ``ditso_output_stage``
     - 1
     - 79
     - 1
     - 79
   * - ``ditso_sync``
     - 9
     - 18
     - 9
     - 18
   * - ``ditso_input_stage``
     - 1
     - 15
     - 1
     - 15
   * - ``ditso_reset_sync``
     - 2
     - 12
     - 2
     - 12
   * - total
     -
     - 35,683
     -
     - 42,731

The kept-hierarchy totals differ from the flat ones by about 1.5%, because flat synthesis optimizes across the
unit boundaries. The clock gate wrapper counts the kit's gate cell and the gate that holds it open during reset.
