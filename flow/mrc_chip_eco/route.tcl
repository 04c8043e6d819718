# Routes the revision's touched nets on the scratch database, in which every
# other net is special wiring and so stays where it is.
read_db $::env(ECO_SCRATCH_ODB)

# GLOBAL ROUTING
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -guide_file $::env(ECO_WORK)/route.guide -congestion_report_file $::env(ECO_WORK)/congestion.rpt

# ANTENNAS
# No diode can be added in metal, so a long run is broken by a jump to the
# layer above next to the gate.
repair_antennas -jumper_only -iterations 5 -ratio_margin 20

# DETAILED ROUTING
detailed_route -output_drc $::env(ECO_WORK)/route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -verbose 1
write_db $::env(ECO_ROUTED_ODB)
