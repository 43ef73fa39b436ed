# Detailed route and fill

source flow/lib/open.tcl
open_stage groute
read_guides $build/route.guide

# A level may bound the router's passes in its flow/LEVEL/route.tcl. The stage
# then saves what the last pass left, and route_drc.rpt lists it.
set route_end_iterations 64
set route_args {}
if {[file exists flow/$::env(LEVEL)/route.tcl]} {
  source flow/$::env(LEVEL)/route.tcl
}

set_thread_count $::env(THREADS)
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $route_end_iterations \
  -verbose 1 {*}$route_args

# Fill after routing: fillers carry no pins, so the wires stay as they are.
# Decaps are left out, because a decap placed after routing can crowd a wire.
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage route
