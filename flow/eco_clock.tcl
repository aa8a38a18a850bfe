# clock skew on the routed tree, for the ECO rounds (flow/eco.tcl)
# the tree builder balances each clock domain (the clock port, or a clock gate's output) as one tree on the tree
# stage's wire estimates, and the routed tree keeps some registers well off the register mean.
# a domain whose registers lie mostly at one end of the splitter's band reaches its few registers at
# the other end through a long branch of repeaters, after the mean; at the splitter's global route the worst setup
# paths start at such registers. a register that launches a setup miss and that the tree reaches more than a limit
# after the register mean at the slowest corner gets a clock buffer of its own beside it, fed from the net on its
# own branch, or on the chain above its domain's tree, whose arrival brings it nearest the mean. its own inputs must
# keep the setup slack that the earlier clock takes from them.
# hold repair follows in the same round, and the new clock nets are routed with the round's other changes.
namespace eval eco_clock {
  # delay of a loaded clock buffer and of clock wire, in ps and ps per um at the slowest corner, read from the
  # splitter's repeater chains at global route (about 47 ps for 90 um with a BUFx12, 25 to 47 ps a buffer)
  variable buffer_delay 33.0
  variable wire_delay 0.21
  # a repeater every 100 um of new clock wire, as the splitter's tree stage has (CLOCK_MAX_WIRE)
  variable repeater_um 100.0
  # setup slack in ps under which an endpoint's launching register is read
  variable slack_max 0.0

  proc is_buffer {instance} {
    return [string match BUF* [[$instance getMaster] getName]]
  }

  proc center {instance} {
    set box [$instance getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # clock nets from a register's leaf up to the net of its domain's root, each with its driver's output arrival,
  # latest first. the chain above a clock gate's output ends there; the clock port's net ends the rest.
  proc ancestors {iterm corner} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set instance [$driver getInst]
      set output [get_pins [$instance getName]/[[$driver getMTerm] getName]]
      lappend chain [list $net $instance [dict get [port_clock::corners $output] $corner]]
      if {![is_buffer $instance]} {
        break
      }
      set net [[$instance findITerm A] getNet]
    }
    return $chain
  }

  # worst setup slack at a register's data and scan inputs
  proc input_slack {instance} {
    set worst ""
    foreach iterm [$instance getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set slack [get_property [get_pins [$instance getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    return $worst
  }

  # limit: ps after the register mean at which a launching register counts as late; margin: setup slack in ps that
  # its inputs keep; paths: failing endpoints read
  # port_limit: ps after the mean beyond which a port register gets a tap too, for sign-off's port skew
  # a limit of zero or more brings a late register to the mean. a negative limit is useful skew: every launching
  # register of a setup miss later than that many ps ahead of the mean is brought to it, where its inputs have the
  # setup slack to give.
  # the first number from index on whose buffer and net names are free: a second ECO round finds the first round's
  # clkbuf_launch_0_0 and clknet_early_0 taken, and odb::dbInst_create gives no instance for a name in use (the
  # top's second round stopped there)
  proc free_number {kind index suffix} {
    set block [ord::get_db_block]
    while {[$block findInst clkbuf_${kind}_${index}${suffix}] ne "NULL"
           || [$block findNet clknet_${kind}_${index}${suffix}] ne "NULL"} {
      incr index
    }
    return $index
  }

  proc repair {limit margin paths {port_limit ""}} {
    variable buffer_delay
    variable wire_delay
    variable repeater_um
    variable slack_max
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set means [port_clock::means]
    set mean [tcl::mathfunc::max {*}[dict values $means]]
    set corner [lindex [dict keys $means] [lsearch -exact [dict values $means] $mean]]
    set target [expr {$mean + min(0.0, $limit)}]

    # launching registers of failing setup paths, with their worst slack
    set launches {}
    foreach path [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 \
        -slack_max $slack_max] {
      set start [get_property $path startpoint]
      if {[$start is_top_level_port]} {
        continue
      }
      set name [[sta::sta_to_db_inst [$start instance]] getName]
      set slack [get_property $path slack]
      if {![dict exists $launches $name] || $slack < [lindex [dict get $launches $name] 0]} {
        dict set launches $name [list $slack $limit]
      }
    }
    # port registers, each under the port limit
    if {$port_limit ne ""} {
      foreach pin [port_clock::register_clock_pins] {
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {![dict exists $launches $name]} {
          dict set launches $name [list "" $port_limit]
        }
      }
    }

    set index 0
    set number 0
    set late 0
    set left {}
    dict for {name entry} $launches {
      lassign $entry slack bound
      set instance [$block findInst $name]
      set iterm [$instance findITerm CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set own [dict get [port_clock::corners [get_pins $name/CLK]] $corner]
      if {$own - $mean <= $bound} {
        continue
      }
      incr late
      set room [input_slack $instance]
      lassign [center $instance] x y
      # the latest tap that brings the register to the target or before; the earliest otherwise
      set tap ""
      set chain [ancestors $iterm $corner]
      foreach link [lrange $chain 1 end] {
        lassign $link net driver time
        lassign [center $driver] driver_x driver_y
        set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
        set repeaters [expr {int($distance / $repeater_um)}]
        set estimate [expr {$time + $buffer_delay * (2 + $repeaters) + $wire_delay * $distance}]
        set tap [list $net $driver_x $driver_y $repeaters $estimate]
        if {$estimate <= $target} {
          break
        }
      }
      if {$tap eq ""} {
        puts [format "launch clock: %s at %.1f ps has no branch above its leaf" $name $own]
        continue
      }
      lassign $tap net driver_x driver_y repeaters estimate
      # a tap well ahead of the target gets delay buffers beside the register
      set delays 0
      if {$estimate < $target - abs($limit)} {
        set delays [expr {int(($target - $estimate) / $buffer_delay)}]
        set estimate [expr {$estimate + $delays * $buffer_delay}]
      }
      set gain [expr {$own - $estimate}]
      # the estimate read up to 28 ps early against the placement's parasitics, so a tap must promise more than
      # that twice over
      if {$gain < 60.0} {
        puts [format "launch clock: %s at %.1f ps, no tap brings it nearer %.1f ps (%.1f ps at best)" $name \
          $own $target $estimate]
        continue
      }
      if {$room ne "" && $room - $gain < $margin} {
        puts [format "launch clock: %s at %.1f ps keeps its clock: its inputs have %.1f ps of setup slack" $name \
          $own $room]
        continue
      }
      # a buffer beside the tap's driver, so that the tapped net takes one more pin and no wire, repeaters evenly
      # along the way, then the delay buffers and the leaf buffer beside the register
      set places [list [list $driver_x $driver_y]]
      for {set step 1} {$step <= $repeaters} {incr step} {
        set share [expr {double($step) / ($repeaters + 1)}]
        lappend places [list [expr {round($driver_x + ($x - $driver_x) * $share)}] \
          [expr {round($driver_y + ($y - $driver_y) * $share)}]]
      }
      for {set step 0} {$step <= $delays} {incr step} {
        lappend places [list $x $y]
      }
      set input $net
      set part 0
      set number [free_number launch $number _0]
      foreach place $places {
        set buffer [odb::dbInst_create $block $master clkbuf_launch_${number}_$part]
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block clknet_launch_${number}_$part]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        set input $output
        incr part
      }
      lappend left [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $input
      set reason [expr {$slack eq "" ? "port register" : [format "slack %.1f ps" $slack]}]
      puts [format "launch clock: %s (%s) at %.1f ps, tapped at %s through %d buffers for about %.1f ps" \
        $name $reason $own [$net getName] $part $estimate]
      incr index
      incr number
    }
    puts "launch clock: $late late registers of [dict size $launches] launching setup misses or at the ports,\
      $index given a tap"
    # a clock net whose registers all took taps keeps its buffer, which drives nothing, and the router stops at its
    # output pin (DRT-0222 at the top's clkbuf_free_2, whose three merge-queue registers were all tapped, run
    # route-fritzlar_rdx-leaves): such a buffer goes, and so does each buffer above it left without loads
    set removed 0
    foreach name [lsort -unique $left] {
      set net [$block findNet $name]
      while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
          break
        }
        set instance [$driver getInst]
        set above [[$instance findITerm A] getNet]
        odb::dbInst_destroy $instance
        odb::dbNet_destroy $net
        incr removed
        if {$above eq "NULL"} {
          break
        }
        set net $above
      }
    }
    if {$removed} {
      puts "launch clock: $removed clock buffers left without loads removed"
    }
    return $index
  }

  # the clock gate at the root of a buffer's domain, or the empty string for the clock port's own tree
  proc domain_gate {instance} {
    while {[is_buffer $instance]} {
      set net [[$instance findITerm A] getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return ""
      }
      set instance [[$net getFirstOutput] getInst]
    }
    if {[string match ICG* [[$instance getMaster] getName]]} {
      return $instance
    }
    return ""
  }

  # registers below an instance's output, through the buffers of the tree
  proc registers_below {instance} {
    set found {}
    set pending [list [[$instance findITerm [expr {[is_buffer $instance] ? "Y" : "GCLK"}]] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set load [$iterm getInst]
        if {[is_buffer $load]} {
          lappend pending [[$load findITerm Y] getNet]
        } elseif {[regexp {^(SDFH|DFF)} [[$load getMaster] getName]]} {
          lappend found $load
        }
      }
    }
    return $found
  }

  # port registers whose leaf arrives, on average, more than limit ps after the register mean at the slowest corner:
  # the leaf's buffer, or the clock gate of a domain that holds only such port registers, takes its clock from a
  # net above it whose arrival brings the registers to the mean, through a buffer beside that net's driver and
  # repeaters every 100 um, with delay buffers beside the leaf where the tap comes out early
  proc advance_late {limit} {
    variable buffer_delay
    variable wire_delay
    variable repeater_um
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set means [port_clock::means]
    set mean [tcl::mathfunc::max {*}[dict values $means]]
    set corner [lindex [dict keys $means] [lsearch -exact [dict values $means] $mean]]
    set late [port_clock::late_leaves $limit]
    set ports {}
    foreach pin [port_clock::register_clock_pins] {
      dict set ports [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }

    # a gate whose registers are all port registers on late leaves moves once, at its clock pin
    set gates {}
    dict for {name offset} $late {
      set gate [domain_gate [[[$block findNet $name] getFirstOutput] getInst]]
      if {$gate ne ""} {
        dict lappend gates [$gate getName] $offset
      }
    }
    set moved_gates {}
    dict for {gate offsets} $gates {
      set all 1
      foreach register [registers_below [$block findInst $gate]] {
        set leaf [[$register findITerm CLK] getNet]
        if {![dict exists $ports [$register getName]] || ![dict exists $late [$leaf getName]]} {
          set all 0
          break
        }
      }
      if {$all} {
        dict set moved_gates $gate [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      }
    }
    set targets {}
    dict for {gate offset} $moved_gates {
      lappend targets [list [[$block findInst $gate] findITerm CLK] $offset]
    }
    dict for {name offset} $late {
      set driver [[[$block findNet $name] getFirstOutput] getInst]
      set gate [domain_gate $driver]
      if {$gate ne "" && [dict exists $moved_gates [$gate getName]]} {
        continue
      }
      lappend targets [list [$driver findITerm A] $offset]
    }

    set number 0
    set index 0
    foreach target $targets {
      lassign $target iterm offset
      set instance [$iterm getInst]
      set name [$instance getName]
      set own [dict get [port_clock::corners [get_pins $name/[[$iterm getMTerm] getName]]] $corner]
      set goal [expr {$own - $offset}]
      lassign [center $instance] x y
      # the latest tap that brings the registers to the mean or before; the earliest otherwise
      set tap ""
      foreach link [lrange [ancestors $iterm $corner] 1 end] {
        lassign $link net driver time
        lassign [center $driver] driver_x driver_y
        set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
        set repeaters [expr {int($distance / $repeater_um)}]
        set estimate [expr {$time + $buffer_delay * (1 + $repeaters) + $wire_delay * $distance}]
        set tap [list $net $driver_x $driver_y $repeaters $estimate]
        if {$estimate <= $goal} {
          break
        }
      }
      if {$tap eq ""} {
        puts [format "late port leaf: %s, %.1f ps late, has no net above it to take" $name $offset]
        continue
      }
      lassign $tap net driver_x driver_y repeaters estimate
      set delays 0
      if {$estimate < $goal - $buffer_delay / 2} {
        set delays [expr {int(($goal - $estimate) / $buffer_delay + 0.5)}]
        set estimate [expr {$estimate + $delays * $buffer_delay}]
      }
      if {$own - $estimate < $offset / 2} {
        puts [format "late port leaf: %s, %.1f ps late, no tap brings it nearer the mean" $name $offset]
        continue
      }
      set places [list [list $driver_x $driver_y]]
      for {set step 1} {$step <= $repeaters} {incr step} {
        set share [expr {double($step) / ($repeaters + 1)}]
        lappend places [list [expr {round($driver_x + ($x - $driver_x) * $share)}] \
          [expr {round($driver_y + ($y - $driver_y) * $share)}]]
      }
      for {set step 1} {$step <= $delays} {incr step} {
        lappend places [list $x $y]
      }
      set input $net
      set part 0
      set number [free_number late $number _0]
      foreach place $places {
        set buffer [odb::dbInst_create $block $master clkbuf_late_${number}_$part]
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block clknet_late_${number}_$part]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        set input $output
        incr part
      }
      $iterm disconnect
      $iterm connect $input
      puts [format "late port leaf: %s at %.1f ps, its port registers %.1f ps after the mean, from %s through %d\
        buffers for about %.1f ps" $name $own $offset [$net getName] $part $estimate]
      incr index
      incr number
    }
    puts "late port leaf: [dict size $late] late leaves, $index taps"
    return $index
  }

  # port registers whose leaf arrives, on average, more than limit ps ahead of the register mean at the slowest
  # corner get a buffer ahead of their registers on that leaf, a round at a time, as the tree stage does
  # (flow/cts.tcl). the top's reset synchronizer hangs on a chain of 14 buffers from the tree stage, 620.9 ps
  # against a mean of 615.8 ps there, and its routed chain reached it at 551.7 ps against 626.0 ps, over sign-off's
  # port skew (run route-fritzlar_rdx-leaves). leaves of launch taps keep their lead.
  # a level may also give a buffer to leaves more than any_limit ps ahead of the mean at any corner: on the top's
  # final database of run route-fritzlar_rdx-copies, the reset synchronizer's registers stood 29.7 ps ahead of the
  # mean at SS, 44.0 ps at TT and 50.6 ps at FF, over sign-off's 50 ps port skew there.
  proc early_at_any_corner {limit} {
    set means [port_clock::means]
    set offsets {}
    foreach pin [port_clock::register_clock_pins] {
      set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
      set arrivals [port_clock::corners $pin]
      dict for {corner mean} $means {
        dict lappend offsets $net,$corner [expr {[dict get $arrivals $corner] - $mean}]
      }
    }
    set early {}
    dict for {key values} $offsets {
      set net [lindex [split $key ,] 0]
      set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      if {$offset < -$limit && (![dict exists $early $net] || $offset < [dict get $early $net])} {
        dict set early $net $offset
      }
    }
    return $early
  }

  proc delay_early {limit {rounds 4} {any_limit ""}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set index 0
    set number 0
    for {set round 0} {$round < $rounds} {incr round} {
      set early [port_clock::early_leaves $limit]
      if {$any_limit ne ""} {
        dict for {net offset} [early_at_any_corner $any_limit] {
          if {![dict exists $early $net]} {
            dict set early $net $offset
          }
        }
      }
      set early [dict filter $early script {net offset} {
        expr {![string match clknet_launch_* $net]}
      }]
      if {![dict size $early]} {
        break
      }
      dict for {name offset} $early {
        set net [$block findNet $name]
        set loads {}
        set x 0
        set y 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
            lassign [center [$iterm getInst]] load_x load_y
            incr x $load_x
            incr y $load_y
          }
        }
        set number [free_number early $number ""]
        set buffer [odb::dbInst_create $block $master clkbuf_early_$number]
        $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block clknet_early_$number]
        $delayed setSigType CLOCK
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $delayed
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        puts [format "early port leaf: %s at %.1f ps from the mean, %d registers, a buffer ahead of them" $name \
          $offset [llength $loads]]
        incr index
        incr number
      }
    }
    puts "early port leaf: $index buffers in $round rounds"
    return $index
  }
}
