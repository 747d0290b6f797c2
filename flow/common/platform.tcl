# ASAP7 VIEWS

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_64x64.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]

# Slow corner only: placement and its timing are judged at SS.
set vt_flavors {LVT SLVT RVT}
set slow_libs {}
foreach vt $vt_flavors {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# The register-file views without power groups are made at build time.
if {[info exists ::env(MACRO_LIBS)]} {
  set macro_libs $::env(MACRO_LIBS)
} else {
  set macro_libs [list $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib]
}

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

proc read_lefs {{extra_lefs {}}} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $extra_lefs] {
    read_lef $lef
  }
}

proc read_libs {{extra_libs {}}} {
  global slow_libs macro_libs
  foreach lib [concat $slow_libs $macro_libs $extra_libs] {
    read_liberty $lib
  }
}

proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The clock runs on M5 and above, whose resistance is far below the platform's blended clock value.
  set_wire_rc -clock -layer M5
}

proc make_asap7_tracks {} {
  global platform_dir
  source $platform_dir/openRoad/make_tracks.tcl
}
