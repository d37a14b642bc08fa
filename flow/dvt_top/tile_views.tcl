# Views of a hardened level: a Liberty model for one corner, and the LEF
# abstract. The tile's views serve the top; the top's own are its hand-off.
#
# Run once for each corner, each in its own session with only that corner
# loaded: with several corners loaded, every model gets the slow corner's
# clock-to-output delays, which hides hold misses at the top.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "tile views need exactly one corner, not '$corner'"
}
set database $::env(TILE_DB)
set view_dir $::env(TILE_VIEW_DIR)
set cell [expr { [info exists ::env(VIEW_CELL)] ? $::env(VIEW_CELL) : "dvt_tile" }]
log_cmd read_db $database

# Constraints
# write_timing_model counts an input's driving cell into every arc from
# that input, the clock's included, so the model is written without the
# SDC's set_driving_cell. Its case analysis is left out as well, so that
# one view serves both modes with the worse of each arc.
set sdc_in [open $::env(TILE_VIEW_SDC) r]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_lines {}
foreach line [split $sdc_text "\n"] {
  if { ![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line] } {
    lappend sdc_lines $line
  }
}
set view_sdc $view_dir/${cell}_views.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [join $sdc_lines "\n"]
close $sdc_out
log_cmd read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics and clocks as far as the level has got
regexp {^([0-9])_} [file tail $database] -> stage
set spef [file rootname $database].spef
if { $stage >= 6 && [file exists $spef] } {
  log_cmd read_spef $spef
} elseif { $stage >= 3 } {
  log_cmd estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
set_load 0 [all_outputs]

# Pin slews
# Each arc is written at the edge of the slews that the parent may bring
# to the pins, so that no slew within them reads better than the view:
# data inputs at 0 for hold and at the kit's slew limit for setup, and the
# clock at 0 to 40 ps (the tile's own sign-off driver, BUFx4, gives 35 ps
# at SS). The input pins carry the limit as their max_transition, so the
# parent's slew check holds it.
set slew_limit [sta::max_slew_check_limit]
set clock_slew 40
set data_ports [all_inputs -no_clocks]
set clock_ports {}
foreach port [all_inputs] {
  if { $port ni $data_ports } {
    lappend clock_ports $port
  }
}
set_input_transition -min 0 [all_inputs]
set_input_transition -max $slew_limit $data_ports
set_input_transition -max $clock_slew $clock_ports

# Check margins of each input, as write_timing_model takes them: the data
# delay from the pin to a check, less the capturing clock's insertion, plus
# the library's margin, the worst over the checks of each clock edge.
# An end at an output port is a combinational arc of the model, not a check
# of the input. It is one even where a path exception from the input takes
# the place of the output delay, so that the end is no output delay end:
# with scan_mode free, s_axi_aresetn reaches the top's gated AXI outputs
# through its synchronizer's scan bypass under its set_max_delay.
# Returns {pin clock timing_type transition} -> ps.
proc check_margins { } {
  set margins [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach {delay side} {max setup min hold} {
      foreach transition {rise fall} {
        set ends [find_timing_paths -${transition}_from $port -path_delay $delay \
          -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
          if { [$end is_unconstrained] || [$end is_output_delay]
               || [[$end pin] is_top_level_port] } {
            continue
          }
          set path [$end path]
          set data [expr { [$path arrival] - [[$path start_path] arrival] }]
          set insertion [$end target_clk_delay]
          if { $delay eq "max" } {
            set margin [expr { $data - $insertion + [$end margin] }]
          } else {
            set margin [expr { $insertion - $data + [$end margin] }]
          }
          set margin [sta::time_sta_ui $margin]
          set edge [expr { [[$end target_clk_edge] transition] eq "^" ? "rising" : "falling" }]
          set key [list $name [get_name [$end target_clk]] ${side}_$edge $transition]
          if { ![dict exists $margins $key] || $margin > [dict get $margins $key] } {
            dict set margins $key $margin
          }
        }
      }
    }
  }
  return $margins
}

# Earliest and latest arrival at each output from a register, by clock and
# launching edge. Returns {pin clock edge transition} -> {min max} in ps.
proc output_arrivals { } {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set arrivals [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while { [$paths has_next] } {
          set path [$paths next]
          if { [[[$path start_path] pin] is_top_level_port] } {
            continue
          }
          if { ![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark] } {
            continue
          }
          set edge [expr { $mark eq "^" ? "rising_edge" : "falling_edge" }]
          set key [list $name $clock $edge $transition]
          set time [sta::time_sta_ui [$path arrival]]
          if { [dict exists $arrivals $key $side] } {
            set time [tcl::mathfunc::$side $time [dict get $arrivals $key $side]]
          }
          dict set arrivals $key $side $time
        }
        $paths finish
      }
    }
  }
  return $arrivals
}

# Model
# write_timing_model sets the SDC's derates aside and gives each output a
# single arc, from its latest arrival. A parent run derates no timing
# check, so the check arcs are rewritten with the derated margins. Each
# output gets a second arc from its earliest arrival, which the parent's
# hold analysis takes, since it keeps the earlier of parallel arcs. The
# output arcs stay nominal because the parent derates them itself. The
# second arc has an sdf_cond of its own: OpenSTA gives arcs with the same
# pins, role and conditions one model when it links a corner's library.
set model $view_dir/${cell}_$corner.lib
set nominal_model $model.nominal
log_cmd write_timing_model -library_name ${cell}_$corner -cell_name $cell $nominal_model

# Inputs without an input delay (the test controls) arrive at time 0, as
# they do for write_timing_model
sta::set_use_default_arrival_clock 1
set derated [check_margins]
unset_timing_derate
set nominal [check_margins]
set arrivals [output_arrivals]

# Model text
# The margins measured without derates must give back the values that
# write_timing_model wrote, or the rewrite would not be like for like.
proc constraint_group { pin group derated nominal } {
  regexp {related_pin : "([^"]+)"} [join $group "\n"] -> clock
  regexp {timing_type : (\w+)} [join $group "\n"] -> type
  set lines {}
  set transition ""
  foreach line $group {
    regexp {^\s*(rise|fall)_constraint\(} $line -> transition
    if { [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent value] } {
      set key [list $pin $clock $type $transition]
      if { ![dict exists $derated $key] } {
        error "$pin: no $type $transition check towards $clock was measured"
      }
      if { abs([dict get $nominal $key] - $value) > 0.01 } {
        error "$pin: $type $transition measured [dict get $nominal $key] ps without derates, model has $value"
      }
      set line [format {%svalues("%.5f");} $indent [dict get $derated $key]]
    }
    lappend lines $line
  }
  return $lines
}

proc output_groups { pin group arrivals } {
  regexp {related_pin : "([^"]+)"} [join $group "\n"] -> clock
  regexp {timing_type : (\w+)} [join $group "\n"] -> edge
  set early {}
  set transition ""
  foreach line $group {
    if { [regexp {^\s*(\w+)\(.*\{$} $line -> name] } {
      set transition [expr { [regexp {^cell_(rise|fall)$} $name -> edge_transition] ? $edge_transition : "" }]
    }
    if { $transition ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values] } {
      set key [list $pin $clock $edge $transition]
      if { ![dict exists $arrivals $key min] || ![dict exists $arrivals $key max] } {
        error "$pin: no $transition arrival from $clock was measured"
      }
      set shift [expr { [dict get $arrivals $key min] - [dict get $arrivals $key max] }]
      set shifted [lmap value [split $values ","] { format %.5f [expr { $value + $shift }] }]
      set line "${indent}values(\"[join $shifted ,]\");"
    }
    lappend early $line
    if { [regexp {^(\s*)timing_type : } $line -> indent] } {
      lappend early "${indent}sdf_cond : \"earliest\";"
    }
  }
  return [concat $group $early]
}

set model_in [open $nominal_model r]
set lines [split [read -nonewline $model_in] "\n"]
close $model_in
set clock_names [lmap port $clock_ports { get_full_name $port }]
# A pin's timing groups are written in order of their related pin: with two
# clocks, write_timing_model wrote rst_n's clk and clk_axi arcs of the top
# in either order from the same database, so the views of two builds did
# not compare equal. Tcl's lsort is stable, which keeps each clock's own
# groups in the order written.
proc flush_timing { patched_var pending_var } {
  upvar $patched_var patched $pending_var pending
  foreach entry [lsort -index 0 $pending] {
    lappend patched {*}[lindex $entry 1]
  }
  set pending {}
}

set patched {}
set pending {}
set groups {}
set pin ""
set timing {}
foreach line $lines {
  set text [string trim $line]
  if { [llength $timing] > 0 } {
    lappend timing $line
    if { [string index $text end] eq "\{" } {
      incr depth
    } elseif { $text eq "\}" && [incr depth -1] == 0 } {
      set related ""
      regexp {related_pin : "([^"]+)"} [join $timing "\n"] -> related
      if { [regexp {timing_type : (setup|hold)_} [join $timing "\n"]] } {
        lappend pending [list $related [constraint_group $pin $timing $derated $nominal]]
      } elseif { [regexp {timing_type : (rising|falling)_edge} [join $timing "\n"]] } {
        lappend pending [list $related [output_groups $pin $timing $arrivals]]
      } else {
        lappend pending [list $related $timing]
      }
      set timing {}
    }
    continue
  }
  if { $text eq "timing() \{" } {
    set timing [list $line]
    set depth 1
    continue
  }
  flush_timing patched pending
  lappend patched $line
  if { [regexp {^(\w+)\s*\(\s*"?([^"]*?)"?\s*\)\s*\{$} $text -> kind name] } {
    lappend groups $kind
    if { $kind eq "pin" } {
      set pin $name
    }
  } elseif { $text eq "\}" } {
    set groups [lrange $groups 0 end-1]
  } elseif { $text eq "direction : input;" && [lindex $groups end] eq "pin" && $pin ni $clock_names } {
    lappend patched [format "%smax_transition : %.1f;" [string range $line 0 end-[string length $text]] $slew_limit]
  }
}
flush_timing patched pending
set model_out [open $model w]
puts $model_out [join $patched "\n"]
close $model_out
file delete $nominal_model

if { $::env(TILE_VIEW_LEF) } {
  log_cmd write_abstract_lef -bloat_occupied_layers $view_dir/$cell.lef
}
