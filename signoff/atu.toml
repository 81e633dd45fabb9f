# ============================================================================
# atu.toml: sign-off configuration of the top level
# ============================================================================

include = "signoff/atu.limits.toml"
design  = "designs/atu.json"

# Build folder, so that a second build can be judged beside the main one
[vars]
build = "build/flow"

[files]
synth = "$build/atu/results/asap7/atu/base/1_synth.v"
odb   = "$build/atu/results/asap7/atu/base/6_final.odb"
gds   = "$build/atu/results/asap7/atu/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/atu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/atu_shift.sdc"]

# Hardened lane partition, from its own flow
[[macro]]
name = "atu_lane"
lef  = "$build/atu_lane/results/asap7/atu_lane/base/atu_lane.lef"
lib  = { slow = "$build/atu_lane/results/asap7/atu_lane/base/atu_lane_modes_slow.lib", typical = "$build/atu_lane/results/asap7/atu_lane/base/atu_lane_modes_typical.lib", fast = "$build/atu_lane/results/asap7/atu_lane/base/atu_lane_modes_fast.lib" }

# Macro models
[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macro/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]
