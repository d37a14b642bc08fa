# Flat timing across the tile channels and the top's boundary with the tiles, at one corner and mode (sta)

source [file dirname [info script]]/check_common.tcl
set check flat_timing
set corner [setting $check FLAT_CORNER]
set sdc [require_file $check [setting $check FLAT_SDC]]
set mode [file rootname [file tail $sdc]]
puts "$check: dvt_top with dvt_tile at $corner in $mode"

# Parasitics of both levels are needed: without them the channels are not timed
foreach name {FLAT_TILE_SPEF FLAT_TOP_SPEF} {
  set path [expr { [info exists ::env($name)] ? $::env($name) : "" }]
  if { $path eq "" || ![file isfile $path] } {
    fail_now $check "no SPEF ($name: [expr { $path eq "" ? "not set" : "no $path" }])"
  }
}
set tile_netlist [require_file $check [setting $check FLAT_TILE_NETLIST]]
set top_netlist [require_file $check [setting $check FLAT_TOP_NETLIST]]

# Design
read_kit_liberty $check $corner
if { [info exists ::env(FLAT_LIBS)] } {
  foreach file $::env(FLAT_LIBS) {
    read_liberty [require_file $check $file]
  }
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design dvt_top
read_sdc $sdc
set_propagated_clock [all_clocks]
clock_through_test_enabled_gates

read_spef $::env(FLAT_TOP_SPEF)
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
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# Register clocks
# Every flop and SRAM of both levels is clocked in both modes, so each
# clock pin must see the rising and the falling edge, early and late. A
# clock gate can pass one edge only: with its test enable held at 1 an
# ASAP7 ICG passes the fall alone, and the registers behind it keep a clock
# on the pin but launch and capture nothing.
set clock_pins [all_registers -edge_triggered -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    if { [get_property $pin $property] in {INF -INF} } {
      lappend unclocked [get_full_name $pin]
      break
    }
  }
}
if { [llength $unclocked] == 0 } {
  report_item "register clocks" 1 "both clock edges arrive at all [llength $clock_pins] register clock pins"
} else {
  set at_top [llength [lsearch -all -inline -not -glob $unclocked u_tile_*]]
  set examples [lrange [lsort -dictionary $unclocked] 0 3]
  report_item "register clocks" 0 "no clock edge at [llength $unclocked] of [llength $clock_pins] register clock pins ($at_top at the top), such as [join $examples {, }]"
}

# Crossings
# Every tile input reaches flops through buffers only and every tile output
# comes from a flop, so the worst slack at the leaf pins just inside the
# receiving side of a tile pin is the worst slack of the paths that cross
# it. Each leaf pin is put in its group: a channel, the top into a tile, or
# a tile into the top. The clock pin carries no data and is left out.
proc tile_of { name } {
  return [expr { [regexp {^(u_tile_[0-9]+)/} $name -> tile] ? $tile : "top" }]
}

set groups [dict create]
set ports [dict create]
foreach tile $tiles {
  foreach hier_pin [get_pins $tile/*] {
    if { [string match */clk [get_full_name $hier_pin]] } {
      continue
    }
    set direction [get_property $hier_pin direction]
    set driver ""
    set loads {}
    set pins [$hier_pin connected_pin_iterator]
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
    foreach load $loads {
      set to [tile_of [get_full_name $load]]
      if { $from eq $to || ($direction eq "input" && $to ne $tile) || ($direction eq "output" && $to ne "top") } {
        continue
      }
      dict lappend groups "$from to $to" $load
      dict set ports $load [string range [get_full_name $hier_pin] [string length $tile/] end]
    }
  }
}

# Worst setup and hold slack of each group: the channels west to east,
# then the top's boundary with each tile
set order {}
for { set index 0 } { $index < [llength $tiles] - 1 } { incr index } {
  lappend order "[lindex $tiles $index] to [lindex $tiles [expr { $index + 1 }]]"
}
foreach tile $tiles {
  lappend order "top to $tile" "$tile to top"
}
foreach group [dict keys $groups] {
  if { $group ni $order } {
    lappend order $group
  }
}

# Groups without a timed path
# A group with no timed path fails unless it is listed here for the mode,
# with the tile ports that it crosses, the value each one is held at, and
# the reason. A listed group fails when it is timed, when its ports or
# their values differ, or when no group matches, so that the list is kept
# to what the design does. Tile 0 also takes the track stream from the top,
# so its group is timed. On routing 5 run F two scan connections from tile
# 5 to tile 6 ran through top hold buffers and timed tile 6's group too; on
# routing 6 they do not, and tile 6's group failed until it was listed.
set constant_groups {
  func {top to u_tile_[1-7]} {scan_en 0 scan_mode 0}
    "the tester holds scan_en and scan_mode low in functional operation (set_case_analysis 0 on both ports)"
  shift {top to u_tile_[1-7]} {scan_en 1 scan_mode 1}
    "the tester holds scan_en and scan_mode high while it shifts (set_case_analysis 1 on both ports)"
}

set matched {}
foreach group $order {
  if { ![dict exists $groups $group] } {
    continue
  }
  set constant_detail ""
  foreach {entry_mode pattern values reason} $constant_groups {
    if { $entry_mode ne $mode || ![string match $pattern $group] } {
      continue
    }
    lappend matched $pattern
    set held {}
    foreach pin [dict get $groups $group] {
      lappend held [dict get $ports $pin] [sta::pin_sim_logic_value $pin]
    }
    set held [lsort -stride 2 -index 0 -unique $held]
    set listed [lsort -stride 2 -index 0 $values]
    if { $held eq $listed } {
      set constant_detail "held constant in $mode at {$listed}"
    } else {
      report_item "$group constant" 0 "listed as held at {$listed} in $mode, reads {$held}"
    }
    break
  }
  foreach {property check_name delay} {slack_max setup max slack_min hold min} {
    set worst ""
    set worst_pin ""
    foreach pin [dict get $groups $group] {
      set slack [get_property $pin $property]
      if { $slack eq "INF" || $slack eq "-INF" } {
        continue
      }
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
        set worst_pin $pin
      }
    }
    set bits [llength [dict get $groups $group]]
    if { $constant_detail ne "" } {
      if { $worst eq "" } {
        report_item "$group $check_name" 1 "$constant_detail ($bits pins)"
      } else {
        report_item "$group $check_name" 0 [format "listed as constant in %s, but timed: slack %.1f ps at %s" \
          $mode $worst [get_full_name $worst_pin]]
      }
      continue
    }
    if { $worst eq "" } {
      report_item "$group $check_name" 0 "no timed path over $bits pins"
      continue
    }
    set detail [format "slack %.1f ps at %s (%d pins)" $worst [get_full_name $worst_pin] $bits]
    if { $worst < 0.0 } {
      set path [lindex [find_timing_paths -through $worst_pin -path_delay $delay] 0]
      if { $path ne "" } {
        set detail "$detail, from [get_full_name [get_property $path startpoint]]"
      }
    }
    report_item "$group $check_name" [expr { $worst >= 0.0 }] $detail
  }
}
foreach {entry_mode pattern values reason} $constant_groups {
  if { $entry_mode ne $mode } {
    continue
  }
  if { $pattern in $matched } {
    note "\"$pattern\" constant: $reason"
  } else {
    report_item "constant groups" 0 "no group matches \"$pattern\", listed as constant in $mode"
  }
}
if { [dict size $groups] == 0 } {
  fail_now $check "no path crosses a tile's edge"
}

finish $check
