# Global routing capacity
# The platform takes a quarter off every layer. The slice takes a tenth, since
# its overflow is over the SRAMs and not in the channels.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10

# Clock nets without their non-default rule
# With overflow left, the router frees one clock net from its rule at a time
# and starts its iterations again, which never ends here.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Slew margin for the repair on global-route parasitics
# On the second pass the extracted scan enable of the east hop registers had
# 0.40 ns of slew at SS against the limit of 0.32 ns, on a net that this
# repair had left alone, so the repair here aims a fifth below the limit.
set ::env(SLEW_MARGIN) 20

# Setup, then hold, repair on global-route parasitics
# The extracted SRAM write-data nets came out 130 ps slower than the
# placement estimate, so setup is repaired here again with a margin. On the
# second pass no hold repair followed it, and 560 endpoints inside the slice
# (worst chain.beat_data to activations.shadow_high) missed hold by 32 ps at
# FF after routing. Hold is repaired here on every endpoint.
set ::env(SETUP_SLACK_MARGIN) 20

# Hop input hold
# repair_timing leaves the hop inputs short of hold: on the fourth pass it
# stopped at -29.4 ps at FF on chain.beat_data[66] (RSZ-0064) and added no
# cell there, while that path had 138 ps of setup slack at SS. The third
# pass's routed trial missed hold on 153 hop inputs by up to 31 ps at FF,
# with 110 to 130 ps of setup slack on the same endpoints. So each hop input
# whose register still misses hold by the margin here gets a delay cell
# beside the register's D pin, sized up a step a round until hold meets the
# margin, or down when setup would fall below its floor.
proc ::hop_input_registers {} {
  set pins {}
  set skipped 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match chain_in_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 6} {incr depth} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        incr skipped
        break
      }
      set load [lindex $loads 0]
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master findMTerm CLK] ne "NULL"} {
        if {[[$load getMTerm] getName] eq "D"} {
          lappend pins $load
        } else {
          incr skipped
        }
        break
      }
      if {[$master findMTerm A] eq "NULL" || [$master findMTerm Y] eq "NULL"} {
        incr skipped
        break
      }
      set net [[$inst findITerm Y] getNet]
    }
  }
  return [list $pins $skipped]
}

proc ::pin_slack {iterm side} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {min([get_property $pin slack_${side}_rise], [get_property $pin slack_${side}_fall])}]
}

proc ::hop_input_hold {margin setup_floor} {
  set block [ord::get_db_block]
  # cells from the least delay up; a BUFx2 first, since an HB1xp67 took
  # more than 30 ps of setup slack at SS on some pins for less than 8 ps of
  # hold at FF
  set ladder {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  # setup slack that a new cell needs beyond the floor
  set headroom 20.0
  lassign [::hop_input_registers] pins skipped
  if {[llength $pins] == 0} {
    utl::error FLW 974 "hop input hold: no hop input reaches a register D pin"
  }
  utl::info FLW 975 "hop input hold: [llength $pins] hop input registers, $skipped inputs with another fan-out left to repair_timing"
  set settled {}
  set added 0
  set stepped_back 0
  for {set round 0} {$round < 8} {incr round} {
    set changed 0
    foreach iterm $pins {
      if {[lsearch -exact $settled $iterm] >= 0} {
        continue
      }
      set hold [::pin_slack $iterm min]
      set setup [::pin_slack $iterm max]
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      set own [string match hop_hold_* [$driver getName]]
      set step [expr {$own ? [lsearch -exact $ladder [[$driver getMaster] getName]] : -1}]
      if {$setup < $setup_floor} {
        # one step back, then the pin stays as it is; cells are never deleted
        # here, since the global router keeps the nets it has seen
        if {$own && $step > 0} {
          $driver swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step - 1}]]]
          incr stepped_back
          set changed 1
        }
        lappend settled $iterm
        continue
      }
      if {$hold >= $margin} {
        continue
      }
      if {$own && $step < [llength $ladder] - 1} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]]
      } elseif {$setup < $setup_floor + $headroom} {
        # too little setup slack for even the smallest cell
        lappend settled $iterm
        continue
      } else {
        set inst [$iterm getInst]
        set master [[ord::get_db] findMaster [lindex $ladder 0]]
        set cell [odb::dbInst_create $block $master hop_hold_$added]
        set net [odb::dbNet_create $block hop_hold_net_$added]
        set upstream [$iterm getNet]
        $iterm disconnect
        [$cell findITerm A] connect $upstream
        [$cell findITerm Y] connect $net
        $iterm connect $net
        lassign [$inst getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr added
      }
      set changed 1
    }
    if {!$changed} {
      break
    }
    global_connect
    estimate_parasitics -placement
  }
  set worst_hold 1e9
  set worst_setup 1e9
  set short 0
  foreach iterm $pins {
    set hold [::pin_slack $iterm min]
    set worst_hold [expr {min($worst_hold, $hold)}]
    set worst_setup [expr {min($worst_setup, [::pin_slack $iterm max])}]
    if {$hold < 0} {
      incr short
    }
  }
  utl::info FLW 976 [format "hop input hold: %d delay cells added, %d stepped back, in %d rounds, %d set by setup; %d registers short of hold, worst hold %.1f ps, worst setup %.1f ps" \
    $added $stepped_back $round [llength $settled] $short $worst_hold $worst_setup]
}

if {[info commands ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::stock_repair_timing_helper -setup {*}$args
    ::stock_repair_timing_helper -hold {*}$args
    # The cells go in inside an incremental route of their own, so that the
    # global router sees their nets.
    global_route -start_incremental
    ::hop_input_hold $::env(HOLD_SLACK_MARGIN) 5
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_worst_slack -min
  }
}

# Incremental routes after the repairs
# The stock script ends each incremental route without the stage's
# arguments, and with overflow left it then stops the stage.
if {[info commands ::slice_global_route] eq ""} {
  rename ::global_route ::slice_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -congestion_iterations 15 -allow_congestion
    }
    ::slice_global_route {*}$args
  }
}
