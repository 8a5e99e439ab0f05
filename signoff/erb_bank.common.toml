# Egress reassembly buffer, bank partition: settings of both builds
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The bank is tested where it stands, with the top's RTL around it.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/erb_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/erb_bank_shift.sdc"]

# Port budgets: the top's share of each registered boundary path, derived from
# the top's floorplan in the functional SDC.
[[timing.port]]
name       = ["wr_*", "lk_*", "al_*", "dr_*", "rd_*", "np_*", "fr_*"]
modes      = ["func"]
input_ns   = [0.0, 2.5]
output_ns  = [0.0, 2.5]

[[timing.port]]
name       = ["scan_*", "rst_n"]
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
reason = "flops are swapped for scan flops at the floorplan and stitched into two chains after placement"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the top's released core reset, synchronized again by u_bank_reset"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode the reset bypass drives every flop from the pin, under the tester's control"
