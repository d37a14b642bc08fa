# Procedures shared by the clock tree scripts of the top

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc iterm_centre { iterm } {
  set box [$iterm getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc bterm_centre { bterm } {
  set box [$bterm getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc is_clock_gate { inst } {
  return [string match $::env(SCAN_CLOCK_GATE_CELLS) [[$inst getMaster] getName]]
}

proc is_register_clock { iterm } {
  return [expr { [[$iterm getMTerm] getSigType] eq "CLOCK" && ![is_clock_gate [$iterm getInst]] }]
}

proc clock_gate_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "clock gate [$inst getName] has no output"
}

proc clock_gate_clock_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      return $iterm
    }
  }
  error "clock gate [$inst getName] has no clock input"
}

proc signal_pin { inst direction } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { ($direction eq "input" && [$iterm isInputSignal])
      || ($direction eq "output" && [$iterm isOutputSignal]) } {
      return $iterm
    }
  }
  error "[$inst getName] has no $direction pin"
}

# A net never takes the name of an instance: SPEF readers then take its
# nodes for the instance's pins and leave the net without parasitics.
proc make_clock_net { name } {
  if { [[ord::get_db_block] findInst $name] ne "NULL" } {
    error "clock net $name would share its name with an instance"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Origin of the row nearest to y (um) that spans x
proc nearest_row_y { x y } {
  set best_y ""
  set best_distance Inf
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box xMin] > [dbu $x] || [dbu $x] > [$box xMax] } {
      continue
    }
    set row_y [microns [lindex [$row getOrigin] 1]]
    if { abs($row_y - $y) < $best_distance } {
      set best_y $row_y
      set best_distance [expr { abs($row_y - $y) }]
    }
  }
  if { $best_y eq "" } {
    error "no row spans x = $x um"
  }
  return $best_y
}

# A buffer centred on (x, y) in um, snapped to the sites of the row at y and
# held there
proc make_clock_buffer { name master_name x y input_net output_net } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "no master $master_name"
  }
  set row_y [dbu $y]
  set row NULL
  foreach candidate [$block getRows] {
    lassign [$candidate getOrigin] origin_x origin_y
    set box [$candidate getBBox]
    if { $origin_y == $row_y && [$box xMin] <= [dbu $x] && [dbu $x] <= [$box xMax] } {
      set row $candidate
      break
    }
  }
  if { $row eq "NULL" } {
    error "no row at y = $y um under x = $x um for $name"
  }
  set site [[$row getSite] getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set left [expr { [dbu $x] - [$master getWidth] / 2 }]
  set left [expr { $origin_x + round(double($left - $origin_x) / $site) * $site }]

  # A fixed cell on the row there (a tap, another clock buffer) would stop
  # the legaliser (DPL-0033): step east past it, whole sites at a time.
  set width [$master getWidth]
  set top_y [expr { $origin_y + [$master getHeight] }]
  set blocked 1
  while { $blocked } {
    set blocked 0
    foreach other [$block getInsts] {
      if { [$other getPlacementStatus] ni {FIRM LOCKED COVER} } {
        continue
      }
      set box [$other getBBox]
      if { [$box xMin] < $left + $width && $left < [$box xMax]
           && [$box yMin] < $top_y && $origin_y < [$box yMax] } {
        set left [expr { $origin_x + int(ceil(double([$box xMax] - $origin_x) / $site)) * $site }]
        set blocked 1
      }
    }
  }
  if { $left + $width > [[$row getBBox] xMax] } {
    error "no free sites for $name on the row at y = $y um east of x = $x um"
  }

  if { [$block findNet $name] ne "NULL" } {
    error "clock buffer $name would share its name with a net"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $left $origin_y
  $inst setPlacementStatus FIRM
  [signal_pin $inst input] connect $input_net
  [signal_pin $inst output] connect $output_net
  return $inst
}

# Register clock pins reached from a net through buffers, inverters and
# clock gates
proc clock_register_pins { net } {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_register_clock $iterm] } {
        lappend found $iterm
      } elseif { ![[$inst getMaster] isBlock] } {
        set output [signal_pin $inst output]
        if { [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}
