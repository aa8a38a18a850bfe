# clock arrival at the port registers against the mean of all registers, as sign-off's port skew counts it: each
# latency midway between early and late, the mean over every register that the tree reaches. the SDC must have
# sourced the sign-off helper, whose clock_arrival procedures these use.
namespace eval port_clock {
  variable registers {}
  variable input_only {}

  # clock pins of the registers on paths from the data inputs or to the outputs
  proc register_clock_pins {} {
    variable registers
    variable input_only
    if {[llength $registers]} {
      return $registers
    }
    set captures {}
    set inputs [all_inputs -no_clocks]
    foreach end [sta::find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend captures [sta::get_property $end endpoint]
    }
    set launches {}
    foreach end [sta::find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1] {
      lappend launches [sta::get_property $end startpoint]
    }
    set pins {}
    set launching {}
    foreach pin [concat $captures $launches] side [concat [lrepeat [llength $captures] in] \
        [lrepeat [llength $launches] out]] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set instance [$pin instance]
      if {![regexp {^(SDFH|DFF)} [[[sta::sta_to_db_inst $instance] getMaster] getName]]} {
        continue
      }
      set clock_pin [$instance find_pin CLK]
      if {[lsearch -exact $pins $clock_pin] < 0} {
        lappend pins $clock_pin
      }
      if {$side eq "out"} {
        dict set launching [get_full_name $clock_pin] 1
      }
    }
    if {![llength $pins]} {
      error "port_clock: no register on a port path"
    }
    set registers $pins
    set input_only {}
    foreach pin $pins {
      if {![dict exists $launching [get_full_name $pin]]} {
        dict set input_only [get_full_name $pin] 1
      }
    }
    return $pins
  }

  # whether a port register's clock pin only captures inputs (it launches to no output)
  proc captures_only {pin} {
    variable input_only
    register_clock_pins
    return [dict exists $input_only [get_full_name $pin]]
  }

  # {corner ps} at a pin, and the latency at the slowest corner
  proc corners {pin} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk]} {
      error "port_clock: no clock reaches [get_full_name $pin]"
    }
    return [dict map {corner seconds} [dict get $times clk] { expr {$seconds * 1e12} }]
  }

  proc latency {pin} {
    return [tcl::mathfunc::max {*}[dict values [corners $pin]]]
  }

  # {corner {mean ps}} over every register
  proc means {} {
    lassign [::clock_arrival::measure clk] name pins means
    if {![dict size $means]} {
      error "port_clock: the clock is not propagated"
    }
    return [dict map {corner seconds} $means { expr {$seconds * 1e12} }]
  }

  # leaf nets whose port registers arrive, on average, more than limit ps ahead of the mean at the slowest corner.
  # a leaf whose port registers only capture inputs may be held to a limit of its own (input_limit).
  proc early_leaves {limit {input_limit ""}} {
    set means [means]
    set slowest [tcl::mathfunc::max {*}[dict values $means]]
    set corner [lindex [dict keys $means] [lsearch -exact [dict values $means] $slowest]]
    set offsets {}
    set mixed {}
    foreach pin [register_clock_pins] {
      set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
      dict lappend offsets $net [expr {[dict get [corners $pin] $corner] - $slowest}]
      if {![captures_only $pin]} {
        dict set mixed $net 1
      }
    }
    set early {}
    dict for {net values} $offsets {
      set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set bound $limit
      if {$input_limit ne "" && ![dict exists $mixed $net]} {
        set bound $input_limit
      }
      if {$offset < -$bound} {
        dict set early $net $offset
      }
    }
    return $early
  }

  # leaf nets whose port registers arrive, on average, more than limit ps after the mean at the slowest corner
  proc late_leaves {limit} {
    set means [means]
    set slowest [tcl::mathfunc::max {*}[dict values $means]]
    set corner [lindex [dict keys $means] [lsearch -exact [dict values $means] $slowest]]
    set offsets {}
    foreach pin [register_clock_pins] {
      set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
      dict lappend offsets $net [expr {[dict get [corners $pin] $corner] - $slowest}]
    }
    set late {}
    dict for {net values} $offsets {
      set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      if {$offset > $limit} {
        dict set late $net $offset
      }
    }
    return $late
  }

  # mean, spread and skew of the port registers at each corner, under a name of the caller's in a session of one
  proc report {path {label ""}} {
    set means [means]
    set pins [register_clock_pins]
    set handle [open $path w]
    dict for {corner mean} $means {
      set low ""
      set high ""
      set worst 0.0
      set worst_pin ""
      foreach pin $pins {
        set time [dict get [corners $pin] $corner]
        if {$low eq "" || $time < $low} {
          set low $time
        }
        if {$high eq "" || $time > $high} {
          set high $time
        }
        if {abs($time - $mean) > $worst} {
          set worst [expr {abs($time - $mean)}]
          set worst_pin [get_full_name $pin]
        }
      }
      if {$label ne ""} {
        set corner $label
      }
      puts $handle [format "%s: %d port registers, mean of all registers %.1f ps, port registers %.1f to %.1f ps,\
        skew %.1f ps at %s" $corner [llength $pins] $mean $low $high $worst $worst_pin]
    }
    close $handle
    puts -nonewline [exec cat $path]
  }
}
