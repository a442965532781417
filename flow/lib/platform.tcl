if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# TECHNOLOGY AND CELLS
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set setrc_tcl $platform_dir/setRC.tcl
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set place_site asap7sc7p5t

# LIBERTY BY CORNER
proc corner_libs {corner} {
  global platform_dir vt_tags macro_masters
  set libs {}
  foreach vt $vt_tags {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $family ${vt}VT $corner]
    }
  }
  foreach master $macro_masters {
    lappend libs $platform_dir/lib/NLDM/$master.lib
  }
  return $libs
}

proc flop_lib {corner} {
  global platform_dir vt_tags
  return $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_[lindex $vt_tags 0]VT_${corner}_nldm_220123.lib
}

# MACROS
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}
