# ECO on the routed top, read with the flow's own extraction (make top-final)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source $::env(TOP_FLOW_DIR)/clock_common.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
log_cmd read_spef $::env(RESULTS_DIR)/6_0_routed.spef

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_0_eco.rpt w]
proc say { text } {
  global report
  puts $report $text
  utl::info FLW 770 $text
}

# Timing is brought up to date before any pin is queried: a first query of
# an arrival on a fresh session stops OpenROAD 26Q2 with a segmentation fault.
report_worst_slack -max
report_worst_slack -min
say [format "before: worst setup slack %.1f ps, worst hold slack %.1f ps (flow SDC, SPEF of the routed top)" \
  [worst_slack -max] [worst_slack -min]]

proc pin_arrival { name } {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Tile clock stages
# The tree step balances the top's registers to the tiles' flops on
# placement estimates, which came out slower than the routed clock wires, so
# the routed registers arrive early against the tiles. A delay stage in
# front of a tile's clock pin is taken out while that lowers the skew over
# all flops, with the tiles' own insertion from their slow view.

set view [open $::env(TILE_SLOW_LIB) r]
set text [read $view]
close $view
foreach side {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
  if { ![regexp $pattern $text -> tile_tree($side)] } {
    error "no ${side}_clock_tree_path in $::env(TILE_SLOW_LIB)"
  }
}

# The top's own flops
set top_arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  if { ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
    lappend top_arrivals [get_property $pin arrival_max_rise]
  }
}
set top_min [tcl::mathfunc::min {*}$top_arrivals]
set top_max [tcl::mathfunc::max {*}$top_arrivals]

# Each tile: its clock pin's arrival and the delay stages in front of it,
# nearest first, with each stage's delay
proc tile_stages { inst } {
  set stages {}
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  while { 1 } {
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "" || ![string match "clk_[$inst getName]_delay_*" [$driver getName]] } {
      break
    }
    set name [$driver getName]
    set input [signal_pin $driver input]
    set output_name [[[signal_pin $driver output] getMTerm] getName]
    set input_name [[$input getMTerm] getName]
    set delay [expr { [pin_arrival $name/$output_name] - [pin_arrival $name/$input_name] }]
    lappend stages [list $driver $delay]
    set net [$input getNet]
  }
  return $stages
}

set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "dvt_tile" } {
    lappend tiles $inst
  }
}
proc skew_with { removed } {
  global tiles top_min top_max tile_tree
  set low $top_min
  set high $top_max
  foreach inst $tiles {
    set arrival [pin_arrival [$inst getName]/clk]
    foreach stage [lrange [tile_stages $inst] 0 [expr { $removed - 1 }]] {
      set arrival [expr { $arrival - [lindex $stage 1] }]
    }
    set low [expr { min($low, $arrival + $tile_tree(min)) }]
    set high [expr { max($high, $arrival + $tile_tree(max)) }]
  }
  return [expr { $high - $low }]
}

set stage_count [tcl::mathfunc::min {*}[lmap inst $tiles { llength [tile_stages $inst] }]]
set remove 0
while { $remove < $stage_count && [skew_with [expr { $remove + 1 }]] < [skew_with $remove] - 1.0 } {
  incr remove
}
say [format "clk: top flops %.1f to %.1f ps, tiles' own insertion %.1f to %.1f ps (slow view); skew %.1f ps with every tile stage, %.1f ps with %d of %d taken out" \
  $top_min $top_max $tile_tree(min) $tile_tree(max) [skew_with 0] [skew_with $remove] $remove $stage_count]

# Global routing follows every change from here on
remove_fillers
global_route -start_incremental

set touched_nets {}
foreach inst $tiles {
  foreach stage [lrange [tile_stages $inst] 0 [expr { $remove - 1 }]] {
    lassign $stage buffer delay
    set input_net [[signal_pin $buffer input] getNet]
    set output_net [[signal_pin $buffer output] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
      if { [$iterm getInst] ne $buffer } {
        lappend loads $iterm
      }
    }
    say [format "%s: delay stage %s (%.1f ps) taken out" [$inst getName] [$buffer getName] $delay]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    lappend touched_nets $input_net
  }
}

# Clock pin slew
# The tree builder can leave a register far from the leaf that clocks it, at
# the end of a long wire. A register whose clock pin slew at SS is above
# ECO_CLOCK_SLEW ps moves to the nearest leaf of the same tree, which keeps
# its arrival within the spread of that tree's leaves.
set moved_clocks 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  if { $slew <= $::env(ECO_CLOCK_SLEW) } {
    continue
  }
  set net [$iterm getNet]
  if { ![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree] } {
    say [format "%s: clock slew %.1f ps on %s, which is no leaf of the tree builder; left as it is" \
      [get_full_name $pin] $slew [$net getName]]
    continue
  }
  lassign [iterm_centre $iterm] pin_x pin_y
  set best ""
  set best_distance Inf
  foreach candidate [$block getNets] {
    if { ![string match "clknet_leaf_*_$tree" [$candidate getName]] } {
      continue
    }
    set driver [$candidate getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [iterm_centre $driver] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $best_distance } {
      set best $candidate
      set best_distance $distance
    }
  }
  lassign [iterm_centre [$net getFirstOutput]] x y
  set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
  if { $best eq "" || $best eq $net } {
    say [format "%s: clock slew %.1f ps, %.1f um from its leaf, which is the nearest; left as it is" \
      [get_full_name $pin] $slew $distance]
    continue
  }
  $iterm disconnect
  $iterm connect $best
  lappend touched_nets $net $best
  incr moved_clocks
  say [format "%s: clock slew %.1f ps, %.1f um from %s; moved to %s, %.1f um away" \
    [get_full_name $pin] $slew $distance [$net getName] [$best getName] $best_distance]
}

# Slew
# A driver within ECO_SLEW_MARGIN percent of its limit is sized up in its
# family until it is not.

# Sizes of a family: the name without its drive strength. Drive strengths
# with a fraction (x1p5, xp33) are not used in this design.
proc family_of { name } {
  if { [regexp {^(.+)x([0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> stem size tail] } {
    return [list "$stem$tail" $size]
  }
  return ""
}
set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set family [family_of [$master getName]]
    if { $family ne "" } {
      dict lappend families [lindex $family 0] [list [lindex $family 1] [$master getName]]
    }
  }
}
proc next_size { name } {
  global families
  lassign [family_of $name] family size
  if { $family eq "" } {
    return ""
  }
  foreach candidate [lsort -integer -index 0 [dict get $families $family]] {
    if { [lindex $candidate 0] > $size } {
      return [lindex $candidate 1]
    }
  }
  return ""
}

proc slew_excess { pin_name } {
  set pin [get_pins $pin_name]
  set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  return $slew
}

set slew_limit [sta::max_slew_check_limit]
set slew_goal [expr { $slew_limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0) }]
set resized {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set before [slew_excess $pin_name]
    if { $before <= $slew_goal } {
      continue
    }
    set old [[$inst getMaster] getName]
    while { [slew_excess $pin_name] > $slew_goal } {
      set bigger [next_size [[$inst getMaster] getName]]
      if { $bigger eq "" } {
        break
      }
      replace_cell [$inst getName] $bigger
    }
    set after [slew_excess $pin_name]
    say [format "%s: slew %.1f ps against %.1f (goal %.1f); %s -> %s, %.1f ps" \
      $pin_name $before $slew_limit $slew_goal $old [[$inst getMaster] getName] $after]
    if { $after > $slew_goal } {
      utl::warn FLW 771 "$pin_name still has $after ps of slew"
    }
    lappend resized $inst
  }
}

# Slew at the far loads
# A long net can keep its driver's own slew inside the goal and still bring
# its far loads above it through the wire's resistance. On one build a net
# from the west region to the strip (about 230 um, behind a BUFx16f, which
# has no larger size) read 344.6 ps at its far load at SS in sign-off,
# against 320. The slew is read at every load of each net whose farthest
# load lies more than ECO_REPEATER_REACH um from its driver; over the goal,
# the net gets a repeater (ECO_REPEATER) halfway to that load, on the
# nearest row there, which drives the loads past the halfway point. The
# flow's repair works on estimates before routing, and the sizing above
# reads driver pins only, so that net reached sign-off; the routed SPEF
# reads the same 344.6 ps. Loads are held to ECO_REPEATER_SLEW percent of
# the limit, so that nets near it (three more, at 283 to 316 ps, on that
# build) get a repeater too.
set repeater_master [[ord::get_db] findMaster $::env(ECO_REPEATER)]
if { $repeater_master eq "NULL" } {
  error "no master $::env(ECO_REPEATER)"
}
set repeater_goal [expr { $slew_limit * $::env(ECO_REPEATER_SLEW) / 100.0 }]
set repeaters 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [string match clk* [$net getName]] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE" } {
    continue
  }
  lassign [iterm_centre $driver] driver_x driver_y
  set loads {}
  set far ""
  set far_distance 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [iterm_centre $iterm] x y
    set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    lappend loads [list $iterm $distance]
    if { $distance > $far_distance } {
      set far $iterm
      set far_distance $distance
    }
  }
  if { $far eq "" || $far_distance < $::env(ECO_REPEATER_REACH) } {
    continue
  }
  set worst 0.0
  set worst_pin ""
  foreach load $loads {
    set iterm [lindex $load 0]
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [slew_excess $pin_name]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin $pin_name
    }
  }
  if { $worst <= $repeater_goal } {
    continue
  }
  lassign [iterm_centre $far] far_x far_y
  set x [expr { ($driver_x + $far_x) / 2.0 }]
  set y [nearest_row_y $x [expr { ($driver_y + $far_y) / 2.0 }]]
  set name "eco_repeater_$repeaters"
  set output_net [odb::dbNet_create $block "${name}_out"]
  set repeater [odb::dbInst_create $block $repeater_master $name]
  $repeater setLocation [dbu [expr { $x - [microns [$repeater_master getWidth]] / 2.0 }]] [dbu $y]
  $repeater setPlacementStatus PLACED
  set moved 0
  foreach load $loads {
    lassign $load iterm distance
    if { $distance > $far_distance / 2.0 } {
      $iterm disconnect
      $iterm connect $output_net
      incr moved
    }
  }
  [signal_pin $repeater input] connect $net
  [signal_pin $repeater output] connect $output_net
  say [format "%s: slew %.1f ps at %s against %.1f (goal %.1f), farthest load %.1f um from its driver;\
    %s %s at (%.1f, %.1f) drives %d of %d loads" [$net getName] $worst $worst_pin $slew_limit \
    $repeater_goal $far_distance $name [$repeater_master getName] $x $y $moved [llength $loads]]
  lappend resized $repeater
  lappend touched_nets $net $output_net
  incr repeaters
}

# SRAM clocks at FF
# The tree step times each SRAM feed on placement estimates, and the routed
# top can move an SRAM against its registers by 15 ps: bank 1 of routing 6
# read 71.8 ps ahead at the tree step, and 56.9 ps at SS and 29.4 ps at FF
# routed, outside the FF window's 30 ps end, with its write pins' hold at
# FF down to +1.9 ps. The session's earliest arrivals are the fast corner's
# and its latest the slow corner's. They are read without the SDC's derates,
# as check-clock reads the windows: with them, bank 1 read 23.6 ps at FF
# where check-clock read 29.4 ps. Nothing after this step is timed.
#
# An SRAM less than ECO_SRAM_AHEAD_FAST ps ahead at FF has the head of its
# feed moved one net up the tree, to the input of the buffer that drove the
# net it tapped, and one delay stage put in beside the feed's last buffer:
# the feed of banks 3 and 6, which on routing 7's base route were 66.3 and
# 70.7 ps ahead at SS and 36.6 and 38.9 ps at FF, where banks 2 and 4, fed
# from the net below without a delay stage, were 51.3 and 47.5 ps and 28.4
# and 24.6 ps. The move is not read again: a net whose pins change loses its
# parasitics from the SPEF, and the session then reads its wire as free. On
# routing 7 the stage read those two moves alone at 88.5 and 83.3 ps ahead
# at SS, and they came out 104.1 and 106.8 ps ahead once routed.
#
# A head never taps an H-tree net and is never resized: either changes a net
# that feeds half of the die. On routing 7 a head sized on clk_htree_1_1_out,
# with the two moves, took the east half of the tree 11 to 30 ps later at SS
# once routed again. An SRAM whose head cannot move has the buffers of its
# feed after the head sized up, one step at a time, keeping each step that
# brings it further ahead at FF and keeps it within ECO_SRAM_AHEAD_SLOW ps
# at SS; sizing changes no pins of a net, so the reading keeps its
# parasitics.
set sram_ladder {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc ladder_next { name } {
  global sram_ladder
  if { ![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $name -> size tail] } {
    return ""
  }
  set index [lsearch -exact $sram_ladder $size]
  if { $index < 0 || $index == [llength $sram_ladder] - 1 } {
    return ""
  }
  return "[lindex $sram_ladder [expr { $index + 1 }]]$tail"
}

proc sram_lead { clock_pin launch side } {
  set property arrival_${side}_rise
  set mean [expr { [tcl::mathop::+ {*}[lmap pin $launch { get_property $pin $property }]] / [llength $launch] }]
  return [expr { $mean - [get_property [get_pins $clock_pin] $property] }]
}

proc size_feed { feed clock_pin launch lead } {
  global resized
  set improved 1
  while { $improved && $lead < $::env(ECO_SRAM_AHEAD_FAST) } {
    set improved 0
    foreach buffer $feed {
      set old [[$buffer getMaster] getName]
      set bigger [ladder_next $old]
      if { $bigger eq "" } {
        continue
      }
      replace_cell [$buffer getName] $bigger
      set now [sram_lead $clock_pin $launch min]
      if { $now > $lead + 0.1 && [sram_lead $clock_pin $launch max] <= $::env(ECO_SRAM_AHEAD_SLOW) } {
        set lead $now
        set improved 1
        if { [lsearch -exact $resized $buffer] < 0 } {
          lappend resized $buffer
        }
        break
      }
      replace_cell [$buffer getName] $old
    }
  }
  return $lead
}

# One delay stage in front of a feed's last buffer, placed on it in its row
# for the legalizer to set beside it. Placed by the nearest row that spans a
# point 1 um to its west, bank 4's stage landed in a row 38 um away, past
# bank 5, since the rows in the channel at its last buffer start east of
# that point, and bank 4 came out 49.8 ps ahead at SS against bank 2's 85.1.
proc add_feed_delay { last } {
  set input [signal_pin $last input]
  set upstream [$input getNet]
  set name "[$last getName]_delay_eco"
  set box [$last getBBox]
  set x [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [microns [$box yMin]]
  set net [make_clock_net ${name}_out]
  $input disconnect
  $input connect $net
  set stage [make_clock_buffer $name $::env(CLOCK_DELAY_BUFFER) $x $y $upstream $net]
  $stage setPlacementStatus PLACED
  return $stage
}

proc remove_feed_delay { stage last } {
  set input [signal_pin $last input]
  set upstream [[signal_pin $stage input] getNet]
  set net [$input getNet]
  $input disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
  $input connect $upstream
}

unset_timing_derate
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { $master_name ni {fakeram_256x64 fakeregfile_128x64} } {
    continue
  }
  set clock_pin "[$inst getName]/[expr { $master_name eq "fakeram_256x64" ? "clk" : "wclk" }]"
  set data_pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" } {
      lappend data_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set launch {}
  foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
    if { [string match */CLK [get_full_name $start]] } {
      lappend launch $start
    }
  }
  if { [llength $launch] == 0 } {
    error "no register launches into [$inst getName]"
  }
  set before [sram_lead $clock_pin $launch min]
  set before_slow [sram_lead $clock_pin $launch max]
  if { $before >= $::env(ECO_SRAM_AHEAD_FAST) } {
    say [format "%s: %.1f ps ahead of %d registers at FF, %.1f ps at SS" [$inst getName] $before \
      [llength $launch] $before_slow]
    continue
  }

  # The feed's buffers, from the SRAM back to its head
  set feed {}
  set net [[$inst findITerm [lindex [split $clock_pin /] end]] getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match clk_sram_* [[$driver getInst] getName]] } {
      break
    }
    lappend feed [$driver getInst]
    set net [[signal_pin [$driver getInst] input] getNet]
  }
  set head [lindex $feed end]
  if { ![string match *_head [$head getName]] } {
    error "the clock feed of [$inst getName] has no head"
  }

  # One net up the tree with a delay stage, or else sizes. A move is not
  # read again: a net whose pins change loses its parasitics from the SPEF,
  # so the session would read its wire as free.
  set lead $before
  set moves {}
  set tapped [[signal_pin $head input] getNet]
  set driver [$tapped getFirstOutput]
  set parent ""
  if { $driver ne "NULL" && ![is_clock_gate [$driver getInst]] } {
    set cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
    if { $cell ne "" && [get_property $cell is_buffer] } {
      set parent [[signal_pin [$driver getInst] input] getNet]
      if { [string match clk_htree_* [$parent getName]] } {
        set parent ""
      }
    }
  }
  if { $parent ne "" } {
    [signal_pin $head input] disconnect
    [signal_pin $head input] connect $parent
    set parent_driver [$parent getFirstOutput]
    if { $parent_driver ne "NULL" } {
      lassign [iterm_centre $parent_driver] x y
      set x [expr { $x + 1.0 }]
      $head setLocation [dbu [expr { $x - [microns [[$head getMaster] getWidth]] / 2.0 }]] [dbu [nearest_row_y $x $y]]
      $head setPlacementStatus PLACED
    }
    set stage [add_feed_delay [lindex $feed 0]]
    set feed [linsert $feed 1 $stage]
    lappend moves "[$tapped getName] to [$parent getName], with [$stage getName] [[$stage getMaster] getName]"
    lappend touched_nets $tapped $parent
    lappend resized $head $stage
    say [format "%s: %.1f ps ahead of %d registers at FF (%.1f ps at SS); head moved from %s (goal %.1f), not read again" \
      [$inst getName] $before [llength $launch] $before_slow [join $moves {, }] $::env(ECO_SRAM_AHEAD_FAST)]
    continue
  }
  set lead [size_feed [lrange $feed 0 end-1] $clock_pin $launch $lead]
  say [format "%s: %.1f ps ahead of %d registers at FF (%.1f ps at SS); %.1f ps (%.1f ps at SS) after %s%s (goal %.1f)" \
    [$inst getName] $before [llength $launch] $before_slow $lead [sram_lead $clock_pin $launch max] \
    [join [lmap buffer $feed { format "%s %s" [$buffer getName] [[$buffer getMaster] getName] }] {, }] \
    "" $::env(ECO_SRAM_AHEAD_FAST)]
  if { $lead < $::env(ECO_SRAM_AHEAD_FAST) } {
    utl::warn FLW 772 "[$inst getName] stays [format %.1f $lead] ps ahead at FF"
  }
}

# Legalize and reroute

if { [llength $touched_nets] == 0 && [llength $resized] == 0 } {
  say "nothing to change"
  filler_placement $::env(FILL_CELLS)
} else {
  # Only the resized cells may move
  set locations [dict create]
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if { [$inst getPlacementStatus] in {PLACED} && [lsearch -exact $resized $inst] < 0 } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if { [dict exists $statuses [$inst getName]] } {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }
  check_placement -verbose

  foreach inst $resized {
    if { [$inst getLocation] ne [dict get $locations [$inst getName]] } {
      say "[$inst getName] moved from [dict get $locations [$inst getName]] to [$inst getLocation]"
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
        lappend touched_nets [$iterm getNet]
      }
    }
  }
  set touched_nets [lsort -unique $touched_nets]
  say "[llength $touched_nets] nets changed: [join [lmap net $touched_nets { $net getName }] {, }]"
  global_route -end_incremental

  # Only the changed nets lose their wires and are routed again. The router
  # can stop with DRT-1231 (a pin without an access point) on a net that no
  # change touched, beside a changed one. Routing that net again as well and
  # starting afresh cost about 15 minutes a round on routing 5 run C, and
  # each round found another scan input (its violations grew from 361 to 688
  # at the first pass), so after one such stop every signal net outside the
  # clock tree loses its wires and the whole die is routed again on the
  # global routes, as the ECO of release 1.0 did in 20 minutes. Forced on
  # the base of routing 6 (ECO_FULL_REROUTE=1), it went from 4,131
  # violations to none in 18 minutes.
  foreach net $touched_nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  say "[llength $touched_nets] changed nets lose their wires and are routed again"

  # The clock nets keep their wires. Read back from the database, those of
  # nets with a non-default rule (the tree's root nets and the H-tree, at
  # double spacing) broke that rule's spacing to the supply rails beside
  # their pins: routing 5 run E stopped at 163 violations for 60 iterations,
  # every one with such a net on one side, on wires that the base route had
  # left clean, and the router ripped up signal nets beside them until it
  # stopped with DRT-1231. Their rules are set aside while the router runs
  # and put back after it; the kit's own spacing still holds for every wire.
  # A changed net with a rule has no wires left and is routed afresh, so it
  # keeps its rule. Routed again without it on routing 7, clk_htree_1_1_out
  # and the east tap nets came out slower: the east half of the tree arrived
  # 11 to 30 ps later at SS than on the base route, where the stage's own
  # reading, on the base's parasitics, had it unchanged.
  set ruled_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule ne "NULL" && [lsearch -exact $touched_nets $net] < 0 } {
      lappend ruled_nets [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  say "[llength $ruled_nets] nets with a non-default rule keep their wires; the rules are set aside while the router runs"
  set kept_rules {}
  foreach net $touched_nets {
    if { [$net getNonDefaultRule] ne "NULL" } {
      lappend kept_rules [$net getName]
    }
  }
  say "[llength $kept_rules] changed nets keep their non-default rule: [join $kept_rules {, }]"
  file delete $::env(REPORTS_DIR)/6_0_eco_drc.rpt
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
  if { [env_var_exists_and_non_empty OR_SEED] } {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  # ECO_FULL_REROUTE=1 (the flow's default, TOP_ECO_FULL_REROUTE in
  # flow/top.mk) goes straight to the full reroute
  set full_reroute [expr { [env_var_exists_and_non_empty ECO_FULL_REROUTE] && $::env(ECO_FULL_REROUTE) }]
  if { $full_reroute } {
    set failed 1
  } else {
    utl::teeStringBegin
    set failed [catch { detailed_route {*}$route_args } message]
    set route_log [utl::teeStringEnd]
  }
  if { $failed } {
    if { !$full_reroute && ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name] } {
      error "detailed_route stopped: $message"
    }
    # The changed clock nets lose the wires of the stopped route too. Kept,
    # they held 9 cut spacing violations on clk_east_registers and an SRAM
    # feed through 50 iterations of the full reroute of routing 7.
    set rerouted 0
    foreach net [$block getNets] {
      if { [$net getSigType] ne "SIGNAL" } {
        continue
      }
      if { [string match clk* [$net getName]] && [lsearch -exact $touched_nets $net] < 0 } {
        continue
      }
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    set cause [expr { $full_reroute ? "ECO_FULL_REROUTE=1" : "DRT-1231: $pin_name has no access point" }]
    say "$cause; $rerouted signal nets outside the clock tree, and the changed ones inside it, lose their wires and are routed again"
    detailed_route {*}$route_args
  }
  set rounds 0
  while { [check_antennas] && $rounds < 3 } {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  if { [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log] } {
    error "antenna violations remain after the ECO"
  }

  # The router ends after its last iteration with violations left, so they
  # are counted in its report
  set drc_file $::env(REPORTS_DIR)/6_0_eco_drc.rpt
  if { ![file exists $drc_file] } {
    error "the ECO's router wrote no report $drc_file"
  }
  set drc [open $drc_file r]
  set violations [regexp -all -line {^violation type:} [read $drc]]
  close $drc
  if { $violations > 0 } {
    error "the ECO's route left $violations violations ($drc_file)"
  }
  foreach entry $ruled_nets {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
  filler_placement $::env(FILL_CELLS)
  source $::env(DVT_ROOT)/flow/scripts/connect_supplies.tcl
  check_placement
  if { ![design_is_routed] } {
    error "the ECO left unrouted nets"
  }
}

close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
