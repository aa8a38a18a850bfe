# supply via stacks restored where the static drop needs them
# the splitter's floorplan keeps its M2 to M5 stacks at every other rail of each strap pair in the band's middle
# (flow/splitter_regions.py), so that its detailed route converges; a rail there is fed every 10.8 um, and each stack
# carries twice the current. on the first routed band sign-off read 0.69% on VDD at clkbuf_leaf_20 (337.5, 20.25) and
# 0.83% on VSS at delaybuf_18_clk (226.9, 19.98) against 0.6%, with no more than 64 instances over 0.6% on either
# net, all in two spots (run route-rdx_splitter-stacks). once the cells are placed, this solves the grid of each net
# with the placement's power and puts back the missing stacks beside every instance whose drop is over a target,
# the nearest on each side along its rail, until no instance is over it or a round restores nothing.
namespace eval supply_stacks {
  # stacks of a net: {x y} of each M2 to M3 via, and one stack as the template for the others
  proc stacks {net} {
    set sites {}
    set template {}
    foreach swire [$net getSWires] {
      set boxes {}
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            continue
          }
          set pair "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
          if {$pair ni {M2-M3 M3-M4 M4-M5}} {
            continue
          }
          lassign [$box getViaXY] x y
          dict lappend boxes "$x $y" [list via $via [$box getWireShapeType]]
        } elseif {[$box getWireShapeType] eq "DRCFILL"} {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          dict lappend boxes "$x $y" [list fill [$box getTechLayer] [expr {[$box xMin] - $x}] \
            [expr {[$box yMin] - $y}] [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
        }
      }
      dict for {site parts} $boxes {
        if {[llength $parts] != 4} {
          continue
        }
        dict set sites $site $swire
        if {$template eq ""} {
          set template $parts
        }
      }
    }
    return [list $sites $template]
  }

  # strap centres (M5) and rail centres (M2 followpins) of a net
  proc grid_lines {net} {
    set straps {}
    set rails {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M5" && [$box getWireShapeType] eq "STRIPE"} {
          lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
        } elseif {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    return [list [lsort -integer -unique $straps] [lsort -integer -unique $rails]]
  }

  proc restore_site {swire template x y} {
    foreach part $template {
      if {[lindex $part 0] eq "via"} {
        odb::dbSBox_create $swire [lindex $part 1] $x $y [lindex $part 2]
      } else {
        lassign $part kind layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] DRCFILL
      }
    }
  }

  # target: drop in percent of the supply; volts: the supply
  proc restore {target volts {rounds 4}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach other [$block getNets] {
      if {[$other getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage $volts
      } elseif {[$other getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage 0
      }
    }
    set limit [expr {$target / 100.0 * $volts}]
    set total 0
    foreach name {VDD VSS} {
      set net [$block findNet $name]
      set nominal [expr {[$net getSigType] eq "POWER" ? $volts : 0.0}]
      lassign [grid_lines $net] straps rails
      for {set round 1} {$round <= $rounds} {incr round} {
        lassign [stacks $net] sites template
        if {$template eq ""} {
          error "supply stacks: no complete stack on $name to copy"
        }
        set file [file join $::env(OUT) reports supply_stacks.$name.csv]
        file mkdir [file dirname $file]
        analyze_power_grid -net $name -voltage_file $file -source_type FULL
        set handle [open $file]
        gets $handle
        set worst 0.0
        set hot {}
        while {[gets $handle line] >= 0} {
          set fields [split $line ,]
          set drop [expr {abs([lindex $fields 5] - $nominal)}]
          if {$drop > $worst} {
            set worst $drop
          }
          if {$drop > $limit} {
            lappend hot [expr {round([lindex $fields 3] * $dbu)}] [expr {round([lindex $fields 4] * $dbu)}]
          }
        }
        close $handle
        puts [format "supply stacks: %s round %d, worst drop %.2f mV (%.3f%%), %d pins over %.3f%%" $name $round \
          [expr {$worst * 1e3}] [expr {100.0 * $worst / $volts}] [expr {[llength $hot] / 2}] $target]
        if {![llength $hot]} {
          break
        }
        # each hot pin's rail of this net, and the nearest strap on each side with no stack on that rail
        set wanted {}
        foreach {x y} $hot {
          set rail ""
          foreach candidate $rails {
            if {$rail eq "" || abs($candidate - $y) < abs($rail - $y)} {
              set rail $candidate
            }
          }
          set west ""
          set east ""
          foreach strap $straps {
            if {$strap <= $x} {
              set west $strap
            } elseif {$east eq ""} {
              set east $strap
            }
          }
          foreach strap [list $west $east] {
            if {$strap ne "" && ![dict exists $sites "$strap $rail"]} {
              dict set wanted "$strap $rail" 1
            }
          }
        }
        if {![dict size $wanted]} {
          puts "supply stacks: $name has pins over $target% with every stack beside them in place"
          break
        }
        set swire [lindex [$net getSWires] 0]
        foreach site [dict keys $wanted] {
          restore_site $swire $template {*}$site
        }
        incr total [dict size $wanted]
        puts "supply stacks: $name round $round, [dict size $wanted] stacks restored"
      }
    }
    puts "supply stacks: $total stacks restored"
    return $total
  }
}
