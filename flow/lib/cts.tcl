# Clock tree, then setup and hold repair against the built tree

source flow/lib/open.tcl
open_stage repair {slow fast}

# A level's own steps around the tree, if it has them. The slice's SRAMs stay
# on the tree as sinks: taken off it and hung on a register leaf, they landed
# behind a clock gate or at the end of a long wire, and hold repair needed
# twice the buffers.
if {[file exists flow/$::env(LEVEL)/cts.tcl]} {
  source flow/$::env(LEVEL)/cts.tcl
}
if {![info exists setup_repair_args]} {
  set setup_repair_args {-repair_tns 100}
}
if {[llength [info procs before_clock_tree]]} {
  before_clock_tree
}

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets

if {[llength [info procs after_clock_tree]]} {
  after_clock_tree
}

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/reports/cts_skew.txt
report_clock_arrivals $build/reports/cts_arrivals.txt
report_timing_summary $build/reports/cts_tree.txt

if {[llength $setup_repair_args]} {
  repair_timing -setup {*}$setup_repair_args
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement {*}[expr {[info exists detail_max_displacement] ? [list -max_displacement $detail_max_displacement] : {}}]
check_placement -verbose

estimate_parasitics -placement
report_timing_summary $build/reports/cts.txt
save_stage cts
