# ----------------------------------------------------------------------------
# route.mk    Detailed-route settings of haiphong_aoi
# ----------------------------------------------------------------------------

# With the packed column and the adjustments of R08, Metal2 stands at 57% of
# its global-route capacity, and rounds 0 and 1 took 13 minutes each and
# left 10,624 markers (R10). The router therefore runs on to its own end,
# capped at 20 rounds so that a whole pass keeps its time.
export DETAILED_ROUTE_END_ITERATION = 20

# One round of antenna repair after detailed routing (R09: 411 nets over the
# ratio without it). Repair after global routing stays off, since its
# reroute ran over 55 minutes on one thread in R03.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
