# Flow settings by stage

# Design and kit
set top perdido_mdec
set platform_dir $::env(PLATFORM_DIR)
set build_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/$top.v"}]
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set site CoreSite
set row_height 3.78
set site_width 0.48
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]

# SRAM timing views
# The kit gives A_DOUT a max_capacitance of 6.4e-14 in a file whose unit is
# 1 pF, which no wire can meet. The flow reads a copy with the intended 64 fF.
# Each copy is written aside and renamed, so that a script that starts at
# the same time never reads half a file.
file mkdir $build_dir/lib
foreach master $macro_masters {
  set kit_file [open $platform_dir/lib/${master}_slow_1p08V_125C.lib r]
  set text [read $kit_file]
  close $kit_file
  set fixed [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : 0.064}} $text]
  if {$fixed eq $text} { error "settings: no A_DOUT limit to mend in the view of $master" }
  set copy_name $build_dir/lib/${master}_slow_1p08V_125C.lib
  set copy [open $copy_name.[pid] w]
  puts -nonewline $copy $fixed
  close $copy
  file rename -force $copy_name.[pid] $copy_name
  lappend slow_libs $copy_name
}

# Floorplan
# The outline is fixed by chip integration: a 4:1 core at 62% utilization of
# the area placed at RTL freeze, on whole sites and rows (doc/plan.rst).
set core_area {10.08 11.34 5203.20 1307.88}
set die_area {0 0 5213.28 1349.46}
set halo 20.0
set spine_width 150.0
set bank_channel 110.0
set back_to_back_gap 20.0
set partner_channel 60.0
set pin_pitch {south 2.0 north 2.0 west 8.0}

# Scan
set scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
set scan_clocks_excluded {clk test_tck}
set scan_groups 4
set scan_chains_per_group 4
set scan_group_tolerance 0.01
set scan_length_tolerance 0.02
set scan_group_mux {u_clock_phase.g_group[%d].u_mux.u_cell}
set scan_clock_gate sg13g2_slgcp_1
set scan_out_gate sg13g2_and2_1
set scan_unscanned {u_clock_phase.* u_test_sync.* u_reset_sync.* u_test_ctrl.*}
set scan_sync_first_stage {u_test_sync.meta* u_reset_sync.meta*}
set scan_through_cells {sg13g2_buf_* sg13g2_dlygate*}
set scan_inverting_cells {sg13g2_inv_*}

# Power grid
# TopMetal1 straps 5 um wide, a VDD and VSS pair every 37.8 um (10 rows),
# hold the TopMetal1 area of 10 um straps every 75.6 um, with the stretch of
# rail between two straps of a net half as long. The via stacks from the
# rails keep to 8 columns of cuts (3.3 um) in the middle of each strap.
set rail_width 0.44
set strap_width 5.0
set strap_pitch 37.8
set strap_offset 20.0
set strap_via_columns 8
set macro_strap_width 3.0
set macro_strap_pitch 15.0

# Column straps
# A column strap carries the current of one column, so it is narrower than
# a regular strap and leaves more of TopMetal1 to the routes over the SRAMs.
# pdngen left out column straps 3.0 um from another strap and kept them at
# 3.3 um, so they keep 3.5 um.
set column_strap_width 6.0
set column_strap_min 4.0
set column_overlap 1.0
set column_spacing 3.5

# North joins
# The VSS join on Metal5 stays at 30 um or less, the widest metal that the
# kit allows without slits, and a Metal4 strip under it shares the current.
# The north pins' wires reach them across the margin on Metal4 from up to
# 330 um beside the outermost pin (release 1.4 routed them from 2,541 to
# 3,004 um), so the strip keeps 345 um clear of those pins on each side.
set north_join_height 29.5
set north_pin_clearance 345.0
set north_via_columns 8
set north_via_pitch 18.9

# Tap sites
set tap_fractions {0.1 0.3 0.5 0.7 0.9}
set tap_size 20.0

# Placement
set signal_layers Metal2-Metal5
# With the spine and the pockets under the small SRAMs closed, the band takes
# every engine. At 0.72 its middle filled to the target while both ends stayed
# empty, and setup after routing lost 0.23 ns on the merge broadcast.
set place_density 0.65
set mode_sdc constraints/layout.sdc
set dont_use_cells {
  sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
  sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*
}

# Fast corner
# The fast SRAM views carry the same A_DOUT limit and get the same mend.
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  set kit_file [open $platform_dir/lib/${master}_fast_1p32V_m55C.lib r]
  set text [read $kit_file]
  close $kit_file
  set fixed [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : 0.064}} $text]
  if {$fixed eq $text} { error "settings: no A_DOUT limit to mend in the fast view of $master" }
  set copy_name $build_dir/lib/${master}_fast_1p32V_m55C.lib
  set copy [open $copy_name.[pid] w]
  puts -nonewline $copy $fixed
  close $copy
  file rename -force $copy_name.[pid] $copy_name
  lappend fast_libs $copy_name
}

# Tool hooks
# Steps that need commands of the layout tool beyond OpenROAD's.
set layout_hooks tools/layout_hooks.tcl

# Clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_max_skew 0.1
set sram_early 1.0
set reset_early 0.6
set hold_margin 0.05
# The routed broadcast wires of the engine band come out 0.4 to 0.6 ns
# slower than their placement estimate, so the tree stage repairs setup
# with that much in hand.
set setup_margin 0.4
set hold_buffer_share 2.0

# Routing
# Signals may use TopMetal1, which is the only way across an SRAM from
# north to south. TopMetal2 belongs to the chip.
set route_layers Metal2-TopMetal1
# Metal2 and Metal3 keep spare tracks for the pin access of the rows. The
# layers above carry no pin access, and the supply straps on Metal5 and
# TopMetal1 are obstructions that the router already sees.
set layer_adjustments {Metal2 0.45 Metal3 0.25 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set extraction_rules $platform_dir/IHP_rcx_patterns.rules

# Extraction
# Sign-off extracts once with the kit's rules and via resistance, and reads
# the result with its capacitance scaled by corner, resistance unchanged.
# The platform's RC script writes its own via values into the database, a
# tenth of the kit's, and extraction takes the vias from there. So the
# stages put these back before they extract.
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set capacitance_scale {slow 1.12 fast 0.88}

# Extracted wires for every scene, scaled as sign-off reads them at its
# corner. The scaled copies are removed once the timer has them.
proc read_extraction {spef} {
  set read 0
  foreach {corner scale} $::capacitance_scale {
    set scenes [lsearch -all -inline $::scenes *_$corner]
    if {$scenes eq {}} continue
    set copy_name [file rootname $spef]_$corner.spef
    set source [open $spef r]
    set copy [open $copy_name w]
    set header 1
    while {$header && [gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT ([0-9.]+) (\S+)$} $line -> unit_value unit]} {
        set line "*C_UNIT [expr {$unit_value * $scale}] $unit"
        set header 0
      }
      puts $copy $line
    }
    fcopy $source $copy
    close $source
    close $copy
    if {$header} {
      file delete $copy_name
      error "settings: no C_UNIT line in $spef"
    }
    foreach scene $scenes { read_spef -corner $scene $copy_name }
    file delete $copy_name
    incr read [llength $scenes]
  }
  if {$read == 0} { error "settings: no scene to read $spef for" }
}

# The repair on extracted wires extracts by itself and times every scene
# on that one result, so it reads rules with the slow corner's
# capacitance. Its fast scenes then see 27% more wire load than sign-off
# takes, which moved the hold slack of release 1.1's 100 worst fast
# endpoints by 0.03 ns at most.
# A table line of the capacitance sections holds a distance, two
# capacitances and a resistance.
set slow_scale [dict get $capacitance_scale slow]
set rules_file [open $extraction_rules r]
set slow_rules {}
set section ""
set scaled 0
foreach line [split [read $rules_file] \n] {
  regexp {^Metal \d+ (\S+)} $line -> section
  set words [regexp -all -inline {\S+} $line]
  if {$section in {OVER UNDER OVERUNDER DIAGUNDER} && [llength $words] == 4 && [string is double -strict [lindex $words 0]]} {
    lassign $words distance coupling fringe resistance
    set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $slow_scale}] [expr {$fringe * $slow_scale}] $resistance]
    incr scaled
  }
  lappend slow_rules $line
}
close $rules_file
if {$scaled == 0} { error "settings: no capacitance table in $extraction_rules" }
set slow_extraction_rules $build_dir/lib/[file rootname [file tail $extraction_rules]]_slow.rules
set copy [open $slow_extraction_rules.[pid] w]
puts -nonewline $copy [join $slow_rules \n]
close $copy
file rename -force $slow_extraction_rules.[pid] $slow_extraction_rules
