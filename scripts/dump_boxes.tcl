# Instance boxes of a level's database, for its layout picture
# env: ODB (database), OUT (text file)
read_db $::env(ODB)
set block [ord::get_db_block]
set units [[$block getDb] getChip]
set dbu [$block getDefUnits]
set channel [open $::env(OUT) w]
set die [$block getDieArea]
puts $channel "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $channel "blockage [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  if {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  regexp {^([^/.]+)} $name -> group
  puts $channel "$kind $group [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $channel
