# ---------------------------------------------------------------------------
# eco_repair.tcl  Top repair rounds on extracted wires
# ---------------------------------------------------------------------------
# Sourced by the top's eco stage, which sets eco_rounds, eco_hold_margin,
# extract_args and route_args. Each round extracts, repairs slew, setup and
# hold, routes the changed nets and is undone if it leaves router
# violations.

# Rounds for any gain
# Without -all_gains the rounds stop once setup misses by more than new
# wires pay for, which left the top at -190.8 ps on run r10; with it the
# same layout reached -135.9 ps.
repair_routed_timing -rounds $eco_rounds -extract_args $extract_args -route_args $route_args \
  -hold_margin $eco_hold_margin -all_gains
