# ============================================================================
# net_names.tcl: nets that share a name with an instance
# ============================================================================

# Sourced ahead of the final stage's writes (PRE_FINAL_REPORT_TCL). A net
# named as an instance breaks the hand-off files: Yosys refuses the
# netlist (a cell and a signal of one name), and a SPEF reader takes the
# net's internal nodes for pins of that instance. Such nets take the
# suffix _net; wires and connections stay as they are.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    while {[$block findNet $new] ne "NULL"} {
        append new _
    }
    $net rename $new
    incr renamed
}
utl::info FLW 954 "$renamed nets renamed apart from instances of the same name."
