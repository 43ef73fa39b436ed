# Global placement

source flow/lib/open.tcl
open_stage scan

set mode [expr {$place_timing_driven ? "-timing_driven" : ""}]
global_placement {*}$mode -density $place_density

estimate_parasitics -placement
report_timing_summary $build/reports/place.txt
save_stage place
