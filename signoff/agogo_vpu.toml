# ============================================================================
# agogo_vpu.toml : sign-off configuration of the cluster top level
# ============================================================================
include  = ["signoff/agogo_vpu.limits.toml", "signoff/agogo_vpu.bumps.toml"]
design   = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Flow results
# ----------------------------------------------------------------------------
[vars]
results = "build/agogo_vpu/results/asap7/agogo_vpu/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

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

[[macro]]
name = "vpu_lane"
lef  = "build/vpu_lane/views/vpu_lane.lef"
gds  = "build/vpu_lane/views/vpu_lane.gds"
lib  = { slow = "build/vpu_lane/views/vpu_lane_slow.lib", fast = "build/vpu_lane/views/vpu_lane_fast.lib", typical = "build/vpu_lane/views/vpu_lane_typical.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/agogo_vpu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/agogo_vpu.sdc"]
