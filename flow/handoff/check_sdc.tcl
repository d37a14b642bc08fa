# Port slacks of one level, mode and corner from the hand-off views alone (sta)

source [file dirname [info script]]/../../scripts/check_common.tcl
set check handoff_sdc
set level [setting $check HANDOFF_LEVEL]
set mode [setting $check HANDOFF_MODE]
set corner [setting $check HANDOFF_CORNER]
set folder [setting $check HANDOFF_FOLDER]
set work [setting $check HANDOFF_WORK]
set slacks [setting $check HANDOFF_SLACKS]
if { ![dict exists {slow SS typical TT fast FF} $corner] } {
  fail_now $check "HANDOFF_CORNER is '$corner', not slow, typical or fast"
}
set netlist [require_file $check $folder/$level.v]
set spef [require_file $check $folder/$level.spef]
set sdc [require_file $check $folder/${level}_${mode}_$corner.sdc]
puts "$check: $level in $mode at $corner from $folder"

# Kit cells of the corner
# In shift, scan_en holds SE at 1, and the condition on the clock gates'
# falling CLK to GCLK arc then disables the arc, so no gated register
# would be clocked. The condition is removed in a copy of the SEQ
# libraries, as sign-off and write_sdc.tcl do.
suppress_msg 1212
set process [dict get {slow SS typical TT fast FF} $corner]
file mkdir $work/liberty
set mended 0
foreach flavour {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set file [glob -nocomplain $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_$date.lib*]
    if { [llength $file] != 1 } {
      fail_now $check "no Liberty of $group ${flavour}VT at $process in $kit_dir/lib/NLDM"
    }
    if { $group eq "SEQ" && [file extension $file] eq ".lib" } {
      set in [open $file r]
      set text [read $in]
      close $in
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if { $count > 0 } {
        set file $work/liberty/[file tail $file]
        set out [open $file w]
        puts -nonewline $out $text
        close $out
        incr mended $count
      }
    }
    read_liberty $file
  }
}
note "$mended clock gate arcs without their condition"

# SRAMs and, for the top, the tile's hand-off views
if { [info exists ::env(HANDOFF_LIBS)] } {
  foreach file $::env(HANDOFF_LIBS) {
    read_liberty [require_file $check $file]
  }
}

# Design
read_verilog $netlist
link_design $level
read_spef $spef
report_parasitic_annotation
read_sdc $sdc

# Worst path of every endpoint in each path group, where the endpoint or
# the path's start is a port. The rows take the form of sign-off's sta.tsv.
file mkdir [file dirname $slacks]
set out [open $slacks.part w]
set rows 0
foreach side {max min} {
  foreach path_end [sta::find_timing_paths -path_delay $side -group_path_count 1000000000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set start [get_property $path_end startpoint]
    set port [$pin is_top_level_port]
    if { !$port && ![$start is_top_level_port] } {
      continue
    }
    puts $out [join [list slack $side [$path_end check_role] $port [format %.6f [expr { [$path_end slack] * 1e9 }]] \
      [get_full_name $pin] [get_full_name $start]] "\t"]
    incr rows
  }
}
puts $out end
close $out
file rename -force $slacks.part $slacks
puts "$check: $rows port rows written to $slacks"
