source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/query.tcl
source $flow_dir/top/settings.tcl

open_stage top 2_macros

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $engine_halo -halo_width_y $engine_halo

save_stage top 3_taps
