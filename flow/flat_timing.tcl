# flat timing of the engine: the final netlist of every level from its sign-off run, the top linked over the
# partitions, and each level's extracted parasitics on its own instances
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set runs $::env(FLAT_RUNS)
set out $::env(FLAT_OUT)
# run in sta, whose thread count comes from its command line (tests/flat/run.py)
file mkdir $out

proc need {path} {
  if {![file readable $path]} {
    puts "FLAT ERROR missing $path"
    exit 1
  }
  return $path
}

# the kit's Liberty puts timing groups on some output pins, which the timer ignores
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}
foreach lib [concat $::env(LIBS) $::env(SRAM_LIBS)] {
  read_liberty [need $lib]
}

foreach level {rdx_group rdx_splitter fritzlar_rdx} {
  read_verilog [need $runs/$level/layout/final.v]
}
link_design fritzlar_rdx

read_spef [need $runs/fritzlar_rdx/parasitics/$corner.spef]
read_spef -path u_splitter [need $runs/rdx_splitter/parasitics/$corner.spef]
foreach group {0 1 2 3} {
  read_spef -path u_group$group [need $runs/rdx_group/parasitics/$corner.spef]
}

# the top's constraints hold the engine's ports. the SRAM derate is the group's own, and every tree is built.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc [need constraints/fritzlar_rdx.$mode.sdc]
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
set_propagated_clock [all_clocks]

# worst slack over the endpoints of each instance, and of the top's own registers and ports
proc endpoint_slack {kind prefix} {
  set worst ""
  set endpoint ""
  # the registers' data pins of the flat netlist, by the instance that holds them; the top's own with its outputs
  set pins {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {$prefix eq "top"} {
      if {![regexp {^u_(splitter|group[0-3])/} $name]} {
        lappend pins $pin
      }
    } elseif {[string match "$prefix/*" $name]} {
      lappend pins $pin
    }
  }
  if {$prefix eq "top"} {
    set pins [concat $pins [all_outputs]]
  }
  if {[llength $pins] == 0} {
    puts "FLAT ERROR no endpoints under $prefix"
    exit 1
  }
  foreach path [find_timing_paths -path_delay $kind -to $pins -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $worst $endpoint]
}

set summary [open $out/flat_${mode}_$corner.txt w]
foreach kind {max min} {
  set worst [sta::worst_slack -$kind]
  puts $summary "worst_${kind}_ps [format %.1f $worst]"
  puts "flat $mode $corner $kind: worst slack [format %.1f $worst] ps"
  foreach prefix {u_splitter u_group0 u_group1 u_group2 u_group3 top} {
    lassign [endpoint_slack $kind $prefix] slack endpoint
    if {$slack eq ""} {
      puts $summary "${kind}_$prefix none"
    } else {
      puts $summary "${kind}_$prefix [format %.1f $slack] $endpoint"
    }
  }
  report_checks -path_delay $kind -group_path_count 5 -digits 1 -fields {slew cap fanout} > $out/flat_${mode}_${corner}_$kind.txt
}
report_check_types -max_slew -max_capacitance -violators > $out/flat_${mode}_${corner}_electrical.txt
close $summary
puts "FLAT DONE $out/flat_${mode}_$corner.txt"
