source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/port_clock.tcl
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
source $::env(FLOW_DIR)/wire_rc.tcl

# sram clock pins
# the tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the registers that
# feed them. their clock pins are taken off the clock and hung on the tree once it stands.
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
# a level may hold the tree's long wires to a length of its own (CLOCK_MAX_WIRE, in um)
if {[info exists ::env(CLOCK_MAX_WIRE)] && $::env(CLOCK_MAX_WIRE) ne ""} {
  repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE)
} else {
  repair_clock_nets
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sram clocks
# each SRAM is clocked from the ungated net at the input of the clock gate that clocks most of the registers
# driving it, through a chain of buffers next to that gate, so that it sees the clock with those registers. the
# chain grows until the SRAM is within a buffer delay of their mean arrival. the ungated branch, which the tree
# builder balances with a long chain of delay buffers, clocked the SRAMs 50 ps after their drivers at SS and
# made them miss hold (run route-rdx_group).
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set sram_instances {}
foreach iterm $sram_clock_pins {
  dict lappend sram_instances [[$iterm getInst] getName] $iterm
}

proc is_register {instance} {
  return [regexp {^(SDFH|DFF)} [[$instance getMaster] getName]]
}

# registers in the fan-in of an instance's inputs, through combinational cells
proc driving_registers {instance} {
  set found {}
  set visited [dict create [$instance getName] 1]
  set pending {}
  foreach iterm [$instance getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend pending [list [$iterm getNet] 0]
    }
  }
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[dict exists $visited [$source getName]]} {
      continue
    }
    dict set visited [$source getName] 1
    if {[is_register $source]} {
      lappend found $source
    } elseif {$depth < 8 && ![[$source getMaster] isBlock]} {
      foreach iterm [$source getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend pending [list [$iterm getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# the clock gate above a register, through the buffers of the tree
proc clock_gate_of {register} {
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set instance [$driver getInst]
    set master [[$instance getMaster] getName]
    if {[string match "ICG*" $master]} {
      return $instance
    }
    if {![string match "BUF*" $master]} {
      return ""
    }
    set net [[$instance findITerm A] getNet]
  }
  return ""
}

proc slow_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [port_clock::latency $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

set index 0
dict for {name pins} $sram_instances {
  set sram [$block findInst $name]
  set gates {}
  foreach register [driving_registers $sram] {
    set gate [clock_gate_of $register]
    if {$gate ne ""} {
      dict lappend gates [$gate getName] $register
    }
  }
  if {![dict size $gates]} {
    error "$name: no clock gate above the registers that drive it"
  }
  set gate_name ""
  dict for {candidate registers} $gates {
    if {$gate_name eq "" || [llength $registers] > [llength [dict get $gates $gate_name]]} {
      set gate_name $candidate
    }
  }
  set gate [$block findInst $gate_name]
  set tap [[$gate findITerm CLK] getNet]
  set drivers {}
  foreach register [dict get $gates $gate_name] {
    lappend drivers [get_pins [$register getName]/CLK]
  }
  set target [slow_latency $drivers]

  lassign [$gate getLocation] gate_x gate_y
  set pin [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set last [odb::dbInst_create $block $buffer_master clkbuf_sram_${index}_0]
  $last setLocation $pin_x $pin_y
  $last setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_${index}_0]
  $net setSigType CLOCK
  [$last findITerm A] connect $tap
  [$last findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set first $last
  set sram_pin [get_pins $name/[[[lindex $pins 0] getMTerm] getName]]
  set stage 0
  while 1 {
    estimate_parasitics -placement
    set arrival [port_clock::latency $sram_pin]
    if {$arrival > $target - 15.0 || $stage >= 6} {
      break
    }
    incr stage
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_${index}_$stage]
    $buffer setLocation $gate_x $gate_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_${index}_$stage]
    $net setSigType CLOCK
    [$first findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    [$first findITerm A] connect $net
    set first $buffer
  }
  puts "$name: clock from [$tap getName] at $gate_name by [expr {$stage + 1}] buffers, [format %.1f $arrival] ps at\
    SS against [format %.1f $target] ps at its [llength $drivers] gated drivers"
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# port budgets now count from the tree's mean arrival, so the constraints are read again on its parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# a level with clock wire values of its own balances its port leaves, and repairs, on them (flow/wire_rc.tcl). the
# splitter's port leaves balanced on the group's values read 90.7 ps of port skew on the band's own values
if {[info exists ::routed_clock_wire_rc]} {
  routed_clock_wire_rc
  estimate_parasitics -placement
}

# port registers
# a level may bring leaves whose port registers arrive more than PORT_LATE_LIMIT ps after the mean forward, at the
# leaf's buffer or at a clock gate that clocks only such registers (flow/eco_clock.tcl). the tree builder clocked
# the splitter's link 1 registers 69.7 ps after the mean at SS behind their gate's long input branch, and three leaves
# of the west port registers 61 to 90 ps after it (run route-rdx_splitter-leads)
if {[info exists ::env(PORT_LATE_LIMIT)] && $::env(PORT_LATE_LIMIT) ne ""} {
  source $::env(FLOW_DIR)/eco_clock.tcl
  eco_clock::advance_late $::env(PORT_LATE_LIMIT)
  global_connect
  estimate_parasitics -placement
}

# the tree builder balances gated against free branches coarsely, and left the egress registers 85 ps ahead of
# the mean at SS (run signoff-rdx_group). leaf nets whose port registers arrive early get buffers in front of
# their registers, a buffer a round, until each is within 15 ps of the mean. a level may keep the leaves whose port
# registers only capture inputs further ahead (PORT_INPUT_LEAD, in ps): an earlier capture there costs the input's
# setup budget only, and takes hold buffers off the inputs.
set input_limit 15.0
if {[info exists ::env(PORT_INPUT_LEAD)] && $::env(PORT_INPUT_LEAD) ne ""} {
  set input_limit $::env(PORT_INPUT_LEAD)
}
set index 0
for {set round 0} {$round < 5} {incr round} {
  set early [port_clock::early_leaves 15.0 $input_limit]
  if {![dict size $early]} {
    break
  }
  foreach net_name [dict keys $early] {
    set net [$block findNet $net_name]
    set loads {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [is_register [$iterm getInst]]} {
        lappend loads $iterm
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_port_$index]
    $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block clknet_port_$index]
    $delayed setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $delayed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    incr index
  }
  puts "port registers: round $round, [dict size $early] clock nets delayed by a buffer"
  global_connect
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
port_clock::report [report_path]/cts_port_clock.txt

# the scan enable is held by case analysis for timing, so repair_design left its tree to the placement estimate.
# freed here, its tree and every other net are repaired for slew with margin, on the wire rc that matches
# extraction. sign-off found 46 pins of that tree over the slew limit at SS (run signoff-rdx_group).
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]

# setup at the slow corner, hold at both
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
estimate_parasitics -placement

# with the scan enable free, the shift paths from flop to flop get hold buffers too. the platform bars the HB delay
# cells with every other *xp* cell. freed here, they cut the hold buffers at the SRAMs' 50 ps inputs from 8,000
# plain buffers.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
set_dont_use {HB*xp67_ASAP7_75t_*}
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]

# a level may give the cells near its west edge a site of padding on each side (WEST_PADDING, in um from the core's
# west edge). the hold buffers legalized beside the splitter's west port registers packed the band's west 4 to 12 um
# to 90% and more of its area, among 40 to 60% further east, and the detailed router stalled there
if {[info exists ::env(WEST_PADDING)] && $::env(WEST_PADDING) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set west_limit [expr {[[$block getCoreArea] xMin] + $::env(WEST_PADDING) * $dbu}]
  set crowded {}
  foreach cell [get_cells *] {
    set instance [sta::sta_to_db_inst $cell]
    if {![[$instance getMaster] isBlock] && [lindex [$instance getLocation] 0] < $west_limit} {
      lappend crowded $cell
    }
  }
  set_placement_padding -instances $crowded -left 1 -right 1
  puts "west padding: [llength $crowded] cells within $::env(WEST_PADDING) um of the west edge"
}
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

write_db $::env(OUT)/4_cts.odb

# a level may take out the hold buffers that the repair left in excess (HOLD_TRIM). this session's hold reads the
# splitter's west inputs 17 ps or more short of the same database read fresh, and a fresh session of its own finds
# the excess as sign-off will see it (flow/hold_trim_session.tcl)
if {[info exists ::env(HOLD_TRIM)] && $::env(HOLD_TRIM) ne ""} {
  exec [info nameofexecutable] -no_init -no_splash -exit $::env(FLOW_DIR)/hold_trim_session.tcl >@ stdout 2>@ stderr
}
