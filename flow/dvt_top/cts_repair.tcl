# After the tree: delays at the taps, SRAM clocks and timing repair

source $::env(TOP_FLOW_DIR)/clock_common.tcl
# ORFS sources hooks inside a procedure, so what the procedures below share is global
global block
set block [ord::get_db_block]

proc arrival { iterm } {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc mean_of { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# One more delay buffer in front of a clock input pin, placed beside it
proc add_delay_stage { iterm prefix direction } {
  global block
  set stage 0
  while { [$block findInst ${prefix}_delay_$stage] ne "NULL" } {
    incr stage
  }
  set upstream [$iterm getNet]
  lassign [iterm_centre $iterm] x y
  set x [expr { $x + $direction * 0.6 * ($stage + 1) }]
  set y [nearest_row_y $x $y]
  set net [make_clock_net ${prefix}_delay_${stage}_out]
  $iterm disconnect
  $iterm connect $net
  set buffer [make_clock_buffer ${prefix}_delay_$stage $::env(CLOCK_DELAY_BUFFER) $x $y $upstream $net]
  $buffer setPlacementStatus PLACED
}

# Clock gates fed by a root, each with the mean arrival at its registers
proc gate_arrivals { root_net } {
  set gates {}
  set nets [list $root_net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_clock_gate $inst] } {
        set pins [clock_register_pins [[clock_gate_output $inst] getNet]]
        if { [llength $pins] > 0 } {
          lappend gates [list $inst [mean_of [lmap pin $pins { arrival $pin }]]]
        }
      } elseif { ![is_register_clock $iterm] } {
        set output [[signal_pin $inst output] getNet]
        if { $output ne "NULL" } {
          lappend nets $output
        }
      }
    }
  }
  return $gates
}

# Registers are balanced on their mean. For clock gates the latest gate's
# registers are brought to the target, and the others get delay buffers of
# their own at the gate.
proc root_arrival { root_net kind } {
  estimate_parasitics -placement
  if { $kind eq "registers" } {
    return [mean_of [lmap pin [clock_register_pins $root_net] { arrival $pin }]]
  }
  return [tcl::mathfunc::max {*}[lmap gate [gate_arrivals $root_net] { lindex $gate 1 }]]
}

# Delay stages in front of the pins until measure reaches goal: one stage
# to learn its delay, then the rest, then one more if that lands nearer.
# The first stage is taken out again if it overshoots by more than the gap
# it closes. Returns the stages added and the delay of one.
proc remove_delay_stage { iterm prefix } {
  global block
  set stage 0
  while { [$block findInst ${prefix}_delay_[expr { $stage + 1 }]] ne "NULL" } {
    incr stage
  }
  set buffer [$block findInst ${prefix}_delay_$stage]
  set upstream [[signal_pin $buffer input] getNet]
  set net [[signal_pin $buffer output] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $upstream
}

proc balance { iterms prefixes direction goal measure } {
  set before [{*}$measure]
  if { $goal - $before <= 0 } {
    return [list 0 0.0]
  }
  foreach iterm $iterms prefix $prefixes {
    add_delay_stage $iterm $prefix $direction
  }
  set stages 1
  set now [{*}$measure]
  set step [expr { max($now - $before, 1.0) }]
  if { $now - $goal > $goal - $before } {
    foreach iterm $iterms prefix $prefixes {
      remove_delay_stage $iterm $prefix
    }
    return [list 0 $step]
  }
  set more [expr { round(($goal - $now) / $step) }]
  for { set i 0 } { $i < $more } { incr i } {
    foreach iterm $iterms prefix $prefixes {
      add_delay_stage $iterm $prefix $direction
    }
    incr stages
  }
  set now [{*}$measure]
  if { $goal - $now > $step / 2 } {
    foreach iterm $iterms prefix $prefixes {
      add_delay_stage $iterm $prefix $direction
    }
    incr stages
  }
  return [list $stages $step]
}

# Mean arrival of the tiles' flops: tile pins plus the tile's own insertion
proc tile_flop_arrival {} {
  global block tile_insertion
  estimate_parasitics -placement
  set arrivals {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "dvt_tile" } {
      lappend arrivals [arrival [$inst findITerm clk]]
    }
  }
  return [expr { [mean_of $arrivals] + $tile_insertion }]
}

log_cmd estimate_parasitics -placement

# Target
# The top's own registers are clocked with the tiles' flops: the
# H-tree's arrival at a tile pin plus the tile's own insertion, which the
# slow view gives as clock tree paths to its earliest and latest flop. The
# target is the middle of the two. A register root that is slower than that
# even without delay buffers sets the target instead, and every tile pin
# then gets the same extra delay. clk_axi gets the same target, capped below
# its insertion limit.
set view [open $::env(TILE_SLOW_LIB) r]
set text [read $view]
close $view
foreach side {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
  if { ![regexp $pattern $text -> tile_tree($side)] } {
    error "no ${side}_clock_tree_path in $::env(TILE_SLOW_LIB)"
  }
}
global tile_insertion
set tile_insertion [expr { ($tile_tree(min) + $tile_tree(max)) / 2 }]

# The slowest register root of clk, without a chain, against the tiles' flops
set roots {}
foreach region {west centre_west centre_east east axi} {
  foreach kind {registers gates} {
    set root_net [$block findNet clk_${region}_$kind]
    if { $root_net ne "NULL" } {
      lappend roots [list $region $kind $root_net]
    }
  }
}
set slowest 0.0
foreach root $roots {
  lassign $root region kind root_net
  if { $region ne "axi" && $kind eq "registers" } {
    set slowest [expr { max($slowest, [root_arrival $root_net $kind]) }]
  }
}
set tile_pins {}
set tile_prefixes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "dvt_tile" } {
    lappend tile_pins [$inst findITerm clk]
    lappend tile_prefixes clk_[$inst getName]
  }
}
set tile_before [tile_flop_arrival]
lassign [balance $tile_pins $tile_prefixes 1 $slowest tile_flop_arrival] tile_stages tile_step
set target [tile_flop_arrival]
set axi_target [expr { min($target, $::env(CLOCK_AXI_LATENCY_LIMIT) - $::env(CLOCK_AXI_LATENCY_MARGIN)) }]

set report [open $::env(REPORTS_DIR)/4_clock_balance.rpt w]
set line [format "tiles' flops %.1f ps (insertion %.1f ps), slowest root %.1f ps, %d stages at each tile pin, target %.1f ps, clk_axi target %.1f ps" \
  $tile_before $tile_insertion $slowest $tile_stages $target $axi_target]
puts $report $line
utl::info FLW 762 $line

# Each root to its target
foreach root $roots {
  lassign $root region kind root_net
  set goal [expr { $region eq "axi" ? $axi_target : $target }]
  set root_inst [[net_driver $root_net] getInst]
  set before [root_arrival $root_net $kind]
  set direction [expr { $kind eq "registers" ? -1 : 1 }]
  lassign [balance [list [signal_pin $root_inst input]] [list [$root_net getName]] $direction $goal \
    [list root_arrival $root_net $kind]] stages step

  if { $kind eq "gates" } {
    estimate_parasitics -placement
    if { $step == 0.0 } {
      set step [expr { $tile_step > 0.0 ? $tile_step : 15.0 }]
    }
    foreach gate [gate_arrivals $root_net] {
      lassign $gate inst mean
      if { $goal - $mean > $step / 2 } {
        set count [expr { round(($goal - $mean) / $step) }]
        for { set i 0 } { $i < $count } { incr i } {
          add_delay_stage [clock_gate_clock_pin $inst] [$inst getName] -1
        }
        utl::info FLW 765 [format "Clock gate %s: %d delay buffers for %.1f ps." [$inst getName] $count [expr { $goal - $mean }]]
      }
    }
  }

  estimate_parasitics -placement
  set times [lmap iterm [clock_register_pins $root_net] { arrival $iterm }]
  set now [mean_of $times]
  set line [format "%-26s %4d registers  %2d stages  before %6.1f  mean %6.1f  min %6.1f  max %6.1f ps" \
    [$root_net getName] [llength $times] $stages $before $now \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  puts $report $line
  utl::info FLW 763 $line
  if { $now > $goal + 10.0 } {
    utl::warn FLW 764 "[$root_net getName] arrives [format %.1f [expr { $now - $goal }]] ps after its target."
  }
}
close $report
global_connect

# SRAM clocks
# Each SRAM is clocked CLOCK_SRAM_EARLY ps ahead of the registers that
# launch into it, at the slow corner (specification, "SRAM clock skew").
# Its 60 ps hold check would otherwise take about 45 ps of hold buffers at
# every write data, address and enable pin at the fast corner, while those
# pins have setup to spare. Each SRAM gets a buffer of its own beside its
# clock pins (they load it with 25 fF each), fed from the net on the path
# from the tap to the nearest register leaf whose delay stages land nearest
# the goal, then delay buffers in front of it.
#
# The feed starts at a head buffer beside the driver of the net that it
# taps, so that the net, which the balance above has already timed, gains
# one input pin and a short wire; the wire to the SRAM hangs behind the
# head. A feed that started beside its SRAM loaded the H-tree's first level
# and the east region's root net with its whole wire, and moved the tiles'
# clock pins up to 24 ps apart (run record "dvt_top routing 5", "The clock
# skew").
set leaves {}
foreach region {west centre_west centre_east east axi} {
  set root [$block findNet clk_${region}_registers]
  if { $root eq "NULL" } {
    continue
  }
  set nets [list $root]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [is_register_clock $iterm] } {
        continue
      }
      set inst [$iterm getInst]
      set output [[signal_pin $inst output] getNet]
      # dummy loads of the tree builder drive nothing
      if { $output eq "NULL" } {
        continue
      }
      set drives_registers 0
      foreach load [$output getITerms] {
        if { [is_register_clock $load] } {
          set drives_registers 1
        }
      }
      if { $drives_registers } {
        lappend leaves [list $region $inst]
      } else {
        lappend nets $output
      }
    }
  }
}

# Clock pins of the registers whose outputs reach an instance's inputs
proc launch_clock_pins { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      continue
    }
    lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  set clock_pins {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    if { [string match */CLK [get_full_name $start]] } {
      lappend clock_pins $start
    }
  }
  if { [llength $clock_pins] == 0 } {
    error "no register launches into [$inst getName]"
  }
  return $clock_pins
}

# Arrival at an SRAM's clock pin less the mean arrival of its registers
proc sram_skew { iterm launch } {
  estimate_parasitics -placement
  set mean [mean_of [lmap pin $launch { get_property $pin arrival_max_rise }]]
  return [expr { [arrival $iterm] - $mean }]
}

# The head of SRAM feed index, made anew beside the driver of net and fed
# from it
proc feed_from { index net } {
  global block
  set name clk_sram_${index}_head
  set head [$block findInst $name]
  if { $head ne "NULL" } {
    odb::dbInst_destroy $head
  }
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    lassign [iterm_centre $driver] x y
  } else {
    set bterms [$net getBTerms]
    if { [llength $bterms] == 0 } {
      error "net [$net getName] has no driver"
    }
    lassign [bterm_centre [lindex $bterms 0]] x y
  }
  set x [expr { $x + 1.0 }]
  set head [make_clock_buffer $name $::env(CLOCK_SRAM_HEAD_BUFFER) $x [nearest_row_y $x $y] \
    $net [$block findNet clk_sram_${index}_feed]]
  $head setPlacementStatus PLACED
  return $head
}

set sram_early $::env(CLOCK_SRAM_EARLY)
set sram_insts [dict create]
foreach entry $::clock_sram_pins {
  lassign $entry inst_name pin_name clock_name
  dict lappend sram_insts $inst_name [list $pin_name $clock_name]
}
set report [open $::env(REPORTS_DIR)/4_clock_sram.rpt w]
set sram_index 0
dict for {inst_name pins} $sram_insts {
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm [lindex $pins 0 0]]
  lassign [iterm_centre $iterm] pin_x pin_y
  set clock_name [lindex $pins 0 1]
  set best ""
  set best_distance Inf
  foreach leaf $leaves {
    lassign $leaf region leaf_inst
    if { ($clock_name eq "clk_axi") != ($region eq "axi") } {
      continue
    }
    lassign [iterm_centre [signal_pin $leaf_inst output]] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $best_distance } {
      set best $leaf_inst
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "no register leaf for the clock of $inst_name"
  }

  # Outside the macro's halo, on the side of its pins, in the nearest row
  set box [$inst getBBox]
  if { abs($pin_x - [microns [$box xMin]]) < abs($pin_x - [microns [$box xMax]]) } {
    set x [expr { [microns [$box xMin]] - 3.0 }]
  } else {
    set x [expr { [microns [$box xMax]] + 3.0 }]
  }
  set leaf_input [[signal_pin $best input] getNet]
  set net [make_clock_net clk_sram_${sram_index}_out]
  set feed [make_clock_net clk_sram_${sram_index}_feed]
  set buffer [make_clock_buffer clk_sram_$sram_index $::env(CLOCK_SRAM_BUFFER) $x \
    [nearest_row_y $x $pin_y] $feed $net]
  $buffer setPlacementStatus PLACED
  feed_from $sram_index $leaf_input
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
  global_connect
  set launch [launch_clock_pins $inst]

  # Nets from the leaf up through the buffers of the tree to the tap
  set candidates [list $leaf_input]
  set net $leaf_input
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set parent [$driver getInst]
    if { [is_clock_gate $parent] } {
      break
    }
    set cell [lindex [get_lib_cells */[[$parent getMaster] getName]] 0]
    if { $cell eq "" || ![get_property $cell is_buffer] } {
      break
    }
    set net [[signal_pin $parent input] getNet]
    lappend candidates $net
    if { [string match *_tap [$parent getName]] } {
      break
    }
  }

  # Each net, with the delay stages that bring it nearest the goal. A net
  # that is already later than the goal serves without delay stages. The
  # lowest net that lands within CLOCK_SRAM_NEAR ps of the goal wins, else
  # the one that lands nearest. Before nets later than the goal were taken,
  # bank 4 of the first tree on the RTL of commit 141afde went to the
  # H-tree's first level, -43.2 ps with its one stage (-23.3 ps at FF),
  # where the east root net read -65.6 ps unaided. One delay stage is worth
  # 25 to 65 ps, so the nearest early net alone can miss the goal by half a
  # stage: bank 0 once landed at -48.6 ps, and -32.8 ps once routed,
  # outside the window's -50 ps end. A feed from high in the tree has a
  # long wire and few cells, and so less skew at FF than the registers'
  # path of cells would give: bank 7, fed from the H-tree's first level
  # without delay stages, read -77.5 ps at SS and -29.0 ps at FF at the
  # tree step, outside the window's -30 ps end.
  set choice ""
  set choice_stages 0
  set choice_error Inf
  foreach candidate $candidates {
    feed_from $sram_index $candidate
    set before [sram_skew $iterm $launch]
    utl::info FLW 766 [format "%s candidate %s %+.1f ps" $inst_name [$candidate getName] $before]
    if { $before > -$sram_early } {
      set error [expr { abs($before + $sram_early) }]
      if { $error < $choice_error } {
        set choice $candidate
        set choice_stages 0
        set choice_error $error
      }
      if { $choice_error <= $::env(CLOCK_SRAM_NEAR) } {
        break
      }
      continue
    }
    lassign [balance [list [signal_pin $buffer input]] [list clk_sram_$sram_index] -1 -$sram_early \
      [list sram_skew $iterm $launch]] stages step
    set error [expr { abs([sram_skew $iterm $launch] + $sram_early) }]
    if { $error < $choice_error } {
      set choice $candidate
      set choice_stages $stages
      set choice_error $error
    }
    for { set stage 0 } { $stage < $stages } { incr stage } {
      remove_delay_stage [signal_pin $buffer input] clk_sram_$sram_index
    }
    if { $choice_error <= $::env(CLOCK_SRAM_NEAR) } {
      break
    }
  }
  if { $choice eq "" } {
    set choice [lindex $candidates end]
  }
  feed_from $sram_index $choice
  set fed [sram_skew $iterm $launch]
  for { set stage 0 } { $stage < $choice_stages } { incr stage } {
    add_delay_stage [signal_pin $buffer input] clk_sram_$sram_index -1
  }
  set stages $choice_stages
  set skew [sram_skew $iterm $launch]
  set line [format "%-34s fed from %-28s %+6.1f ps, %d delay stages, %+6.1f ps against %d registers (goal %+.1f)" \
    $inst_name [$choice getName] $fed $stages $skew [llength $launch] -$sram_early]
  puts $report $line
  utl::info FLW 761 $line
  incr sram_index
}
close $report
global_connect


# Timing repair with port budgets from the tree's mean arrival
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
log_cmd estimate_parasitics -placement
repair_timing_helper
log_cmd detailed_placement
check_placement -verbose
global_connect
log_cmd estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
