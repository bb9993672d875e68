# RTL files of a level, packages first
lassign $argv top
set rtl_dir [file join [file dirname [info script]] .. .. rtl]

set text [dict create]
set packages {}
foreach file [lsort [glob -directory $rtl_dir *.sv]] {
  set channel [open $file]
  set body [read $channel]
  close $channel
  set module [file rootname [file tail $file]]
  if {[regexp -line {^\s*package\s} $body]} {
    lappend packages $file
  } else {
    dict set text $module [list $file $body]
  }
}

set found [list $top]
set queue [list $top]
while {[llength $queue]} {
  set queue [lassign $queue module]
  set body [lindex [dict get $text $module] 1]
  # One module per file, so a module is in the level when its file's name is used
  # as a module name in a file already found.
  foreach other [dict keys $text] {
    if {$other in $found} continue
    if {[regexp "\\m$other\\M\\s*(#|\\w)" $body]} {
      lappend found $other
      lappend queue $other
    }
  }
}

set files $packages
foreach module $found {
  lappend files [lindex [dict get $text $module] 0]
}
puts [join [lmap file $files {file join rtl [file tail $file]}] " "]
