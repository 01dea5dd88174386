# Mean of the early and late arrival of a rising clk edge at a pin.
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0} { return "" }
  scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
  expr {($early + $late) / 2}
}
