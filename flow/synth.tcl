# Synthesis at the slow corner, one level of hierarchy kept for the unit count
yosys -import
source flow/setup.tcl

set out $build/synth
file mkdir $out $reports

# Kit cells and macros as library cells
foreach lib [concat $libs(ss) $macro_libs] {
  read_liberty -lib -overwrite $lib
}

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design {*}$rtl_files
hierarchy -check -top $design

# The FFT delay lines become flops here, one per register of the RTL. Left to
# synth, their arrays merge into wider memories and the flops no longer pair
# with the RTL's registers in the equivalence check.
yosys proc -norom
memory_collect
memory_map

# Keep the units that the top instantiates, and flatten everything below them
set units [tee -q -s result.string select -list-mod $design/c:* %M =A:blackbox %d]
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit
}
synth -top $design -flatten -run :fine -extra-map $platform/../common/lcu_kogge_stone.v
synth -top $design -run fine: -noabc

chformal -remove
delete t:\$print

# Flops take the name of the register they drive, so that they stay readable
# in timing reports and scan lists.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

set dont_use_args {}
foreach pattern $dont_use_synth {
  lappend dont_use_args -dont_use $pattern
}
set seq_libs [lsearch -all -inline $libs(ss) *_SEQ_*]
set lib_args {}
foreach lib $libs(ss) {
  lappend lib_args -liberty $lib
}

dfflibmap {*}[concat {*}[lmap lib $seq_libs {list -liberty $lib}]] {*}$dont_use_args
opt

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $synth_period_ps -constr $out/abc.constr {*}$lib_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge

# Cell count by unit
set report [open $reports/synth_cells.txt w]
puts $report [format "%-26s %-16s %8s %7s" instance module cells flops]
set total_cells 0
set total_flops 0
set unit_instances 0
foreach cell [lsort [tee -q -s result.string select -list $design/c:*]] {
  set module [string trim [tee -q -s result.string select -list-mod $cell %M]]
  if {$module ni $units} continue
  set cells [lindex [tee -q -s result.string select -count $module/c:*] 0]
  set flops [lindex [tee -q -s result.string select -count $module/t:DFF* $module/t:SDF*] 0]
  puts $report [format "%-26s %-16s %8d %7d" [lindex [split $cell /] end] [lindex [split $module \$] 0] $cells $flops]
  incr total_cells $cells
  incr total_flops $flops
  incr unit_instances
}
set top_cells [expr {[lindex [tee -q -s result.string select -count $design/c:*] 0] - $unit_instances}]
set top_flops [lindex [tee -q -s result.string select -count $design/t:DFF* $design/t:SDF*] 0]
puts $report [format "%-26s %-16s %8d %7d" (top) $design $top_cells $top_flops]
puts $report [format "%-26s %-16s %8d %7d" total {} [expr {$total_cells + $top_cells}] [expr {$total_flops + $top_flops}]]
close $report

# Flat netlist
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
splitnets
opt_clean -purge

tee -q -o $reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
