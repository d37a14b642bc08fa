# Clock insertion delay, skew and clock slew of one level at one corner and mode

source [file dirname [info script]]/check_common.tcl
set check check_clock_tree
set database [require_file $check [setting $check CLOCK_ODB]]
set corner [setting $check CLOCK_CORNER]
set sdc [require_file $check [setting $check CLOCK_SDC]]
set mode [file rootname [file tail $sdc]]
set spef [expr { [info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "" }]
set tile_result [expr { [info exists ::env(CLOCK_TILE_RESULT)] ? $::env(CLOCK_TILE_RESULT) : "" }]

# Insertion and skew are read in the functional mode (CLOCK_INSERTION=1).
# In shift, scan_en holds every clock gate open, and OpenSTA then passes no
# clock edge through the gates, so only the slew is read there.
set insertion [expr { [info exists ::env(CLOCK_INSERTION)] ? $::env(CLOCK_INSERTION) : 1 }]

# Limits in ps, by clock
set insertion_limit [dict create clk 595.0 clk_axi 420.0]
set skew_limit 100.0
# Adjacent tiles' mean clock arrivals, at most this far apart (specification,
# "Tile port budgets"). The tiles are one master, so the difference of their
# mean arrivals is that of the arrivals at their clock pins.
set adjacent_tile_limit 13.0

# Clock slew limit of the SDC or a file that it sources, if any
proc clock_slew_limit { check file } {
  set limit ""
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  foreach line $lines {
    if { [regexp {^\s*source\s+(\S+)} $line -> sourced] } {
      if { [catch { subst -nocommands $sourced } sourced] || ![file isfile $sourced] } {
        fail_now $check "cannot follow in $file: $line"
      }
      set found [clock_slew_limit $check $sourced]
      if { $found ne "" } {
        set limit $found
      }
    } elseif { [regexp {^\s*set_max_transition\M} $line] && [string match *-clock_path* $line] } {
      if { ![regexp {\s(-?[0-9]+(?:\.[0-9]+)?)(?:\s|$)} $line -> limit] } {
        fail_now $check "cannot read the limit in $file: $line"
      }
    }
  }
  return $limit
}

set slew_limit [clock_slew_limit $check $sdc]
puts "$check: $database at $corner in $mode"
if { !$insertion && $slew_limit eq "" } {
  note "$sdc sets no clock-path transition limit, so there is nothing to read in $mode"
  finish $check
}

# Design
read_kit_liberty $check $corner
if { [info exists ::env(CLOCK_LIBS)] } {
  foreach file $::env(CLOCK_LIBS) {
    read_liberty [require_file $check $file]
  }
}
read_db $database
set block [ord::get_db_block]
set level [$block getName]
read_sdc $sdc

proc master_is { master property } {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  return [expr { $cell ne "" && [get_property $cell $property] }]
}

# Clock network from a port, through buffers, inverters and clock gates:
# its tree cells and every pin on it (tree cell pins and sink clock pins)
proc clock_network { port_name } {
  set block [ord::get_db_block]
  set cells {}
  set pins {}
  set nets [list [[$block findBTerm $port_name] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if { [$master isBlock] || [$inst findITerm SI] ne "NULL" || [$inst findITerm D] ne "NULL" } {
        continue
      }
      if { [string match ICG* [$master getName]] || [master_is $master is_buffer] || [master_is $master is_inverter] } {
        lappend cells $inst
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend pins "[$inst getName]/[[$output getMTerm] getName]"
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $cells $pins]
}

# Tree present: at least one buffer or inverter between each port and its sinks
set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach clock $clocks {
  lassign [clock_network $clock] cells pins
  set buffers 0
  foreach inst $cells {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      incr buffers
    }
  }
  if { $buffers == 0 } {
    fail_now $check "no clock tree on $clock in $database"
  }
  dict set network $clock $pins
  note "$clock: [llength $cells] tree cells, $buffers of them buffers or inverters"
}

# Clocks are propagated first, so that the estimate before routing gives
# the clock nets their own wire parasitics
set_propagated_clock [all_clocks]
note [load_parasitics $check $spef]

# Insertion is read without the derates of the SDC, which are margins of the
# timing checks and not part of the tree's delay
unset_timing_derate

# The line of a hardened block's clock in the block's own result
proc block_insertion { check result master clock } {
  if { $result eq "" || ![file isfile $result] } {
    fail_now $check "$master has no measured insertion (CLOCK_TILE_RESULT is not given or missing)"
  }
  set stream [open $result]
  set lines [split [read $stream] "\n"]
  close $stream
  foreach line $lines {
    if { [regexp {^(\S+) (\S+) ([-0-9.e]+) ([-0-9.e]+) ([0-9]+)$} $line -> name pin earliest latest flops]
      && $name eq $master && $pin eq $clock } {
      return [list $earliest $latest $flops]
    }
  }
  fail_now $check "no line for $master $clock in $result"
}

# Insertion over the flop clock pins of each clock, tiles included
set result_lines {}
foreach clock [expr { $insertion ? $clocks : {} }] {
  set arrivals {}
  set unclocked {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "-INF" || $arrival eq "INF" } {
      lappend unclocked [get_full_name $pin]
    } else {
      lappend arrivals $arrival
    }
  }
  if { [llength $unclocked] > 0 } {
    report_item "$clock edges" 0 "[llength $unclocked] flops get no clock edge: [join [lrange $unclocked 0 4] {, }]"
  }
  if { [llength $arrivals] == 0 } {
    fail_now $check "$clock reaches no flop"
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set flops [llength $arrivals]
  set where "$flops flops of $level"

  # A tile's flops: the arrival at its clock pin plus its own insertion,
  # measured on the tile's database at the same corner
  set blocks {}
  set tile_pins {}
  foreach pin [dict get $network $clock] {
    lassign [split $pin /] name pin_name
    set master [[$block findInst $name] getMaster]
    if { ![$master isBlock] || ![string match dvt_tile* [$master getName]] } {
      continue
    }
    lassign [block_insertion $check $tile_result [$master getName] $pin_name] tile_earliest tile_latest tile_flops
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    lappend blocks [format "%s %.1f" $name $arrival]
    lappend tile_pins [list [lindex [[$block findInst $name] getLocation] 0] $name $arrival]
    set earliest [expr { min($earliest, $arrival + $tile_earliest) }]
    set latest [expr { max($latest, $arrival + $tile_latest) }]
    incr flops $tile_flops
  }
  if { [llength $blocks] > 0 } {
    set where "$where and [llength $blocks] tiles"
    note [format "%s at the tile pins: %s ps; inside each tile %.1f to %.1f ps, read on the tile's database" \
      $clock [join [lsort -dictionary $blocks] {, }] $tile_earliest $tile_latest]
  }

  # Neighbours in the row, west to east
  set ordered [lsort -integer -index 0 $tile_pins]
  foreach west [lrange $ordered 0 end-1] east [lrange $ordered 1 end] {
    lassign $west - west_name west_arrival
    lassign $east - east_name east_arrival
    set apart [expr { abs($east_arrival - $west_arrival) }]
    report_item "$clock $west_name to $east_name" [expr { $apart <= $adjacent_tile_limit }] \
      [format "%.1f ps apart at the tile clock pins (%.1f and %.1f ps), at most %.0f" \
        $apart $west_arrival $east_arrival $adjacent_tile_limit]
  }

  report_item "$clock insertion" [expr { $latest <= [dict get $insertion_limit $clock] }] \
    [format "%.1f to %.1f ps over %d flops (%s), at most %.0f" $earliest $latest $flops $where \
      [dict get $insertion_limit $clock]]
  report_item "$clock skew" [expr { $latest - $earliest <= $skew_limit }] \
    [format "%.1f ps, at most %.0f" [expr { $latest - $earliest }] $skew_limit]
  lappend result_lines [format "%s %s %.3f %.3f %d" $level $clock $earliest $latest $flops]
}

# SRAM clocks against the registers that launch into them
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in {fakeram_256x64 fakeregfile_128x64} } {
    lappend srams [$inst getName]
  }
}
set sram_window [expr { [info exists ::env(CLOCK_SRAM_EARLY)] ? $::env(CLOCK_SRAM_EARLY) : "" }]
set window_given [regexp {^\s*([0-9]+(?:\.[0-9]+)?)\s+([0-9]+(?:\.[0-9]+)?)\s*$} $sram_window -> early_least early_most]
if { $insertion && [llength $srams] > 0 && (!$window_given || $early_least > $early_most) } {
  report_item "sram window" 0 "CLOCK_SRAM_EARLY must give the least and the most ps ahead, and is \"$sram_window\""
} elseif { $insertion && [llength $srams] > 0 } {
  set window [format "window %g to %g" -$early_most -$early_least]
  set sram_skews {}
  set outside 0
  foreach name [lsort -dictionary $srams] {
    set item "sram $name skew"
    set inputs {}
    set clock_pins {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
      if { [get_property [$pin liberty_port] is_clock] } {
        lappend clock_pins $pin
      } else {
        lappend inputs $pin
      }
    }

    # Launching registers, counted as the tree step counts them
    set launch {}
    set unclocked 0
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if { ![string match */CLK [get_full_name $start]] } {
        continue
      }
      set arrival [get_property $start arrival_max_rise]
      if { $arrival eq "-INF" || $arrival eq "INF" } {
        incr unclocked
      } else {
        lappend launch $arrival
      }
    }
    if { [llength $launch] == 0 } {
      report_item $item 0 [expr { $unclocked ? "none of its $unclocked launching registers gets a clock edge"
        : "no register launches into it" }]
      incr outside
      continue
    }
    set mean [expr { [tcl::mathop::+ {*}$launch] / [llength $launch] }]

    # Each clock pin of the macro (the register file has two on one net)
    set skews {}
    set ok [expr { [llength $clock_pins] > 0 }]
    if { !$ok } {
      lappend skews "no clock pin"
    }
    foreach pin $clock_pins {
      set arrival [get_property $pin arrival_max_rise]
      if { $arrival eq "-INF" || $arrival eq "INF" } {
        lappend skews "no arrival at [get_full_name $pin]"
        set ok 0
        continue
      }
      set skew [expr { $arrival - $mean }]
      lappend skews [format "%.1f ps%s" $skew [expr { [llength $clock_pins] > 1 ? " at [get_property $pin lib_pin_name]" : "" }]]
      lappend sram_skews $skew
      if { -$skew < $early_least || -$skew > $early_most } {
        set ok 0
      }
    }
    report_item $item $ok [format "%s against %d registers, %s" [join $skews " and "] [llength $launch] $window]
    incr outside [expr { !$ok }]
  }
  note [format "SRAM clocks at %s: %d of %d macros outside the %s ps%s" $corner $outside [llength $srams] $window \
    [expr { [llength $sram_skews] ? [format ", skew %.1f to %.1f ps" [tcl::mathfunc::min {*}$sram_skews] \
      [tcl::mathfunc::max {*}$sram_skews]] : "" }]]
}

# Slew at every pin of each clock network
if { $slew_limit ne "" } {
  foreach clock $clocks {
    set over {}
    set worst 0.0
    set pins [dict get $network $clock]
    foreach pin $pins {
      set slew [expr { max([get_property [get_pins $pin] slew_max_rise], [get_property [get_pins $pin] slew_max_fall]) }]
      set worst [expr { max($worst, $slew) }]
      if { $slew > $slew_limit } {
        lappend over [format "%s %.1f" $pin $slew]
      }
    }
    report_item "$clock slew" [expr { [llength $over] == 0 }] \
      [format "worst %.1f ps over %d pins, at most %s%s" $worst [llength $pins] $slew_limit \
        [expr { [llength $over] ? "; over: [join [lrange $over 0 4] {; }]" : "" }]]
  }
} else {
  note "$sdc sets no clock-path transition limit, so clock slew is not read"
}

if { $insertion && [info exists ::env(CLOCK_RESULT)] } {
  file mkdir [file dirname $::env(CLOCK_RESULT)]
  set out [open $::env(CLOCK_RESULT) w]
  puts $out "# Generated by scripts/check_clock_tree.tcl from $database ($corner, $mode)"
  puts $out [join $result_lines "\n"]
  close $out
}

finish $check
