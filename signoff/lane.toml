# ============================================================================
# lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = "signoff/lane.limits.toml"
design  = "designs/lane.json"
patience = 2

[files]
synth = "build/lane/synth/lane.v"
odb   = "build/lane/final/lane.odb"
gds   = "build/lane/final/lane.gds"

[[mode]]
name = "func"
sdc  = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_shift.sdc"]
