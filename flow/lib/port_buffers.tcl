# ============================================================================
# port_buffers.tcl: a buffer beside every signal port
# ============================================================================

# The flow's buffer_ports leaves out clock inputs, inputs under case
# analysis and outputs driven straight by a chain's last flop. Each such
# port gets its own buffer at the pin, so that sign-off finds one at every
# port and the tree starts from a known drive. Ports named in
# port_buffer_skip are left for a later call.
set block [ord::get_db_block]
set port_buffer_cell BUFx4f_ASAP7_75t_R
set buffered 0

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[info exists port_buffer_skip] && [$bterm getName] in $port_buffer_skip} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue

    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[llength $iterms] == 1 && [string match BUF* [$master getName]]} continue

    set box [$bterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
        -location [list $x $y] -buffer_name port_${name}_buffer
    incr buffered
}
utl::info FLW 930 "Port buffers: $buffered ports buffered."
