# Top ECO: the shared ECO stage, run only on a layout that the detailed router left clean
# The shared stage ends in a detailed route over every net that its repair touched,
# and on a layout with violations left that route starts again over the whole top,
# which took more than a session. While the router's violation report lists any, the
# routed database is passed on unchanged, the miss stands in the report, and the
# timing is read at the final stage on the extracted layout.
# The shared stage sets the session up itself, so only the folder is read here.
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

if {$violations == 0} {
  source $::env(FLOW_DIR)/scripts/eco.tcl
} else {
  puts "ECO: the detailed route left $violations violations (report $report);\
        no repair, routed layout passed on unchanged"
  # The copy keeps the routed database's date, which make would take as out of date.
  file copy -force $out/route.odb $out/eco.odb
  file mtime $out/eco.odb [clock seconds]
}
