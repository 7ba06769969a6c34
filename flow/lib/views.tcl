package require json

proc design_files {json_file} {
  set channel [open $json_file]
  set design [json::json2dict [read $channel]]
  close $channel
  return [dict get $design files]
}

proc vt_suffix {vt} {
  return [dict get {RVT R LVT L SLVT SL} $vt]
}

# The platform's release of each library group.
proc kit_libs {corner vts} {
  global platform_dir
  set libs {}
  foreach vt $vts {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    }
  }
  return $libs
}

# The SRAM views are typical only, so every corner reads the same file.
proc macro_libs {} {
  global platform_dir macro_masters
  set libs {}
  foreach master $macro_masters {
    lappend libs $platform_dir/lib/NLDM/$master.lib
  }
  return $libs
}

proc read_lefs {} {
  global platform_dir cell_vts macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $cell_vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[vt_suffix $vt]_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

proc read_timing_views {} {
  global timing_corners cell_vts
  define_corners {*}[dict keys $timing_corners]
  dict for {corner kit_corner} $timing_corners {
    foreach lib [concat [kit_libs $kit_corner $cell_vts] [macro_libs]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_stage {db_file} {
  global platform_dir sdc_file
  read_timing_views
  read_db $db_file
  set ::sdc_mode flow
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
}
