# Overflow left by the global route, read from its congestion report
#
# The router writes the report only when some gcell edge is left over its
# adjusted capacity: one entry a gcell, each with a line
# "comment: capacity:C usage:U congestion:N". No file, or an empty one,
# means no overflow. An entry without its figure, or text that holds no
# entry, cannot be read and is an error, never a zero.
#
# Sourced by flow/route.tcl. Run alone, tclsh scripts/global_overflow.tcl
# REPORT prints the overflow and exits 0 with none, 1 with some and 2 when
# the report cannot be read.

proc global_overflow {report} {
  if {![file exists $report]} { return {0 0} }
  set file [open $report r]
  set text [read $file]
  close $file
  if {[string trim $text] eq ""} { return {0 0} }
  set entries [regexp -all -line {^violation type} $text]
  set figures [regexp -all -inline {congestion:([0-9]+)} $text]
  if {$entries == 0 || 2 * $entries != [llength $figures]} {
    error "global_overflow: $report has $entries gcells and [expr {[llength $figures] / 2}] congestion figures"
  }
  set tracks 0
  foreach {match count} $figures { incr tracks $count }
  return [list $tracks $entries]
}

if {[info exists argv0] && [file tail $argv0] eq "global_overflow.tcl"} {
  if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/global_overflow.tcl REPORT"
    exit 2
  }
  if {[catch {global_overflow [lindex $argv 0]} result]} {
    puts "FAIL $result"
    exit 2
  }
  lassign $result tracks gcells
  puts "global_overflow: $tracks tracks in $gcells gcells"
  exit [expr {$tracks > 0 || $gcells > 0}]
}
