# ============================================================================
# views_placed.tcl: early partition views from the placed database
# ============================================================================

# One corner a session: with several loaded, every view gets the slow
# clock-to-output, which hides hold at the top.
set corner $::env(CORNERS)

# write_timing_model adds the input driver's delay to every arc, so the
# constraints are read here without their set_driving_cell.
rename set_driving_cell {}
proc set_driving_cell {args} {}

# The placed partition has no tree yet, so its arcs count from ideal
# clocks. The clock tree paths that the model derives from the unbuffered
# clock nets (1.4 to 2.5 ns) would shift every arc at the top, so they are
# written as zero until the views come from a built tree.
proc zero_tree_paths {view corner} {
    set file [open $view]
    set lines [split [read $file] "\n"]
    close $file
    set tree 0
    set count 0
    set edited {}
    foreach line $lines {
        if {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
            set tree 1
        } elseif {[regexp {timing\(\)|pin\(} $line]} {
            set tree 0
        }
        if {$tree && [regsub {values\("[^"]*"\)} $line {values("0.0")} line]} {
            incr count
        }
        lappend edited $line
    }
    set file [open $view w]
    puts -nonewline $file [join $edited "\n"]
    close $file
    utl::info FLW 920 "View [file tail $view]: $count clock tree path values set to zero."
}

# The views go to VIEW_DIR, a folder of their own.
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set name $::env(DESIGN_NAME)

# Functional view, for the top's flow
set view $view_dir/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner $view
zero_tree_paths $view $corner

# View of both modes, for sign-off at the top: scan_clk is a clock of its
# own and the test clock muxes pass both inputs, so the chains' ports also
# get arcs from the scan_clk pin. The flow keeps the functional view, where
# those arcs would stand unclocked.
unset_case_analysis [get_ports {scan_mode scan_en scan_clk scan_in[*]}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set view $view_dir/${name}_modes_$corner.lib
write_timing_model -library_name ${name}_modes_$corner $view
zero_tree_paths $view $corner

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$name.lef
}
