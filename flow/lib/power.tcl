# Power grid stage

source flow/lib/open.tcl
open_stage floorplan

source flow/$::env(LEVEL)/power.tcl
pdngen

# Every supply pin must be on its net, and each net must hold together
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins are unconnected, first [lrange $floating 0 4]"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage power
