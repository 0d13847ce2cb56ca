# ============================================================================
# design.toml  Sign-off settings that both speed grades share
# ============================================================================

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

[[allow]]
what   = "latch"
names  = ["scan_lockup_latch"]
reason = "lockup latch of scan chain 0, between its ctl_clk flops and its clk flops"

# ============================================================================
# Register port
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "only the DISPATCH_EN and CLEAR_COUNTERS bits of CTRL and the CG_DISABLE bit of CLOCK_CTRL are writable, and every other register is read-only, so write data bits 31 to 2 are read by nothing"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_level", "u_reg_file.acknowledge_level"]
reason = "request and acknowledge levels of the register port handshake, each through a two-flop synchronizer on the receiving clock"

[[crossing]]
scheme = "reset"
from   = ["u_compute_reset.u_sync.second_stage"]
to     = ["u_reg_port.u_compute_reset_sync.first_stage"]
reason = "compute reset state, taken into the control domain by its own two-flop synchronizer so that no access starts during a compute reset"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.hold_write", "u_reg_port.hold_address", "u_reg_port.hold_wdata"]
reason = "access held in control-domain registers from the request until the acknowledge; the compute side uses it only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_file.hold_rdata"]
to     = ["u_reg_port.reg_rdata"]
reason = "read data held in the compute domain once the access is performed; the control side loads it only when the synchronized acknowledge completes the access"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_compute_reset.u_sync.first_stage"]
reason = "compute reset pin, asynchronous, into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ctl_rst_n"]
to     = ["u_control_reset.u_sync.first_stage"]
reason = "control reset pin, asynchronous, into its two-flop reset synchronizer"

# ============================================================================
# Extra bench
# ============================================================================
[[extra_bench]]
top       = "katabatic_qrd_gating_tb"
files     = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_64x256.sv", "verif/gating_tb.sv"]
plusargs  = ["+test=wake_after_idle", "+test=register_idle", "+test=output_hold", "+test=reset_idle"]
timescale = "1ns/1ps"

# ============================================================================
# Power
# ============================================================================
[power]
workload = "test=workload"
