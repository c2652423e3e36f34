# ============================================================================
# ulfe.toml  Sign-off configuration of the block ulfe
# ============================================================================
include = "signoff/ulfe.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/synth/ulfe.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ulfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ulfe_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Power workload
# ----------------------------------------------------------------------------
[power]
workload = "test=workload,seed=1"
