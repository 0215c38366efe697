# ============================================================================
# vpu_lane.toml : sign-off configuration of the lane partition
# ============================================================================
include  = "signoff/vpu_lane.limits.toml"
design   = "designs/vpu_lane.json"
patience = 4

# ----------------------------------------------------------------------------
# Flow results
# ----------------------------------------------------------------------------
[files]
synth = "build/vpu_lane/results/asap7/vpu_lane/base/1_2_yosys.v"
odb   = "build/vpu_lane/results/asap7/vpu_lane/base/6_final.odb"
gds   = "build/vpu_lane/results/asap7/vpu_lane/base/6_final.gds"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The RTL has the scan ports with the chains open. The flow swaps in scan
# flops and stitches the chains after synthesis.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vpu_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vpu_lane.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The lane's own budgets, derived in the plan's timing section: 0.60 ns in,
# 0.75 ns out. The minimum delays of each port group come from flat timing
# of both levels (budgets, section 1.6) and stand in the lane's constraints;
# the entries below bind them in both modes, ahead of the entries for every
# port.
[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name     = ["iss_*", "rst_n"]
modes    = ["func"]
input_ns = [0.010, 0.60]

[[timing.port]]
name     = ["iss_*", "rst_n"]
modes    = ["shift"]
input_ns = [0.010, 5.0]

[[timing.port]]
name     = ["ld_valid", "ld_data*", "ld_present"]
modes    = ["func"]
input_ns = [0.006, 0.60]

[[timing.port]]
name     = ["ld_valid", "ld_data*", "ld_present"]
modes    = ["shift"]
input_ns = [0.006, 5.0]

[[timing.port]]
name     = ["st_credit"]
modes    = ["func"]
input_ns = [0.017, 0.60]

[[timing.port]]
name     = ["st_credit"]
modes    = ["shift"]
input_ns = [0.017, 5.0]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.60]
output_ns = [-0.018, 0.75]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# Each slot's five flags keep the IEEE order at the lane boundary. No lane
# operation divides, so the divide-by-zero bit of every slot is 0.
[[allow]]
what   = "constant_output"
names  = ["sb_flags[3]", "sb_flags[8]", "sb_flags[13]", "sb_flags[18]"]
reason = "the divide-by-zero flag of each slot; no lane operation divides"
