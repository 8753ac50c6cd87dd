# ============================================================
# btbpf_common.toml : sign-off settings shared by both grades
# ============================================================

patience = 3

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops and the chains are stitched by location after the first placement"

# ------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------

# Scan ports carry a fifth of the core period in func and 2 ns in shift.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.222]
output_ns = [0.0, 0.222]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Shift mode keeps the functional budgets of every other port.
[[timing.port]]
name      = "cmt*"
modes     = ["shift"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name      = ["miss_*", "fill*"]
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Every port is driven by a BUFx4 of the neighbour and sees 4 fF beyond its own wire.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ------------------------------------------------------------
# Structure
# ------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["fill0_data[0]", "fill0_data[1]", "fill1_data[0]", "fill1_data[1]"]
reason = "fill addresses are 4-byte instruction addresses, so bits 1:0 are always 0"

[[allow]]
what   = "unread_input"
names  = ["apb_pprot", "apb_pstrb[2]", "apb_pstrb[3]", "miss_pc[0]", "miss_pc[1]",
          "cmt0_data[0]", "cmt0_data[1]", "cmt0_data[48]", "cmt0_data[49]",
          "cmt1_data[0]", "cmt1_data[1]", "cmt1_data[48]", "cmt1_data[49]",
          "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "protection is ignored, no register field lies above bit 11, and bits 1:0 of 4-byte instruction addresses carry nothing"

# ------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each outside reset enters only its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.ctrl_req", "u_apb.ctrl_ack", "u_apb.count_req", "u_apb.count_ack",
          "u_apb.core_busy", "u_apb.core_open", "u_apb.u_apb_reset_sync.stage2_q"]
reason = "four-phase requests and acknowledges, each acknowledge following its synchronized request, and each domain's view of the other's reset state pass two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.held_enable", "u_apb.held_max_len"]
to     = ["u_apb.ctrl_enable", "u_apb.ctrl_max_len"]
reason = "control is held in pclk while the request is high and taken in clk only on a new synchronized request while the core is neither in reset nor sweeping, and the acknowledge follows the request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.counter_index"]
to     = ["u_apb.count_snapshot"]
reason = "the counter index is held in pclk while the request is high and used in clk only on a new synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.count_snapshot"]
to     = ["u_apb.prdata_q"]
reason = "the snapshot is held in clk from its load until the request falls, across a core reset too, and is read in pclk only on the synchronized acknowledge"
