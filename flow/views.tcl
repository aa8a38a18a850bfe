source $::env(FLOW_DIR)/load.tcl
read_db $::env(VIEW_DATABASE)
read_timing

# write_timing_model counts an input's driving cell into every arc, so the views are written without one
set source [open $::env(SDC_FUNC)]
set view_sdc $::env(OUT)/views/view.$::env(CORNER).sdc
set target [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $target $line
  }
}
close $source
close $target

# a routed level is timed on its extraction with its clock tree, a level with its tree on the tree stage's wire
# estimates with that tree, a placed one on estimates with an ideal clock
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $view_sdc
} elseif {[info exists ::env(VIEW_TREE)]} {
  set ::clock_tree_built 1
  read_sdc $view_sdc
  source $::env(FLOW_DIR)/wire_rc.tcl
  estimate_parasitics -placement
} else {
  read_sdc $view_sdc
  source $::env(RC_FILE)
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) $::env(OUT)/views/$::env(LEVEL).$::env(CORNER).lib
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/views/$::env(LEVEL).lef
}
