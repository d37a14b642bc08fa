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

# write_timing_model counts an input's driving cell into every arc from
# that input, the clock's included, so the model is written from the tile's
# functional constraints without set_driving_cell.
set sdc_in [open $::env(TILE_VIEW_SDC) r]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_lines {}
foreach line [split $sdc_text "\n"] {
  if { ![regexp {^\s*set_driving_cell\M} $line] } {
    lappend sdc_lines $line
  }
}
set view_sdc $view_dir/${cell}_views.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [join $sdc_lines "\n"]
close $sdc_out
log_cmd read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics and clocks as far as the tile has got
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

log_cmd write_timing_model -library_name ${cell}_$corner -cell_name $cell \
  $view_dir/${cell}_$corner.lib
if { $::env(TILE_VIEW_LEF) } {
  log_cmd write_abstract_lef -bloat_occupied_layers $view_dir/$cell.lef
}
