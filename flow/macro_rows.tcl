# Macro rows across the core

# Find the macro rows that split the logic
# A row of SRAMs blocks Metal1 to Metal4, so a clock net with loads on both
# sides of it detours through a channel. In run route-12e such leaf nets were
# routed at up to four times their half-perimeter.
set macro_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [list [$box yMin] [$box yMax]]
  set index [lsearch -exact -index 0 $macro_rows $key]
  if {$index < 0} {
    lappend macro_rows [list $key [list [list [$box xMin] [$box xMax]]]]
  } else {
    lset macro_rows $index 1 end+1 [list [$box xMin] [$box xMax]]
  }
}
set strips {}
foreach row $macro_rows {
  lassign $row key spans
  set width 0
  foreach span $spans {
    incr width [expr {[lindex $span 1] - [lindex $span 0]}]
  }
  if {$width > 0.5 * ([$core xMax] - [$core xMin])} {
    lappend strips [list [expr {([lindex $key 0] + [lindex $key 1]) / 2}] $spans]
  }
}
utl::info FLW 92 "[llength $strips] macro rows split the core."

# Meet the north and south branches at the row nearest the core centre
set core_center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set split_y $core_center_y
foreach strip $strips {
  if {$split_y == $core_center_y || abs([lindex $strip 0] - $core_center_y) < abs($split_y - $core_center_y)} {
    set split_y [lindex $strip 0]
  }
}
utl::info FLW 93 [format "North and south clock branches meet at y = %.1f um" [expr {$split_y / double([$block getDbUnitsPerMicron])}]]
