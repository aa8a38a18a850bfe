# hold buffers that a repair left in excess. hold repair adds whole delay cells: an input a few ps short of the margin
# after one HB4xp67 takes a second one of 40 ps or more. on the splitter's tree stage, 390 of the 518 west inputs had
# two, and their hold slack at FF read 47 ps (median) against the 10 ps margin, among the west port registers whose
# rows held most of the detailed router's violations (run route-rdx_splitter-trim).
#
# hold_trim::trim takes a hold buffer out where, at every corner and on the way to every register input that it
# reaches, the worst hold path's slack less the buffer's delay on that path keeps the margin and 5 ps; at most one
# on the way to any register input, since two taken from one path would each count the other's delay. a buffer that
# reaches a port, or an input whose worst path it is not on, stays. the caller repairs hold again on new estimates.
namespace eval hold_trim {
  # register and macro input pins in the fan-out of an instance's output, through combinational cells
  proc driven_pins {inst} {
    set found {}
    set visited {}
    set pending [list [[$inst findITerm Y] getNet]]
    set depth 0
    while {[llength $pending] && $depth < 8} {
      set next {}
      foreach net $pending {
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne "INPUT"} {
            continue
          }
          set load [$iterm getInst]
          if {[regexp {^(SDFH|DFF)} [[$load getMaster] getName]] || [[$load getMaster] isBlock]} {
            lappend found [string map {\\ ""} "[$load getName]/[[$iterm getMTerm] getName]"]
            continue
          }
          if {[dict exists $visited [$load getName]]} {
            continue
          }
          dict set visited [$load getName] 1
          foreach out [$load getITerms] {
            if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
      set pending $next
      incr depth
    }
    return $found
  }

  # a hold buffer out of its net: its loads go back to its input's net (remove_buffers refuses the delay cells,
  # RSZ-0097)
  proc remove {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {[llength [$out_net getBTerms]]} {
      return 0
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbNet_destroy $out_net
    return 1
  }

  proc trim {margin corners} {
    set block [ord::get_db_block]
    # each hold buffer's delay on the worst hold path of every register input it reaches, and that path's slack, at
    # each corner: one search a corner
    set seen {}
    set timed {}
    foreach corner $corners {
      foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
          -slack_max [expr {$margin + 200.0}]] {
        set slack [get_property $end slack]
        set endpoint [string map {\\ ""} [get_full_name [get_property $end endpoint]]]
        dict set timed $corner $endpoint 1
        set previous ""
        set previous_name ""
        foreach point [get_property $end points] {
          set pin [get_property $point pin]
          set pin_name [get_full_name $pin]
          set arrival [get_property $point arrival]
          if {[regexp {^(hold[0-9]+)/Y$} $pin_name -> inst_name] && $previous_name eq "$inst_name/A"} {
            dict set seen $inst_name $corner $endpoint [expr {$slack - ($arrival - $previous)}]
          }
          set previous $arrival
          set previous_name $pin_name
        }
      }
    }
    # a buffer is taken out where, at every corner and on the way to every register input it reaches, the slack less
    # its delay keeps the margin and 5 ps; at most one on the way to any register input. an input that the search
    # did not return has more than 200 ps of slack over the margin at that corner, more than any buffer's delay.
    set candidates {}
    dict for {name by_corner} $seen {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string match "HB*" [[$inst getMaster] getName]]} {
        continue
      }
      set pins [lsort -unique [driven_pins $inst]]
      set worst ""
      foreach corner $corners {
        foreach pin $pins {
          if {[dict exists $by_corner $corner $pin]} {
            set left [dict get $by_corner $corner $pin]
          } elseif {![dict exists $timed $corner $pin]} {
            set left [expr {$margin + 100.0}]
          } else {
            set left -1e9
          }
          if {$worst eq "" || $left < $worst} {
            set worst $left
          }
        }
      }
      if {$worst ne "" && $worst >= $margin + 5.0} {
        lappend candidates [list $worst $name $pins]
      }
    }
    set taken {}
    set removed {}
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate worst name pins
      set free 1
      foreach pin $pins {
        if {[dict exists $taken $pin]} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      foreach pin $pins {
        dict set taken $pin 1
      }
      lappend removed $name
    }
    set count 0
    foreach name $removed {
      incr count [remove $name]
    }
    puts "hold buffers: [dict size $seen] on hold paths within [expr {$margin + 200}] ps, [llength $candidates] in\
      excess, $count taken out"
    return $count
  }
}
