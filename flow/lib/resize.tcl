# Port buffers and electrical repair

source flow/lib/open.tcl
open_stage place

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

estimate_parasitics -placement
report_timing_summary $build/reports/resize.txt
save_stage resize
