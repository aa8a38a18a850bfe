# the last markers of an ECO round's detailed route (flow/eco.tcl)
# the router works around a marker by rerouting the nets there, never by moving a cell. on the splitter's band two
# markers stayed through three chunks of 32 iterations each (run route-rdx_splitter-unpadded): an M2 short at the
# abutting edges of two HB4xp67 hold buffers, between the output pin of one and the input pin of the other, and an
# M3 spacing between a signal wire and a supply via stack. moving one of the two cells a site apart took the
# legalizer's moves of 11 cells and the wires of 20 nets with it, and their reroute read 171 markers after 9
# iterations. here a cell that has a pin of a marker's net at the marker is mirrored about its vertical axis in its
# own place, which keeps its footprint and every neighbour, and turns the pin away from the cell edge. the wires of
# every signal net of the marker and of the mirrored cell are destroyed, and the round routes again in the same
# session. tried in a new session on the splitter's saved chunk, the router stopped twice on pins without
# access point elsewhere in the band before its first iteration ended, and after 32 iterations 29 markers were left
# (run route-rdx_splitter-markers); in an ECO round's own session it has not run yet.
namespace eval route_markers {
  # the cell edge or pin shape is taken at the marker when its cell's outline comes within this distance (nm)
  variable reach 50

  # mirrored orientation about the vertical axis, row orientation kept
  variable mirror
  array set mirror {R0 MY MY R0 MX R180 R180 MX}

  # the markers of a router report: a list of {sources {xmin ymin xmax ymax} layer} in database units
  proc read_report {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $report]
    set text [read $handle]
    close $handle
    set count [regexp -all -line {^violation type} $text]
    set markers {}
    set pattern {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    foreach {- sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
      set box {}
      foreach value [list $x0 $y0 $x1 $y1] {
        lappend box [expr {round($value * $dbu)}]
      }
      lappend markers [list $sources $box $layer]
    }
    if {[llength $markers] != $count} {
      error "route markers: $count violations in $report, [llength $markers] of them read"
    }
    return $markers
  }

  proc near {instance box} {
    variable reach
    set outline [$instance getBBox]
    lassign $box x0 y0 x1 y1
    return [expr {[$outline xMax] + $reach >= $x0 && [$outline xMin] - $reach <= $x1 &&
      [$outline yMax] + $reach >= $y0 && [$outline yMin] - $reach <= $y1}]
  }

  proc signal_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      return ""
    }
    return $net
  }

  # mirrors a cell at each marker (the first by name among those with a pin of the marker's nets at it, that is a
  # placed standard cell not mirrored before, which a property in the database marks) and destroys the wires of the
  # nets to route again. returns {mirrored cells} {nets}.
  proc clear {report} {
    variable mirror
    set nets {}
    set mirrored {}
    foreach marker [read_report $report] {
      lassign $marker sources box layer
      set candidates {}
      foreach source $sources {
        if {![string match net:* $source]} {
          continue
        }
        set net [signal_net [string range $source 4 end]]
        if {$net eq ""} {
          continue
        }
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
          set instance [$iterm getInst]
          set master [$instance getMaster]
          if {[$master getType] eq "CORE" && [$instance getPlacementStatus] eq "PLACED"
              && [$master getSymmetryY] && [near $instance $box]} {
            dict set candidates [$instance getName] $instance
          }
        }
      }
      foreach name [lsort [dict keys $candidates]] {
        set instance [dict get $candidates $name]
        if {[odb::dbBoolProperty_find $instance route_markers_mirrored] ne "NULL"} {
          continue
        }
        set location [$instance getLocation]
        set orient [$instance getOrient]
        $instance setOrient $mirror($orient)
        $instance setLocation {*}$location
        lappend mirrored $name
        odb::dbBoolProperty_create $instance route_markers_mirrored 1
        puts "route markers: $name ([[$instance getMaster] getName]) mirrored $orient to [$instance getOrient]\
          at a marker on $layer of [join $sources {, }]"
        foreach iterm [$instance getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "route markers: [llength $mirrored] cells mirrored, wires of [dict size $nets] nets to route again"
    return [list $mirrored [dict keys $nets]]
  }

  # the router keeps its markers in the database, a category for each iteration, and counts those of a route before
  # with its own (flow/route_chunks.tcl, which keeps its own copy of this step since it is an input of the route
  # stage): they are destroyed before each chunk of an ECO round's full route
  proc clear_categories {} {
    foreach category [[ord::get_db_block] getMarkerCategories] {
      odb::dbMarkerCategory_destroy $category
    }
  }
}
