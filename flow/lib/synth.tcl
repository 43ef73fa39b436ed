# Synthesis at the slow corner, driven by LEVEL and BUILD

yosys -import
source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl
set build $::env(BUILD)
set period_ps 1111

# Cells and macros as black boxes
set slow_libs [corner_libs slow]
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach name [concat $macros $black_box_macros] {
  if {$name ni $black_boxes} {
    read_liberty -overwrite -setattr liberty_cell -lib [macro_lib $name]
  }
}

# RTL
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions --keep-hierarchy]
foreach {name value} $rtl_parameters {
  lappend slang_args -G $name=$value
}
foreach name $black_boxes {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# A black box instance keeps every parameter that elaboration saw, which no
# netlist reader accepts. The hardened block takes none.
foreach name $black_boxes {
  set cells [tee -q -s result.string dump t:$name]
  foreach parameter [lsort -unique [regexp -all -inline {parameter \\\S+} $cells]] {
    setparam -unset [string range $parameter 11 end] t:$name
  }
}

# Coarse synthesis, then flatten all but the kept modules
synth -top $top -run :fine
foreach name $kept_modules {
  setattr -mod -set keep_hierarchy 1 $name
}
synth -top $top -flatten -run coarse:fine

# Fine synthesis without ABC; no adder map, so ABC maps the arithmetic for delay
synth -top $top -run fine:check -noabc
opt -purge

# Flops keep their register names, then map to LVT flops
splitnets
yosys rename -wire t:*DFF*
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lsearch -inline $slow_libs *SEQ_LVT*] {*}$dont_use_args
opt

setundef -zero

# Map for delay on all three Vt
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -D $period_ps -constr $build/abc.constr {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# Reports and netlist
tee -o $build/synth_check.txt check
tee -o $build/synth_stat.txt stat -top $top {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

# Cell count as sign-off reads it (buffers and ties aside), flops and Vt shares
set channel [open $build/synth_stat.txt]
set stat [read $channel]
close $channel
set counted [expr {[string first "=== design hierarchy ===" $stat] >= 0 ?
  [string range $stat [string first "=== design hierarchy ===" $stat] end] : $stat}]
array set total {all 0 buffers 0 flops 0 L 0 R 0 SL 0}
foreach line [split $counted \n] {
  if {![regexp {^\s+(\d+)\s+\S+\s+(\S+)_ASAP7_75t_(L|R|SL)$} $line -> count cell vt]} continue
  incr total(all) $count
  incr total($vt) $count
  if {[regexp {^(BUF|TIE)} $cell]} {
    incr total(buffers) $count
  }
  if {[regexp {^(DFF|SDF)} $cell]} {
    incr total(flops) $count
  }
}
set channel [open $build/synth_cells.txt w]
puts $channel "cells $total(all)"
puts $channel "logic_cells [expr {$total(all) - $total(buffers)}]"
puts $channel "buffers_and_ties $total(buffers)"
puts $channel "flops $total(flops)"
foreach vt {L R SL} {
  puts $channel [format "vt_%s_pct %.1f" $vt [expr {100.0 * $total($vt) / max(1, $total(all))}]]
}
close $channel
