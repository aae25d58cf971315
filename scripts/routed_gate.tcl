# Slack and router checks of the routed design, read from the timing stage's log

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/routed_gate.tcl LOG PENDING"
  exit 2
}
lassign $argv log_name pending_name
set scenes {layout_slow layout_fast shift_slow shift_fast}

proc read_file {name} {
  set file [open $name r]
  set text [read $file]
  close $file
  return $text
}

if {[catch {read_file $log_name} log_text]} {
  puts "FAIL cannot read $log_name"
  exit 2
}
if {[catch {read_file $pending_name} pending_text]} {
  puts "FAIL cannot read $pending_name"
  exit 2
}

# Pending rows of this check
# The project's own rows have keys without a colon, such as
# routed-gate/setup/layout_slow, and may hold * as in sign-off's rows.
set pending {}
foreach line [split $pending_text \n] {
  set key [lindex [regexp -inline {^\S+} $line] 0]
  if {[string match routed-gate/* $key]} { dict set pending $key 0 }
}

set failed 0
set unread 0
set held 0

proc judge {item text passes} {
  set listed 0
  foreach key [dict keys $::pending] {
    if {[string match $key $item]} {
      set listed 1
      if {!$passes} { dict set ::pending $key 1 }
    }
  }
  if {$passes} {
    puts "routed_gate: $text"
  } elseif {$listed} {
    puts "routed_gate: $text, pending as $item"
    incr ::held
  } else {
    puts "FAIL $text"
    incr ::failed
  }
}

# Extracted slack of each scene
# The stage prints one line per scene after the last extraction, with WNS
# and TNS in ns to three decimals. A scene without a timed path reads about
# 1e30 and is not a pass.
set found {}
foreach line [split $log_text \n] {
  if {![string match "eco: extracted *" $line]} continue
  set pattern {^eco: extracted (\S+) setup wns (-?[0-9]+\.[0-9]+) tns (-?[0-9]+\.[0-9]+), hold wns (-?[0-9]+\.[0-9]+) tns (-?[0-9]+\.[0-9]+)$}
  if {![regexp $pattern $line -> scene setup setup_total hold hold_total]} {
    puts "FAIL unread line: $line"
    incr unread
    continue
  }
  if {[dict exists $found $scene]} {
    puts "FAIL two extracted lines for $scene"
    incr unread
    continue
  }
  dict set found $scene 1
  foreach kind {setup hold} wns [list $setup $hold] tns [list $setup_total $hold_total] {
    if {abs($wns) > 1e6} {
      puts "FAIL $scene $kind wns $wns: no timed path"
      incr unread
      continue
    }
    judge routed-gate/$kind/$scene "$scene $kind wns $wns tns $tns" [expr {$wns >= 0}]
  }
}
foreach scene $scenes {
  if {![dict exists $found $scene]} {
    puts "FAIL no extracted line for $scene"
    incr unread
  }
}

# Router and antenna violations on the final database
set counts [regexp -all -inline -line {^eco: ([0-9]+) router violations, ([0-9]+) antenna violations$} $log_text]
if {[llength $counts] != 3} {
  puts "FAIL [expr {[llength $counts] / 3}] lines of router and antenna violations, one expected"
  incr unread
} else {
  lassign $counts -> router antennas
  judge routed-gate/router "$router router violations" [expr {$router == 0}]
  judge routed-gate/antennas "$antennas antenna violations" [expr {$antennas == 0}]
}

# A pending row under which nothing fails must go.
foreach key [dict keys $pending] {
  if {![dict get $pending $key]} {
    puts "FAIL pending row $key lists nothing that fails"
    incr failed
  }
}

if {$unread > 0} {
  puts "routed_gate: FAIL, $unread lines missing or unread in $log_name"
  exit 2
}
if {$failed > 0} {
  puts "routed_gate: FAIL, $failed items"
  exit 1
}
puts "routed_gate: PASS, [llength $scenes] scenes, $held items pending"
