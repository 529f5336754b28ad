set build [file normalize $::env(TOP_BUILD)]

read_db $build/route/global_route.odb

# detailed route on the global route's guides
# the router keeps to the layers of set_routing_layers, so M8 and M9 stay free of signals
set_routing_layers -signal M2-M7 -clock M6-M7
# the run ends after 40 passes with whatever violations remain, so that a route that converges slowly still reaches
# the GDS and sign-off, which then count what is left
detailed_route -output_drc $build/route/drc.rpt \
  -droute_end_iter 40 -verbose 1
if {![design_is_routed]} {
  error "nets left unrouted"
}

report_design_area
write_db $build/route/route.odb
