# Mode constraints on the routed design at one corner, and the clock arrival
# at each reference pin that the port budgets use
source flow/settings.tcl
source scripts/views_corner.tcl
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_OUT)
if {$mode ni {func shift capture}} { error "views: no mode $mode" }

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
foreach lib $corner_libs { read_liberty $lib }
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Derates
# The calls are kept as they are read, for a written SDC that lacks them.
set derates {}
rename set_timing_derate views_set_timing_derate
proc set_timing_derate {args} {
  lappend ::derates $args
  views_set_timing_derate {*}$args
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -digits 4 $out.sdc
set file [open $out.derates w]
foreach call $derates { puts $file "set_timing_derate $call" }
close $file

# Reference pin arrivals, early and late, from the clock edge
set sdc_file [open $out.sdc r]
set references {}
foreach line [split [read $sdc_file] \n] {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references [list $clock $pin] 1
  }
}
close $sdc_file
set file [open $out.arrivals w]
foreach key [dict keys $references] {
  lassign $key clock pin
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  with_output_to_variable text { report_arrival -digits 6 [get_pins $pin] }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "views: no rising arrival of $clock at $pin"
  }
  puts $file [list $clock $pin [expr {$early - $rise}] [expr {$late - $rise}]]
}
close $file
puts "views: $mode $corner, [dict size $references] reference pins, [llength $derates] derates"
