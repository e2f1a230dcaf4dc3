# KIT
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set platform_lib_dir $platform_dir/lib/NLDM
set platform_site asap7sc7p5t

# THRESHOLD FLAVOURS
# The first flavour gives the flops, clock gates, ties, clock buffers, taps and fill.
set platform_vts {L SL}
set platform_vt_names {L LVT R RVT SL SLVT}
set platform_primary_vt [lindex $platform_vts 0]

# RVT is never placed. Its buffers are read only because the port budgets name
# BUFx4_ASAP7_75t_R as the driver of every input.
set platform_driver_vt R

# LEF
set platform_tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set platform_cell_lefs {}
foreach vt [concat $platform_vts $platform_driver_vt] {
  lappend platform_cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set platform_macros {fakeram_256x128 fakeregfile_64x64}
set platform_macro_lefs [lmap macro $platform_macros {string cat $platform_dir/lef/$macro.lef}]

# LIBERTY
# SS is 0.63 V and 100 C, TT 0.70 V and 25 C, FF 0.77 V and 0 C.
set platform_corners {SS TT FF}

# Each flavour and corner has five files. SIMPLE RVT FF has a later release beside it,
# which is left out so that every stage times with the same tables as sign-off.
set platform_lib_parts {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}

proc platform_liberty {corner {vts ""}} {
  global platform_lib_dir platform_lib_parts platform_vts platform_vt_names
  if {$vts eq ""} {
    set vts $platform_vts
  }
  set files {}
  foreach vt $vts {
    set flavour [dict get $platform_vt_names $vt]
    foreach {part release} $platform_lib_parts {
      set file $platform_lib_dir/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_$release
      if {![file exists $file]} {
        error "platform: no Liberty file $file"
      }
      lappend files $file
    }
  }
  return $files
}

# The macros ship a typical view alone, at 0.70 V and 25 C. Every corner reads it.
set platform_macro_libs [lmap macro $platform_macros {string cat $platform_lib_dir/$macro.lib}]

# CELLS
set platform_tie_high [list TIEHIx1_ASAP7_75t_$platform_primary_vt H]
set platform_tie_low [list TIELOx1_ASAP7_75t_$platform_primary_vt L]
set platform_buffer [list BUFx2_ASAP7_75t_$platform_primary_vt A Y]
set platform_tap_cell TAPCELL_ASAP7_75t_$platform_primary_vt
# The filler placer matches each gap's implant, so every flavour gets its own fill.
set platform_fill_cells {}
foreach vt $platform_vts {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend platform_fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Scan flops replace DFFHQN of the same drive. DFFHQx4 has no scan twin, so it is never used.
set platform_scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# DONT USE
# The kit bars the xp sizes for pin access. Scan flops and clock gates come only from
# our own scripts, and the flows have no use for latches, set and reset flops or
# negative-edge flops.
set platform_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
  *_ASAP7_75t_R
}

# ROUTING
set platform_min_layer M2
set platform_min_clock_layer M4

# Clock nets are estimated on M5 (19 ohm/um), because the kit's clock figure of
# 51 ohm/um is that of the thin layers and overstates insertion delay. M8 and M9 get
# the extraction rules' resistance, which the kit leaves out and drop analysis needs.
proc platform_set_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# OPENROAD SETUP
proc platform_read_lef {} {
  global platform_tech_lef platform_cell_lefs platform_macro_lefs
  read_lef $platform_tech_lef
  foreach lef [concat $platform_cell_lefs $platform_macro_lefs] {
    read_lef $lef
  }
}

# The cells are read ahead of the macros, because the first Liberty file sets the
# session's units and the macros' views are in ns and pF, not ps and fF.
proc platform_read_liberty {{corners SS}} {
  global platform_macro_libs platform_driver_vt
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    set drivers [lsearch -inline [platform_liberty $corner $platform_driver_vt] *_INVBUF_*]
    foreach lib [concat [platform_liberty $corner] $drivers $platform_macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc platform_set_dont_use {} {
  global platform_dont_use
  set_dont_use [get_lib_cells $platform_dont_use]
}
