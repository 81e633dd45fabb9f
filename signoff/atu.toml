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
gds  = "$build/atu_lane/results/asap7/atu_lane/base/6_final.gds"
lib  = { slow = "$build/atu_lane/results/asap7/atu_lane/base/atu_lane_modes_slow.lib", typical = "$build/atu_lane/results/asap7/atu_lane/base/atu_lane_modes_typical.lib", fast = "$build/atu_lane/results/asap7/atu_lane/base/atu_lane_modes_fast.lib" }

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.rst_n", "u_core_reset_sync.stage1"]
reason = "core reset, synchronized once at the top"

# Both synchronizers lie inside the partition, which the top sees only by
# its view. The partition's own run checks them.
[[crossing]]
scheme = "other"
from   = ["lane_rst_n"]
to     = ["u_lane_*.lane_rst_n"]
reason = "lane reset, synchronized in its own partition"

[[crossing]]
scheme = "other"
from   = ["partition_reset_n"]
to     = ["u_lane_*.core_rst_n"]
reason = "registered core reset copy, which also feeds the partition's lane-side reset synchronizer"

# Unused fields of the walk port, as in the Ceibo-ATU interface reference,
# sections 4.2 and 4.3
[[allow]]
what   = "constant_output"
names  = [
          "walk_req[38]", "walk_req[39]", "walk_req[40]", "walk_req[41]", "walk_req[42]", "walk_req[43]",
          "walk_req[44]", "walk_req[45]", "walk_req[46]", "walk_req[47]", "walk_req[48]", "walk_req[49]",
          "walk_req[50]", "walk_req[51]", "walk_req[52]", "walk_req[53]", "walk_req[54]", "walk_req[55]",
          "walk_req[56]", "walk_req[57]", "walk_req[58]", "walk_req[59]", "walk_req[60]", "walk_req[61]",
          "walk_req[62]"]
reason = "walk request bits 62 to 38 are unused and driven low"

[[allow]]
what   = "unread_input"
names  = [
          "walk_rsp[68]", "walk_rsp[69]", "walk_rsp[70]", "walk_rsp[71]", "walk_rsp[72]", "walk_rsp[73]",
          "walk_rsp[74]", "walk_rsp[75]", "walk_rsp[76]", "walk_rsp[77]", "walk_rsp[78]", "walk_rsp[79]",
          "walk_rsp[80]", "walk_rsp[81]", "walk_rsp[82]", "walk_rsp[83]", "walk_rsp[84]", "walk_rsp[85]",
          "walk_rsp[86]", "walk_rsp[87]", "walk_rsp[88]", "walk_rsp[89]", "walk_rsp[90]", "walk_rsp[91]",
          "walk_rsp[92]", "walk_rsp[93]", "walk_rsp[94]", "walk_rsp[95]", "walk_rsp[96]", "walk_rsp[97]",
          "walk_rsp[98]", "walk_rsp[99]", "walk_rsp[100]", "walk_rsp[101]", "walk_rsp[102]", "walk_rsp[103]",
          "walk_rsp[104]", "walk_rsp[105]", "walk_rsp[106]", "walk_rsp[107]", "walk_rsp[108]", "walk_rsp[109]",
          "walk_rsp[110]", "walk_rsp[111]", "walk_rsp[112]", "walk_rsp[113]", "walk_rsp[114]", "walk_rsp[115]",
          "walk_rsp[116]", "walk_rsp[117]", "walk_rsp[118]", "walk_rsp[119]", "walk_rsp[120]", "walk_rsp[121]",
          "walk_rsp[122]", "walk_rsp[123]", "walk_rsp[124]", "walk_rsp[125]", "walk_rsp[126]"]
reason = "walk response bits 126 to 68 are unused"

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

# ============================================================================
# Scan
# ============================================================================

# As in the partition: flops are swapped for scan flops at synthesis and
# stitched after placement, and the RTL ties the top's own scan outputs
# low.
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout"
