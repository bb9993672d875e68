# ASAP7 views, where the platform keeps them
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
array set vt_tag {LVT L RVT R SLVT SL}
array set corner_tag {slow SS fast FF typical TT}

# Weak drives are left out as in the platform, and scan flops and gates are placed by hand.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}

set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
proc kit_lefs {vts} {
  set lefs {}
  foreach vt $vts {
    lappend lefs $::kit_dir/lef/asap7sc7p5t_28_$::vt_tag($vt)_1x_220121a.lef
  }
  return $lefs
}

proc kit_seq_lib {corner vt} {
  return $::kit_lib_dir/asap7sc7p5t_SEQ_${vt}_$::corner_tag($corner)_nldm_220123.lib
}

proc kit_libs {corner vts} {
  set c $::corner_tag($corner)
  set libs {}
  foreach vt $vts {
    lappend libs $::kit_lib_dir/asap7sc7p5t_AO_${vt}_${c}_nldm_211120.lib.gz
    lappend libs $::kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${c}_nldm_220122.lib.gz
    lappend libs $::kit_lib_dir/asap7sc7p5t_OA_${vt}_${c}_nldm_211120.lib.gz
    lappend libs $::kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${c}_nldm_211120.lib.gz
  }
  return $libs
}

# The SRAMs have a typical view only, read at every corner.
set macro_lefs {}
set macro_libs(slow) {}
set macro_libs(fast) {}
set macro_libs(typical) {}
foreach macro $kit_macros {
  lappend macro_lefs $kit_dir/lef/$macro.lef
  foreach corner {slow fast typical} {
    lappend macro_libs($corner) $kit_lib_dir/$macro.lib
  }
}
