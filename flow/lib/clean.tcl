# Repair of the router's last markers on the ECO's routed database
#
# The router's checker runs over the whole die with the technology LEF's
# rules, fixed wires included, as sign-off's routing check does. Each marker's
# signal nets, and the signal nets of the cells within clean_reach um of it,
# lose their wires; the router routes them again between the other nets'
# wires, which stay. A round repeats while markers are left, up to
# clean_rounds. The stage saves what the last round left, and
# reports/clean_N.rpt lists each round's markers (clean_0.rpt: the ECO's).
#
# The checker works in tiles of 7 by 7 global-routing cells, and reports
# false markers along their edges: on the slice's clean route (sign-off's
# routing check passes, and no gap under 18 nm in its GDS) each of its 193
# markers lay within 40 nm of a tile edge. A marker within clean_edge um of a
# tile edge is therefore counted apart and not repaired; sign-off's routing
# check and the GDS spacing check (scripts/check_spacing) still judge its
# place. A marker with no signal net in it (between supply wires and cells
# alone) is left to sign-off's list. Clock nets are routed again only where a
# marker names them, so that the tree keeps its wires.

# The checker and the router run in sessions of their own, since neither
# gives its memory back when it ends: the router took 31 GB on the top, and
# the checker over the routed slice in one box 23.5 GB, while boxes of 50 by
# 50 um, one after the other, took 4.6 GB. This session keeps only the ECO's
# database, for the names and places of nets and cells, which routing does
# not change.

set clean_rounds 3
set clean_reach 1.0
set clean_end_iterations 64
set clean_global_route_args {}
set clean_edge 0.05
set clean_tile 7
set clean_box_tiles 15
set clean_check_jobs 2
if {[file exists flow/$::env(LEVEL)/clean.tcl]} {
  source flow/$::env(LEVEL)/clean.tcl
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

# An object by the name that the checker prints, which escapes brackets: the
# database holds some names with the escapes (hierarchical ones) and some
# without (the top's own buses)
proc find_named {kind name} {
  set block [ord::get_db_block]
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    set found [$block find$kind [string map {\\ {}} $name]]
  }
  return $found
}

# A checker session reads the database (CLEAN_CHECK) and checks each box of
# CLEAN_BOXES (dbu, "x1 y1 x2 y2" with ";" between boxes) into CLEAN_REPORT.N.
if {[info exists ::env(CLEAN_CHECK)]} {
  read_db $::env(CLEAN_CHECK)
  set_thread_count $::env(THREADS)
  set index 0
  foreach box [split $::env(CLEAN_BOXES) ";"] {
    lassign $box x1 y1 x2 y2
    drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $::env(CLEAN_REPORT).$index
    incr index
  }
  exit
}

# A router session reads a routed database (CLEAN_ROUTE) with the stages'
# libraries and constraints, takes away the wires of the nets named in
# CLEAN_NETS (one a line), routes them again and writes CLEAN_OUT. Its log is
# CLEAN_LOG, where a pin whose access the router reports lost (DRT-1231) is
# read back; that cell's nets lose their wires before the next try.
source flow/lib/open.tcl
if {[info exists ::env(CLEAN_ROUTE)]} {
  read_libraries {slow fast}
  read_db $::env(CLEAN_ROUTE)
  set ::clock_tree_built 1
  read_constraints
  set_dont_use $dont_use_cells
  set block [ord::get_db_block]
  set channel [open $::env(CLEAN_NETS)]
  set names [split [string trimright [read $channel] \n] \n]
  close $channel
  global_route -start_incremental
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "clean: no net $name in $::env(CLEAN_ROUTE)"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "clean: $destroyed of [llength $names] nets lose their wires"
  global_route -end_incremental {*}$clean_global_route_args
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(CLEAN_OUT).drc.rpt \
                   -droute_end_iter $clean_end_iterations -verbose 1} message]} {
      break
    }
    if {$attempt == 3 || ![string match *DRT-1231* $message]} {
      error "clean: detailed route failed: $message"
    }
    set channel [open $::env(CLEAN_LOG)]
    set text [read $channel]
    close $channel
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set inst [find_named Inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "clean: no instance for $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[signal_net $net] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          puts "clean: wires of [$net getName] destroyed for $pin"
        }
      }
    }
  }
  check_placement -verbose
  global_connect
  write_db $::env(CLEAN_OUT)
  exit
}

open_stage eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Markers of a check_drc report: type, layer, box in um and sources
proc read_markers {report} {
  set markers {}
  set channel [open $report]
  set marker {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*violation type: (.*)$} $line -> type]} {
      set marker [dict create type [string trim $type] sources {} box {} layer {}]
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      dict set marker sources [string trim $sources]
    } elseif {[regexp {^\s*bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\) on Layer (\S+)} \
                 $line -> x1 y1 x2 y2 layer]} {
      dict set marker box [list $x1 $y1 $x2 $y2]
      dict set marker layer $layer
      lappend markers $marker
    } elseif {[regexp {^\s*(comment:|$)} $line]} {
    } else {
      close $channel
      error "clean: a line of $report that cannot be read: $line"
    }
  }
  close $channel
  return $markers
}

proc is_clock {net} {
  return [expr {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]}]
}

# Signal nets of one marker's sources, by name
proc marker_nets {marker} {
  global block
  set nets {}
  # Split at blanks: read as a Tcl list, the escapes would be taken away
  foreach source [regexp -all -inline {\S+} [dict get $marker sources]] {
    if {[regexp {^net:(.*)$} $source -> name]} {
      set net [find_named Net $name]
    } elseif {[regexp {^iterm:(.*)/([^/]+)$} $source -> inst_name pin]} {
      set inst [find_named Inst $inst_name]
      set net NULL
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    } elseif {[regexp {^bterm:(.*)$} $source -> name]} {
      set bterm [find_named BTerm $name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
      continue
    }
    if {[signal_net $net]} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Lines of the checker's tiles, in um, from the global-routing grid
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "clean: the database has no global-routing grid"
}
foreach axis {x y} getter {getGridX getGridY} {
  set lines($axis) {}
  set index 0
  foreach line [$grid $getter] {
    if {$index % $clean_tile == 0} {
      lappend lines($axis) [expr {$line / double($dbu)}]
    }
    incr index
  }
}

proc at_tile_edge {marker} {
  global lines clean_edge
  lassign [dict get $marker box] x1 y1 x2 y2
  foreach axis {x y} low [list $x1 $y1] high [list $x2 $y2] {
    foreach line $lines($axis) {
      if {$line >= $low - $clean_edge && $line <= $high + $clean_edge} {
        return 1
      }
    }
  }
  return 0
}

# Boxes of the check: clean_box_tiles of the checker's tiles a side, so that
# their edges lie on tile edges, dealt round clean_check_jobs sessions
set die [$block getDieArea]
proc box_edges {axis low high} {
  global lines clean_box_tiles dbu
  set edges [list $low]
  set index 0
  foreach line $lines($axis) {
    set at [expr {round($line * $dbu)}]
    if {$index > 0 && $index % $clean_box_tiles == 0 && $at > $low && $at < $high} {
      lappend edges $at
    }
    incr index
  }
  lappend edges $high
  return $edges
}
set check_boxes {}
set xs [box_edges x [$die xMin] [$die xMax]]
set ys [box_edges y [$die yMin] [$die yMax]]
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    lappend check_boxes [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
  }
}
puts "clean: the checker runs in [llength $check_boxes] boxes in $clean_check_jobs sessions"

# The checker's markers over the whole die, once each, less those at its
# tiles' edges
proc check {database round} {
  global build edge_markers check_boxes clean_check_jobs
  set report $build/reports/clean_$round.rpt
  file delete $report
  set threads [expr {max(1, $::env(THREADS) / $clean_check_jobs)}]
  set script {}
  for {set job 0} {$job < $clean_check_jobs} {incr job} {
    set boxes {}
    for {set index $job} {$index < [llength $check_boxes]} {incr index $clean_check_jobs} {
      lappend boxes [lindex $check_boxes $index]
    }
    set prefix $build/reports/clean_${round}_$job.rpt
    foreach old [glob -nocomplain $prefix.*] {
      file delete $old
    }
    append script "env CLEAN_CHECK=$database CLEAN_REPORT=$prefix CLEAN_BOXES='[join $boxes {;}]'\
      openroad -no_init -exit -threads $threads flow/lib/clean.tcl > $build/logs/clean_check_${round}_$job.log 2>&1 &\n"
    append script "pids=\"\$pids \$!\"\n"
  }
  append script {status=0; for pid in $pids; do wait $pid || status=1; done; exit $status}
  if {[catch {exec bash -c "pids=\n$script"} message]} {
    error "clean: a session of the router's checker failed ($message), see $build/logs/clean_check_${round}_*.log"
  }
  # Every box's report, once each marker
  set seen {}
  set channel [open $report w]
  for {set job 0} {$job < $clean_check_jobs} {incr job} {
    set count 0
    for {set index $job} {$index < [llength $check_boxes]} {incr index $clean_check_jobs} {
      set part $build/reports/clean_${round}_$job.rpt.$count
      if {![file exists $part]} {
        close $channel
        error "clean: the router's checker wrote no $part"
      }
      foreach marker [read_markers $part] {
        if {![dict exists $seen $marker]} {
          dict set seen $marker 1
          puts $channel "violation type: [dict get $marker type]"
          puts $channel "\tsrcs: [dict get $marker sources]"
          lassign [dict get $marker box] x1 y1 x2 y2
          puts $channel "\tbbox = ($x1, $y1) - ($x2, $y2) on Layer [dict get $marker layer]"
        }
      }
      file delete $part
      incr count
    }
  }
  close $channel
  set kept {}
  set edge_markers 0
  foreach marker [dict keys $seen] {
    if {[at_tile_edge $marker]} {
      incr edge_markers
    } else {
      lappend kept $marker
    }
  }
  return $kept
}

proc describe {markers} {
  set kinds {}
  foreach marker $markers {
    dict incr kinds "[dict get $marker type] [dict get $marker layer]"
  }
  set words {}
  dict for {kind count} $kinds {
    lappend words "$count $kind"
  }
  return [join $words ", "]
}

set markers [check $build/eco.odb 0]
puts "clean: round 0 (the ECO's route): [llength $markers] markers[expr {[llength $markers] ? ": [describe $markers]" : ""}]; $edge_markers at tile edges"
for {set round 1} {$round <= $clean_rounds && [llength $markers]} {incr round} {
  # Nets to route again: the markers' own, then those of the cells near them
  set chosen {}
  set unreachable 0
  set boxes {}
  foreach marker $markers {
    set own [marker_nets $marker]
    if {![llength $own]} {
      incr unreachable
      puts "clean: no signal net in [dict get $marker type] on [dict get $marker layer] at [dict get $marker box]: [dict get $marker sources]"
      continue
    }
    foreach name $own {
      dict set chosen $name marker
    }
    lassign [dict get $marker box] x1 y1 x2 y2
    lappend boxes [list [expr {round(($x1 - $clean_reach) * $dbu)}] [expr {round(($y1 - $clean_reach) * $dbu)}] \
      [expr {round(($x2 + $clean_reach) * $dbu)}] [expr {round(($y2 + $clean_reach) * $dbu)}]]
  }
  if {![llength $boxes]} {
    puts "clean: round $round: no marker has a signal net, nothing to route again"
    break
  }
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {[$bbox xMax] < $bx1 || [$bbox xMin] > $bx2 || [$bbox yMax] < $by1 || [$bbox yMin] > $by2} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[signal_net $net] && ![is_clock $net] && ![dict exists $chosen [$net getName]]} {
          dict set chosen [$net getName] near
        }
      }
      break
    }
  }

  set own_count [llength [lsearch -all [dict values $chosen] marker]]
  puts "clean: round $round: [dict size $chosen] nets to route again, $own_count named in markers, [expr {[dict size $chosen] - $own_count}] near them; $unreachable markers without a signal net"
  set source [expr {$round == 1 ? "$build/eco.odb" : "$build/clean_[expr {$round - 1}].odb"}]
  set nets $build/reports/clean_nets_$round.txt
  set channel [open $nets w]
  puts $channel [join [dict keys $chosen] \n]
  close $channel
  set log $build/logs/clean_route_$round.log
  file delete $build/clean_$round.odb
  set failed [catch {exec env CLEAN_ROUTE=$source CLEAN_NETS=$nets CLEAN_OUT=$build/clean_$round.odb CLEAN_LOG=$log \
                       openroad -no_init -exit -threads $::env(THREADS) flow/lib/clean.tcl > $log 2>@1} message]
  # The router session's own lines and its passes' counts
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[regexp {^clean:|DRT-0199|DRT-0195|DRT-1231|^\[ERROR|^Error} $line]} {
      puts $line
    }
  }
  close $channel
  if {$failed || ![file exists $build/clean_$round.odb]} {
    error "clean: the router's session of round $round failed ($message), see $log"
  }
  if {$round > 1} {
    file delete $source
  }
  set markers [check $build/clean_$round.odb $round]
  set last $round
  puts "clean: round $round: [llength $markers] markers left[expr {[llength $markers] ? ": [describe $markers]" : ""}]; $edge_markers at tile edges"
}

# The last round's database is the stage's; with no round, the ECO's
if {[info exists last]} {
  file rename -force $build/clean_$last.odb $build/clean.odb
} else {
  check_placement -verbose
  save_stage clean
}
