# ============================================================================
# agogo_vpu.toml : sign-off configuration of the cluster top level
# ============================================================================
include = "signoff/agogo_vpu.limits.toml"
design  = "design.json"
