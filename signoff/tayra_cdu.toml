include = "signoff/tayra_cdu.limits.toml"
design = "design.json"

# The flow's output folder; another database is judged with -D flow_out=DIR.
# The layout checks read LAYOUT.odb there, so that CI can give its placed
# database (-D layout=3_1_place) for the die area that the goals need.
[vars]
flow_out = "build/tayra_cdu"
layout = "6_final"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Modes, one SDC each
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Scan
# Chains are stitched after placement, so the synthesized netlist has scan
# flops with SCD tied low and scan_out driven low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched by placement after synthesis, and scan_en is low in operation"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches where a chain passes between the clk and pclk trees, clocked by the launching flop's clock"

[[allow]]
what = "unread_input"
names = ["caps_data[88]", "caps_data[89]", "caps_data[90]", "caps_data[91]", "caps_data[92]", "caps_data[93]", "caps_data[94]", "caps_data[95]", "caps_data[96]", "caps_data[97]", "caps_data[98]", "caps_data[99]", "caps_data[100]", "caps_data[101]", "caps_data[102]", "caps_data[103]", "caps_data[104]", "caps_data[105]", "caps_data[106]", "caps_data[107]", "caps_data[108]", "caps_data[109]", "caps_data[110]", "caps_data[111]", "caps_data[112]", "caps_data[113]", "caps_data[114]", "caps_data[115]", "caps_data[116]", "caps_data[117]", "caps_data[118]", "caps_data[119]", "caps_data[120]", "caps_data[121]", "caps_data[122]", "caps_data[123]", "caps_data[124]", "caps_data[125]"]
reason = "bits 125:88 of the capsule word are zero by the specification's capsule word format and are not read"

# Power
# The window is the peak step, from its first pose handshake to its result
# handshake. The sources stand for the chip grid's five taps per rail, on the
# TopMetal2 straps of the west arm's top and middle, the south arm's west
# half and its east end. The two sources lines are written by make power-taps
# (scripts/power_taps.tcl) from the floorplan's grid.
[power]
mode = "func"
workload = "test=workload,seed=1"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
sources.VDD = [["TopMetal2", 527.0, 2033.64], ["TopMetal2", 1580.0, 1655.64], ["TopMetal2", 1054.0, 672.84], ["TopMetal2", 2950.0, 1050.84], ["TopMetal2", 2950.0, 143.64]]
sources.VSS = [["TopMetal2", 527.0, 2071.44], ["TopMetal2", 1580.0, 1693.44], ["TopMetal2", 1054.0, 635.04], ["TopMetal2", 2950.0, 1013.04], ["TopMetal2", 2950.0, 181.44]]

[files]
synth = "$flow_out/1_synth.v"
odb = "$flow_out/$layout.odb"
gds = "$flow_out/6_final.gds"

# Resets
# The reset bypass in cdu_reset_sync hands rst_n and presetn straight to the
# flops in scan test, so the test modes have entries of their own.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "trst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own cdu_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "trst_n"]
modes = ["bist"]
reason = "BIST runs with SCAN_MODE clear, so the resets are released through cdu_reset_sync as in operation"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "trst_n"]
modes = ["shift", "capture"]
reason = "in scan test the tester drives rst_n and presetn to every flop through the cdu_reset_sync bypass, and holds them inactive while it shifts and captures"

# Synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q*"]
reason = "APB request toggle into the clk domain (u_regs.u_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q*", "u_regs.alive_q*"]
reason = "acknowledge toggle and clk-alive level back into the pclk domain (u_apb.u_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.ctrl_q*"]
reason = "BIST_CTRL register into the clk domain (u_mbist.u_ctrl_sync); it is written only while the controller is idle and is read after start has passed the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done*"]
reason = "BIST done level into the tck domain (u_tap.u_done_sync)"

# Data held across a synchronized strobe
[[crossing]]
scheme = "qualified"
from = ["u_apb.write_q*", "u_apb.addr_q*", "u_apb.wdata_q*"]
reason = "APB command, held from the request toggle until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q*", "u_regs.err_q*"]
reason = "read data and error, held from the acknowledge toggle until the next request"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.passed*", "u_mbist.fail_map*", "u_mbist.first_*"]
reason = "BIST status, stable while done is set; copied into u_tap.bist_status_q once done has passed u_tap.u_done_sync, and shown only if done is still set after the copy"

# Static test-mode signals
[[crossing]]
scheme = "static"
from = ["u_tap.scan_mode_q*"]
reason = "SCAN_MODE is loaded through the TAP before a scan test and held for all of it; case analysis fixes it in every mode"

[[crossing]]
scheme = "static"
from = ["u_tap.bist_mode_q*"]
reason = "BIST_MODE is loaded through the TAP before a BIST run and held for all of it, and case analysis fixes it in every mode; u_mbist.u_mode_sync still synchronizes it into clk"
