# Global route, with setup and hold repair on routed estimates

source flow/lib/open.tcl
open_stage cts

# A level may bound or leave out its setup repair (setup_repair_args in
# flow/LEVEL/groute.tcl), and bound the router's rounds against overflow
set setup_repair_args {-repair_tns 100}
set congestion_iterations 50
set global_route_args {}
if {[file exists flow/$::env(LEVEL)/groute.tcl]} {
  source flow/$::env(LEVEL)/groute.tcl
}

set_global_routing_layer_adjustment $signal_bottom_layer-$max_layer $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $congestion_iterations {*}$global_route_args \
  -congestion_report_file $build/reports/congestion.rpt

estimate_parasitics -global_routing
report_timing_summary $build/reports/groute_before.txt

# Repair, then legalize and reroute only what moved
repair_design
global_route -start_incremental
detailed_placement {*}[expr {[info exists detail_max_displacement] ? [list -max_displacement $detail_max_displacement] : {}}]
global_route -end_incremental -congestion_iterations $congestion_iterations {*}$global_route_args -congestion_report_file $build/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
if {[llength $setup_repair_args]} {
  repair_timing -setup {*}$setup_repair_args
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
global_route -start_incremental
detailed_placement {*}[expr {[info exists detail_max_displacement] ? [list -max_displacement $detail_max_displacement] : {}}]
global_route -end_incremental -congestion_iterations $congestion_iterations {*}$global_route_args -congestion_report_file $build/reports/congestion_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_timing_summary $build/reports/groute.txt
write_guides $build/route.guide
save_stage groute
