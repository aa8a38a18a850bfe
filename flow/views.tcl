source $::env(FLOW_DIR)/load.tcl
read_db $::env(VIEW_DATABASE)
read_timing

# the hand-off writes its views to a folder of its own
set view_dir $::env(OUT)/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}

# write_timing_model counts an input's driving cell into every arc, and an output's load into its arrival while the
# arc's table adds the top's load again, so the views are written with neither
set source [open $::env(SDC_FUNC)]
set view_sdc $view_dir/view.$::env(CORNER).sdc
if {[info exists ::env(VIEW_SDC)]} {
  set view_sdc $::env(VIEW_SDC)
}
set target [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line] && ![string match "set_load *" $line]} {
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
  routed_clock_wire_rc
  estimate_parasitics -placement
} else {
  read_sdc $view_sdc
  source $::env(RC_FILE)
  estimate_parasitics -placement
}

# the view's arcs hold the level's own tree, whose mean arrival at the registers is what the top balances against.
# the Liberty's max_clock_tree_path is the latest register, and a placed level's ideal clock has no tree, so the
# mean is written as the view's first line.
set view_lib $view_dir/$::env(LEVEL).$::env(CORNER).lib
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) $view_lib.body
set clock_mean [mean_clock_arrival clk]
set clock_kind [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}]
set target [open $view_lib w]
puts $target [format "/* register clock mean: %.1f ps, %s clock */" $clock_mean $clock_kind]
set body [open $view_lib.body]
fcopy $body $target
close $body
close $target
file delete $view_lib.body
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(LEVEL).lef
}
