source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/port_clock.tcl
read_db $::env(OUT)/3_place.odb

# both corners in one session for repair only, with each partition's view of that corner
suppress_message STA 1212
define_corners slow fast
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) [string map {.SS.lib .FF.lib} $::env(MACRO_LIBS)]] {
  read_liberty -corner fast $lib
}
read_constraints
source $::env(FLOW_DIR)/wire_rc.tcl

# partition insertion delay
# each partition's view gives the mean clock arrival at its registers in its first line (flow/views.tcl), which is
# what its own port budgets count from. a view from a placed partition has an ideal clock and gives 0.
proc insertion_delay {master} {
  set path [lsearch -inline -glob $::env(MACRO_LIBS) */$master.SS.lib]
  if {$path eq ""} {
    error "no slow view of $master among $::env(MACRO_LIBS)"
  }
  set handle [open $path]
  set first [gets $handle]
  close $handle
  if {![regexp {^/\* register clock mean: ([0-9.]+) ps, (propagated|ideal) clock \*/$} $first -> mean kind]} {
    error "$path gives no register clock mean in its first line"
  }
  if {$kind eq "ideal" && $mean != 0.0} {
    error "$path has an ideal clock and a mean of $mean ps"
  }
  puts "$master: registers [format %.1f $mean] ps after its clk pin at SS, $kind clock"
  return $mean
}

# partition clock pins
# the partitions' pins are taken off the clock while the tree of the top's own registers is built, and are then
# driven by chains of their own from the clock port, so that each partition's registers see the clock with the top's
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]
set partition_pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  }
}
if {![llength $partition_pins]} {
  error "no partition clock pin on [$port_net getName]"
}
foreach iterm $partition_pins {
  $iterm disconnect
}

proc is_register {instance} {
  return [regexp {^(SDFH|DFF)} [[$instance getMaster] getName]]
}

# free registers
# the registers that no clock gate drives are scattered from the reset synchronizer in the south-west corner to the
# east column. on the tree they spread about 300 ps at FF and took 6,600 hold buffers (run place-fritzlar_rdx-chain),
# so they leave the port net here and are hung on clock nets near them once the tree stands.
set free_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [is_register [$iterm getInst]]} {
    lappend free_pins $iterm
  }
}
foreach iterm $free_pins {
  $iterm disconnect
}

proc new_buffer {name x y input output {master ""}} {
  if {$master eq ""} {
    set master $::buffer_master
  }
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# trunk
# the registers' clock runs from the port up the west margin and east along the merge band, a BUFx24 every 100 um
# at most, and each clock gate takes it from the trunk beside it. the tree builder's trunk crossed the groups on long
# wires that its buffers could not place beside: its branches, balanced at SS, lay 60 ps apart at FF, and hold repair
# ran out of buffers. built of buffers alone, every branch scales alike between corners.
# with a BUFx12 every 40 um the trunk took 29 to 46 ps a stage, mostly the buffer's own delay, 625 ps to its east
# end, and the top's registers sat at 849 ps at SS: the merge chain into the east registers then missed setup by
# 42.8 ps after the ECO rounds, since the 5% derates act on the unshared 480 ps of launch and capture clock after
# the eleventh trunk buffer (run route-fritzlar_rdx-kept). a BUFx24 every 86 um (18 stages to 8) reaches the east
# end at 416 ps, and the registers' mean falls to 634 ps, near the partitions' need (run route-fritzlar_rdx-spans).
set clock_buffer BUFx12_ASAP7_75t_L
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set gates {}
foreach iterm [$port_net getITerms] {
  set instance [$iterm getInst]
  if {![string match "ICG*" [[$instance getMaster] getName]]} {
    error "[$instance getName] is neither a clock gate, a register nor a partition on the clock port"
  }
  lappend gates $iterm
}
if {![llength $gates]} {
  error "no clock gate on [$port_net getName]"
}
set band_y 0
set east_x 0
foreach iterm $gates {
  set box [[$iterm getInst] getBBox]
  incr band_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set east_x [expr {max($east_x, [$box xMax])}]
}
set band_y [expr {$band_y / [llength $gates]}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMax]
set trunk_step [expr {100 * $dbu}]
set trunk {}
set input $port_net
foreach {from to} [list [list $port_x $port_y] [list $port_x $band_y] [list $port_x $band_y] [list $east_x $band_y]] {
  lassign $from x0 y0
  lassign $to x1 y1
  set count [expr {int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $trunk_step))}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $index / $count}]
    set output [new_clock_net clknet_trunk_[llength $trunk]]
    new_buffer clkbuf_trunk_[llength $trunk] $x $y $input $output $::trunk_master
    lappend trunk [list $output $x $y]
    set input $output
  }
}
foreach iterm $gates {
  lassign [[$iterm getInst] getLocation] x y
  set nearest ""
  foreach stage $trunk {
    lassign $stage net stage_x stage_y
    set distance [expr {abs($stage_x - $x) + abs($stage_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  $iterm disconnect
  $iterm connect $nearest
}
puts "trunk: [llength $trunk] buffers to [llength $gates] clock gates"

# trees behind the gates
set gated_nets {}
foreach iterm $gates {
  lappend gated_nets [[[$iterm getInst] findITerm GCLK] getNet]
}
set gated_names [join [lmap net $gated_nets {$net getName}]]
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -clk_nets $gated_names \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -balance_levels -apply_ndr none -dont_use_dummy_load
repair_clock_nets

# registers more than 40 um from their leaf's buffer move to a nearer leaf behind the same gate (flow/clock_leaves.tcl)
source $::env(FLOW_DIR)/clock_leaves.tcl
clock_leaves::move_far 40 20
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# branches
# the gates nearer the port take the trunk earlier. every gate gets buffers in front of its clock pin until its
# registers are within 10 ps of the latest branch.
proc gate_of {iterm} {
  set net [$iterm getNet]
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

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [dict get [port_clock::corners $pin] slow]}]
  }
  return [expr {$total / [llength $pins]}]
}

# a buffer in front of an input pin, beside its instance
set ::delay_index 0
proc delay_pin {iterm} {
  set block [ord::get_db_block]
  set name branch_[incr ::delay_index]
  set net [$iterm getNet]
  set delayed [odb::dbNet_create $block clknet_$name]
  $delayed setSigType CLOCK
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  set buffer [odb::dbInst_create $block $::buffer_master clkbuf_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $iterm connect $delayed
}

# buffers by each item's insert command until its measure reaches its goal, an item being {name measure insert goal}.
# every round adds as many as the last round's delay a buffer says are missing, then legalizes and estimates the
# whole design once for all items. measured before legalization, the stacked buffers read the merge band's registers
# 100 ps early.
# with centered set, an item stops within half a buffer's delay of its goal, from either side, and a round adds only
# the whole buffers that three quarters of the missing delay takes: the partitions' chains, stopped at their goal
# from below with whole rounds rounded up, came out 20 to 30 ps past the top's mean (run route-fritzlar_rdx-east).
proc grow {items limit {centered 0}} {
  set state {}
  foreach item $items {
    dict set state [lindex $item 0] [dict create added 0 step 0.0 count 0 value 0.0]
  }
  set round 0
  while 1 {
    detailed_placement
    estimate_parasitics -placement
    set pending 0
    foreach item $items {
      lassign $item name measure insert goal
      set value [{*}$measure]
      set count [dict get $state $name count]
      if {$count > 0} {
        dict set state $name step [expr {($value - [dict get $state $name value]) / $count}]
      }
      dict set state $name value $value
      dict set state $name count 0
      set added [dict get $state $name added]
      set step [dict get $state $name step]
      set reach $goal
      if {$centered && $step > 1.0} {
        set reach [expr {$goal - 0.5 * $step}]
      }
      if {$value >= $reach || $added >= $limit} {
        continue
      }
      set count 1
      # three quarters of what the last step says is missing, since legalizing a stack of new buffers spreads them
      # and each then adds more than the last round's did: the partitions' chains overshot by 30 to 40 ps
      if {$step > 1.0 && $centered} {
        set count [expr {max(1, min($limit - $added, int(floor(0.75 * ($goal - $value) / $step))))}]
      } elseif {$step > 1.0} {
        set count [expr {max(1, min($limit - $added, int(ceil(0.75 * ($goal - $value) / $step))))}]
      }
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        {*}$insert
      }
      dict set state $name count $count
      dict set state $name added [expr {$added + $count}]
      incr pending
    }
    if {!$pending || [incr round] > 8} {
      break
    }
  }
  return [dict map {name entry} $state { dict get $entry added }]
}

# port leaves
# the east port registers stand in one column beside their pins, 220 um tall, and the tree behind their gate spread
# them over 53 ps at SS (run place-fritzlar_rdx-east). each leaf net of port registers behind a gate, with only
# registers on it, gets buffers ahead of its driver until its registers are within 5 ps of the latest such leaf of
# the same gate; the branches are balanced against each other after. balanced against the latest leaf of any gate,
# before the gates themselves were, one merge entry leaf took 8 buffers and then its gate's 11 (1,024.1 ps against a
# mean of 849.7 ps at SS, run route-fritzlar_rdx-east).
set leaves {}
set leaf_gate {}
foreach pin [port_clock::register_clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set leaf [sta::sta_to_db_net $net]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set gate [gate_of $driver]
  if {$gate eq ""} {
    continue
  }
  set only_registers 1
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && ![is_register [$iterm getInst]]} {
      set only_registers 0
    }
  }
  if {!$only_registers} {
    continue
  }
  set name [[$driver getInst] getName]
  dict lappend leaves $name $pin
  dict set leaf_gate $name [$gate getName]
}
set latest {}
dict for {leaf pins} $leaves {
  set gate [dict get $leaf_gate $leaf]
  set arrival [mean_arrival $pins]
  if {![dict exists $latest $gate] || $arrival > [dict get $latest $gate]} {
    dict set latest $gate $arrival
  }
}
set items {}
dict for {leaf pins} $leaves {
  lappend items [list $leaf [list mean_arrival $pins] [list delay_pin [[$block findInst $leaf] findITerm A]] \
    [expr {[dict get $latest [dict get $leaf_gate $leaf]] - 5.0}]]
}
set added [grow $items 8]
set spread {}
dict for {leaf pins} $leaves {
  dict lappend spread [dict get $leaf_gate $leaf] [mean_arrival $pins]
}
dict for {gate arrivals} $spread {
  puts [format "port leaves behind %s: %d, %.1f to %.1f ps at SS" $gate [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
puts "port leaves: [dict size $leaves] behind [dict size $spread] gates, [tcl::mathop::+ 0 {*}[dict values $added]] buffers"

set branches {}
foreach instance [$block getInsts] {
  if {![is_register $instance]} {
    continue
  }
  set gate [gate_of [$instance findITerm CLK]]
  if {$gate eq ""} {
    continue
  }
  set branch [$gate getName]
  dict lappend branches $branch [get_pins [$instance getName]/CLK]
}
if {![dict size $branches]} {
  error "no register behind a clock gate"
}
detailed_placement
estimate_parasitics -placement
set target 0.0
dict for {branch pins} $branches {
  set target [expr {max($target, [mean_arrival $pins])}]
}
# the west merge slice's arbitration registers launch the longest run of the merge chain, across the merge band and
# down the east register column, so their gate stops 80 ps ahead of the others. routed, that path missed setup by
# 47.2 ps at SS, 28.2 ps of it the derates on unshared launch and capture branches, while the slice's own inputs kept
# 128 ps. the other slices reach the east registers too soon at FF for such a lead (run route-fritzlar_rdx-merge)
set west_gate ""
dict for {branch pins} $branches {
  set x [lindex [[$block findInst $branch] getLocation] 0]
  if {[string match "*u_arbitration_gate*" $branch] && ($west_gate eq "" || $x < $west_x)} {
    set west_gate $branch
    set west_x $x
  }
}
set items {}
dict for {branch pins} $branches {
  set lead [expr {$branch eq $west_gate ? 80.0 : 10.0}]
  lappend items [list $branch [list mean_arrival $pins] [list delay_pin [[$block findInst $branch] findITerm CLK]] \
    [expr {$target - $lead}]]
}
set added [grow $items 16]
dict for {branch pins} $branches {
  puts "$branch: registers [format %.1f [mean_arrival $pins]] ps at SS against [format %.1f $target] ps,\
    [dict get $added $branch] buffers"
}

proc register_mean {} {
  return [dict get [port_clock::means] slow]
}

proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [dict get [port_clock::corners $pin] slow]
}

# a buffer ahead of a chain's first one and beside it, fed from the chain's source net
proc add_head {key source} {
  set head $::heads($key)
  set number [incr ::head_count($key)]
  set net [new_clock_net clknet_${key}_head_$number]
  set head_input [$head findITerm A]
  lassign [$head getLocation] x y
  $head_input disconnect
  set ::heads($key) [new_buffer clkbuf_${key}_head_$number $x $y $source $net]
  $head_input connect $net
}

# chains
# each runs from the port up the west margin and along the channel under its partition's clk pin, a buffer every
# 100 um at most and the last beside the pin, twice as strong since it drives the partition's whole clock input.
# extra delay goes in at its head. (60 um before the trunk's spans grew: run route-fritzlar_rdx-spans.)
set pin_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set bterm_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$bterm_box xMin] + [$bterm_box xMax]) / 2}]
set port_y [$bterm_box yMax]
set step [expr {100 * $dbu}]
set channel_offset [expr {3 * $dbu}]
set chains {}
foreach iterm $partition_pins {
  set instance [$iterm getInst]
  set name [$instance getName]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {[$box yMin] - $channel_offset}]
  set waypoints [list [list $port_x $port_y] [list $port_x $pin_y] [list $pin_x $pin_y]]
  set places {}
  foreach {from to} [list {*}[lrange $waypoints 0 1] {*}[lrange $waypoints 1 2]] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil(double($length) / $step))}]
    for {set index 1} {$index <= $count} {incr index} {
      lappend places [list [expr {$x0 + ($x1 - $x0) * $index / $count}] [expr {$y0 + ($y1 - $y0) * $index / $count}]]
    }
  }
  if {![llength $places]} {
    lappend places [list $pin_x $pin_y]
  }
  set input $port_net
  set index 0
  foreach place $places {
    set output [new_clock_net clknet_${name}_$index]
    lassign $place x y
    set master [expr {$index == [llength $places] - 1 ? $pin_master : $buffer_master}]
    set head [new_buffer clkbuf_${name}_$index $x $y $input $output $master]
    if {$index == 0} {
      set first $head
    }
    set input $output
    incr index
  }
  $iterm connect $input
  set delay [insertion_delay [[$instance getMaster] getName]]
  dict set chains $name [dict create pin $iterm head $first count $index delay $delay]
}

# the registers' tree waits for the slowest partition: its root gets buffers in front until the top's registers
# arrive no earlier than any partition's registers
set roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && ![string match "clkbuf_u_*" [[$iterm getInst] getName]]} {
    lappend roots $iterm
  }
}
if {[llength $roots] != 1} {
  error "[llength $roots] tree roots on [$port_net getName], not one"
}
set ::heads(root) [[lindex $roots 0] getInst]
set ::head_count(root) 0
estimate_parasitics -placement
set needed 0.0
dict for {name chain} $chains {
  set arrival [pin_arrival [dict get $chain pin]]
  puts "$name: clk pin [format %.1f $arrival] ps at SS by [dict get $chain count] buffers"
  set needed [expr {max($needed, $arrival + [dict get $chain delay])}]
}
set tree_alone [register_mean]
set root [list root register_mean [list add_head root $port_net] [expr {$needed - 10.0}]]
set root_buffers [dict get [grow [list $root] 16] root]
puts "registers' tree: [format %.1f $tree_alone] ps at SS alone, [format %.1f [register_mean]] ps with\
  $root_buffers buffers ahead of its root, [format %.1f $needed] ps needed by the partitions"

# then each partition's chain grows at its head until its registers are within half a buffer of the top's
proc chain_registers {iterm delay} {
  return [expr {[pin_arrival $iterm] + $delay}]
}

set goal [register_mean]
set items {}
dict for {name chain} $chains {
  set ::heads($name) [dict get $chain head]
  set ::head_count($name) 0
  lappend items [list $name [list chain_registers [dict get $chain pin] [dict get $chain delay]] \
    [list add_head $name $port_net] $goal]
}
set added [grow $items 30 1]
dict for {name chain} $chains {
  dict set chains $name count [expr {[dict get $chain count] + [dict get $added $name]}]
}

# free registers on taps
# clusters of at most 16 free registers within 30 um each get a buffer at their centre, fed from an ungated clock net
# near them: the trunk in the merge band, the partitions' chains in the south-west corner. of the nets within
# 60 um that arrive early enough the latest is taken, else the nearest, and buffers are added ahead of the cluster's
# own until it is within 10 ps of the top's registers.
proc centre {instance} {
  set box [$instance getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set target [register_mean]
set goal [expr {$target - 10.0}]
set items {}
set free_clusters {}
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set instance [$driver getInst]
  if {![string match "BUF*" [[$instance getMaster] getName]] || [gate_of [$instance findITerm Y]] ne ""} {
    continue
  }
  set arrival [dict get [port_clock::corners [get_pins [$instance getName]/Y]] slow]
  lappend taps [list $net {*}[centre $instance] $arrival]
}

set places {}
foreach iterm $free_pins {
  lappend places [list $iterm {*}[centre [$iterm getInst]]]
}
set span [expr {30 * $dbu}]
set clusters {}
set cluster {}
foreach place [lsort -integer -index 1 $places] {
  lassign $place iterm x y
  if {[llength $cluster]} {
    lassign [lindex $cluster 0] first x0 y0
    if {$x - $x0 > $span || abs($y - $y0) > $span || [llength $cluster] >= 16} {
      lappend clusters $cluster
      set cluster {}
    }
  }
  lappend cluster $place
}
if {[llength $cluster]} {
  lappend clusters $cluster
}

set reach [expr {60 * $dbu}]
set index 0
foreach cluster $clusters {
  set x 0
  set y 0
  set pins {}
  foreach place $cluster {
    lassign $place iterm load_x load_y
    incr x $load_x
    incr y $load_y
    lappend pins [get_pins [[$iterm getInst] getName]/CLK]
  }
  set x [expr {$x / [llength $cluster]}]
  set y [expr {$y / [llength $cluster]}]
  set chosen ""
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    if {$arrival > $target - 30.0} {
      continue
    }
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set score [expr {$distance <= $reach ? -$arrival : 1e9 + $distance}]
    if {$chosen eq "" || $score < $best} {
      set chosen $tap
      set best $score
    }
  }
  if {$chosen eq ""} {
    error "no clock net arrives [format %.1f [expr {$target - 30.0}]] ps or earlier for the free registers at\
      ([expr {$x / $dbu}], [expr {$y / $dbu}])"
  }
  set tap [lindex $chosen 0]
  set net [new_clock_net clknet_free_$index]
  set ::heads(free_$index) [new_buffer clkbuf_free_$index $x $y $tap $net]
  set ::head_count(free_$index) 0
  foreach place $cluster {
    [lindex $place 0] connect $net
  }
  lappend items [list free_$index [list mean_arrival $pins] [list add_head free_$index $tap] $goal]
  dict set free_clusters free_$index [list [llength $cluster] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [$tap getName] $pins]
  incr index
}

set added [grow $items 30]
dict for {name cluster} $free_clusters {
  lassign $cluster count x y tap pins
  puts [format "free registers: %d at (%.1f, %.1f) from %s by %d buffers, %.1f ps at SS against %.1f ps" $count $x $y \
    $tap [expr {[dict get $added $name] + 1}] [mean_arrival $pins] [register_mean]]
}

# chains trimmed
# the free registers' buffers stack beside the chains' heads at the clock port, and legalizing them pushed the heads
# apart: the groups' chains, grown to within half a buffer of the top's mean, came out 20 to 30 ps past it (run
# route-fritzlar_rdx-east). a chain still more than half a buffer late loses its head buffer, one a round.
proc trim_head {key} {
  if {$::head_count($key) == 0} {
    return 0
  }
  set head $::heads($key)
  set input [[$head findITerm A] getNet]
  set output [[$head findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "$key: head buffer [$head getName] drives [llength $loads] pins, not one"
  }
  set next [[lindex $loads 0] getInst]
  [lindex $loads 0] disconnect
  odb::dbInst_destroy $head
  odb::dbNet_destroy $output
  [lindex $loads 0] connect $input
  set ::heads($key) $next
  incr ::head_count($key) -1
  return 1
}

for {set round 0} {$round < 8} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set goal [register_mean]
  set trimmed 0
  dict for {name chain} $chains {
    set value [chain_registers [dict get $chain pin] [dict get $chain delay]]
    if {$value > $goal + 12.0 && [trim_head $name]} {
      dict set chains $name count [expr {[dict get $chain count] - 1}]
      incr trimmed
    }
  }
  if {!$trimmed} {
    break
  }
}
puts "chains trimmed in $round rounds"

global_connect
detailed_placement
estimate_parasitics -placement
file mkdir [report_path]
set handle [open [report_path]/cts_partition_clock.txt w]
set mean [port_clock::means]
dict for {name chain} $chains {
  set iterm [dict get $chain pin]
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set corners [port_clock::corners $pin]
  set line [format "%s: clk pin %.1f ps at SS and %.1f ps at FF by %d buffers, insertion %.1f ps at SS, registers\
    %.1f ps against %.1f ps at the top's" $name [dict get $corners slow] [dict get $corners fast] \
    [dict get $chain count] [dict get $chain delay] [expr {[dict get $corners slow] + [dict get $chain delay]}] \
    [dict get $mean slow]]
  puts $line
  puts $handle $line
}
puts $handle [format "top's registers: mean %.1f ps at SS and %.1f ps at FF" [dict get $mean slow] [dict get $mean fast]]
close $handle

# port budgets now count from the tree's mean arrival, so the constraints are read again on its parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# port registers, after the sign-off helper's mean
port_clock::report [report_path]/cts_port_clock.txt

# slew with the scan enable free, setup at the slow corner, hold at both, as in the partitions
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
unset_dont_use {HB*xp67_ASAP7_75t_*}

# hold repair stops with an error at its buffer limit. the stage goes on with what it inserted, and the misses that
# remain show in the corner reports.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 30} message]} {
  puts "hold repair: $message"
}
set_dont_use {HB*xp67_ASAP7_75t_*}
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

write_db $::env(OUT)/4_cts.odb
