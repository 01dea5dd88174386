# Reports one view's verdict. Any warning or error that its reading printed
# fails the view, but for physical cells (fill, taps) without Liberty.
proc verdict {view ok detail output} {
  global failed physical
  set faults {}
  foreach line [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [^\]]*\].*$} $output] {
    if {[regexp {LEF master (\S+) has no liberty cell} $line -> name] && $name in $physical} continue
    lappend faults $line
  }
  if {$ok && ![llength $faults]} {
    puts "handoff-check PASS $view: $detail"
  } else {
    puts "handoff-check FAIL $view: $detail"
    foreach fault [lrange $faults 0 9] { puts "  $fault" }
    set failed 1
  }
}
set failed 0
set physical {}
