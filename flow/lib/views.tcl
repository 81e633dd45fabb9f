# ============================================================================
# views.tcl: abstract and timing views of a partition
# ============================================================================

# VIEW_STAGE=final (the default) reads the routed partition with extracted
# parasitics and writes the hand-off views beside it. VIEW_STAGE=grt reads
# the globally routed partition with global-route parasitics and writes
# into VIEW_DIR the views that the top's flow is placed, clocked and routed
# against, so that the top need not wait for the partition's detailed
# route. The top's final stage and its sign-off read the routed views.
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::env(RESULTS_DIR)}]
file mkdir $view_dir

# One corner a session: with several loaded, every view gets the slow
# clock-to-output, which hides hold at the top.
set corner $::env(CORNERS)

# write_timing_model adds the input driver's delay to every arc, so the
# constraints are read here without their set_driving_cell.
rename set_driving_cell {}
proc set_driving_cell {args} {}

source $::env(SCRIPTS_DIR)/load.tcl
set name $::env(DESIGN_NAME)

# ============================================================================
# Parasitics
# ============================================================================

if {$view_stage eq "grt"} {
    load_design 5_1_grt.odb 5_1_grt.sdc
    if {![grt::have_routes]} {
        utl::error FLW 944 "5_1_grt.odb holds no global routes."
    }
    estimate_parasitics -global_routing
} elseif {$view_stage eq "final"} {
    load_design 6_final.odb 6_final.sdc

    # The kit has one set of extraction rules, so each corner's SPEF comes
    # from the same extraction of the routed layout.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/${name}_$corner.spef
    write_spef $spef
    read_spef $spef
} else {
    utl::error FLW 945 "VIEW_STAGE must be final or grt, not $view_stage."
}
set_propagated_clock [all_clocks]

# ============================================================================
# Timing views
# ============================================================================

# Functional view, for the top's flow
write_timing_model -library_name ${name}_$corner $view_dir/${name}_$corner.lib

# View of both modes, for sign-off at the top: scan_clk is a clock of its
# own and the test clock muxes pass both inputs, so the chains' ports also
# get arcs from the scan_clk pin. The flow keeps the functional view, where
# those arcs would stand unclocked.
unset_case_analysis [get_ports {scan_mode scan_en scan_clk scan_in[*]}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
write_timing_model -library_name ${name}_modes_$corner $view_dir/${name}_modes_$corner.lib

# The abstract's obstruction on each layer is the bounding box of the
# partition's shapes there, which came about 0.2 um nearer the north and
# south edges after the detailed route than after the global route. Each layer's obstruction
# is widened to the whole outline, so that the abstract does not depend on
# the stage that wrote it, and the top, placed against the global-route
# abstract, can demand the same file of the routed partition (cts-top).
proc full_obstructions {lef} {
    set file [open $lef]
    set lines [split [read $file] "\n"]
    close $file
    set size ""
    set inside 0
    set layer_rects 0
    set count 0
    set edited {}
    foreach line $lines {
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
            set size [list $width $height]
        }
        if {[regexp {^\s*OBS\s*$} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
            set inside 0
        } elseif {$inside && [regexp {^\s*LAYER\s} $line]} {
            set layer_rects 0
        } elseif {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
            if {$size eq ""} {
                utl::error FLW 946 "[file tail $lef]: an obstruction before the macro's SIZE."
            }
            incr layer_rects
            if {$layer_rects > 1} continue
            set line "${indent}RECT  0 0 [lindex $size 0] [lindex $size 1] ;"
            incr count
        }
        lappend edited $line
    }
    if {!$count} {
        utl::error FLW 947 "[file tail $lef]: no obstruction to widen."
    }
    set file [open $lef w]
    puts -nonewline $file [join $edited "\n"]
    close $file
    utl::info FLW 948 "[file tail $lef]: $count layer obstructions widened to the outline."
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$name.lef
    full_obstructions $view_dir/$name.lef
}
