# Targets of one level that signoff does not judge, measured on its database

source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl
read_db $::env(DATABASE)
if {$::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc result {name passed measured target} {
  global top
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name $top: $measured, target $target"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set die [$block getDieArea]
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1

# Utilization of the slice: cells, taps and macros over the core, fill aside.
# The specification gives 52% with no tolerance, so the figure must round to it.
if {$top eq "rob_slice"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set utilization [expr {100.0 * $area / $core_area}]
  result utilization [expr {round($utilization) == 52}] \
    [format "%.2f%% (%.0f of %.0f um2)" $utilization $area $core_area] "52% (51.50 to 52.49)"
}

# Outline of the top: 2:1, long axis east-west, exact in database units
if {$top eq "tinsnips_rob"} {
  set width [expr {[$die xMax] - [$die xMin]}]
  set height [expr {[$die yMax] - [$die yMin]}]
  result outline [expr {$width == 2 * $height}] \
    [format "%.3f x %.3f um, %.4f:1" [um $width] [um $height] [expr {double($width) / $height}]] \
    "2:1 with the long axis east-west"
}

# Channels between the slices, west to east
if {$top eq "tinsnips_rob"} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rob_slice"} {
      lappend slices [concat [box_um [$inst getBBox]] [list [$inst getName]]]
    }
  }
  set slices [lsort -real -index 0 $slices]
  set widths {}
  set gaps {}
  for {set i 1} {$i < [llength $slices]} {incr i} {
    lassign [lindex $slices [expr {$i - 1}]] ax0 ay0 ax1 ay1 west
    lassign [lindex $slices $i] bx0 by0 bx1 by1 east
    lappend widths [format "%s to %s %.2f um" $west $east [expr {$bx0 - $ax1}]]
    lappend gaps [expr {$bx0 - $ax1}]
  }
  if {[llength $slices] != 4} {
    result channels 0 "[llength $slices] slices" "4 slices, channels at most 12 um"
  } else {
    result channels [expr {[tcl::mathfunc::max {*}$gaps] <= 12.0}] [join $widths {, }] "at most 12 um"
  }
}

# Keep-out: no cell, and no metal on M1 to M7 (routed wires, supply wires,
# pins and fill). An unrouted database cannot show the wires, so it fails.
if {[info exists keep_out]} {
  set top_level [[$tech findLayer M7] getRoutingLevel]
  proc low_metal {layer} {
    global top_level
    set level [$layer getRoutingLevel]
    return [expr {[$layer getType] eq "ROUTING" && $level >= 1 && $level <= $top_level}]
  }
  proc via_low {via} {
    return [expr {[low_metal [$via getBottomLayer]] || [low_metal [$via getTopLayer]]}]
  }

  set found {}
  foreach inst [$block getInsts] {
    if {[overlaps [box_um [$inst getBBox]] $keep_out]} {
      lappend found "cell [$inst getName]"
    }
  }

  # Signal wires, read with the wire decoder: each segment between two points
  # of a path, each via at its point (0.1 um around it) and each patch at its
  # point.
  # The path iterator (odb::dbWirePathItr) aborted openroad with a corrupted
  # heap on the routed top's first wire that ends in a patch rectangle (run
  # top-18), so it is not used. A segment counts with half its layer's width
  # on either side of its centre line.
  set routed 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    set layer NULL
    set last {}
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      if {$opcode <= $odb::dbWireDecoder_VWIRE} {
        # a new path, junction, short or virtual wire: its layer, no point yet
        set layer [$decoder getLayer]
        set last {}
        continue
      }
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        set from [expr {[llength $last] ? $last : $point}]
        set last $point
        if {$layer eq "NULL" || ![low_metal $layer]} continue
        set half [expr {[$layer getWidth] / 2}]
        lassign $from xa ya
        lassign $point xb yb
        set box [list [um [expr {min($xa, $xb) - $half}]] [um [expr {min($ya, $yb) - $half}]] \
          [um [expr {max($xa, $xb) + $half}]] [um [expr {max($ya, $yb) + $half}]]]
        if {[overlaps $box $keep_out]} {
          lappend found "wire of [$net getName]"
        }
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set layer [$decoder getLayer]
        if {![llength $last] || ![via_low $via]} continue
        lassign $last x y
        set box [list [um [expr {$x - 100}]] [um [expr {$y - 100}]] [um [expr {$x + 100}]] [um [expr {$y + 100}]]]
        if {[overlaps $box $keep_out]} {
          lappend found "wire of [$net getName]"
        }
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        if {![llength $last] || $layer eq "NULL" || ![low_metal $layer]} continue
        # The decoder's offsets of a patch come back only through reference
        # arguments, which Tcl cannot pass; the router's patches reach a few
        # tens of nm from their point, so 0.2 um around the point stands in.
        lassign $last x y
        set box [list [um [expr {$x - 200}]] [um [expr {$y - 200}]] [um [expr {$x + 200}]] [um [expr {$y + 200}]]]
        if {[overlaps $box $keep_out]} {
          lappend found "wire of [$net getName]"
        }
      }
    }
  }
  odb::delete_dbWireDecoder $decoder

  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set low [via_low $via]
        } else {
          set low [low_metal [$box getTechLayer]]
        }
        if {$low && [overlaps [box_um $box] $keep_out]} {
          lappend found "supply wire of [$net getName]"
        }
      }
    }
  }

  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[low_metal [$box getTechLayer]] && [overlaps [box_um $box] $keep_out]} {
          lappend found "pin [$bterm getName]"
        }
      }
    }
  }

  foreach fill [$block getFills] {
    if {[low_metal [$fill getTechLayer]] && [overlaps [box_um [$fill getRect]] $keep_out]} {
      lappend found "fill on [[$fill getTechLayer] getName]"
    }
  }

  set found [lsort -unique $found]
  set measured "[llength $found] objects in $keep_out um"
  if {[llength $found]} {
    append measured ", first: [join [lrange $found 0 4] {; }]"
  }
  if {!$routed} {
    append measured ", and no routed signal net in the database, so routing is not judged"
  }
  result keep_out [expr {$routed && ![llength $found]}] $measured "no cells and no M1 to M7 metal"
}

# Pins by edge, from the sides that the flow's settings give each prefix
set compass {left west right east top north bottom south}
set counts {}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {prefix side} $pin_sides {
    if {[string match $prefix* $name]} {
      set expected $side
      set group $prefix
      break
    }
  }
  set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
  if {![llength $boxes]} {
    lappend misplaced "$name has no pin shape"
    continue
  }
  lassign [box_um [lindex $boxes 0]] x0 y0 x1 y1
  set edge ""
  foreach {side distance} [list left [expr {$x0 - $die_x0}] right [expr {$die_x1 - $x1}] \
      bottom [expr {$y0 - $die_y0}] top [expr {$die_y1 - $y1}]] {
    if {$edge eq "" || $distance < $nearest} {
      set edge $side
      set nearest $distance
    }
  }
  if {$expected eq ""} {
    lappend misplaced "$name has no side in the settings"
  } elseif {$edge ne $expected} {
    lappend misplaced "$name on the [dict get $compass $edge] edge, wanted [dict get $compass $expected]"
  } else {
    dict incr counts "${group}* [dict get $compass $edge]"
  }
}
set measured [join [lmap {group count} $counts { concat $count $group }] {, }]
if {[llength $misplaced]} {
  set measured "[llength $misplaced] misplaced, first: [join [lrange $misplaced 0 4] {; }]"
}
result pins [expr {![llength $misplaced]}] $measured \
  [join [lmap {prefix side} $pin_sides { concat ${prefix}* [dict get $compass $side] }] {, }]

# SLVT share of the level's own cells, with taps, fill and macros aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] ||
      [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells} {
  set share [expr {100.0 * $slvt / $cells}]
  result slvt [expr {$share <= 32.0}] [format "%.1f%% (%d of %d cells)" $share $slvt $cells] "at most 32%"
} else {
  result slvt 0 "no cells" "at most 32%"
}

puts "check_targets: $top measured"
