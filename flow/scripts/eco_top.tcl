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

# names
# The clock trunk named each repeater's output net after the repeater. Verilog gives
# nets and instances one namespace, so the written netlist failed to parse. The scan
# stage named its port buffers and their nets after the port, with a bare bus index
# inside the name (scan_in[13]_buffer), which the sign-off command's parasitics no
# longer matched to the netlist. Both kinds are renamed here.
proc unique_name {block kind name} {
  set find [expr {$kind eq "net" ? "findNet" : "findInst"}]
  set candidate $name
  for {set index 1} {[$block $find $candidate] ne "NULL"} {incr index} {
    set candidate $name$index
  }
  return $candidate
}

set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {^(.*[^\\])\[(\d+)\](.+)$} [$inst getName] -> head index tail]} {
    $inst rename [unique_name $block inst ${head}_${index}$tail]
    incr renamed
  }
}
set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^(.*[^\\])\[(\d+)\](.+)$} $name -> head index tail]} {
    set name ${head}_${index}$tail
  } elseif {![dict exists $instances $name]} {
    continue
  } else {
    set name ${name}_net
  }
  $net rename [unique_name $block net $name]
  incr renamed
}
puts "ECO: $renamed nets and instances renamed"
write_db $out/eco.odb
