# Shared steps of the project's own checks, for openroad and sta

set kit_dir [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
set failures 0

# Result lines
proc report_item { item ok detail } {
  if { $ok } {
    puts [format "  pass  %-20s %s" $item $detail]
  } else {
    puts [format "  FAIL  %-20s %s" $item $detail]
    incr ::failures
  }
}

proc note { text } {
  puts "  note  $text"
}

proc fail_now { check reason } {
  puts "$check: FAIL: $reason"
  exit 1
}

proc finish { check } {
  if { $::failures > 0 } {
    puts "$check: FAIL ($::failures items failed)"
    exit 1
  }
  puts "$check: PASS"
  exit 0
}

# A setting from the environment, which must be given
proc setting { check name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail_now $check "$name is not set"
  }
  return $::env($name)
}

proc require_file { check path } {
  if { ![file isfile $path] } {
    fail_now $check "no $path"
  }
  return $path
}

# Standard cells of one corner (slow or fast), all three flavours, as the
# platform lists them
proc read_kit_liberty { check corner } {
  # The kit's timing groups on output ports are harmless (STA-1212)
  suppress_msg 1212
  set process [dict get {slow SS fast FF} $corner]
  foreach flavour {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set file [glob -nocomplain $::kit_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_$date.lib*]
      if { [llength $file] != 1 } {
        fail_now $check "no Liberty of $group ${flavour}VT at $process in $::kit_dir/lib/NLDM"
      }
      read_liberty $file
    }
  }
}

# Masters that are no logic: fill, decap, taps and end caps
proc is_physical_only { master } {
  return [expr { [$master isFiller] || [$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER} }]
}

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# A database with detailed routing has wires on its signal nets
proc is_routed { block } {
  foreach net [$block getNets] {
    if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
      return 1
    }
  }
  return 0
}

# Parasitics: a given SPEF, else extraction of a routed database, else the
# placement estimate with the level's own layer settings (LAYER_RC) or the
# platform's. Returns a few words on which was used.
proc load_parasitics { check spef } {
  if { $spef ne "" && [file isfile $spef] } {
    read_spef $spef
    return "parasitics from $spef"
  }
  if { [is_routed [ord::get_db_block]] } {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    return "parasitics extracted from the routed database"
  }
  if { [info exists ::env(LAYER_RC)] && $::env(LAYER_RC) ne "" } {
    source [require_file $check $::env(LAYER_RC)]
  } else {
    source $::kit_dir/setRC.tcl
  }
  estimate_parasitics -placement
  return "estimate: parasitics from placement"
}

# OpenSTA passes no rising clock edge through an ASAP7 ICG whose test
# enable (SE) is held at 1. The cell's conditional CLK to GCLK arc, when
# "(ENA) + (!ENA * SE)", is true at SE = 1 whatever ENA is, so OpenSTA
# disables the unconditioned arc beside it, and the conditional arc has a
# fall delay only. In shift mode, where scan_mode holds every gate's SE at
# 1, the registers behind the gates then get no launch or capture edge and
# their paths go untimed (sign-off times them). Holding those SE pins at 0
# for the session leaves no condition true, so the unconditioned arc
# carries both edges, as in func mode; nothing else in the design reads SE.
# The smallest case is in tests/probes/icg_test_enable (run record "dvt_top
# routing 6"). Routing 5 run F put top hold buffers on two scan connections
# from tile 5 to tile 6, each launched behind a gate of tile 5, and the
# flat side of check-view-timing read no path over them in shift mode
# while the views did. Returns the number of pins so held.
proc clock_through_test_enabled_gates {} {
  set held {}
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name=~ICG*"] {
    set pin [get_pins -quiet [get_full_name $gate]/SE]
    if { $pin ne "" && [sta::pin_sim_logic_value $pin] eq "1" } {
      lappend held $pin
    }
  }
  if { [llength $held] > 0 } {
    set_case_analysis 0 $held
    note "[llength $held] clock gates have their test enable held at 1 by the SDC; held at 0 here so that the clock reaches their registers"
  }
  return [llength $held]
}
