# ============================================================================
# relay.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/relay.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/relay/synth/relay.v"
odb   = "build/relay/final/relay.odb"
gds   = "build/relay/final/relay.gds"

[[mode]]
name = "func"
sdc  = ["constraints/relay_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/relay_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "lane"
lef  = "build/lane/views/lane.lef"
gds  = "build/lane/final/lane.gds"
lib  = { slow = "build/lane/views/lane_ss.lib", typical = "build/lane/views/lane_tt.lib", fast = "build/lane/views/lane_ff.lib" }
