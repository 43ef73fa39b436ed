# Top level: legalization from the clock tree on. Sourced by the top's stages
# from the tree to the ECO.
#
# The drain port's region held its cells through placement and repair. From the
# tree on it is released: when the detailed placer cannot put every cell of a
# region's group near its place in one pass, it packs the whole group from the
# region's corners. In run top-10 that moved the output queue's registers up to
# 77 um after the tree, and one 20 um square at the region's corner went from
# 105 to 696 registers.
proc release_regions {} {
  set block [ord::get_db_block]
  set released 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
        incr released
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  puts "regions: released, $released cells freed"
}

# Slices block M1 to M6 and the top's only layer above them, M7, runs north to
# south, so no wire crosses a slice east to west. repair_design places long
# wires' repeaters on the straight line over a slice, and legalization then
# drops them into the nearest channel or column, where both their wires must
# cross the slice. The tree builder does the same with its buffers: in run
# top-11 one branch of the trunk ran from channel to channel over a slice, and
# the registers below it arrived up to 158 ps later at global route than on
# placement estimates. Before each legalization, and once the tree is built, a
# movable cell whose nets would have to cross a slice moves to the north or
# south band above its place, if that shortens its wiring as routed around the
# slices.
proc slice_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rob_slice"} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Length of a wire between two points with no horizontal run over a slice
proc routed_distance {px py qx qy boxes} {
  set dx [expr {abs($px - $qx)}]
  set dy [expr {abs($py - $qy)}]
  set x0 [expr {min($px, $qx)}]
  set x1 [expr {max($px, $qx)}]
  set low [expr {min($py, $qy)}]
  set high [expr {max($py, $qy)}]
  # Rows of the slices that a horizontal run between x0 and x1 would cross
  set bottom {}
  set top {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 <= $x0 || $bx0 >= $x1} continue
    lappend bottom $by0
    lappend top $by1
  }
  if {![llength $bottom]} {
    return [expr {$dx + $dy}]
  }
  set band_low [tcl::mathfunc::min {*}$bottom]
  set band_high [tcl::mathfunc::max {*}$top]
  # A run at some height between the two points clears the slices
  if {$low <= $band_low || $high >= $band_high} {
    return [expr {$dx + $dy}]
  }
  set up [expr {2 * $band_high - $py - $qy}]
  set down [expr {$py + $qy - 2 * $band_low}]
  return [expr {$dx + min($up, $down)}]
}

proc cell_wiring {inst x y boxes} {
  set total 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} continue
      lassign [$other getAvgXY] found ox oy
      if {!$found} {
        set box [$peer getBBox]
        set ox [expr {([$box xMin] + [$box xMax]) / 2}]
        set oy [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set total [expr {$total + [routed_distance $x $y $ox $oy $boxes]}]
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found ox oy
      if {$found} {
        set total [expr {$total + [routed_distance $x $y $ox $oy $boxes]}]
      }
    }
  }
  return $total
}

# The clock tree's own cells stay where the tree stage put them: moved to a
# band after the trunks had been brought to one arrival, the west trunk and
# its last two repeaters went from the west column to the north band in a
# trial, and registers below them arrived 60 ps earlier than when balanced.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc lift_off_slices {} {
  set block [ord::get_db_block]
  set boxes [slice_boxes]
  if {![llength $boxes]} return
  set band_low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set band_high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set margin [ord::microns_to_dbu 1.0]
  set moved 0
  set gained 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set moves 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE"} continue
      if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
      if {[$inst getGroup] ne "NULL"} continue
      if {[drives_clock $inst]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y <= $band_low || $y >= $band_high} continue
      set now [cell_wiring $inst $x $y $boxes]
      set best $now
      set best_y $y
      set height [expr {[$box yMax] - [$box yMin]}]
      foreach target [list [expr {$band_high + $margin + $height}] [expr {$band_low - $margin - $height}]] {
        set cost [cell_wiring $inst $x $target $boxes]
        if {$cost < $best} {
          set best $cost
          set best_y $target
        }
      }
      # Only a clear gain: a cell in a column that reaches its neighbours
      # around the slices stays
      if {$best_y != $y && $now - $best > [ord::microns_to_dbu 20.0]} {
        lassign [$inst getLocation] lx ly
        $inst setLocation $lx [expr {$ly + $best_y - $y}]
        incr moves
        set gained [expr {$gained + $now - $best}]
      }
    }
    incr moved $moves
    if {!$moves} break
  }
  puts [format "slices: %d cells moved off wires across a slice, %.0f um of wiring saved" \
    $moved [ord::dbu_to_microns $gained]]
}

if {[info commands slice_free_detailed_placement] eq ""} {
  rename detailed_placement slice_free_detailed_placement
  proc detailed_placement {args} {
    lift_off_slices
    slice_free_detailed_placement {*}$args
  }
}
