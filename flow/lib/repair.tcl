# Setup repair on the placed design

source flow/lib/open.tcl
open_stage resize

estimate_parasitics -placement
repair_timing -setup

estimate_parasitics -placement
report_timing_summary $build/reports/repair.txt
save_stage repair
