include = ["signoff/ditso_rgbir.limits.toml", "signoff/ditso_rgbir.power.toml"]
design = "design.json"

[files]
synth = "build/flow/ditso_rgbir/synth.v"
odb = "build/flow/ditso_rgbir/final.odb"
gds = "build/flow/ditso_rgbir/final.gds"

# Pins, pin order and outline of release 1.3, which revision B keeps (pin contract written by scripts/pin_contract.py)
[frozen]
start = "flow/ditso_rgbir.pins.def"
keep = ["pins", "pin_order", "outline"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ditso_rgbir.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ditso_rgbir.sdc"]

# Drivers and loads that the specification states for every port (section Port loads)
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
load_ff = 90

[[timing.port]]
name = "apb_prdata*"
load_ff = 70

[[timing.port]]
name = "apb_pready"
load_ff = 70

[[timing.port]]
name = "apb_pslverr"
load_ff = 70

[[timing.port]]
name = "bist_dout*"
load_ff = 50

[[timing.port]]
name = "scan_out*"
load_ff = 70

# Port budgets in shift mode, where the locked budgets do not apply
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 3.0]

# Scan enable and test mode, and the chains that the flow stitches after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement, and functional mode holds scan off"

# APB inputs that no register field reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot*", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
  "apb_pwdata[15]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
  "apb_pwdata[31]"]
reason = "the registers are word-aligned, pprot is ignored, and these write-data bits fall on no field of the register map"

# Level and toggle signals into two-stage synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.count_ack_reg", "u_apb_regs.toggle_last[*]_reg", "u_apb_regs.update_req_reg",
  "u_core_config.config_want_reg", "u_core_config.core_configured_reg", "u_core_config.update_ack_reg",
  "u_core_status.count_req_reg", "u_core_status.error_toggle[*]_reg", "u_frame.frame_active_reg"]
reason = "update request and acknowledge, the core's request for its first load, frame-count request and acknowledge, status levels, and error toggles and their acknowledges"

# Resets into their reset synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.stage1_reg", "u_core_reset.stage2_reg"]
reason = "the core reset asserts asynchronously and is released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_apb_reset.stage1_reg"]
reason = "the APB reset is taken from a two-stage pclk synchronizer whose data input is presetn, so that it asserts and releases on pclk edges only, and the held bus, which it does not clear, never loads from registers that it clears between two edges"

# Both reset ports, ORed, into the held bus's own synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
to = ["u_core_reset_pclk.stage1_reg"]
reason = "the held bus is reset from a two-stage pclk synchronizer whose data input is rst_n | presetn, so that it asserts and releases on pclk edges only"

# Held buses, loaded only after a synchronized request
[[crossing]]
scheme = "qualified"
from = ["u_core_status.count_hold[*]_reg"]
to = ["u_apb_regs.frame_count[*]_reg"]
reason = "the frame count copy is held while its request is up, and the APB side loads it after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_bus[*]_reg"]
reason = "the held bus is frozen from the rise of the request, by a commit or by the APB side when the core asks for its first load after a reset, until the acknowledge returns, and the core loads it only while it sees the synchronized request"

# Scan ports in functional mode, where scan_en holds them off the chains
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Revision B closes with room for the later standard-cell Liberty, whose cells are up to 6% slower
[[goal]]
figure = "setup_slack_ns"
min = 0.15

[[goal]]
figure = "hold_slack_ns"
min = 0.05
