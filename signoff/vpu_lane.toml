# ============================================================================
# vpu_lane.toml : sign-off configuration of the lane partition
# ============================================================================
include = "signoff/vpu_lane.limits.toml"
design  = "designs/vpu_lane.json"
