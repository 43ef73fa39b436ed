# Flat timing of the top and its four slices in sta, one mode and corner a session

source flow/lib/kit.tcl
source flow/tinsnips_rob/setup.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set work $::env(WORK)
set start [clock milliseconds]

proc problem {text} {
  puts "PROBLEM $text"
}

# Liberty message 1212 is the kit's timing groups on output pins, which sta skips
suppress_msg 1212

# The ICG's falling arc is conditional on its enables. With scan_en held high,
# sta then passes no rising edge through the gate and leaves every register
# behind it untimed, so each session reads a copy of the sequential views
# without that condition.
file mkdir $work/liberty
foreach file [corner_libs $corner] {
  if {[string match *_SEQ_* $file]} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set removed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {!$removed} {
      problem "no conditional clock-gate arc found in $file"
    }
    set file $work/liberty/[file tail $file]
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
  }
  read_liberty $file
}

# Macros of both levels: the top's own and the slice's SRAMs, which the top
# lists as the black box's macros
foreach name [concat [lsearch -all -inline -not $macros rob_slice] $black_box_macros] {
  read_liberty [macro_lib $name $corner]
}

# Both netlists, linked as one hierarchy
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tinsnips_rob

set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])"
  }
}
if {[llength $unlinked]} {
  problem "[llength $unlinked] instances without a Liberty cell: [join [lrange $unlinked 0 4] {, }]"
}

set slices {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "rob_slice"} {
    lappend slices [get_full_name $cell]
  }
}
if {[llength $slices] != 4} {
  problem "[llength $slices] rob_slice instances, wanted 4"
}

# Parasitics: the top's nets, then each slice's own under its instance. The
# SPEF reader maps the file's divider (| in OpenROAD's SPEF) onto sta's own (/)
# and escapes a / inside a name, which then matches the flat netlist's escaped
# names such as \u_alloc/_11633_. With sta's divider set to the file's, those
# names went unmatched and 117,178 drivers of the top were left without
# parasitics (run top-18).
proc read_parasitics {} {
  global slices
  foreach {file path} [concat [list $::env(TOP_SPEF) {}] [concat {*}[lmap slice $slices {
    list $::env(SLICE_SPEF) $slice
  }]]] {
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
}

set ideal [expr {$::env(TOP_SPEF) eq ""}]
if {!$ideal} {
  read_parasitics
}

# Constraints. The slice's common constraints come first for their SRAM
# derates: the top's SDC derates only its own typical-only macros, because it
# sees the slice through the slice's Liberty. The top's SDC then sets the same
# drivers, loads and global derates again.
set ::clock_tree_built [expr {!$ideal}]
read_sdc constraints/rob_slice.common.sdc
read_sdc $::env(SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# A load set after the parasitics is timed wrongly until they are read again
if {!$ideal} {
  read_parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {[regexp -all {Found \d+ } $annotation] != 2} {
    problem "cannot read report_parasitic_annotation"
  }

  # Drivers of nets without loads (unused SRAM outputs and port bits) have no
  # parasitics and count for nothing
  set unannotated {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      problem "report_parasitic_annotation names $name, which is not in the netlist"
      continue
    }
    set edges [[lindex [$pin vertices] end] out_edge_iterator]
    if {[$edges has_next]} {
      lappend unannotated $name
    }
    $edges finish
  }
  if {[llength $unannotated]} {
    problem "[llength $unannotated] loaded drivers without parasitics: [join [lrange $unannotated 0 4] {, }]"
  }
}

# Every endpoint must be timed
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -loops
set unchecked [sta::redirect_string_end]
foreach line [split [string trim $unchecked] \n] {
  if {$line ne ""} {
    problem "check_setup: [string trim $line]"
  }
}

# Slack in ps, with the worst paths of each side beside the log
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -digits 1 > $work/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $work/hold.rpt

puts [format "FLAT %s %s setup %.1f %.1f hold %.1f %.1f seconds %.0f" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns [expr {([clock milliseconds] - $start) / 1000.0}]]
puts "FLAT END"
