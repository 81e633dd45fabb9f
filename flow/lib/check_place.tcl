# ============================================================================
# check_place.tcl: constraint, macro and supply checks after placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failed {}

# ============================================================================
# Constraints that match nothing
# ============================================================================

# The committed SDC is read once more, with object queries that stop on an
# empty match instead of warning.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query lenient_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [lenient_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
if {[catch {read_sdc $::env(BLOCK_SDC)} message]} {
    puts "FAIL sdc: $message"
    lappend failed sdc
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename lenient_$query $query
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================

if {![check_setup -verbose]} {
    lappend failed check_setup
}
report_checks -unconstrained -path_delay max -group_path_count 5 -format end

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        puts "FAIL macro $name: status [$inst getPlacementStatus]"
        lappend failed macro
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL macro $name: outside the core"
        lappend failed macro
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        puts "FAIL macro $name: off the manufacturing grid"
        lappend failed macro
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst &&
            [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "FAIL macro $name: overlaps [$other getName]"
            lappend failed macro
        }
    }
}
puts "Macros checked: [llength $macros]"

# ============================================================================
# Supplies
# ============================================================================

# Cells are not on their rows yet, so only the grid itself is traced here.
global_connect
foreach net {VDD VSS} {
    set report $::env(REPORTS_DIR)/3_3_grid_$net.rpt
    file delete $report
    if {[catch {check_power_grid -net $net -floorplanning -error_file $report} message]} {
        puts "FAIL grid $net: $message"
        lappend failed grid
    } elseif {[file exists $report] && [file size $report]} {
        puts "FAIL grid $net: unconnected objects in $report"
        lappend failed grid
    }
}

if {[llength $failed]} {
    puts "Placement checks failed: [lsort -unique $failed]"
    exit 1
}
puts "Placement checks passed."
