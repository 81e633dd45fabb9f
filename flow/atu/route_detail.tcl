# ============================================================================
# route_detail.tcl: top level detailed routing passes
# ============================================================================

# In top-route-1 and top-route-3 the router reached 37 marks by its sixth
# pass and held them: 31 are M3 spacing between a scan flop's SE pin and
# the M3 pad of a VSS via stack from the M2 rails to the M7 straps, four
# are M4 spacing at SRAM read pins, two are a clock net against VDD. Its
# stubborn-tile passes then took about 45 minutes each without a change
# (and ran out of memory on ten threads), so the router stops after its
# eighth pass and the layout is written with its marks, for sign-off to
# count and a later stage to mend.
set ::env(DETAILED_ROUTE_END_ITERATION) 8
