# Egress reassembly buffer, top level: settings of both builds
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/erb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/erb_shift.sdc"]

# Port budgets beyond the specification's: scan ports and resets take a
# quarter of their clock's period, and shift mode a quarter of 40 ns.
[[timing.port]]
name       = ["scan_*", "rst_n", "presetn"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name       = "*"
driver     = "sg13g2_buf_4"
load_ff    = 10

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops at the floorplan and stitched into four chains after placement"

# Unread inputs
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest register field is 16 bits, and write data bits 31 to 16 are ignored"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset enters through its own synchronizer, u_core_reset and u_apb.u_port_reset"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in test mode the reset bypasses drive every flop from the pins, under the tester's control"

# The request and acknowledge reset high, so synthesis stores them inverted
# and names them by their registers, whose inverted outputs cross.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req_n_reg", "u_apb.ack_n_reg", "u_apb.core_ready"]
reason = "the register port's four-phase request and acknowledge, and the core's reset state"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata", "u_apb.link_index", "u_apb.resp_rdata", "u_apb.resp_error"]
reason = "request fields, the link index decoded from the address, and the response, held stable for the whole handshake"
