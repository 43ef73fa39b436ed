# Scan chains, stitched by location. Each clock domain has its own chains, so no
# chain mixes clocks. A synchronizer's first stage is always followed by its own
# second stage, so no chain ends on a first stage and a first stage feeds only
# its second stage, through D and SI.

source flow/lib/open.tcl
open_stage detail

set db [ord::get_db]
set block [ord::get_db_block]

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL"}]
}

# Input pins of the instances on a net
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Clock domains: follow each clock port through buffers, inverters and clock gates
set domain_of {}
foreach domain [dict keys $scan_chains] {
  set nets [list [[$block findBTerm $domain] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          dict set domain_of [$inst getName] $domain
        }
      } elseif {[regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}

# Source of a net, seen through buffers and inverters: a flop, a port or nothing
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst] || [string match DFF* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Scan flops whose D a net reaches through at most two gates, such as the
# synchronous reset in front of a synchronizer's second stage
proc flops_fed_by {net {depth 0}} {
  set found {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth < 2 && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_fed_by [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Synchronizer first stages: the first register of every rob_sync wrapper, and
# any flop whose D comes through buffers and inverters from a register of
# another domain or from an asynchronous input. The second stage is the one
# flop that the first stage's output reaches.
set wrapper_first_stage {*_sync.meta$*}
set second_of {}
foreach {name domain} $domain_of {
  set inst [$block findInst $name]
  set first [string match $wrapper_first_stage $name]
  lassign [source_of [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port" && $source in $asynchronous_inputs} {
    set first 1
  }
  if {$kind eq "flop" && [dict exists $domain_of [$source getName]] &&
      [dict get $domain_of [$source getName]] ne $domain} {
    set first 1
  }
  if {!$first} continue
  set next [flops_fed_by [[$inst findITerm QN] getNet]]
  if {[llength $next] != 1} {
    error "synchronizer stage $name drives [llength $next] flops"
  }
  dict set second_of $name [lindex $next 0]
}
set seconds {}
foreach {first second} $second_of {
  dict set seconds [$second getName] $first
}
puts "chains: [dict size $second_of] synchronizer first stages kept ahead of their second stage"

# Chain units: a flop, or a synchronizer's two stages, at the first one's place
proc units_of {domain} {
  global domain_of second_of seconds block
  set units {}
  foreach {name flop_domain} $domain_of {
    if {$flop_domain ne $domain || [dict exists $seconds $name]} continue
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set members [list $inst]
    if {[dict exists $second_of $name]} {
      lappend members [dict get $second_of $name]
    }
    lappend units [list $x $y $members]
  }
  return $units
}

# Order within a column of units: down the west half in bands, up the east half,
# so that a chain starts and ends near the scan pins on the north edge
proc snake {units} {
  set band [ord::microns_to_dbu 10.0]
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set order {}
  foreach part [list [lrange $units 0 [expr {$half - 1}]] [lrange $units $half end]] direction {down up} {
    set rows {}
    foreach unit $part {
      dict lappend rows [expr {[lindex $unit 1] / $band}] $unit
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $rows $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      lappend order {*}$row
    }
  }
  return $order
}

set report [open $build/reports/scan_chains.txt w]
foreach {domain chains} $scan_chains {
  set units [lsort -integer -index 0 [units_of $domain]]
  set count [llength $chains]
  set per_chain [expr {([llength $units] + $count - 1) / $count}]
  foreach chain $chains {
    set part [lrange $units 0 [expr {$per_chain - 1}]]
    set units [lrange $units $per_chain end]
    set flops {}
    foreach unit [snake $part] {
      lappend flops {*}[lindex $unit 2]
    }

    # scan_in through a port buffer to the first flop
    set in_port [$block findBTerm scan_in\[$chain\]]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block scan_in\[$chain\]]
      $in_port connect $in_net
    }
    set in_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_in_buffer_$chain]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$in_buffer findITerm Y] connect $previous
    set places [list [list $in_buffer $in_port]]

    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # The RTL ties scan_out low: drop the tie and its buffers, then drive the
    # port from the last flop through a port buffer
    set out_port [$block findBTerm scan_out\[$chain\]]
    set old_net [$out_port getNet]
    $out_port disconnect
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set driver [[lindex [$old_net getITerms] 0] getInst]
      set input [$driver findITerm A]
      set next [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net $next
    }
    set out_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
    [$out_buffer findITerm A] connect $previous
    set out_net [odb::dbNet_create $block scan_out\[$chain\]]
    [$out_buffer findITerm Y] connect $out_net
    $out_port connect $out_net
    lappend places [list $out_buffer $out_port]

    foreach place $places {
      lassign $place buffer port
      set box [$port getBBox]
      $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $buffer setPlacementStatus PLACED
    }

    puts $report "chain $chain $domain [llength $flops]"
    foreach flop $flops {
      puts $report "  [$flop getName]"
    }
    puts "chains: chain $chain on $domain, [llength $flops] flops"
  }
}
close $report

# Port buffers start on the pins; legalize them
detailed_placement -incremental
check_placement -verbose

estimate_parasitics -placement
report_timing_summary $build/reports/chains.txt
save_stage chains
