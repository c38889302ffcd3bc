# ============================================================================
# route.cfg.mk : ORFS settings of the top's routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/grt_final.tcl

# The stock step repairs timing with global-route parasitics and then
# reroutes the changed nets incrementally. On R10's tree (setup -654 ps over
# 4,581 endpoints) the repair took 44 minutes, and the incremental reroute
# after it had not ended hours later: with the M4 to M7 reserve the router
# needed 18 extra iterations at the first route, and it iterates again for
# every changed net. The top is routed as the tree left it, and its misses
# are read on the routed database with extracted parasitics.
export SKIP_INCREMENTAL_REPAIR = 1

export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/grt_trunk.tcl
