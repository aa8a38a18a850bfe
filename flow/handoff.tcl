source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/6_final.odb
read_timing
read_spef $::env(HANDOFF_SPEF)

# each mode's constraints as the timer resolves them on the final layout, port budgets against the tree's mean
set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $mode])
write_sdc -no_timestamp $::env(HANDOFF)/$::env(LEVEL).$mode.sdc

# the netlist without fill, taps and other cells that have no signal pin
if {$mode eq "func"} {
  set physical {}
  foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {[lsearch -exact $physical [$master getName]] >= 0} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $::env(HANDOFF)/$::env(LEVEL).v
}
