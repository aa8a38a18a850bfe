# clock leaves split along the band (flow/eco.tcl, a level's ::eco_clock_split)
# the tree builder's leaf clusters on the splitter's band reach up to 148 um along it (the band is 40 um tall), and on
# the route stage's extraction 182 register and clock-gate clock pins in 45 leaf nets read over 55 ps of slew at TT,
# up to 115.2 ps at u_west_buffer.g_head_slice[3].head_select_entry_n[4]_reg/CLK on a BUFx12 leaf 145.5 um wide,
# where sign-off allows 60 ps (run route-rdx_splitter-rounds). the wire, not the driver, sets that slew, so the
# driver is kept and the sinks of each such leaf go to new buffers, one for each stretch of at most span um along the
# band, each placed at its sinks' centre and driven from the leaf's own net; a leaf of one sink gets a buffer halfway
# to it. the ECO's legalization places them.
# every sink of a split leaf then sits one buffer later, and the round's hold and setup repairs follow.
namespace eval clock_split {
  # the leaf nets that have a register or clock-gate clock pin over limit ps of slew at any corner loaded, with
  # their worst slew
  proc slow_leaves {limit} {
    set leaves {}
    foreach pin [get_pins -hierarchical */CLK] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $limit} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set db_net [sta::sta_to_db_net $net]
      set name [$db_net getName]
      if {![dict exists $leaves $name] || [dict get $leaves $name] < $slew} {
        dict set leaves $name $slew
      }
    }
    return $leaves
  }

  proc free_name {prefix number} {
    set block [ord::get_db_block]
    while {[$block findInst ${prefix}_$number] ne "NULL" || [$block findNet clknet_split_$number] ne "NULL"} {
      incr number
    }
    return $number
  }

  # sinks of a net in stretches of at most span (dbu) along x: a list of lists of iterms
  proc stretches {sinks span} {
    set placed {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend placed [list $x $iterm]
    }
    set placed [lsort -integer -index 0 $placed]
    set groups {}
    set group {}
    set start ""
    foreach entry $placed {
      lassign $entry x iterm
      if {$start ne "" && $x - $start > $span} {
        lappend groups $group
        set group {}
        set start ""
      }
      if {$start eq ""} {
        set start $x
      }
      lappend group $iterm
    }
    if {[llength $group]} {
      lappend groups $group
    }
    # a leaf that fits one stretch is still split, at its middle sink, since its slew is over the limit
    if {[llength $groups] == 1 && [llength $sinks] > 1} {
      set half [expr {[llength $placed] / 2}]
      set groups [list [lmap entry [lrange $placed 0 [expr {$half - 1}]] {lindex $entry 1}] \
        [lmap entry [lrange $placed $half end] {lindex $entry 1}]]
    }
    return $groups
  }

  # splits each leaf with a clock pin over limit ps; span in um. returns the number of buffers added.
  proc split {limit span} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set added 0
    set number 0
    set leaves [slow_leaves $limit]
    dict for {name slew} $leaves {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "clock split: no net $name in the database"
      }
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
          lappend sinks $iterm
        }
      }
      set groups [stretches $sinks [expr {round($span * $dbu)}]]
      # a leaf of one sink, such as a repeater's far register, gets a buffer halfway from its driver instead
      set halfway [expr {[llength $sinks] == 1}]
      if {$halfway} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          error "clock split: $name has one sink and no driving cell"
        }
        set groups [list $sinks]
      }
      foreach group $groups {
        set x 0
        set y 0
        foreach iterm $group {
          set box [[$iterm getInst] getBBox]
          incr x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        if {$halfway} {
          set box [[$driver getInst] getBBox]
          set x [expr {($x + ([$box xMin] + [$box xMax]) / 2) / 2}]
          set y [expr {($y + ([$box yMin] + [$box yMax]) / 2) / 2}]
        }
        set number [free_name clkbuf_split $number]
        set buffer [odb::dbInst_create $block $master clkbuf_split_$number]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set split_net [odb::dbNet_create $block clknet_split_$number]
        $split_net setSigType CLOCK
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $split_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $split_net
        incr number
        incr added
      }
      puts [format "clock split: %s at %.1f ps, %d sinks in %d stretches" $name $slew [llength $sinks] \
        [llength $groups]]
    }
    puts "clock split: [dict size $leaves] leaves over $limit ps, $added buffers"
    return $added
  }
}
