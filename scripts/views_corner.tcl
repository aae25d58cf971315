# Liberty of one corner for the hand-off views: VIEWS_CORNER is slow, typ or fast
set corner $::env(VIEWS_CORNER)
switch -- $corner {
  slow { set corner_libs $slow_libs }
  fast { set corner_libs $fast_libs }
  typ {
    # The typical SRAM views carry the same A_DOUT limit as the others and
    # get the same mend, written aside and renamed.
    set corner_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
    foreach master $macro_masters {
      set kit_file [open $platform_dir/lib/${master}_typ_1p20V_25C.lib r]
      set text [read $kit_file]
      close $kit_file
      set fixed [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : 0.064}} $text]
      if {$fixed eq $text} { error "views: no A_DOUT limit to mend in the typical view of $master" }
      set copy_name $build_dir/lib/${master}_typ_1p20V_25C.lib
      set copy [open $copy_name.[pid] w]
      puts -nonewline $copy $fixed
      close $copy
      file rename -force $copy_name.[pid] $copy_name
      lappend corner_libs $copy_name
    }
  }
  default { error "views: no corner $corner" }
}
