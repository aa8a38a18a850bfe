source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/port_clock.tcl
read_db $::env(OUT)/6_final.odb
read_timing
read_spef $::env(OUT)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
port_clock::report $::env(OUT)/reports/final_port_clock_$::env(REPORT_CORNER).txt $::env(REPORT_CORNER)

# partitions' registers through their clk pins, against the top's mean
set corner $::env(REPORT_CORNER)
set means [port_clock::means]
set mean [lindex [dict values $means] 0]
set handle [open $::env(OUT)/reports/final_port_clock_$corner.txt a]
foreach instance [[ord::get_db_block] getInsts] {
  set master [[$instance getMaster] getName]
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  set path [lsearch -inline -glob $::env(MACRO_LIBS) */$master.$corner.lib]
  if {$path eq ""} {
    error "no $corner view of $master among $::env(MACRO_LIBS)"
  }
  set view [open $path]
  set first [gets $view]
  close $view
  if {![regexp {^/\* register clock mean: ([0-9.]+) ps, propagated clock \*/$} $first -> inside]} {
    error "$path gives no register clock mean of a propagated clock in its first line"
  }
  set pin [lindex [dict values [port_clock::corners [get_pins [$instance getName]/clk]]] 0]
  puts $handle [format "%s: clk pin %.1f ps, registers %.1f ps after it, %.1f ps against the top's mean of %.1f ps" \
    [$instance getName] $pin $inside [expr {$pin + $inside}] $mean]
}
close $handle
puts -nonewline [exec cat $::env(OUT)/reports/final_port_clock_$corner.txt]
