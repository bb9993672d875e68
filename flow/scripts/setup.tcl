# OpenROAD session setup shared by the stages
source $::env(FLOW_DIR)/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/scripts/kit.tcl
source $::env(FLOW_DIR)/scripts/helpers.tcl
set out $::env(OUT_DIR)
set_thread_count 4

# The kit's FF and SS views of a few XOR cells disagree on an arc, and its Liberty
# has timing groups on outputs. Both are known and harmless here.
suppress_message STA 1212
suppress_message STA 1111

# timing views
# A block's views are written with one corner loaded (CORNERS), since with both the
# fast view takes the slow clock-to-output.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  foreach vt $place_vts {
    read_liberty -corner $corner [kit_seq_lib $corner $vt]
    foreach lib [kit_libs $corner $vt] {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib $macro_libs($corner) {
    read_liberty -corner $corner $lib
  }
  foreach block $blocks {
    read_liberty -corner $corner $::env(BUILD_DIR)/$block/${block}_$corner.lib
  }
}

# The resizer may use SLVT, counted at the end of placement against the 25% cap.
proc apply_dont_use {} {
  set_dont_use [concat $::kit_dont_use SDFL* DFFHQN* ICG*]
}

proc read_physical_views {} {
  read_lef $::kit_tech_lef
  foreach lef [kit_lefs $::place_vts] {
    read_lef $lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach block $::blocks {
    read_lef $::env(BUILD_DIR)/$block/$block.lef
  }
}

proc set_parasitic_estimates {} {
  source $::kit_dir/setRC.tcl
}
