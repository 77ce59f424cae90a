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

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port sees the top's buffer and wire
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# PHY, against the lane clock at the port, as at the top
[[timing.port]]
name     = "phy_rx_*"
modes    = ["func"]
input_ns = [0.060, 0.783]
against  = "pin"

[[timing.port]]
name      = "phy_tx_*"
modes     = ["func"]
output_ns = [-0.040, 0.783]
against   = "pin"

# Core side, registered at both ends: half the core period less 100 ps of
# the top's route is the lane's, so 0.5444 ns lies outside it
[[timing.port]]
name     = "tx_word_*"
modes    = ["func"]
input_ns = [0.0, 0.5444]

[[timing.port]]
name     = "ctl_*"
modes    = ["func"]
input_ns = [0.0, 0.5444]

[[timing.port]]
name      = "rx_word_*"
modes     = ["func"]
output_ns = [0.0, 0.5444]

[[timing.port]]
name      = "sts_*"
modes     = ["func"]
output_ns = [0.0, 0.5444]

[[timing.port]]
name      = "log_*"
modes     = ["func"]
output_ns = [0.0, 0.5444]

# Shift: every data port at 40% of the scan_clk period
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "phy_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "tx_word_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "ctl_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "rx_word_*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "sts_*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "log_*"
modes     = ["shift"]
output_ns = [0.0, 4.0]
