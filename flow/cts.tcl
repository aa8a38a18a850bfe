source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
read_db $::env(OUT)/3_place.odb

# both corners in one session for repair only. a divided or generated clock would mix their latencies, and every
# report is written in a session of one corner.
suppress_message STA 1212
define_corners slow fast
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_constraints

# the platform's clock wire is 51 ohm/um, while the tree runs on M5 at 19
set_wire_rc -clock -layer M5

# sram clock pins
# the tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the registers that
# feed them. their clock pins are taken off the clock and hung on the register tree once it stands.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $iterm
  }
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}

# clock tree
# LVT buffers of one strength throughout keep the insertion short, and the leaf clusters small enough for the
# clock slew limit. no non-default rule on the trunk, since repair after the tree can stop on it (ODB-0445).
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -balance_levels -apply_ndr none -dont_use_dummy_load
repair_clock_nets

# leaf nets of the ungated tree
set leaf_nets {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set instance [$iterm getInst]
    set master [[$instance getMaster] getName]
    if {[string match "BUF*" $master]} {
      foreach output [$instance getITerms] {
        if {[$output getIoType] eq "OUTPUT"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[regexp {^(SDFH|DFF)} $master] && [lsearch $leaf_nets $net] < 0} {
      lappend leaf_nets $net
    }
  }
}
if {![llength $leaf_nets]} {
  error "no leaf of the clock tree drives a register"
}

# each SRAM gets a buffer of its own at its clock pin, fed from the parent of the nearest leaf. it stands level
# with the leaf buffers, so the SRAM is clocked with the registers around it. sharing a leaf put 160 ps of wire
# on the FIFO's regfile clocks.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set sram_instances {}
foreach iterm $sram_clock_pins {
  dict lappend sram_instances [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name pins} $sram_instances {
  set pin [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  set best_distance ""
  foreach net $leaf_nets {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set nearest $driver
    }
  }
  set parent [[$nearest findITerm A] getNet]

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  puts "$name: clock from [$parent getName] by clkbuf_sram_$index, nearest leaf\
    [format %.1f [expr {$best_distance / double($dbu)}]] um away"
  incr index
}
global_connect
detailed_placement

# port budgets now count from the tree's mean arrival, so the constraints are read again on its parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# setup at the slow corner, hold at both
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
estimate_parasitics -placement

# the scan enable is released for hold alone, so the shift paths from flop to flop get their buffers too. the
# platform bars the HB delay cells with every other *xp* cell. freed here, they cut the hold buffers at the SRAMs'
# 50 ps inputs from 8,000 plain buffers.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
set_dont_use {HB*xp67_ASAP7_75t_*}
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

write_db $::env(OUT)/4_cts.odb
