# Synthesis of a gate-level ECO patch with gatesyn: gatesyn tools/synth_patch.tcl SOURCE TOP OUT_FILE
lassign $argv source top out_file
set platform $env(PLATFORM_DIR)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
source $platform/setRC.tcl

# Combinational cells only, as in the main synthesis
set_dont_use {
  sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dlygate* sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*
  sg13g2_ebufn_* sg13g2_einvn_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count 2

# Each engine's logic keeps its instance path, so the layout can place it
# beside its engine.
set_keep_hierarchy -all -across

read_rtl -top $top $source
link_design
read_sdc eco/patch.sdc
synthesize -effort medium
report_results
write_netlist -flat -paths $out_file
