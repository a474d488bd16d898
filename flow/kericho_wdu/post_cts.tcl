# After the clock tree: tap trim, port budgets from the built tree, timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The trim aims at half the specification's 20 ps, so routing has room to move the taps apart.
set trim_goal 10.0
set tap_sizes {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set shift_step 1.0
set shift_limit 12.0

# Arrival at the slice pin that a tap drives. With both corners loaded the latest is the SS one.
proc tap_arrival {tap} {
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [get_property [get_pins $name] arrival_max_rise]
}

proc tap_arrivals {taps} {
  estimate_parasitics -placement
  set arrivals {}
  foreach tap $taps {
    lappend arrivals [tap_arrival $tap]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Slice taps
set taps {}
foreach inst $::htree_buffers {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend taps $inst
    }
  }
}

set_propagated_clock [all_clocks]
set arrivals [tap_arrivals $taps]
set before [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]

# Trim by size
# A tap off the mean by more than half the goal takes the size that lands nearest the mean.
# Sizes that break the capacitance limit on the slice pin are skipped.
set target [mean $arrivals]
if {$before > $trim_goal} {
  foreach tap $taps {
    set original [[$tap getMaster] getName]
    set best $original
    set best_error [expr {abs([tap_arrival $tap] - $target)}]
    if {$best_error <= $trim_goal / 2} {
      continue
    }
    $tap setDoNotTouch 0
    set violations [sta::max_capacitance_violation_count]
    foreach cell $tap_sizes {
      $tap swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set error [expr {abs([tap_arrival $tap] - $target)}]
      if {$error < $best_error && [sta::max_capacitance_violation_count] <= $violations} {
        set best $cell
        set best_error $error
      }
    }
    $tap swapMaster [[ord::get_db] findMaster $best]
    $tap setDoNotTouch 1
    if {$best ne $original} {
      puts [format "Tap trim: %s takes %s, %.1f ps from the mean" [$tap getName] $best $best_error]
    }
  }
  legalize_held $taps
  set arrivals [tap_arrivals $taps]
}

# Trim by shift
# A tap still early steps away from its column buffer along the channel, which lengthens the wire
# on both sides of it.
set latest [tcl::mathfunc::max {*}$arrivals]
set limit_steps [expr {int($shift_limit / $shift_step)}]
foreach tap $taps {
  set arrival [tap_arrival $tap]
  set column_x [lindex [[[[[$tap findITerm A] getNet] getFirstOutput] getInst] getLocation] 0]
  lassign [$tap getLocation] x y
  set direction [expr {$x >= $column_x ? 1 : -1}]
  set steps 0
  while {$latest - $arrival > $trim_goal && $steps < $limit_steps} {
    incr steps
    $tap setPlacementStatus PLACED
    $tap setLocation [expr {$x + round($direction * $steps * $shift_step * $dbu)}] $y
    estimate_parasitics -placement
    set arrival [tap_arrival $tap]
  }
  if {$steps > 0} {
    puts [format "Tap trim: %s moved %.1f um, arrival %.1f ps" [$tap getName] [expr {$steps * $shift_step}] $arrival]
    legalize_held [list $tap]
  }
}

set arrivals [tap_arrivals $taps]
set after [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
foreach tap $taps arrival $arrivals {
  puts [format "Tap %-20s %-20s %7.1f ps" [$tap getName] [[$tap getMaster] getName] $arrival]
}
puts [format "Tap spread at SS: %.1f ps before trim, %.1f ps after" $before $after]

# Long leaf nets
# The column is 30 um wide and 300 um tall, and the tree builder's clusters
# there stretch along it: on the third pass one leaf net reached 21 registers
# over 127 um (y 148 to 272 um), and the far ones had 64.1 ps of clock slew
# at TT against the limit of 60 ps. A leaf net that drives registers only and
# whose registers span more than 90 um (half-perimeter) is split in two: each
# half gets a buffer of its own at its centre, so both halves stay one stage
# below the leaf buffer. (A trial that gave the far half alone a buffer put it
# one stage later than the near half, and the branch balancing below then
# lifted both without end.) The fourth and fifth passes cut them by distance
# from the leaf buffer, and on the fifth pass's routed top the farther half of
# a weight ingress leaf then held registers on both sides of the buffer,
# 150 um apart: 115.8 ps of clock slew at TT, 62.8 ps of port skew at SS and
# the latest register of the assembly (628.9 ps from the corner pin at SS).
# The sixth pass cut at the median along the longer side, and a leaf whose
# registers lay in three clusters (y 30, 90 and 170 um) kept two of the top
# cluster's registers in the lower half, 138 um from its farthest: 76.7 ps of
# clock slew at TT. So a net is now cut at the widest gap between its
# registers along its longer side, and each part again until every part
# spans at most the same 90 um. On the seventh pass every part got a buffer
# on the leaf net, one stage below the leaf buffer, while the other leaves of
# the same clock gate kept one stage less: the 6 port registers of activation
# slot 0 behind such a buffer lay 52.5 ps from the port registers' mean at SS
# (limit 50 ps), about 30 ps after the slot's other registers. Now the leaf
# buffer keeps the first part, moved to its centre, and every other part gets
# a copy of the leaf buffer on the leaf buffer's own input net, so that all
# parts stand at the depth of the gate's other leaves.
# Sinks {iterm x y} in parts of at most span um (half-perimeter), each part
# cut at the widest gap along its longer side
proc split_at_gaps {sinks span} {
  set open [list $sinks]
  set parts {}
  while {[llength $open]} {
    set part [lindex $open 0]
    set open [lrange $open 1 end]
    set xs [lmap sink $part {lindex $sink 1}]
    set ys [lmap sink $part {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $part] < 2 || $width + $height <= $span} {
      lappend parts $part
      continue
    }
    set axis [expr {$height > $width ? 2 : 1}]
    set ranked [lsort -real -index $axis $part]
    # Of gaps within 0.5 um of the widest, the one nearest the middle
    set count [llength $ranked]
    set gaps {}
    for {set i 1} {$i < $count} {incr i} {
      lappend gaps [expr {[lindex $ranked $i $axis] - [lindex $ranked [expr {$i - 1}] $axis]}]
    }
    set widest [tcl::mathfunc::max {*}$gaps]
    set cut 1
    for {set i 1} {$i < $count} {incr i} {
      if {[lindex $gaps [expr {$i - 1}]] >= $widest - 0.5 &&
          abs(2 * $i - $count) < abs(2 * $cut - $count)} {
        set cut $i
      }
    }
    if {[lindex $gaps [expr {$cut - 1}]] < $widest - 0.5} {
      set cut [expr {[lsearch -exact $gaps $widest] + 1}]
    }
    lappend open [lrange $ranked 0 [expr {$cut - 1}]] [lrange $ranked $cut end]
  }
  return $parts
}

set split_span 90.0
set split_buffers {}
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    continue
  }
  set sinks {}
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$iterm getMTerm] ne [[[$iterm getInst] getMaster] findMTerm CLK] ||
        [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set registers_only 0
      break
    }
    lassign [$iterm getAvgXY] ok x y
    lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {!$registers_only || [llength $sinks] < 4} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $split_span} {
    continue
  }
  set leaf [$driver getInst]
  set master [$leaf getMaster]
  set leaf_input [[$leaf findITerm A] getNet]
  if {$leaf_input eq "NULL"} {
    utl::error FLW 969 "[$leaf getName] has no input net"
  }
  set parts [split_at_gaps $sinks $split_span]
  set index 0
  foreach part $parts {
    if {$index == 0} {
      set buffer $leaf
    } else {
      set buffer [odb::dbInst_create $block $master clkbuf_split_${split_count}_$index]
      set part_net [odb::dbNet_create $block clknet_split_${split_count}_$index]
      $part_net setSigType CLOCK
      [$buffer findITerm A] connect $leaf_input
      [$buffer findITerm Y] connect $part_net
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $part_net
      }
    }
    set x [mean [lmap sink $part {lindex $sink 1}]]
    set y [mean [lmap sink $part {lindex $sink 2}]]
    $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
      [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    lappend split_buffers $buffer
    incr index
  }
  utl::info FLW 967 [format "%s: %d registers over %.1f um split in %d" [$net getName] \
    [llength $sinks] [expr {$width + $height}] [llength $parts]]
  incr split_count
}
if {[llength $split_buffers]} {
  global_connect
  legalize_held $split_buffers
}
utl::info FLW 968 "$split_count long leaf nets split"

# Clock gates that exchange data
# The result FIFO's rows load its entries through a single inverter, so their
# registers must share as much of the clock path as possible. The tree builder
# splits the top's clock gates into two branches by position alone, and on the
# eighth pass six FIFO gates hung from the branch that also serves the weight
# and scale gates 150 um away. Routed, that branch came out about 20 ps later
# against the other one than estimated. Every gate of a listed group is
# therefore moved to the nearest leaf buffer of the branch that drives most of
# the group.
set shared_gate_groups {u_result_unit.result_fifo.g_*}

proc clock_driver {inst pin_name} {
  set input [$inst findITerm $pin_name]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
    return NULL
  }
  return [[[$input getNet] getFirstOutput] getInst]
}

proc clock_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

foreach pattern $shared_gate_groups {
  set branches {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} {
      continue
    }
    set leaf [clock_driver $inst CLK]
    if {$leaf eq "NULL" || ![string match clkbuf_leaf_* [$leaf getName]]} {
      utl::error FLW 970 "clock gate [$inst getName] is not driven by a leaf buffer of the tree builder"
    }
    dict lappend branches [clock_driver $leaf A] $inst
  }
  if {![dict size $branches]} {
    utl::error FLW 970 "no clock gate matches $pattern"
  }

  set branch NULL
  set most 0
  dict for {candidate gates} $branches {
    if {[llength $gates] > $most} {
      set branch $candidate
      set most [llength $gates]
    }
  }
  set leaves {}
  foreach inst [clock_loads $branch] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  if {![llength $leaves]} {
    utl::error FLW 970 "[$branch getName] drives no leaf buffer"
  }

  set moved 0
  dict for {other gates} $branches {
    if {$other eq $branch} {
      continue
    }
    foreach gate $gates {
      lassign [$gate getLocation] gate_x gate_y
      set nearest NULL
      set nearest_distance inf
      foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $nearest_distance} {
          set nearest $leaf
          set nearest_distance $distance
        }
      }
      set old_leaf [clock_driver $gate CLK]
      set clock [$gate findITerm CLK]
      $clock disconnect
      $clock connect [[$nearest findITerm Y] getNet]
      incr moved
      utl::info FLW 958 [format "%s moved from %s to %s (%.1f um)" [$gate getName] [$old_leaf getName] \
        [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
      if {![llength [clock_loads $old_leaf]]} {
        set old_net [[$old_leaf findITerm Y] getNet]
        odb::dbInst_destroy $old_leaf
        odb::dbNet_destroy $old_net
      }
    }
  }
  utl::info FLW 958 [format "%s: %d clock gates under %s, %d moved there" $pattern \
    [expr {$most + $moved}] [$branch getName] $moved]
}

# Branches of the top logic
# The tree builder balances neither the clock gates' branches against the
# ungated registers nor against each other. On the routed top of the first
# pass the ungated registers sat at 475 ps and the gates' branches from 491 to
# 564 ps at SS. Every group below the latest by more than the tolerance gets
# one delay buffer a round: a clock gate's registers ahead of the gate, and
# ungated registers ahead of their leaf buffer where that buffer drives
# registers only. The tolerance is wider than one buffer's delay, so that a
# lifted group does not overshoot and drag the latest along.
set branch_cell BUFx4f_ASAP7_75t_L
set branch_tolerance 18.0
set branch_rounds 10

# Group of each top register: {gate ICG} for the nearest clock gate above
# it, or {leaf buffer} for the buffer that drives an ungated register
proc register_groups {} {
  set groups {}
  lassign [::clock_arrival::measure core_clk] name pins means
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set key [list leaf [$driver getInst]]
    set node [$driver getInst]
    for {set depth 0} {$depth < 24} {incr depth} {
      if {[string match ICG* [[$node getMaster] getName]]} {
        set key [list gate $node]
        break
      }
      set input [$node findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
        break
      }
      set node [[[$input getNet] getFirstOutput] getInst]
    }
    dict lappend groups $key [expr {[dict get $corners slow] * 1e12}]
  }
  return $groups
}

# A leaf buffer that also drives clock gates would move their branches too
proc drives_registers_only {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc insert_ahead {block inst pin_name cell name} {
  set input [$inst findITerm $pin_name]
  set upstream [$input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  set held [$upstream isDoNotTouch]
  $upstream setDoNotTouch 0
  $input disconnect
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $input connect $net
  $upstream setDoNotTouch $held
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set ::clock_tree_built 1
source $::env(KERICHO_SDC)
estimate_parasitics -placement
set branch_buffers {}
for {set round 0} {$round < $branch_rounds} {incr round} {
  set groups [register_groups]
  set latest 0.0
  dict for {key times} $groups {
    set latest [expr {max($latest, [mean $times])}]
  }
  set added {}
  dict for {key times} $groups {
    lassign $key kind inst
    if {[mean $times] >= $latest - $branch_tolerance} {
      continue
    }
    if {$kind eq "leaf" && (![string match clkbuf* [$inst getName]] || ![drives_registers_only $inst])} {
      continue
    }
    set pin_name [expr {$kind eq "gate" ? "CLK" : "A"}]
    lappend added [insert_ahead $block $inst $pin_name $branch_cell \
      clock_branch_delay_[llength $branch_buffers]_[llength $added]]
  }
  utl::info FLW 965 [format "branch round %d: latest group at %.1f ps, %d delay buffers added" \
    $round $latest [llength $added]]
  if {![llength $added]} {
    break
  }
  lappend branch_buffers {*}$added
  global_connect
  legalize_held $added
  estimate_parasitics -placement
}
foreach buffer $branch_buffers {
  $buffer setDoNotTouch 1
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
}
set spread {}
dict for {key times} [register_groups] {
  lappend spread [mean $times]
}
utl::info FLW 966 [format "%d branch delay buffers, group means %.1f to %.1f ps at SS" \
  [llength $branch_buffers] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

# Shared groups, closer
# The branch tolerance above leaves a FIFO row up to 18 ps ahead of the
# entries it loads, which hold at FF cannot afford. Within a listed group
# every gate more than half a step below the group's latest mean takes an
# SLVT delay buffer (about 16 ps at SS). The target is fixed before the first
# round, so that a lifted gate cannot raise it.
set shared_tolerance 7.0
set shared_cell BUFx4f_ASAP7_75t_SL
set shared_rounds 3
set shared_count 0

proc shared_means {pattern} {
  set means {}
  dict for {key times} [register_groups] {
    lassign $key kind inst
    if {$kind eq "gate" && [string match $pattern [$inst getName]]} {
      dict set means $inst [mean $times]
    }
  }
  return $means
}

foreach pattern $shared_gate_groups {
  set means [shared_means $pattern]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set before [expr {$target - [tcl::mathfunc::min {*}[dict values $means]]}]
  set shared_buffers {}
  for {set round 0} {$round < $shared_rounds} {incr round} {
    set added {}
    dict for {inst time} $means {
      if {$time < $target - $shared_tolerance} {
        lappend added [insert_ahead $block $inst CLK $shared_cell clock_shared_delay_$shared_count]
        incr shared_count
      }
    }
    if {![llength $added]} {
      break
    }
    lappend shared_buffers {*}$added
    global_connect
    legalize_held $added
    estimate_parasitics -placement
    set means [shared_means $pattern]
  }
  foreach buffer $shared_buffers {
    $buffer setDoNotTouch 1
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
  }
  set values [dict values $means]
  utl::info FLW 959 [format "%s: %d delay buffers, gate means %.1f to %.1f ps at SS (spread %.1f ps, %.1f before)" \
    $pattern [llength $shared_buffers] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $before]
}

# Top logic against the slices
# The top registers meet slices 0 and 7 at the chain ends and count in the
# skew across the hierarchy, so they should be clocked with the slice
# registers: at the tap arrival plus the slice's own mean insertion, which
# is written beside its timing views. A top tree that comes out early
# gets delay buffers ahead of its tap.
proc read_slice_insertion {} {
  set path $::env(SLICE_ABSTRACT)/wdu_slice_slow.insertion
  if {![file exists $path]} {
    utl::error FLW 961 "no slice insertion in $path: the slice views come from a slice without a clock tree"
  }
  set file [open $path]
  set mean [lindex [read $file] 0]
  close $file
  return $mean
}

proc top_register_mean {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  return [expr {[dict get $means slow] * 1e12}]
}

set ::clock_tree_built 1
source $::env(KERICHO_SDC)
set slice_insertion [read_slice_insertion]
# On the first pass the routed top registers came out 42 to 62 ps earlier
# than this estimate, and the slice registers 12 ps later than their views'
# mean. The third pass aimed 25 ps past the slices and the fifth 12 ps; the
# fifth pass's routed top registers then lay at 545 to 610 ps from the corner
# pin at SS against the slices' 507 to 579 ps (late arrivals), 10 ps over the
# insertion limit and 3 ps over the skew limit. The aim is now 5 ps ahead of
# the slices, one delay buffer (about 14 ps) earlier than the fifth pass.
set estimate_bias -5.0
set balance_target [expr {[mean $arrivals] + $slice_insertion + $estimate_bias}]
set balance_cell BUFx4f_ASAP7_75t_SL
set top_tap [$block findInst clock_tap_top]
set delay_buffers {}
set top_mean [top_register_mean]
utl::info FLW 962 [format "top registers at %.1f ps, aim %.1f ps (taps %.1f + slice %.1f + %.1f) at SS" \
  $top_mean $balance_target [mean $arrivals] $slice_insertion $estimate_bias]
while {$top_mean < $balance_target - 15.0 && [llength $delay_buffers] < 12} {
  set input [$top_tap findITerm A]
  set upstream [$input getNet]
  $upstream setDoNotTouch 0
  set index [llength $delay_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_cell] clock_top_delay_$index]
  set net [odb::dbNet_create $block clknet_top_delay_$index]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $input connect $net
  lassign [$top_tap getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend delay_buffers $buffer
  global_connect
  foreach held [list $upstream $net $buffer] {
    $held setDoNotTouch 1
  }
  legalize_held [list $buffer]
  estimate_parasitics -placement
  set top_mean [top_register_mean]
}
utl::info FLW 963 [format "%d delay buffers ahead of the top tap, top registers at %.1f ps at SS" \
  [llength $delay_buffers] $top_mean]
if {$top_mean > $balance_target + 15.0} {
  utl::warn FLW 964 [format "the top registers arrive %.1f ps after the slice registers" [expr {$top_mean - $balance_target}]]
}

# Timing repair
# Port budgets count from the mean arrival at the top registers, which the tree has now set.
# Hold is repaired here as well as at global route. The second and third
# passes left it to global routing because the placed slice's abstract then
# put the slice clock pins about 250 ps behind the top registers, and hold
# repair against that filled the column with buffers (RSZ-0060); the slice
# views now come from the routed slice. On the fourth pass the global-route
# stage spent 86 minutes on hold repair (6,830 buffers), most of it in the
# incremental global routes that follow each change. On the same tree with
# placement parasitics (a trial in a variant of the fifth pass), the repair
# took 49 s for 6,794 buffers, with setup still met.
set ::clock_tree_built 1
source $::env(KERICHO_SDC)
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
report_clock_latency -clocks core_clk -digits 1

# Clock layers for routing
# The global router keeps clock nets that drive no register to the clock
# layer range. Besides the H-tree those are the nets between branch delay
# buffers and the upper nets of the top logic's own tree, all in the column.
# On M6 and M7 alone their via stacks overflowed M5 in the column (17,710 at
# global route on the third pass's tree, with the range kept from the
# H-tree script), while with M5-M7 the same tree routed with no overflow. The
# router then keeps the horizontal H-tree nets on M6 but takes M5 for the
# vertical trunk in the column, where the H-tree's rule gives it a wide wire
# (htree.tcl). Neither typing the delay nets as signal nets (with timing
# loaded the router finds them by the clock they carry) nor taking M5's
# capacity under the trunk (it then overflowed there) moved the trunk to M7.
set_routing_layers -clock M5-M7
