set_thread_count $::env(THREADS)

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc read_timing {} {
  # the kit's Liberty puts timing groups on some output pins, which the timer ignores
  suppress_message STA 1212
  foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_constraints {{mode func}} {
  read_sdc $::env(SDC_[string toupper $mode])

  # the scan enable stays held by the SDC, as in sign-off: timed at 1 GHz its tree of up to 12,000 loads would only
  # mislead setup repair, and shift runs at 100 MHz. a fanout limit gives it, and the reset, a buffer tree rather
  # than a chain of slew buffers.
  set_max_fanout $::env(MAX_FANOUT) [current_design]

  source $::env(RC_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
  # a level may keep weak repeaters out of every repair (WEAK_REPEATERS, cell names)
  if {[info exists ::env(WEAK_REPEATERS)] && $::env(WEAK_REPEATERS) ne ""} {
    set_dont_use $::env(WEAK_REPEATERS)
  }
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
}

proc load_stage {database} {
  read_db $database
  read_timing
  read_constraints
}
