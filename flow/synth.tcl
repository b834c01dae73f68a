yosys -import

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/settings/common.tcl
source $flow_dir/settings/synth.tcl
set out $::env(FLOW_OUT)

# libraries
set libs [cell_libs $synth_vt SS]
foreach lib [concat $libs [macro_libs]] {
  read_liberty -lib $lib
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# sources from the design description
set handle [open $::env(RTL_LIST)]
set listed [split [string trim [read $handle]] "\n"]
close $handle

# models of kit cells and macros stay out, their Liberty stands for them
set files {}
foreach file $listed {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp -line {^\s*module\s+(\w+)} $text -> module] && ($module in $macro_masters || [string match *_ASAP7_75t_* $module])} {
    puts "synth: $file models the library cell $module, left to its Liberty"
    continue
  }
  lappend files $file
}

set overrides {}
if {[info exists ::env(READ_TAGS)] && $::env(READ_TAGS) ne ""} {
  lappend overrides -G READ_TAGS=$::env(READ_TAGS)
}
read_slang -D SYNTHESIS --top $design_top {*}$overrides {*}$files
hierarchy -check -top $design_top

synth -flatten -top $design_top

# clock gates go in ahead of flop mapping
clockgate -pos $clock_gate_cell $clock_gate_pins -tie_lo $clock_gate_test_pin -min_net_size $clock_gate_min_flops

# registers keep their names
yosys rename -wire -suffix _reg {t:$_*DFF*}

dfflibmap {*}$lib_args {*}$dont_use_args
opt

setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -D $abc_delay_ps {*}$lib_args {*}$dont_use_args -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$feedthrough_buffer

tee -o $out/1_synth_check.txt check -mapped
tee -o $out/1_synth_stat.txt stat {*}$lib_args
tee -q -o $out/1_synth_stat.json stat -json {*}$lib_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
