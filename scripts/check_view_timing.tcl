# Boundary timing through the tile's Liberty views against flat timing, at one corner and mode (sta)

source [file dirname [info script]]/check_common.tcl
set side [setting view_timing VIEW_SIDE]
if { $side ni {flat views} } {
  fail_now view_timing "VIEW_SIDE is '$side', not flat or views"
}
set check [expr { $side eq "flat" ? "view_timing_flat" : "view_timing" }]
set corner [setting $check VIEW_CORNER]
set sdc [require_file $check [setting $check VIEW_SDC]]
set mode [file rootname [file tail $sdc]]
set flat_result [setting $check VIEW_FLAT_RESULT]

# A view may read worse than flat timing, never better by more than this
# (ps). The views lump each tile's pin net into a capacitance and a delay,
# and their early output arcs are the late tables shifted by the arrival
# difference at the tile's own load, both worth about a picosecond. 3 ps
# is under a fifth of the tightest boundary hold (16.1 ps at FF).
set tolerance 3.0

# Design
set top_netlist [require_file $check [setting $check VIEW_TOP_NETLIST]]
set top_spef [require_file $check [setting $check VIEW_TOP_SPEF]]
read_kit_liberty $check $corner
if { [info exists ::env(VIEW_LIBS)] } {
  foreach file $::env(VIEW_LIBS) {
    read_liberty [require_file $check $file]
  }
}
if { $side eq "flat" } {
  set tile_netlist [require_file $check [setting $check VIEW_TILE_NETLIST]]
  set tile_spef [require_file $check [setting $check VIEW_TILE_SPEF]]
  read_verilog $tile_netlist
} else {
  set tile_lib [require_file $check [setting $check VIEW_TILE_LIB]]
  read_liberty $tile_lib
}
read_verilog $top_netlist
link_design dvt_top
read_sdc $sdc
set_propagated_clock [all_clocks]
clock_through_test_enabled_gates
read_spef $top_spef

set tiles {}
foreach cell [get_cells u_tile_*] {
  if { [regexp {^u_tile_[0-9]+$} [get_full_name $cell]] } {
    lappend tiles [get_full_name $cell]
  }
}
set tiles [lsort -dictionary $tiles]
if { [llength $tiles] != 8 } {
  fail_now $check "[llength $tiles] tiles in $top_netlist"
}
if { $side eq "flat" } {
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
  puts "$check: dvt_top with dvt_tile netlists at $corner in $mode"
} else {
  puts "$check: dvt_top with $tile_lib at $corner in $mode, against $flat_result"
}

# Receiving pins of each tile pin
# A tile pin is timed at the leaf pins just inside the side that receives
# it: inside the tile for an input (the view's own pin, or the tile's
# first cells in flat timing), in the top for an output. Every path
# through those pins crosses the tile pin. An output that feeds the next
# tile is timed at that tile's input.
proc tile_of { name } {
  return [expr { [regexp {^(u_tile_[0-9]+)/} $name -> tile] ? $tile : "top" }]
}

set pin_group [dict create]
set pin_loads [dict create]
foreach tile $tiles {
  foreach tile_pin [get_pins $tile/*] {
    set name [get_full_name $tile_pin]
    set direction [get_property $tile_pin direction]
    if { [string match */clk $name] || $direction ni {input output} } {
      continue
    }
    set driver ""
    set loads {}
    set pins [$tile_pin connected_pin_iterator]
    while { [$pins has_next] } {
      set pin [$pins next]
      if { ![$pin is_leaf] && ![$pin is_top_level_port] } {
        continue
      }
      if { [get_property $pin direction] eq "output" && ![$pin is_top_level_port]
        || [$pin is_top_level_port] && [get_property $pin direction] eq "input" } {
        set driver $pin
      } else {
        lappend loads $pin
      }
    }
    $pins finish
    if { $driver eq "" } {
      continue
    }
    set from [tile_of [get_full_name $driver]]
    if { $direction eq "input" && $from ne $tile } {
      dict set pin_group $name "$from to $tile"
      dict set pin_loads $name {}
    }
    foreach load $loads {
      set to [tile_of [get_full_name $load]]
      if { $from eq $to || ($direction eq "input" && $to ne $tile) || ($direction eq "output" && $to ne "top") } {
        continue
      }
      dict set pin_group $name "$from to $to"
      dict lappend pin_loads $name $load
    }
  }
}

# Worst slack of each tile pin, or its state: unloaded where nothing
# inside the tile reads an input, constant where case analysis holds every
# receiving pin, untimed where no path reaches them
proc pin_state { loads property } {
  if { [llength $loads] == 0 } {
    return "unloaded"
  }
  set worst ""
  set constant 1
  foreach load $loads {
    if { [sta::pin_sim_logic_value $load] ni {0 1} } {
      set constant 0
    }
    set slack [get_property $load $property]
    if { $slack ne "INF" && $slack ne "-INF" && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  if { $worst ne "" } {
    return [format %.2f $worst]
  }
  return [expr { $constant ? "constant" : "untimed" }]
}

set measured [dict create]
dict for {name loads} $pin_loads {
  foreach {property timing_check} {slack_max setup slack_min hold} {
    dict set measured [list [dict get $pin_group $name] $timing_check $name] [pin_state $loads $property]
  }
}
if { [dict size $measured] == 0 } {
  fail_now $check "no pin crosses a tile's edge"
}

# The flat side only writes its result
if { $side eq "flat" } {
  file mkdir [file dirname $flat_result]
  set out [open $flat_result w]
  dict for {key state} $measured {
    puts $out [join [concat $key [list $state]] "\t"]
  }
  close $out
  puts "$check: PASS ([dict size $pin_loads] tile pins written to $flat_result)"
  exit 0
}

set flat [dict create]
set in [open [require_file $check $flat_result] r]
set number 0
foreach line [split [read -nonewline $in] "\n"] {
  incr number
  set fields [split $line "\t"]
  if { [llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]
    && [lindex $fields 3] ni {constant untimed unloaded} } {
    fail_now $check "$flat_result line $number is not group, check, pin and slack: '$line'"
  }
  dict set flat [lrange $fields 0 2] [lindex $fields 3]
}
close $in
if { [dict size $flat] == 0 } {
  fail_now $check "$flat_result is empty"
}

# Comparison
# Every group must be timed on both sides, apart from the test controls
# that each mode holds constant and the inputs that the tile leaves
# unread. A pin timed flat and not through the views has lost its arc,
# which reads better than any slack, so it fails.
set groups {}
foreach tile $tiles {
  lappend groups "top to $tile"
}
for { set index 0 } { $index < [llength $tiles] - 1 } { incr index } {
  lappend groups "[lindex $tiles $index] to [lindex $tiles [expr { $index + 1 }]]"
}
lappend groups "[lindex $tiles end] to top"
foreach key [concat [dict keys $flat] [dict keys $measured]] {
  if { [lindex $key 0] ni $groups } {
    lappend groups [lindex $key 0]
  }
}

# Each group passes when its worst slack through the views, and the
# slack at each of its pins, reads no more than the tolerance better than
# flat timing. The group's worst alone let a view's pessimism at one pin
# hide optimism at another: the planted 60 ps of optimistic setup
# (view_setup_optimistic) left the worst of top to u_tile_0 only 2.3 ps
# better at SS, where the views read scan_in[13] 57.7 ps worse than flat.
note [format "%-24s %5s %9s %9s %8s  %-28s %8s  %s" "group and check" "pins" "flat ps" "views ps" "diff" \
  "worst pin, views" "pin diff" "pin of the largest"]
foreach group $groups {
  foreach timing_check {setup hold} {
    set item "$group $timing_check"
    set pins {}
    foreach key [concat [dict keys $flat] [dict keys $measured]] {
      if { [lrange $key 0 1] eq [list $group $timing_check] } {
        lappend pins [lindex $key 2]
      }
    }
    set pins [lsort -unique $pins]
    set flat_worst ""
    set views_worst ""
    set worst_pin ""
    set idle 0
    set problems {}
    set pin_excess ""
    set excess_pin ""
    foreach pin $pins {
      set key [list $group $timing_check $pin]
      set flat_state [expr { [dict exists $flat $key] ? [dict get $flat $key] : "missing" }]
      set views_state [expr { [dict exists $measured $key] ? [dict get $measured $key] : "missing" }]
      if { "missing" in [list $flat_state $views_state] } {
        lappend problems "$pin $flat_state flat, $views_state by the views"
      } elseif { [string is double $flat_state] && ![string is double $views_state] } {
        lappend problems "$pin timed flat, $views_state by the views"
      } elseif { $flat_state eq "unloaded" || $flat_state eq "constant" && $views_state eq "constant" } {
        incr idle
      }
      if { [string is double -strict $flat_state] && [string is double -strict $views_state]
        && ($pin_excess eq "" || $views_state - $flat_state > $pin_excess) } {
        set pin_excess [expr { $views_state - $flat_state }]
        set excess_pin $pin
      }
      if { [string is double -strict $flat_state] && ($flat_worst eq "" || $flat_state < $flat_worst) } {
        set flat_worst $flat_state
      }
      if { [string is double -strict $views_state] && ($views_worst eq "" || $views_state < $views_worst) } {
        set views_worst $views_state
        set worst_pin $pin
      }
    }
    set count [llength $pins]
    if { $count == 0 } {
      report_item $item 0 "no pin in this group"
    } elseif { [llength $problems] > 0 } {
      report_item $item 0 "[llength $problems] of $count pins: [join [lrange $problems 0 2] {; }]"
    } elseif { $idle == $count } {
      puts [format "  pass  %-24s %5d %9s %9s %8s  held constant in $mode" $item $count - - -]
    } elseif { $flat_worst eq "" || $views_worst eq "" } {
      report_item $item 0 "no timed path over $count pins (flat [expr { $flat_worst eq "" ? "none" : $flat_worst }], views [expr { $views_worst eq "" ? "none" : $views_worst }])"
    } else {
      set difference [expr { $views_worst - $flat_worst }]
      set ok [expr { $difference <= $tolerance && $pin_excess <= $tolerance }]
      puts [format "  %-4s  %-24s %5d %9.1f %9.1f %+8.1f  %-28s %+8.1f  %s" [expr { $ok ? "pass" : "FAIL" }] \
        $item $count $flat_worst $views_worst $difference $worst_pin $pin_excess $excess_pin]
      if { !$ok } {
        incr ::failures
      }
    }
  }
}
note "tolerance: a view may read up to $tolerance ps better than flat timing"

finish $check
