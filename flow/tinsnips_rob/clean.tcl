# Top level: the incremental global route takes the global route stage's
# bounds, as in the ECO (flow/tinsnips_rob/eco.tcl), since the overflow that
# the top's global route leaves would stop it otherwise.
set clean_global_route_args {-congestion_iterations 30 -allow_congestion}
