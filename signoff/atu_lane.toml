# ============================================================================
# atu_lane.toml: sign-off configuration of the lane partition
# ============================================================================

include = "signoff/atu_lane.limits.toml"
design  = "designs/atu_lane.json"

# Build folder, so that a second build can be judged beside the main one
[vars]
build = "build/flow"

[files]
synth = "$build/atu_lane/results/asap7/atu_lane/base/1_synth.v"
odb   = "$build/atu_lane/results/asap7/atu_lane/base/6_final.odb"
gds   = "$build/atu_lane/results/asap7/atu_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/atu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/atu_lane_shift.sdc"]

# ============================================================================
# Port budgets, derived from the top's in the specification
# ============================================================================

# West: lane words, as at the top
[[timing.port]]
name      = ["lane_data*", "lane_valid"]
modes     = ["func"]
input_ns  = [0.0, 0.35]

# East: the top's deskew pop register drives deskew_pop
[[timing.port]]
name      = ["deskew_pop"]
modes     = ["func"]
input_ns  = [0.0, 0.20]

# East: head outputs and counters into the top's deskew control and status
[[timing.port]]
name      = ["deskew_*", "lane_up", "lane_counts*"]
modes     = ["func"]
output_ns = [0.0, 0.65]

# East: chain ends, timed in func mode against their own chain's clock
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.65]

# Scan shift: the top's test pins pass straight through
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Electrical environment of every port
[[timing.port]]
name      = ["*"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0
