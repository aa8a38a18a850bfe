source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/3_2_scan.odb
read_timing

set mode $::env(CHECK_MODE)
set failures 0
proc fail {message} {
  puts "CHECK FAIL: $message"
  incr ::failures
}

# constraints: a name that matches nothing shows as an STA warning in this log
read_sdc $::env(SDC_[string toupper $mode])
source $::env(RC_FILE)
estimate_parasitics -placement

# check_setup returns 1 when it finds nothing
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks]} {
  fail "check_setup"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# macros: fixed, inside the die, apart, on the manufacturing grid, and their pins on the tracks
set grid_step [expr {[[[ord::get_db] getTech] getManufacturingGrid]}]
set macros {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macros $instance
  }
}
foreach instance $macros {
  set name [$instance getName]
  set box [$instance getBBox]
  if {[$instance getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$instance getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  if {[$box xMin] % $grid_step != 0 || [$box yMin] % $grid_step != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach term [$instance getITerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    set mpin [lindex [[$term getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    if {[$layer getDirection] ne "HORIZONTAL"} continue
    set layer_name [$layer getName]
    if {![info exists tracks($layer_name)]} {
      foreach y [[$block findTrackGrid $layer] getGridY] {
        set tracks($layer_name,$y) 1
      }
      set tracks($layer_name) 1
    }
    set box [$term getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![info exists tracks($layer_name,$centre)]} {
      fail "macro $name pin [[$term getMTerm] getName] is off the $layer_name tracks"
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "CHECK macros: [llength $macros] checked"

# supplies: every supply pin on a supply net of its kind, and a grid on each
set supply_pins 0
foreach instance [$block getInsts] {
  foreach term [$instance getITerms] {
    set kind [$term getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [$term getNet]
    if {$net eq "NULL"} {
      fail "[$instance getName]/[[$term getMTerm] getName] is on no net"
    } elseif {[$net getSigType] ne $kind} {
      fail "[$instance getName]/[[$term getMTerm] getName] is on [$net getName], not a $kind net"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    fail "$name has no grid"
  }
}
puts "CHECK supplies: $supply_pins supply pins checked"

puts "CHECK DONE $mode: $failures failures"
