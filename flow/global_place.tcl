source $::env(FLOW_DIR)/load.tcl
load_stage $::env(OUT)/2_floorplan.odb

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# buffers that timing-driven placement keeps need their supplies
global_connect

write_db $::env(OUT)/3_1_global_place.odb
