# ============================================================================
# atu_lane.toml: sign-off configuration of the lane partition
# ============================================================================

include = "signoff/atu_lane.limits.toml"
design  = "designs/atu_lane.json"

[files]
synth = "build/flow/atu_lane/results/asap7/atu_lane/base/1_synth.v"
odb   = "build/flow/atu_lane/results/asap7/atu_lane/base/6_final.odb"
gds   = "build/flow/atu_lane/results/asap7/atu_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/atu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/atu_lane_shift.sdc"]
