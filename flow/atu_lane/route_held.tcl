# ============================================================================
# route_held.tcl: detailed route of changed nets beside held wiring
# ============================================================================

# With every net's wiring loaded, the router's first passes rip up and
# route the whole block again, each slower than in the original route
# (40% of the first pass took 14 minutes on four threads). For the route,
# every net that keeps its wiring becomes special, with its wire shapes as
# special boxes, so that only nets without wiring are routed, and its own
# wire and guides are put back afterwards. The router's patch rectangles
# are read from a DEF, since the wire path iterator skips them.
proc route_held {stem} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]

    # Patch rectangles
    write_def $::env(OBJECTS_DIR)/${stem}_held.def
    set patches {}
    set net_name ""
    set def [open $::env(OBJECTS_DIR)/${stem}_held.def]
    while {[gets $def line] >= 0} {
        if {[regexp {^    - (\S+)} $line -> name]} {
            set net_name $name
        }
        foreach {-> layer x y x1 y1 x2 y2} [regexp -all -inline \
            {(?:NEW|ROUTED) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
            dict lappend patches $net_name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    close $def

    # Held nets
    set held {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} continue
        set special [odb::dbSWire_create $net ROUTED]
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    odb::dbSBox_create $special [$shape getTechVia] {*}[$shape getViaXY] NONE
                } else {
                    set box [$shape getBox]
                    odb::dbSBox_create $special [$shape getTechLayer] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
            }
        }
        if {[dict exists $patches [$net getName]]} {
            foreach patch [dict get $patches [$net getName]] {
                lassign $patch layer x1 y1 x2 y2
                odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
            }
        }
        set guides [lmap guide [$net getGuides] {
            list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
        }]
        $wire detach
        $net clearGuides
        $net setSpecial
        lappend held $net $wire $special $guides
    }
    utl::info FLW 940 "$stem: [expr {[llength $held] / 4}] nets held, [dict size $patches] with patches."

    # The router stopped with a segmentation fault in dbITerm::setAccessPoint
    # while writing its access points over those of an earlier route, so the
    # old ones are cleared first.
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach access_point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $access_point
    }

    # Router arguments as the flow's detail_route.tcl builds them
    set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    # The router cannot move held wiring, so a mark against it stays to the
    # last pass: in the first ECO's first mend one short stood from the
    # fourth pass to past the 45th, 40 minutes in. The check and mend rounds
    # route both nets of such a mark again instead, so the passes stop at
    # eight unless ECO_ROUTE_END_ITERATION says otherwise.
    set end_iteration 8
    if {[info exists ::env(ECO_ROUTE_END_ITERATION)]} {
        set end_iteration $::env(ECO_ROUTE_END_ITERATION)
    }
    lappend route_args -droute_end_iter $end_iteration
    detailed_route {*}$route_args

    foreach {net wire special guides} $held {
        odb::dbSWire_destroy $special
        $net clearSpecial
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via_layer box congested jumper term
            set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $restored setIsJumper $jumper
            $restored setIsConnectedToTerm $term
        }
    }
}
