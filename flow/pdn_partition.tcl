add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# sram masters
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend sram_masters $master
    }
  }
}

# rails on M1 and M2, M5 straps across them and M6 straps as the partition's pins, where the top's M7 straps land.
# a 5.4 um pitch puts a strap pair over every 20 rows. a partition with SRAMs draws up to 3 W/mm2 over its macros,
# so its M6 pins are wider. M5 straps at half the pitch, with their via stacks down to M2, cost the group 125 ps of
# setup at global route, and M6 pins at half the pitch overflowed it in the egress strip.
if {[llength $sram_masters]} {
  set pin_width 0.416
} else {
  set pin_width 0.288
}
# a level may space its M6 pin pairs wider (PDN_M6_PITCH, um). the splitter's band is bound by its horizontal
# tracks, and each M6 pair takes about 12 of the 84 M6 tracks of its 5.4 um: at 10.8 um the first global route of its
# tree-stage database overflowed by 122 against 325 (run route-rdx_splitter-pins)
set m6_pitch 5.4
if {[info exists ::env(PDN_M6_PITCH)] && $::env(PDN_M6_PITCH) ne ""} {
  set m6_pitch $::env(PDN_M6_PITCH)
}
# and may place its first M6 pair at an offset of its own from the core's bottom edge (PDN_M6_OFFSET, um), so
# that the pairs stand clear of both edges
set m6_offset 0.513
if {[info exists ::env(PDN_M6_OFFSET)] && $::env(PDN_M6_OFFSET) ne ""} {
  set m6_offset $::env(PDN_M6_OFFSET)
}
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $pin_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins run on M4 across the macro, joined by the M5 straps over it
if {[llength $sram_masters]} {
  # M5 straps that only graze a macro's edge find no room for a via there; the ones across it connect
  suppress_message PDN 110
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set wide {}
  set narrow {}
  foreach master $sram_masters {
    if {[$master getWidth] < 10.8 * $dbu} {
      lappend narrow [$master getName]
    } else {
      lappend wide [$master getName]
    }
  }
  if {[llength $wide]} {
    define_pdn_grid -name sram -voltage_domains Core -macro -cells $wide -halo {1 1 1 1}
    add_pdn_connect -grid sram -layers {M4 M5}
  }

  # channel ends
  # rows between two banks stop 2 um short of each bank, and the regular straps can leave such an end up to 4.4 um
  # of thin rail from its nearest via, where the clock buffers of the bank clock pins sit (0.70% of drop at (67.9,
  # 128.8), run signoff-rdx_group-second). an end farther than a quarter pitch from the regular straps gets a pair
  # of its own just inside it, which leaves it no worse than a rail between two straps.
  set block [ord::get_db_block]
  set core_x [[$block getCoreArea] xMin]
  set banks {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] in $wide} {
      lappend banks [$instance getBBox]
    }
  }
  set ends {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach bank $banks {
      if {[$box yMin] >= [$bank yMax] || [$box yMax] <= [$bank yMin]} {
        continue
      }
      set west_gap [expr {[$box xMin] - [$bank xMax]}]
      set east_gap [expr {[$bank xMin] - [$box xMax]}]
      if {$west_gap >= 0 && $west_gap < 3 * $dbu} {
        dict set ends [expr {([$box xMin] - $core_x) / double($dbu)}] west
      }
      if {$east_gap >= 0 && $east_gap < 3 * $dbu} {
        dict set ends [expr {([$box xMax] - $core_x) / double($dbu)}] east
      }
    }
  }
  set pair 0.312
  dict for {end side} $ends {
    set regular [expr {0.3 + 5.4 * floor(($end - 0.3) / 5.4)}]
    if {$side eq "west"} {
      set distance [expr {$regular + 5.4 - $end}]
      set offset [expr {$end + 0.1}]
    } else {
      set distance [expr {$end - $regular - $pair}]
      set offset [expr {$end - $pair - 0.25}]
    }
    if {$distance > 1.35} {
      add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 1
      puts "pdn: strap pair at the $side end of the bank rows at [format %.3f [expr {$end + $core_x / double($dbu)}]] um"
    }
  }

  # the core straps cross a macro narrower than two of their pitches with one or two pairs, and its 10 mA then
  # crowds into their vias. straps of its own at 1.08 um give every M4 rail of it six or more vias.
  if {[llength $narrow]} {
    define_pdn_grid -name narrow_sram -voltage_domains Core -macro -cells $narrow -halo {1 1 1 1}
    add_pdn_stripe -grid narrow_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
    add_pdn_connect -grid narrow_sram -layers {M4 M5}
    add_pdn_connect -grid narrow_sram -layers {M5 M6}
  }
}

pdngen
