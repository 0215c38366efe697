# ============================================================================
# agogo_vpu.toml : sign-off configuration of the cluster top level
# ============================================================================
include = "signoff/agogo_vpu.limits.toml"
design  = "design.json"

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
