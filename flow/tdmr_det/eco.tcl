# ============================================================================
# eco.tcl: tdmr_det changes on the frozen routed database
# ============================================================================

# No ECO has been made. Once the design is frozen, this file holds the
# edits of each round on the routed database: read the database and the
# sign-off SPEF of each corner, make the edits or run repair_timing, legalize
# the changed cells only, reroute the touched nets incrementally, refill and
# reconnect the supplies. RTL changes then go in eco/ as patches applied to
# a copy.
