# ============================================================================
# route_eco.tcl: top level hold and slew ECO on the routed layout
# ============================================================================

# The flow times the partitions by their functional view, where the chain
# ports have no arcs from scan_clk, and reads the functional constraints
# alone, which hold scan_en by case analysis. So shift-mode hold at the
# partitions' chain inputs (-47.4 ps at SS from the scan_in[1] port into
# lane 0 in top-signoff-3) and the slew on the scan_en tree (378 ps) are
# not seen before the layout is routed, and the functional hold repair of
# the clock stage stops at its buffer limit (-11.5 ps at FF on 8 endpoints
# in top-signoff-3). Each session here loads the partitions' view of both
# modes, both corners and one mode's constraints, as sign-off times them:
#   STEP=shift  slew repair with scan_en free, then hold repair, on the
#               detailed route's 5_3_fillcell.odb; writes 5_4_eco_shift.odb
#   STEP=func   hold repair on 5_4_eco_shift.odb; writes 5_4_eco_func.odb
#   STEP=route  detailed route of the changed nets beside the old wiring,
#               fill; writes 5_4_eco_route.odb
# The edit sessions read 5_5_vt.spef, the extraction of 5_3_fillcell.odb
# (route_vt.tcl, ECO_PASS=rcx). Nets made in either session have no
# parasitics there and are timed by their placement estimate.
set step $::env(STEP)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/read_views.tcl

if {$step eq "route"} {
    read_db $::env(RESULTS_DIR)/5_4_eco_func.odb
    set block [ord::get_db_block]

    # The router can stop at a pin that it finds no access point for
    # (DRT-1231), on a net that no edit touched: in clean-2 at a scan enable
    # pin of a cache LRU register, five minutes in. Such a pin's net is
    # written to 5_4_eco_unrouted.txt and the session fails; the stage
    # (targets.mk) then runs this step again in a new session, which takes
    # the listed nets' wires away before it routes. A second route in the
    # session that failed began from the first one's partial state and
    # ended with 419 violations in clean-2 (b77ecaf).
    set unrouted_file $::env(RESULTS_DIR)/5_4_eco_unrouted.txt
    set unrouted {}
    if {[file exists $unrouted_file]} {
        set file [open $unrouted_file]
        set unrouted [split [string trim [read $file]] "\n"]
        close $file
    }
    foreach name $unrouted {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 978 "No net $name, listed in [file tail $unrouted_file]."
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        utl::info FLW 979 "Wires of $name removed before the route."
    }

    # The router stopped with a segmentation fault in
    # dbITerm::setAccessPoint while writing its access points over those of
    # an earlier route (in the partition's ECO), so the old ones are
    # cleared first.
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach access_point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $access_point
    }

    # Router arguments as the flow's detail_route.tcl builds them, ending
    # with pass 7 as the detailed route does (route_detail.tcl)
    set ::env(DETAILED_ROUTE_END_ITERATION) 7
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {![llength $pins]} {
            error $message
        }
        set file [open $unrouted_file a]
        foreach {match name} $pins {
            set split [string last / $name]
            set inst_name [string range $name 0 [expr {$split - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ ""} $inst_name]]
            }
            if {$inst eq "NULL"} {
                utl::error FLW 976 "No instance $inst_name for the pin without access point."
            }
            set net_name [[[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet] getName]
            if {$net_name in $unrouted} {
                close $file
                utl::error FLW 980 "No access point at $name, though the wires of $net_name were removed."
            }
            puts $file $net_name
            utl::warn FLW 977 "No access point at $name: its net $net_name is listed for the next session."
        }
        close $file
        utl::error FLW 981 "Detailed route stopped on a pin without access point; run this step again."
    }

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
    exit
}

if {$step eq "shift"} {
    read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
} elseif {$step eq "func"} {
    read_db $::env(RESULTS_DIR)/5_4_eco_shift.odb
} else {
    utl::error FLW 960 "STEP must be shift, func or route, not $step."
}
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# One extraction for both corners, since the kit has one set of rules. A
# SPEF read once applies to one corner only.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_5_vt.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/atu_$step.sdc
set_propagated_clock [all_clocks]

proc report_state {label} {
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -group_path_count 100000 \
                       -endpoint_path_count 1 -slack_max 0]
        set worst [expr {[sta::worst_slack_cmd $delay] < 1e20 ? [sta::time_sta_ui [sta::worst_slack_cmd $delay]] : 0}]
        utl::info FLW 961 [format "ECO %s %s: worst %s slack %.1f ps, %d endpoints below 0." \
                               $::step $label [expr {$delay eq "max" ? "setup" : "hold"}] \
                               $worst [llength $paths]]
    }
    set slews [sta::max_slew_violation_count]
    utl::info FLW 962 "ECO $::step $label: $slews slew violations."
}

# Net contents, cell places and cells before the edits
set before {}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set before [$net getName] [lsort $pins]
}
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

report_state before
remove_fillers
global_route -start_incremental

# Sign-off has read hold a few picoseconds below the flow's figure on the
# same layout; the margin covers that.
set hold_margin $::env(ECO_HOLD_MARGIN)

# Loads beyond the midpoint between a net's driver and its farthest load
# move to a repeater at that midpoint, which halves the longest wire.
proc repeat_far_half {net_name cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[[$block findNet $net_name] getFirstOutput] getAvgXY] found driver_x driver_y
    set loads {}
    foreach iterm [[$block findNet $net_name] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y \
                           [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
    lassign [lindex [lsort -integer -decreasing -index 0 $loads] 0] reach far_x far_y
    set pins {}
    foreach load $loads {
        lassign $load distance x y pin
        if {2 * $distance > $reach} {
            lappend pins $pin
        }
    }
    insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [expr {($driver_x + $far_x) / 2.0 / $dbu}] [expr {($driver_y + $far_y) / 2.0 / $dbu}]] \
        -buffer_name ${net_name}_repeater -net_name ${net_name}_far
    utl::info FLW 965 "Repeater on $net_name: [llength $pins] of [llength $loads] loads."
}

# Sign-off holds each register on a port path to within 5% of the period
# of the clock's mean arrival over all its registers, at every corner. In
# top-signoff-5 five walk response registers (response_translation) came
# 45.8 ps before the mean at SS, with 44.4 ps allowed. Each register on a
# port path whose arrival at the corner lies more than KEEP times the
# allowed skew before the mean moves, with the others of its leaf net that
# qualify, to a buffer of its own at their centre, which delays their clock
# by the buffer's delay. The arrivals and the mean come from the same
# helper that the constraints use for the port budgets (sdc.tcl, read by
# the constraints), macros and clock gates aside. Registers on port paths
# are those whose data pins the inputs reach, and those from whose clock
# pins paths start that reach the outputs. A register whose clock path
# crosses a net without wires is left alone, since that net has no
# parasitics here: on top-route-8's layout the functional session put the
# west strip's host credit registers 62 ps before the mean behind the
# shift session's new repeater net, where top-final-5 had them at the mean.
proc clock_path_routed {iterm} {
    for {set level 0} {$level < 64} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 1
        }
        if {[$net getWire] eq "NULL"} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 1
        }
        set next ""
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" &&
                [[$input getNet] getSigType] eq "CLOCK"} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            return 1
        }
        set iterm $next
    }
    return 1
}

# Registers on port paths whose clock comes earlier than keep times the
# allowed skew (5% of the period) before the mean get a buffer in front of
# their clock pins, one leaf net at a time; those still early get another
# buffer in series, up to four rounds. In clean-2 one BUFx4f left a put
# line register 92 ps early in this session at 47.9 ps early in sign-off
# (44.4 ps allowed). This session times the new nets without wires, so
# each buffer counts for less here than in sign-off.
proc port_register_offsets {clock corner} {
    set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
    set sum 0.0
    dict for {pin corners} $arrivals {
        set sum [expr {$sum + [dict get $corners $corner]}]
    }
    set mean [expr {$sum / [dict size $arrivals]}]
    set offsets {}
    dict for {pin corners} $arrivals {
        dict set offsets [get_full_name [$pin instance]] [list $pin [expr {[dict get $corners $corner] - $mean}]]
    }
    return [list $mean $offsets]
}

proc delay_early_port_registers {clock corner keep cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {0.05 * [get_property [get_clocks $clock] period] * 1e-12}]

    set port_registers {}
    foreach {side ports} [list to [all_inputs -no_clocks] from [all_outputs]] {
        set paths [find_timing_paths -[expr {$side eq "to" ? "from" : "to"}] $ports -path_delay max \
                       -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach path $paths {
            set pin [get_property $path [expr {$side eq "to" ? "endpoint" : "startpoint"}]]
            if {[$pin instance] ne "NULL" && [$pin instance] ne ""} {
                dict set port_registers [get_full_name [$pin instance]] 1
            }
        }
    }

    set index 0
    set delayed {}
    for {set round 1} {$round <= 4} {incr round} {
        lassign [port_register_offsets $clock $corner] mean offsets
        set counted 0
        set early {}
        foreach name [dict keys $port_registers] {
            if {![dict exists $offsets $name]} continue
            incr counted
            lassign [dict get $offsets $name] pin offset
            if {$offset >= -$keep * $limit} continue
            # After the first round only the registers already delayed
            # here: their clock nets are new and have no wires.
            if {$round == 1} {
                if {![clock_path_routed [sta::sta_to_db_pin $pin]]} {
                    utl::info FLW 970 [format "Port register %s: clock %.1f ps from the mean behind a net without wires, left alone." \
                                           $name [expr {$offset * 1e12}]]
                    continue
                }
            } elseif {![dict exists $delayed $name]} {
                continue
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
            dict lappend early [$net getName] $pin
            dict set delayed $name 1
            utl::info FLW 968 [format "Port register %s: clock %.1f ps from the mean, round %d." \
                                   $name [expr {$offset * 1e12}] $round]
        }
        utl::info FLW 969 [format "Round %d: %d registers on port paths of %s, mean arrival %.1f ps at %s, %d leaf nets to split." \
                               $round $counted $clock [expr {$mean * 1e12}] $corner [dict size $early]]
        if {![dict size $early]} break
        dict for {net_name pins} $early {
            set x 0
            set y 0
            foreach pin $pins {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
                incr x $pin_x
                incr y $pin_y
            }
            set count [llength $pins]
            insert_buffer -buffer_cell $cell -load_pins $pins \
                -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] \
                -buffer_name port_register_delay_$index -net_name port_register_delay_$index
            incr index
        }
    }
}

# Slew and capacitance repair with the platform's list of cells not to
# use, the delay cells and buffers below BUFx4f barred (see below), which
# this session does not read otherwise. The functional session repairs too:
# with scan_en high, shift mode disables the flops' data arcs, so slew on
# a data cone is not seen there (3 pins over 320 ps in top-route-8's
# functional session after the shift session's repair).
proc repair_slew {} {
    set weak [concat [get_lib_cells -quiet [split $::env(DONT_USE_CELLS)]] \
                  [get_lib_cells {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_* HB*xp67_ASAP7_75t_*}]]
    set_dont_use $weak
    repair_design -verbose
    unset_dont_use $weak
}

if {$step eq "shift"} {
    # Slew and capacitance with scan_en switching, as in shift mode. The
    # functional constraints held it by case analysis, so the flow's
    # repairs never saw its tree. The nets that repair makes have no
    # parasitics in this session, so a repeater looks as strong as its
    # load's pins alone ask: in top-final-4 an HB1xp67 and a BUFx2 that it
    # had put on the scan_en tree drove 150 um and 38 fF, and sign-off read
    # 465 ps at SS behind them. This session does not read the platform's
    # list of cells not to use, so the delay cells are barred here by name
    # (in top-route-8 two HB1xp67 isolated a 20 fF load on a functional
    # path and cost it 140 ps). Repair uses no buffer below BUFx4f, and the
    # delay cells are let in only for hold repair.
    repair_slew

    # scan_mode is held by case analysis in both modes, so no repair sees
    # its net, and the gated scan_clk is a clock net, which repair leaves
    # alone. A BUFx4f by the scan_mode port on the south edge drives the eight
    # partitions' pins, the trunk gates and the test clock mux's inverter
    # up the column's east edge, about 190 um, and gave the inverter 417
    # ps at SS on the clock tree's layout. The gated scan_clk runs the same
    # way from its AND2x2 by the port to the test clock mux by core_clk
    # (369 ps). Each driver is sized up and the far half of each net gets
    # a repeater.
    set mode_buffer [[lindex [[[$block findBTerm scan_mode] getNet] getITerms] 0] getInst]
    set mode_net [[$mode_buffer findITerm Y] getNet]
    replace_cell [$mode_buffer getName] BUFx12f_ASAP7_75t_R
    foreach iterm [$mode_net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [string match AND2* $master] &&
            ![string match core_clock_lanes_* [[$iterm getInst] getName]]} {
            set scan_gate [$iterm getInst]
        }
    }
    repeat_far_half [$mode_net getName] BUFx12f_ASAP7_75t_R
    if {[info exists scan_gate]} {
        replace_cell [$scan_gate getName] AND2x4_ASAP7_75t_R
        repeat_far_half [[[$scan_gate findITerm Y] getNet] getName] BUFx12f_ASAP7_75t_R
    }

    # The west strip's clock branch (clock_strip.tcl) crosses the partition
    # column, 204 um, from one BUFx16f, and its leaf buffer's input read
    # 342 ps of slew at SS on top-route-8's layout. A repeater of the same
    # size halves the wire.
    foreach net [$block getNets] {
        if {[string match clock_strip_* [$net getName]]} {
            repeat_far_half [$net getName] BUFx16f_ASAP7_75t_L
        }
    }
}
report_state "after slew repair"

if {$step eq "func"} {
    repair_slew

    # A clock gate's enable path has the gate's early clock pin and its
    # 72 ps setup time at SS against it. In top-route-8 the walk table's
    # entry gate 3 stayed at -25.7 ps after every data cell on its path had
    # become LVT, and reached +0.6 ps with its gate LVT too (global route
    # parasitics). Gates on enable paths that fail setup take their LVT
    # twin, same footprint and pins, before hold repair, which then sees
    # the faster gated clock.
    set gates 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set end [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$end eq "NULL" || $end eq ""} continue
        set inst [$end getInst]
        set master [[$inst getMaster] getName]
        if {![string match ICG*_ASAP7_75t_R $master]} continue
        replace_cell [$inst getName] [regsub {_R$} $master _L]
        incr gates
    }
    utl::info FLW 966 "ECO func: $gates clock gates on failing enable paths made LVT."
    report_state "after clock gate swaps"

    # Registers more than 0.7 of the allowed skew early move. In a timer
    # session on this session's output for top-route-8, the BUFx4f moved
    # 74 walk response registers from 39 to 45 ps early at SS to 12 to
    # 19 ps early, with placement estimates for the new nets.
    delay_early_port_registers core_clk slow 0.7 BUFx4f_ASAP7_75t_R
    report_state "after port register delays"

    # The threshold-voltage round that follows swaps cells only, so a path
    # whose delay is in its wire is not mended there: in top-signoff-5 the
    # deskew marker of partition 0 drove 17.9 fF from the partition's pin
    # (544 ps from its clock pin, 149 ps of slew) and three deskew pop
    # registers missed by up to 3.7 ps after the round. Setup repair here
    # may buffer and size; its cells are placed and routed below. Its
    # margin of 10 ps covers the wires of its new nets, which this session
    # times by their placement.
    if {[catch {repair_timing -setup -setup_margin 10 -skip_pin_swap \
                    -skip_gate_cloning -max_buffer_percent 1} message]} {
        utl::warn FLW 967 "Setup repair stopped: $message"
    }
    report_state "after setup repair"
}

# The kit's delay cells (HB*xp67) fall under the platform's bar on weak
# cells, though they give more delay than BUFx2 in the same area or less.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

# Hold with both corners loaded, so that no repair costs setup at SS. The
# buffer limit bounds the run where a path cannot be mended.
if {[catch {repair_timing_helper -hold -hold_margin $hold_margin -max_buffer_percent 1} message]} {
    utl::warn FLW 963 "Hold repair stopped: $message"
}
report_state "after hold repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Old cells of unchanged size are locked, so that only new and resized
# cells move.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $places $name] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement -max_displacement {2000 400}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# ============================================================================
# Nets to route again
# ============================================================================

# Each net whose pins changed, or whose cells moved or changed size, loses
# its wiring; the incremental global route gives it new guides.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        if {![dict exists $places [$inst getName]]} {
            set moved 1
            continue
        }
        lassign [dict get $places [$inst getName]] location master
        if {$location ne [$inst getLocation] || [regsub {_[A-Z]+$} $master ""] ne
            [regsub {_[A-Z]+$} [[$inst getMaster] getName] ""]} {
            set moved 1
        }
    }
    if {$moved || ![dict exists $before $name] || [dict get $before $name] ne [lsort $pins]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
utl::info FLW 964 "ECO $step: $rerouted nets to route again."

global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_$step.odb
