# ============================================================================
# route_detail.tcl: top level detailed routing passes
# ============================================================================

# In top-route-1, -3 and -4 the router reached 37 marks in pass 6 (passes
# count from 0) and held them: 31 are M3 spacing between a scan flop's SE
# pin and the M3 bar of a VSS via stack from the M2 rails to the M7
# straps, four are M4 spacing at SRAM read pins, two are a clock net
# against VDD. Its passes on stubborn tiles, from pass 8 on, then took
# 25 to 45 minutes each without a change (and ran out of memory on ten
# threads), so the router ends with pass 7 and the layout is written with
# its marks, for sign-off to count and a later stage to mend. The router
# runs passes 0 to DETAILED_ROUTE_END_ITERATION: a value of 8 still ran
# pass 8 in top-route-4.
set ::env(DETAILED_ROUTE_END_ITERATION) 7
