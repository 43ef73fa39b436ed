# Final database, DEF, netlist and timing on extracted parasitics

source flow/lib/open.tcl
# The routed database that the final stage reads: the ECO's, or the stage
# that make names after it (FINAL_SOURCE), which holds the clock tree as well:
# it is read at SS and FF with propagated clocks, as the ECO's would be
set source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "eco"}]
if {$source ni $stages_with_tree} {
  lappend stages_with_tree $source
}
open_stage $source

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Timing on extracted parasitics at SS and FF, for the flow's own record. The
# rules have one process corner, and each timing corner reads the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
report_timing_summary $build/reports/final.txt
report_clock_skew -digits 1 > $build/reports/final_skew.txt
