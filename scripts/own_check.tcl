# Result lines of the own checks

# Each line goes to the log and to the figures that a check writes to its report.
set figures {}
set misses {}
proc fail {message} {
  puts "  FAIL $message"
  lappend ::figures "FAIL $message"
  lappend ::misses $message
}
proc pass {message} {
  puts "  ok   $message"
  lappend ::figures "ok   $message"
}
proc figure {name value} {
  puts "  FIGURE $name $value"
  lappend ::figures "FIGURE $name $value"
}
