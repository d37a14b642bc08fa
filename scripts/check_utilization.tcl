# Utilization and aspect of the routed tile, and the channels between tiles at the top

source [file dirname [info script]]/check_common.tcl
set check check_utilization
set database [require_file $check [setting $check CHECK_ODB]]
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

array set target {
  utilization_pct 58.0
  utilization_tolerance_pct 1.0
  aspect 2.0
  aspect_tolerance 0.1
  channel_um 10.0
}

puts "$check: [$block getName] from $database"

# Cell area over the core: standard cells, taps, clock and repair buffers.
# Fill and decap (class CORE SPACER) and hardened blocks are left out.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_SPACER" } {
    continue
  }
  set cell_area [expr { $cell_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
}
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set utilization [expr { 100.0 * $cell_area / $core_area }]

switch [$block getName] {
  dvt_tile {
    # The target holds for the routed tile: a placed one still lacks its
    # tree and repair buffers
    set routed [is_routed $block]
    report_item routed $routed [expr { $routed ? "detailed routing present" : "no detailed routing in this database" }]
    report_item utilization \
      [expr { abs($utilization - $target(utilization_pct)) <= $target(utilization_tolerance_pct) }] \
      [format "%.1f%% (%.1f of %.1f um2 of core), target %.0f%%, within %.0f point either side" \
        $utilization $cell_area $core_area $target(utilization_pct) $target(utilization_tolerance_pct)]
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    set aspect [expr { $height / $width }]
    report_item aspect [expr { abs($aspect / $target(aspect) - 1.0) <= $target(aspect_tolerance) }] \
      [format "%.2f x %.2f um, height over width %.2f, target %.1f within %.0f%%" \
        $width $height $aspect $target(aspect) [expr { 100 * $target(aspect_tolerance) }]]
  }
  dvt_top {
    # Tiles in one row, west to east
    set tiles {}
    foreach inst [$block getInsts] {
      if { [regexp {^u_tile_([0-9]+)$} [$inst getName] -> index] } {
        lappend tiles [list $index $inst]
      }
    }
    set tiles [lsort -integer -index 0 $tiles]
    report_item tiles [expr { [llength $tiles] == 8 }] "[llength $tiles] tiles"
    for { set index 1 } { $index < [llength $tiles] } { incr index } {
      set west [lindex $tiles [expr { $index - 1 }] 1]
      set east [lindex $tiles $index 1]
      set west_box [$west getBBox]
      set east_box [$east getBBox]
      set gap [microns [expr { [$east_box xMin] - [$west_box xMax] }]]
      set in_row [expr { [$east_box yMin] == [$west_box yMin] && [$east_box yMax] == [$west_box yMax] }]
      report_item "[$west getName] to [$east getName]" \
        [expr { $in_row && $gap >= 0.0 && $gap <= $target(channel_um) }] \
        [format "channel %.2f um, at most %.0f um%s" $gap $target(channel_um) [expr { $in_row ? "" : ", not in one row" }]]
    }
  }
  default {
    fail_now $check "no targets for [$block getName]"
  }
}

finish $check
