# ============================================================================
# vpu_lane.toml : sign-off configuration of the lane partition
# ============================================================================
include = "signoff/vpu_lane.limits.toml"
design  = "designs/vpu_lane.json"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]
