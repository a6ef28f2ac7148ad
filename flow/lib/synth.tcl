yosys -import
set level $::env(LEVEL)
set out $::env(BUILD_DIR)
source $::env(KIT_DIR)/kit.tcl
source flow/$level/setup.tcl

set flop_vt [lindex $vts 0]
set flop_cell DFFHQNx1_ASAP7_75t_$kit(suffix,$flop_vt)

# cells and macros as blackboxes
foreach vt $vts {
  foreach lib $kit(lib,ss,$vt) {
    read_liberty -lib -overwrite $lib
  }
}
foreach macro $kit(macros) {
  read_liberty -lib -overwrite $kit(macro_lib,$macro)
}

set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
# a level may keep the modules marked keep_hierarchy, which slang otherwise inlines
if {[info exists keep_hierarchy] && $keep_hierarchy} {
  lappend slang_args --best-effort-hierarchy
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# replicated registers that a level keeps apart, which wreduce would merge
if {[info exists keep_registers]} {
  foreach module $keep_registers {
    techmap $module
    setattr -set keep 1 "$module/t:\$_DFF_P_"
  }
}

synth -flatten -top $design -run :fine -extra-map +/choices/kogge-stone.v
synth -top $design -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# keep register names through mapping
splitnets
yosys rename -wire {t:$_DFF*} {t:$_SDFF*} {t:$_DFFE*} {t:$_SDFFE*} {t:$_SDFFCE*}

# flops, every one a DFFHQNx1 so that the scan swap finds its twin
set flop_lib [lsearch -inline -glob $kit(lib,ss,$flop_vt) *SEQ*]
set flop_dont_use {}
foreach cell {DFFHQNx2 DFFHQNx3 DFFHQx4 DFFLQNx1 DFFLQNx2 DFFLQNx3 DFFLQx4 DFFASRHQNx1} {
  lappend flop_dont_use -dont_use ${cell}_ASAP7_75t_$kit(suffix,$flop_vt)
}
dfflibmap -liberty $flop_lib {*}$flop_dont_use
opt
setundef -zero

# logic at the slow corner, from the level's synthesis vts where it names fewer than the flow's
set abc_libs {}
if {![info exists synth_vts]} { set synth_vts $vts }
foreach vt $synth_vts {
  foreach lib $kit(lib,ss,$vt) {
    lappend abc_libs -liberty $lib
  }
}
set abc_dont_use {}
foreach pattern $kit(dont_use) {
  lappend abc_dont_use -dont_use $pattern
}
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_$kit(suffix,$flop_vt)"
puts $constr "set_load 3.9"
close $constr
abc -script flow/lib/abc.script {*}$abc_libs {*}$abc_dont_use -constr $out/abc.constr -D $abc_delay_ps

splitnets
opt_clean -purge
hilomap -hicell {*}[string map [list _75t _75t_$kit(suffix,$flop_vt)] $kit(tie_hi)] \
  -locell {*}[string map [list _75t _75t_$kit(suffix,$flop_vt)] $kit(tie_lo)]
insbuf -buf BUFx2_ASAP7_75t_$kit(suffix,$flop_vt) A Y

# reports and netlist
set stat_libs {}
foreach vt $vts {
  foreach lib $kit(lib,ss,$vt) {
    lappend stat_libs -liberty $lib
  }
}
foreach macro $kit(macros) {
  lappend stat_libs -liberty $kit(macro_lib,$macro)
}
tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_stat.txt stat {*}$stat_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

set flops [llength [lsearch -all -inline [split [tee -q -s result.string select -list {t:DFFHQN*}] "\n"] *]]
puts "synth: $flops flops of $flop_cell"
