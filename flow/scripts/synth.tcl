# Yosys synthesis of one level, flat
yosys -import
source $::env(FLOW_DIR)/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/scripts/kit.tcl
set out $::env(OUT_DIR)

# libraries
foreach vt $synth_vts {
  read_liberty -lib -overwrite [kit_seq_lib slow $vt]
}
foreach lib [concat [kit_libs slow $synth_vts] $macro_libs(slow)] {
  read_liberty -lib -overwrite $lib
}

# design
set slang_args [list --top $top --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL)
hierarchy -check -top $top

# generic synthesis
synth -top $top -flatten -noabc
opt -purge

# Flops keep the names of their registers, so that equivalence needs no guessing.
splitnets
yosys rename -wire {t:$_*DFF*}

# clock gates
# Every enable with enough flops gets an ICG. Its test enable is joined to scan_en
# below, so that the gates are open in scan shift.
set gate_cell ICGx1_ASAP7_75t_$vt_tag([lindex $synth_vts 0])
clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $gate_min_flops
yosys cd $top
foreach gate [tee -q -s result.string select -list t:$gate_cell] {
  connect -port [lindex [split $gate /] 1] SE scan_en
}
yosys cd ..

# flops
# DFFHQx4 has no scan twin, so flops are mapped to DFFHQN for the swap to SDFH.
set seq_lib [kit_seq_lib slow [lindex $synth_vts 0]]
dfflibmap -liberty $seq_lib -dont_use DFFHQx4* -dont_use DFFLQ* -dont_use DFFASRHQN* -dont_use SDF* -dont_use ICG*
opt
setundef -zero

# logic
set abc_libs {}
foreach lib [kit_libs slow $synth_vts] {
  lappend abc_libs -liberty $lib
}
set dont_use_args {}
foreach pattern $kit_dont_use {
  lappend dont_use_args -dont_use $pattern
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$vt_tag([lindex $synth_vts 0])"
puts $constraints "set_load 3.9"
close $constraints
abc {*}$abc_libs {*}$dont_use_args -constr $out/abc.constr \
  -script "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"

# netlist
splitnets
opt_clean -purge
set tie_tag $vt_tag([lindex $synth_vts 0])
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_tag H -locell TIELOx1_ASAP7_75t_$tie_tag L

# Some enables turn out constant only after mapping. Such a gate is always open, and
# OpenSTA passes no edge through an ICG whose ENA is held high, so its flops go back
# on the free clock.
set open_gate [open $out/open_gate.v w]
puts $open_gate "module $gate_cell (input CLK, input ENA, input SE, output GCLK);"
puts $open_gate "  assign GCLK = CLK;"
puts $open_gate "endmodule"
close $open_gate
select -set open_gates {t:TIEHI*} {%x:+[H]} %co1 t:$gate_cell %i
techmap -map $out/open_gate.v @open_gates
select -clear
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_$tie_tag A Y
check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$abc_libs -liberty $seq_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
