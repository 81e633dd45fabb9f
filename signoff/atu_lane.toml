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

# West: lane words, the top's 350 ps and the top's 25 ps share from its
# port, through its port buffer, to this pin
[[timing.port]]
name      = ["lane_data*", "lane_valid"]
modes     = ["func"]
input_ns  = [0.0, 0.375]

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

# ============================================================================
# Clock domain crossings
# ============================================================================

# The top's reset register drives core_rst_n, which the lane side takes
# through its own reset synchronizer.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["core_to_lane_reset_sync.rst_n", "core_to_lane_reset_sync.stage1"]
reason = "core reset into the lane clock, through a reset synchronizer"

# On the core side core_rst_n is already synchronous: the top registers it
# on core_clk and the partition uses it as a synchronous reset. It counts
# as asynchronous here only because the SDC bounds it by set_max_delay for
# the lane side's sake.
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
reason = "registered core-clock reset from the top, bounded to 500 ps"

[[crossing]]
scheme = "reset"
from   = ["lane_rst_n"]
to     = ["lane_reset_sync.rst_n", "lane_reset_sync.stage1",
          "lane_to_core_reset_sync.rst_n", "lane_to_core_reset_sync.stage1"]
reason = "asynchronous lane reset into both clocks, through reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["aligner.locked", "elastic_buffer.read_gray", "elastic_buffer.write_gray"]
reason = "lock flag and Gray pointers of the elastic buffer, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["elastic_buffer.g_entry[*].stored"]
to     = ["elastic_buffer.read_data"]
reason = "an entry is read only after its write pointer has passed the synchronizer"

# ============================================================================
# Scan
# ============================================================================

# Flops are swapped for scan flops at synthesis and stitched after
# placement, and the RTL ties the scan outputs low.
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout"
