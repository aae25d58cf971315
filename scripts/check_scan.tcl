# Traces every scan chain of a DEF or netlist: openroad -exit scripts/check_scan.tcl
# The design is $CHECK_NETLIST if set, else $CHECK_DEF (default build/flow/scan.def).
source flow/settings.tcl

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}
proc pass {text} { puts "ok   $text" }
proc plain {name} { string map {\\ ""} $name }

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
if {[info exists ::env(CHECK_NETLIST)]} {
  set design $::env(CHECK_NETLIST)
  set reader {foreach lib $slow_libs { read_liberty $lib }; read_verilog $design; link_design $top}
} else {
  set design [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/scan.def"}]
  set reader {read_def $design}
}
if {![file readable $design]} {
  puts "FAIL cannot read $design"
  exit 2
}
if {[catch $reader message]} {
  puts "FAIL cannot read $design: $message"
  exit 2
}
set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]
set chain_count [expr {$scan_groups * $scan_chains_per_group}]
set gate_pattern "[regsub {_[0-9]+$} $scan_out_gate {}]_*"

# Cells by role
set mux_group {}
for {set group 0} {$group < $scan_groups} {incr group} {
  dict set mux_group [format $scan_group_mux $group] $group
}
set scan_flops {}
set muxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $scan_masters} { lappend scan_flops $inst }
  set name [plain [$inst getName]]
  if {[dict exists $mux_group $name]} { dict set muxes [dict get $mux_group $name] $inst }
}
set mux_group_of {}
dict for {group inst} $muxes { dict set mux_group_of $inst $group }
if {[dict size $muxes] != $scan_groups} {
  puts "FAIL found [dict size $muxes] of $scan_groups group clock muxes"
  exit 2
}

# Buffers, delay cells and inverters on the way
# Repair may turn a buffer tree into inverter pairs, so every trace counts
# the inversions and only an even count passes data on unchanged.
proc inversion {inst} {
  global scan_through_cells scan_inverting_cells
  set master [[$inst getMaster] getName]
  foreach pattern $scan_through_cells { if {[string match $pattern $master]} { return 0 } }
  foreach pattern $scan_inverting_cells { if {[string match $pattern $master]} { return 1 } }
  return -1
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}
proc input_of {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return $iterm } }
  return NULL
}
# Antenna diodes load no signal, so they count as no pin.
proc loads_through {net {parity 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::antenna_diode} continue
    set inverts [inversion $inst]
    if {$inverts < 0} {
      lappend loads [list $iterm $parity]
      continue
    }
    set next [[output_of $inst] getNet]
    if {$next ne "NULL"} { lappend loads {*}[loads_through $next [expr {$parity ^ $inverts}]] }
  }
  return $loads
}
proc ports_through {net {parity 0}} {
  set ports [lmap bterm [$net getBTerms] { list [$bterm getName] $parity }]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inverts [inversion [$iterm getInst]]
    if {$inverts < 0} continue
    set next [[output_of [$iterm getInst]] getNet]
    if {$next ne "NULL"} { lappend ports {*}[ports_through $next [expr {$parity ^ $inverts}]] }
  }
  return $ports
}
proc driver_through {net} {
  set parity 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set inverts [inversion $inst]
    if {$inverts < 0} { return [list $inst $parity] }
    set parity [expr {$parity ^ $inverts}]
    set net [[input_of $inst] getNet]
  }
  return [list NULL $parity]
}

# Clock of a pin: its group mux and the port above it
# The trace passes clock gates, buffers and inverters, and takes the mux's
# clk input to reach the port.
proc clock_source {iterm} {
  global mux_group_of scan_clock_gate
  set group -1
  set net [$iterm getNet]
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [list $group [[lindex $bterms 0] getName]] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[dict exists $mux_group_of $inst]} {
      set group [dict get $mux_group_of $inst]
      set net [[$inst findITerm A0] getNet]
      continue
    }
    if {[[$inst getMaster] getName] eq $scan_clock_gate} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] { if {[$pin isInputSignal]} { lappend inputs $pin } }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return [list $group ""]
}

# Groups of all scan flops
set group_of {}
set group_counts [lrepeat $scan_groups 0]
set lost 0
foreach flop $scan_flops {
  lassign [clock_source [$flop findITerm CLK]] group port
  dict set group_of $flop $group
  if {$group < 0} {
    if {[incr lost] <= 5} { fail "[$flop getName] is clocked by no group" }
    continue
  }
  lset group_counts $group [expr {[lindex $group_counts $group] + 1}]
}
if {$lost > 5} { fail "[expr {$lost - 5}] more scan flops are clocked by no group" }
set total [llength $scan_flops]
set mean [expr {double($total) / $scan_groups}]
set spread [expr {[tcl::mathfunc::max {*}$group_counts] - [tcl::mathfunc::min {*}$group_counts]}]
if {$total == 0} {
  fail "no scan flops"
} elseif {$spread > $scan_group_tolerance * $mean} {
  fail [format "groups hold %s scan flops, %d apart, over %.0f%% of %.1f" $group_counts $spread [expr {100 * $scan_group_tolerance}] $mean]
} else {
  pass "groups hold [join $group_counts { }] of $total scan flops"
}

# Shift enable: the select of the group muxes
set shift_source [driver_through [[[dict get $muxes 0] findITerm S] getNet]]

# Chains from scan_in through SI and Q to scan_out
set chain_of {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set want_group [expr {$chain / $scan_chains_per_group}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    lappend lengths 0
    continue
  }
  set loads [loads_through [$port getNet]]
  set flops {}
  set ended ""
  lassign [lindex $loads 0] load parity
  if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "SCD" || $parity} {
    fail "scan_in\[$chain\] feeds [llength $loads] pins, not one scan input in true polarity"
  } else {
    set flop [$load getInst]
    while 1 {
      if {[dict exists $chain_of $flop]} {
        fail "chain $chain reaches [$flop getName] of chain [dict get $chain_of $flop] again"
        break
      }
      dict set chain_of $flop $chain
      lappend flops $flop
      set q_net [[$flop findITerm Q] getNet]
      if {$q_net eq "NULL"} {
        fail "chain $chain stops at [$flop getName], whose Q is open"
        break
      }
      set next {}
      set gates {}
      foreach entry [loads_through $q_net] {
        lassign $entry load parity
        set inst [$load getInst]
        if {[[$inst getMaster] getName] in $scan_masters && [[$load getMTerm] getName] eq "SCD"} {
          if {$parity} { fail "chain $chain inverts between [$flop getName] and [$inst getName]" }
          lappend next $inst
        } elseif {[string match $gate_pattern [[$inst getMaster] getName]] && !$parity} {
          lappend gates $load
        }
      }
      if {[llength $next] > 1} {
        fail "chain $chain forks at [$flop getName] into [llength $next] scan inputs"
        break
      }
      if {[llength $next] == 1} {
        set flop [lindex $next 0]
        continue
      }
      foreach load $gates {
        set gate [$load getInst]
        set out [[output_of $gate] getNet]
        if {$out eq "NULL" || [list "scan_out\[$chain\]" 0] ni [ports_through $out]} continue
        set other [expr {[[$load getMTerm] getName] eq "A" ? "B" : "A"}]
        if {[driver_through [[$gate findITerm $other] getNet]] ne $shift_source} {
          fail "scan_out\[$chain\] is gated by [$gate getName] with no shift enable"
        }
        set ended [$gate getName]
      }
      if {$ended eq ""} { fail "chain $chain stops at [$flop getName] after [llength $flops] flops, short of scan_out\[$chain\]" }
      break
    }
  }
  lappend lengths [llength $flops]
  if {$ended eq ""} continue

  # Group of the chain
  set groups [lsort -unique [lmap flop $flops { dict get $group_of $flop }]]
  if {$groups ne $want_group} {
    fail "chain $chain holds flops of groups [join $groups {, }], not only group $want_group"
  }

  # Last flop
  set last [lindex $flops end]
  set name [plain [$last getName]]
  set first_stage [string match $scan_sync_first_stage $name]
  set source [lindex [driver_through [[$last findITerm D] getNet]] 0]
  if {$source ne "NULL" && [$source findITerm CLK] ne "NULL"} {
    if {[lindex [clock_source [$source findITerm CLK]] 1] ne [lindex [clock_source [$last findITerm CLK]] 1]} {
      set first_stage 1
    }
  }
  if {$first_stage} { fail "chain $chain ends on $name, the first stage of a synchronizer" }
}

# Lengths
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest == 0 || $longest - $shortest > 1 || $longest - $shortest > $scan_length_tolerance * $longest} {
  fail "chain lengths [join $lengths { }]"
} else {
  pass "$chain_count chains of $shortest to $longest flops"
}

# Every scan flop on exactly one chain
set off_chain 0
foreach flop $scan_flops {
  if {![dict exists $chain_of $flop]} {
    if {[incr off_chain] <= 5} { fail "[$flop getName] is on no chain" }
  }
}
if {$off_chain > 5} { fail "[expr {$off_chain - 5}] more scan flops are on no chain" }
if {$off_chain == 0} { pass "every one of the $total scan flops is on a chain" }

if {$failures > 0} {
  puts "check_scan: $failures failures in $design"
  exit 1
}
puts "check_scan: $design passes"
