# Deliberately bad top floorplan for scripts/check_floorplan: every check must fail

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Flow setting: supply pins one layer below the limit
set supply_pin_layer M6

# Utilization: the limit is lowered below the design
set utilization_range {0.0 5.0}

# Keep-out: a cell moved into it, and its M3 blockage removed
foreach cell [$block getInsts] {
  if {[[$cell getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} {
    $cell setPlacementStatus PLACED
    $cell setLocation 10000 10000
    break
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Pin side: an allocation pin moved to the lower half of the west edge
set pin [lindex [[$block findBTerm alloc_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 60000 84 60024

# Macros: slice 3 turned and pushed east, which widens its channel
set slice [$block findInst u_slice3]
$slice setPlacementStatus PLACED
$slice setOrient MY
$slice setLocation [expr {[lindex [$slice getLocation] 0] + 4000}] [lindex [$slice getLocation] 1]
$slice setPlacementStatus LOCKED

# Scan chain: chain 11's first flop loses its scan input
set net [[$block findBTerm {scan_in[11]}] getNet]
foreach iterm [$net getITerms] {
  set buffer [$iterm getInst]
  foreach load [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "SI"} {
      $load disconnect
    }
  }
}
