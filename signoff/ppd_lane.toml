# ==============================================================================
#  ppd_lane.toml
#  Sign-off configuration of the ppd_lane block
# ==============================================================================
include  = ["signoff/ppd_lane.limits.toml", "signoff/ppd_lane.power.toml"]
design   = "designs/ppd_lane.json"
patience = 3

[files]
synth = "build/ppd_lane/1_synth.v"
odb   = "build/ppd_lane/final.odb"
gds   = "build/ppd_lane/final.gds"

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------
# Fixed at the RTL freeze of commit e59c3c9: 2525.28 x 1580.04 um, 53% starting
# utilization at 1.6:1, since the outline of ppd routed the level only after
# 89 extra rounds in run r16, and this one after 5 in run r18.
[[goal]]
figure = "die_area_um2"
max    = 3990044

# ------------------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ppd.sdc", "constraints/ppd_scan.sdc"]
vars = { ppd_mode = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/ppd.sdc", "constraints/ppd_scan.sdc"]
vars = { ppd_mode = "shift" }

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ------------------------------------------------------------------------------
#  Port budgets in shift
# ------------------------------------------------------------------------------
# The neighbours keep their budgets in ns while the clocks slow to 40 ns.
[[timing.port]]
name      = "ing_*"
modes     = ["shift"]
input_ns  = [0.0, 2.9]

[[timing.port]]
name      = "egr_*"
modes     = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
#  Scan port budgets
# ------------------------------------------------------------------------------
# The chip's scan router launches and captures a quarter of the clock period
# away from the block's edge, in func as in shift.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
#  Port drivers and loads
# ------------------------------------------------------------------------------
[[timing.port]]
name    = "ing_*"
driver  = "sg13g2_buf_4"               # the line framer's output register drives the adjacent spine
load_ff = 10

[[timing.port]]
name    = "egr_*"
driver  = "sg13g2_buf_4"
load_ff = 20                           # a repeater input and about 100 um of spine wire to the demapper

[[timing.port]]
name    = "reg_*"
driver  = "sg13g2_buf_4"               # the register port's requester, a buffered register
load_ff = 10

[[timing.port]]
name    = "scan_*"
driver  = "sg13g2_buf_4"               # the tester interface buffers of the chip's scan router
load_ff = 10

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"               # clocks and resets arrive buffered from the chip's own trees
load_ff = 10

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched after placement"

# ------------------------------------------------------------------------------
#  Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[31]", "reg_wdata[30]", "reg_wdata[29]", "reg_wdata[28]", "reg_wdata[27]",
          "reg_wdata[26]", "reg_wdata[25]", "reg_wdata[24]", "reg_wdata[23]", "reg_wdata[22]",
          "reg_wdata[21]", "reg_wdata[20]", "reg_wdata[19]", "reg_wdata[18]", "reg_wdata[17]",
          "reg_wdata[16]", "reg_wdata[15]", "reg_wdata[14]", "reg_wdata[13]", "reg_wdata[12]",
          "reg_wdata[11]", "reg_wdata[10]", "reg_wdata[9]", "reg_wdata[8]", "reg_wdata[7]"]
reason = "no writable register has a field above bit 6 (interface, register map)"

[[allow]]
what   = "constant_output"
names  = ["reg_rdata[31]", "reg_rdata[30]", "reg_rdata[29]"]
reason = "every register reads zero in bits 31 to 29 (interface, register map)"

# ------------------------------------------------------------------------------
#  Coverage exclusions
# ------------------------------------------------------------------------------
[[coverage.exclude]]
module = "ppd_lane_loop"
text   = ["default: begin"]
reason = "mode_q leaves reset as MODE_WAKE and is only ever loaded with one of the five mode codes, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "ppd_pointer"
text   = ["default: begin"]
reason = "the context state field is written only with LOP at initialization, with state_next (one of the six state codes) by the loop, and with its own value by a CHAN_STATUS write, and no context is read before initialization, so codes 6 and 7 never occur"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "the lockup latches that the scan stitching puts where a chain changes clock"

# ------------------------------------------------------------------------------
#  Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its domain's two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that the reset pins control every register in test"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request_q"]
reason = "the register port request level, reg_clk to clk, through u_bridge.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.acknowledge_q"]
reason = "the acknowledge level, clk to reg_clk, through u_bridge.u_acknowledge_sync"

# The fields come straight from the ports, while the load that they wait for
# follows from the request register of reg_clk, so the crossing check can't
# trace the qualifier to them; the bench covers the hold.
[[crossing]]
scheme = "other"
from   = ["reg_we", "reg_addr", "reg_wdata"]
reason = "held by the requester while its request is up; loaded into acc_we, acc_addr and acc_wdata only on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from   = ["acc_rdata"]
reason = "steady from the acknowledge until the next access; loaded into reg_rdata only once the acknowledge has passed its synchronizer"
