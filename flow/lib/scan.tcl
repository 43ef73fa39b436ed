# Scan flop swap: each DFFHQN becomes the SDFH of the same drive, enabled by scan_en.
# odb refuses swapMaster between masters with different pin counts, so the flop
# is rebuilt under its own name with its D, CLK and QN nets and its placement
# group. SI stays open until the chains are stitched by location after placement.

source flow/lib/open.tcl
open_stage power

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([1-3])_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
    foreach {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
    lappend kept "[$inst getName] ($master_name)"
  }
}
global_connect

puts "scan: $swapped flops swapped to SDFH"
puts "scan: [llength $kept] registers left out of the chains"
foreach line $kept {
  puts "  $line"
}
save_stage scan
