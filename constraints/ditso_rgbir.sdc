# DITSO-RGBIR constraints

set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
  error "unknown mode $sdc_mode, expected func or shift"
}
source /opt/signoff/sdc.tcl

# Clocks
if {$sdc_mode eq "func"} {
  set clk_period 6.734
  set pclk_period 20.0
} else {
  set clk_period 40.0
  set pclk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.2 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Mode pins
if {$sdc_mode eq "func"} {
  # Functional mode holds scan enable and the reset synchronizer bypass off
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # In scan shift every scan flip-flop and clock gate shifts, and the resets come straight from their ports
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drivers and loads, as the specification derives them in its section Port loads: the receiver's wire and pin for
# each output, counted at 0.2 fF/um of chip wire and 10 fF for the receiving cell's input
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# Pixel output: 400 um across the channel to the ISP
set_load 0.090 [get_ports m_axis_*]
# APB read data and response: 300 um to the chip's APB interconnect
set_load 0.070 [get_ports {apb_prdata* apb_pready apb_pslverr}]
# BIST read data: 200 um to the chip's BIST controller
set_load 0.050 [get_ports bist_dout*]
# Scan outputs: 300 um to the chip's scan multiplexer
set_load 0.070 [get_ports scan_out*]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Pixel input from the D-PHY receiver, on clk
set clk_ports [at_mean_arrival clk]
set_input_delay {*}$clk_ports -max 2.7 [get_ports s_axis_*]
set_input_delay {*}$clk_ports -min 0.0 [get_ports s_axis_*]

# Pixel output to the ISP, on clk
set_output_delay {*}$clk_ports -max 3.4 [get_ports m_axis_*]
set_output_delay {*}$clk_ports -min 0.0 [get_ports m_axis_*]

# SRAM BIST port, on clk
set bist_inputs [get_ports {bist_en bist_men* bist_wen bist_ren bist_addr* bist_din* bist_rsel*}]
set_input_delay {*}$clk_ports -max 3.0 $bist_inputs
set_input_delay {*}$clk_ports -min 0.0 $bist_inputs
set_output_delay {*}$clk_ports -max 3.0 [get_ports bist_dout*]
set_output_delay {*}$clk_ports -min 0.0 [get_ports bist_dout*]

# APB, on pclk
set pclk_ports [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_ports -max 9.0 $apb_inputs
set_input_delay {*}$pclk_ports -min 0.0 $apb_inputs
set_output_delay {*}$pclk_ports -max 9.0 $apb_outputs
set_output_delay {*}$pclk_ports -min 0.0 $apb_outputs

# Resets
set_input_delay {*}$clk_ports 0.0 [get_ports rst_n]
set_input_delay {*}$pclk_ports 0.0 [get_ports presetn]
if {$sdc_mode eq "func"} {
  # rst_n is asynchronous and only reaches its two-stage synchronizer, so bound it by one clk period
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_pins {u_core_reset.stage1_reg/RESET_B u_core_reset.stage2_reg/RESET_B}]
  # presetn reaches the data input of its own synchronizer, which asserts and releases on pclk edges, a crossing
  # bounded by one pclk period like the other synchronizer inputs. The APB reset tree is timed from its second stage
  # as an ordinary pclk recovery and removal path.
  set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn] \
    -to [get_pins u_apb_reset.stage1_reg/D]
  # Both ports also reach the data input of the held bus synchronizer through their OR, a crossing into the pclk
  # domain bounded by one pclk period like the other synchronizer inputs. Neither of its stages has a reset from
  # the ports, so the held bus reset tree is timed from its second stage as an ordinary pclk recovery and removal path.
  set_max_delay $pclk_period -ignore_clock_latency -from [get_ports {rst_n presetn}] \
    -to [get_pins u_core_reset_pclk.stage1_reg/D]
} else {
  # With the synchronizers bypassed, each reset reaches every register of its domain directly from the port
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
  set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
}
# Both resets are asynchronous to their clocks, so their ports get no removal check and the data inputs of the APB
# and held bus synchronizers no hold check
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings from pclk to clk
# The update request enters a two-stage synchronizer, bounded by one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_apb_regs.update_req_reg] \
  -to [get_pins u_core_config.u_sync_request.stage1_reg/D]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_cells u_apb_regs.update_req_reg] -to [get_pins u_core_config.u_sync_request.stage1_reg/D]
# The held bus is stable from the commit until the acknowledge returns, and the core loads it only while it sees
# the synchronized request, so one clk period bounds its skew
set_max_delay $clk_period -ignore_clock_latency -from [get_cells {u_apb_regs.held_bus[*]_reg}] \
  -to [get_pins {u_core_config.cfg_*_reg/D}]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_cells {u_apb_regs.held_bus[*]_reg}] -to [get_pins {u_core_config.cfg_*_reg/D}]
# Each error acknowledge enters its own two-stage synchronizer
set_max_delay $clk_period -ignore_clock_latency -from [get_cells {u_apb_regs.toggle_last[*]_reg}] \
  -to [get_pins {u_core_status.g_sync_error_ack[*].u_sync_ack.stage1_reg/D}]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_cells {u_apb_regs.toggle_last[*]_reg}] \
  -to [get_pins {u_core_status.g_sync_error_ack[*].u_sync_ack.stage1_reg/D}]
# The frame count acknowledge enters a two-stage synchronizer
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_apb_regs.count_ack_reg] \
  -to [get_pins u_core_status.u_sync_ack.stage1_reg/D]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_cells u_apb_regs.count_ack_reg] -to [get_pins u_core_status.u_sync_ack.stage1_reg/D]

# Crossings from clk to pclk
# The update acknowledge enters a two-stage synchronizer, bounded by one pclk period
set_max_delay $pclk_period -ignore_clock_latency -from [get_cells u_core_config.update_ack_reg] \
  -to [get_pins u_apb_regs.u_sync_ack.stage1_reg/D]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_cells u_core_config.update_ack_reg] -to [get_pins u_apb_regs.u_sync_ack.stage1_reg/D]
# The core configured level enters a two-stage synchronizer
set_max_delay $pclk_period -ignore_clock_latency -from [get_cells u_core_config.core_configured_reg] \
  -to [get_pins u_apb_regs.u_sync_configured.stage1_reg/D]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_cells u_core_config.core_configured_reg] \
  -to [get_pins u_apb_regs.u_sync_configured.stage1_reg/D]
# The core's request for its first load enters a two-stage synchronizer
set_max_delay $pclk_period -ignore_clock_latency -from [get_cells u_core_config.config_want_reg] \
  -to [get_pins u_apb_regs.u_sync_want.stage1_reg/D]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_cells u_core_config.config_want_reg] -to [get_pins u_apb_regs.u_sync_want.stage1_reg/D]
# The frame active level enters a two-stage synchronizer
set_max_delay $pclk_period -ignore_clock_latency -from [get_cells u_frame.frame_active_reg] \
  -to [get_pins u_apb_regs.u_sync_active.stage1_reg/D]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_cells u_frame.frame_active_reg] -to [get_pins u_apb_regs.u_sync_active.stage1_reg/D]
# Each error toggle enters its own two-stage synchronizer
set_max_delay $pclk_period -ignore_clock_latency -from [get_cells {u_core_status.error_toggle[*]_reg}] \
  -to [get_pins {u_apb_regs.g_sync_error[*].u_sync_toggle.stage1_reg/D}]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_cells {u_core_status.error_toggle[*]_reg}] \
  -to [get_pins {u_apb_regs.g_sync_error[*].u_sync_toggle.stage1_reg/D}]
# The frame count request enters a two-stage synchronizer
set_max_delay $pclk_period -ignore_clock_latency -from [get_cells u_core_status.count_req_reg] \
  -to [get_pins u_apb_regs.u_sync_count_req.stage1_reg/D]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_cells u_core_status.count_req_reg] -to [get_pins u_apb_regs.u_sync_count_req.stage1_reg/D]
# The frame count copy is held from its request until the acknowledge, and the APB side loads it only after the
# synchronized request, so one pclk period bounds it
set_max_delay $pclk_period -ignore_clock_latency -from [get_cells {u_core_status.count_hold[*]_reg}] \
  -to [get_pins {u_apb_regs.frame_count[*]_reg/D}]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_cells {u_core_status.count_hold[*]_reg}] -to [get_pins {u_apb_regs.frame_count[*]_reg/D}]

# Scan ports, chain 7 on pclk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_ports -max [expr {0.4 * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_ports -min 0.0 $clk_scan_in
set_output_delay {*}$clk_ports -max [expr {0.4 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_ports -min 0.0 $clk_scan_out
set_input_delay {*}$pclk_ports -max [expr {0.4 * $pclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_ports -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_ports -max [expr {0.4 * $pclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_ports -min 0.0 [get_ports {scan_out[7]}]
