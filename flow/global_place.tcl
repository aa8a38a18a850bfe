source $::env(FLOW_DIR)/load.tcl
load_stage $::env(OUT)/2_floorplan.odb

# a level may add its own placer options, such as routability-driven placement for a wire-bound band
set extra_args {}
if {[info exists ::env(GLOBAL_PLACE_ARGS)]} {
  set extra_args $::env(GLOBAL_PLACE_ARGS)
}
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 {*}$extra_args

# standard cells that the floorplan placed as firm anchors join legalization from here; macros and partitions stay
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# buffers that timing-driven placement keeps need their supplies
global_connect

write_db $::env(OUT)/3_1_global_place.odb
