# ============================================================================
# grt_setup.tcl : top global routing capacity
# ============================================================================

# Over the lanes only M6 and M7 are left to the top, and M6 also carries the
# supply straps. With the platform's 25% reserve, 23 gcells over lane 6 were
# one horizontal track short. With 15% on M4 to M7, R17's tree left 42
# gcells on M6 over the lanes one track short, where 15% takes a whole
# track of four, so M6 keeps no reserve and M4, M5 and M7 keep 10%.
set_global_routing_layer_adjustment M4-M5 0.10
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10

# Clock nets stay on M4 and above, as the tree's estimate assumes. With the
# whole stack open, the lanes' core_clk pins came 50 to 90 ps later at global
# route on R13's tree (266 to 407 ps against 216 to 345 ps).
set_routing_layers -signal M2-M7 -clock M4-M7

source [file join [file dirname [info script]] legalize.tcl]
