# Top level floorplan

# Outline
set core_box [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area $core_box -site $site
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Bands
# The slices stand in a row between a south band, which carries the returned
# beat to the south-east corner, and a north band, which carries the
# completion bus to each slice's north edge. The west column holds the port
# registers, the tag table and the keep-out, the east column the drain port
# and the link memories. Bands of 30 and 45 um overflowed global routing by
# 287,418 tracks, at the slices' write pins and in the drain strip.
set south_band 50.0
set west_column 55.0
set slice_channel 10.0

# Keep-out for the host supply's voltage monitor: no cells and no wires on
# M1 to M7. It is made before the grid, so rails and straps stop at its edge.
set keep_out_dbu [lmap value $keep_out {ord::microns_to_dbu $value}]
odb::dbBlockage_create $block {*}$keep_out_dbu
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keep_out_dbu
}

# Rows, and with them taps and followpin rails, start east of the keep-out.
# tapcell cuts rows around macros only, so these are cut here.
lassign $keep_out_dbu keep_x0 keep_y0 keep_x1 keep_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keep_y1 || [$box xMin] >= $keep_x1} continue
  set site [$row getSite]
  set step [$site getWidth]
  lassign [$row getOrigin] x y
  set skipped [expr {($keep_x1 - $x + $step - 1) / $step}]
  set name [$row getName]
  set orientation [$row getOrient]
  set sites [expr {[$row getSiteCount] - $skipped}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$x + $skipped * $step}] $y \
    $orientation HORIZONTAL $sites $step
}

# Slices
set slices [instances_of rob_slice]
set slice_width [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getWidth]]
set x $west_column
foreach slice $slices {
  place_macro -macro_name [$slice getName] -location [list $x $south_band] -orientation R0
  set x [expr {$x + $slice_width + $slice_channel}]
}
set slices_east [expr {$x - $slice_channel}]

# Link memories
# A row in the north-east corner, east of slice 3, so the completion bus never
# passes over them. Each faces its pins west into a channel of logic.
set link_memories [instances_of fakeram7_256x32]
set memory_width [ord::dbu_to_microns [[[lindex $link_memories 0] getMaster] getWidth]]
set memory_height [ord::dbu_to_microns [[[lindex $link_memories 0] getMaster] getHeight]]
set memory_channel 10.5
set memory_pitch [expr {$memory_width + $memory_channel}]
set core [$block getCoreArea]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]
set x [expr {$core_east - [llength $link_memories] * $memory_pitch + $memory_channel}]
set y [expr {$core_north - $memory_height - 0.2}]
foreach memory $link_memories {
  place_macro -macro_name [$memory getName] -location [list $x $y] -orientation R0
  set x [expr {$x + $memory_pitch}]
}

# Tag table
# The two register files stand in the west column above the completion pins,
# pins facing west to the port registers and the slot resolution.
set tag_tables [instances_of fakeregfile_128x64]
set table_height [ord::dbu_to_microns [[[lindex $tag_tables 0] getMaster] getHeight]]
set table_width [ord::dbu_to_microns [[[lindex $tag_tables 0] getMaster] getWidth]]
set x [expr {$west_column - $table_width - 3.0}]
set y 95.0
foreach table $tag_tables {
  place_macro -macro_name [$table getName] -location [list $x $y] -orientation R0
  set y [expr {$y + $table_height + 4.0}]
}

# Pins by interface and edge; the south edge carries none
set completion [ports_with_prefix comp_]
set allocation [ports_with_prefix alloc_]
set drain [ports_with_prefix drain_]
set apb [ports_with_prefix apb_]
set control [concat clk rst_n pclk presetn scan_en scan_mode \
  [ports_with_prefix scan_in] [ports_with_prefix scan_out]]

set_io_pin_constraint -pin_names $completion -region left:32-96
set_io_pin_constraint -pin_names $allocation -region left:150-280
set_io_pin_constraint -pin_names $drain -region right:8-128
set_io_pin_constraint -pin_names $apb -region top:100-260
set_io_pin_constraint -pin_names $control -region top:265-315
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Output queue and drain port in the south-east corner, where the return bus
# ends and where the drain pins can later move to the south edge. All of
# rob_drain_out is held there except the OR of the four slice return buses,
# which the placer may put near the slices. With only the port registers held,
# run top-8 spread the queue's entries into the channel west of slice 3, and
# their nets to the drain pins crossed the slice, where no horizontal layer is
# free; with only the registers and gates held, run top-9 packed the queue's
# read mux into the 10 um next to the drain pins. The region stops 10 um short
# of the east edge, which keeps that strip for the port buffers: the detailed
# placer finds no site for a cell outside the group that global placement puts
# inside the region.
proc is_register {master} {
  regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]
}

proc return_tree {block} {
  # Cells in the fan-in of the return register's data inputs, up to registers,
  # ports and slices
  set tree {}
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match u_drain_out/return_* [$inst getName]] && [is_register [$inst getMaster]]} {
      lappend queue [[$inst findITerm D] getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[is_register $master] || [$master isBlock] || [dict exists $tree $driver]} continue
      if {![string match u_drain_out/* [$driver getName]]} continue
      dict set tree $driver 1
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $tree
}

set drain_corner [odb::dbRegion_create $block drain_corner]
set region_east [expr {$core_east - 10.0}]
set corner_boxes [list \
  [list [expr {$slices_east - 60.0}] $core_margin $region_east [expr {$south_band - 1.0}]] \
  [list [expr {$slices_east + 2.0}] [expr {$south_band - 1.0}] $region_east 130.0]]
foreach box $corner_boxes {
  odb::dbBox_create $drain_corner {*}[lmap value $box {ord::microns_to_dbu $value}]
}
$drain_corner setRegionType INCLUSIVE
set drain_group [odb::dbGroup_create $drain_corner drain_port_registers]
set tree [return_tree $block]
set held 0
foreach inst [$block getInsts] {
  if {[string match u_drain_out/* [$inst getName]] && ![dict exists $tree $inst]} {
    $drain_group addInst $inst
    incr held
  }
}
puts "floorplan: $held cells of the drain port held to the south-east corner, [dict size $tree] cells of the return OR left free"

# Channels between slices
# No horizontal layer crosses a slice, so a cell in a channel reaches anything
# to its east or west only around the slice's end. Global placement keeps
# logic out of the channels by a soft blockage; the detailed placer may still
# put the repeaters of the buses that cross the slices there.
set slice_boxes [lsort -integer -index 0 [lmap slice $slices {
  set box [$slice getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
foreach west [lrange $slice_boxes 0 end-1] east [lrange $slice_boxes 1 end] {
  lassign $west west_x0 y0 x0 y1
  set x1 [lindex $east 0]
  set channel [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $channel setSoft
}
puts "floorplan: [expr {[llength $slices] - 1}] channels between slices kept free of logic"
