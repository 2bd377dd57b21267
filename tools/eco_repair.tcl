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
#
# Rounds for limits and faster layers
# The stage's rounds alone ended with the rounds spent and 9 pins at or
# over a limit on run r32 (plan_994/A at 651 ps of slew at SS against
# 320 ps, where the router drew its net on 94 um of M2 and 72 um of M3).
# -more_rounds adds rounds that turn on the limits and rounds that route
# late long nets again on faster layers.
repair_routed_timing -rounds $eco_rounds -extract_args $extract_args -route_args $route_args \
  -hold_margin $eco_hold_margin -all_gains -more_rounds
