if { $argc != 2 } {
  puts stderr "usage: tclsh view_check.tcl SLOW.lib FAST.lib"
  exit 2
}
lassign $argv slow_file fast_file

proc clocked_outputs { file } {
  set in [open $file]
  set text [read $in]
  close $in
  set arcs {}
  foreach { match pin clock values } [regexp -all -inline {pin\("([^"]+)"\)\s*\{[^{}]*timing\(\)\s*\{\s*related_pin : "([^"]+)";\s*timing_type : rising_edge;\s*cell_rise\([^)]*\)\s*\{\s*index_1\("[^"]*"\);\s*values\("([^"]+)"\)} $text] {
    dict set arcs "$clock to $pin" [lindex [split $values ,] 0]
  }
  if { ![dict size $arcs] } {
    puts stderr "view_check: $file has no clock-to-output arc"
    exit 1
  }
  return $arcs
}

# first clock-to-output arc, at the smallest load
set slow [clocked_outputs $slow_file]
set fast [clocked_outputs $fast_file]
set arc [lindex [dict keys $slow] 0]
if { ![dict exists $fast $arc] } {
  puts stderr "view_check: $fast_file has no arc from $arc"
  exit 1
}
set slow_delay [dict get $slow $arc]
set fast_delay [dict get $fast $arc]
if { !([string is double -strict $slow_delay] && [string is double -strict $fast_delay]) } {
  puts stderr "view_check: unreadable delays for $arc ($slow_delay, $fast_delay)"
  exit 1
}
# An equal delay means that one session timed both models at the same corner.
if { $fast_delay >= $slow_delay } {
  puts stderr "view_check: FAIL $arc rises after $fast_delay ns in $fast_file, not before the $slow_delay ns of $slow_file"
  exit 1
}
puts "view_check: $arc rises after $slow_delay ns slow and $fast_delay ns fast"
