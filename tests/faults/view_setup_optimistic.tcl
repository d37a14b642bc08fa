# deliberate test bug: the tile's slow view asks 60 ps less setup at every input than the tile needs
set view build/dvt_top/views/dvt_tile_slow.lib
set file [open $view r]
set text [read $file]
close $file

# Each setup arc's constraint values, 60 ps lower
set lines {}
set in_setup 0
set changed 0
foreach line [split $text "\n"] {
  if { [regexp {timing_type : setup_} $line] } {
    set in_setup 1
  } elseif { [regexp {timing_type :} $line] } {
    set in_setup 0
  }
  if { $in_setup && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail] } {
    set line "$head[format %.5f [expr { $value - 60.0 }]]$tail"
    incr changed
  }
  lappend lines $line
}
puts "view_setup_optimistic: $changed setup values lowered by 60 ps"
if { $changed == 0 } {
  exit 1
}

# Written beside and renamed, so that a linked file keeps its contents
set file [open $view.fault w]
puts -nonewline $file [join $lines "\n"]
close $file
file rename -force $view.fault $view
