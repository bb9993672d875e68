# Top ECO: the shared ECO stage, run only on a layout that the detailed router left clean
# The shared stage ends in a detailed route over every net that its repair touched,
# and on a layout with violations left that route starts again over the whole top,
# which took more than a session. While the router's violation report lists any, the
# routed database is passed on unchanged, the miss stands in the report, and the
# timing is read at the final stage on the extracted layout.
set out $::env(OUT_DIR)

set report $out/route_drc.rpt
if {![file exists $report]} {
  puts "ERROR: the detailed router's violation report $report is missing"
  exit 1
}
set violations 0
set fh [open $report]
while {[gets $fh line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $fh

# The shared stage runs in a session of its own, since it ends the session itself.
if {$violations == 0} {
  exec openroad -no_init -exit $::env(FLOW_DIR)/scripts/eco.tcl >@ stdout 2>@ stderr
  read_db $out/eco.odb
} else {
  puts "ECO: the detailed route left $violations violations (report $report);\
        no repair, routed layout passed on unchanged"
  read_db $out/route.odb
}

# net names
# The clock trunk named each repeater's output net after the repeater. Verilog gives
# nets and instances one namespace, so the written netlist failed to parse.
set block [ord::get_db_block]
set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $instances $name]} continue
  set new ${name}_net
  for {set index 1} {[$block findNet $new] ne "NULL"} {incr index} {
    set new ${name}_net$index
  }
  $net rename $new
  incr renamed
}
puts "ECO: $renamed nets renamed apart from instances"
write_db $out/eco.odb
