# detailed route of the global route's database in chunks of iterations, each chunk's result saved, for a level
# whose detailed route takes longer than a working session (flow/levels/LEVEL.route.tcl sets ::route_chunk).
# the splitter's band needs 40 iterations and more, 4 h 20 min on 8 threads in run route-rdx_splitter-kept, and a
# route stopped before its end left nothing. here every chunk ends in a saved database, and a stage started again
# on the same inputs goes on from the last one saved. the router takes a routed database as its start (its first
# iterations leave routed nets alone, later ones rip up and reroute around the markers); the guides stay in the
# database. the stage ends when a chunk leaves no violation, and fails when three chunks in a row bring the count no
# lower than before them. a level whose ECO rounds route every net again may end the stage with a few markers left
# (::route_stall_limit, flow/levels/LEVEL.route.tcl) at the first chunk that brings the count no lower than the chunk
# before it: its database then serves the extraction that the first round repairs on, and the round's own route
# replaces every wire.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/route_retry.tcl
source $::env(FLOW_DIR)/levels/$::env(LEVEL).route.tcl

set source $::env(OUT)/5_1_global_route.odb
set part $::env(OUT)/5_route.part.odb
set ledger $::env(OUT)/5_route.part.txt

# a saved chunk counts only for the same global route, script, level file and thread count
set key [lindex [exec md5sum $source $::env(FLOW_DIR)/route_chunks.tcl $::env(FLOW_DIR)/route_retry.tcl \
  $::env(FLOW_DIR)/levels/$::env(LEVEL).route.tcl | md5sum] 0]-$::env(THREADS)-$::route_chunk

set history {}
set resumed 0
if {[file exists $part] && [file exists $ledger]} {
  set handle [open $ledger]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {[lindex $lines 0] eq $key} {
    set history [lrange $lines 1 end]
    set resumed 1
  }
}
if {$resumed} {
  puts "route: going on from chunk [llength $history] saved in $part, violations after each: [join $history {, }]"
  load_stage $part
} else {
  file delete -force $part $ledger
  load_stage $source
}

# the router keeps its markers in the database, a category for each iteration, and a route started on a saved
# chunk counted those of the last iteration again with its own: 2,067 violations at its first iteration after 1,040
# at the end of the chunk, each marker twice. they are cleared before each chunk.
proc clear_markers {} {
  foreach category [[ord::get_db_block] getMarkerCategories] {
    odb::dbMarkerCategory_destroy $category
  }
}

# a chunk is worse than nothing only if it fails to route: the database and the ledger are replaced together
proc save_chunk {part ledger key history} {
  write_db $part.new
  set handle [open $ledger.new w]
  puts $handle $key
  foreach count $history {
    puts $handle $count
  }
  close $handle
  file rename -force $part.new $part
  file rename -force $ledger.new $ledger
}

# the stage is done when the last chunk left no violation, or, on a level with a stall limit, when it left no more
# than the limit and no fewer than the chunk before it
proc route_done {history} {
  if {![llength $history]} {
    return 0
  }
  set violations [lindex $history end]
  if {$violations == 0} {
    return 1
  }
  return [expr {[info exists ::route_stall_limit] && [llength $history] >= 2 && $violations <= $::route_stall_limit
    && $violations >= [lindex $history end-1]}]
}

while {![route_done $history]} {
  set chunk [expr {[llength $history] + 1}]
  set report [report_path]/route.chunk$chunk.drc.rpt
  clear_markers
  # a chunk on a saved database can stop at pins without access point (DRT-1231) like an ECO's route: 2 pins at the
  # first iteration of the third chunk (run route-rdx_splitter-chunks)
  detailed_route_with_retries route.chunk$chunk $::route_chunk -drc_report_iter_step 1
  set handle [open $report]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
  lappend history $violations
  puts "route: chunk $chunk of $::route_chunk iterations, $violations violations"
  save_chunk $part $ledger $key $history
  if {![route_done $history] && [llength $history] >= 4} {
    set before [tcl::mathfunc::min {*}[lrange $history 0 end-3]]
    set recent [tcl::mathfunc::min {*}[lrange $history end-2 end]]
    if {$recent >= $before} {
      error "route: not converging, [join $history {, }] violations after each chunk of $::route_chunk iterations"
    }
  }
}
set report [report_path]/route.chunk[llength $history].drc.rpt
if {[lindex $history end] > 0} {
  puts "route: [lindex $history end] violations left after [llength $history] chunks, no fewer than the chunk\
    before; the ECO rounds route every net again"
}
file copy -force $report [report_path]/route.drc.rpt
puts "route: [lindex $history end] violations after [llength $history] chunks"

source $::env(FLOW_DIR)/via_resistance.tcl
write_db $::env(OUT)/5_route.odb
file delete -force $part $ledger
