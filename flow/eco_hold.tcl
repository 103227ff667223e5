# Hold padding for the ECO stage

# Pad every endpoint that is still short of hold
# Each endpoint whose hold slack in any scene is below margin gets a
# sg13g2_dlygate4sd1_1 in front of it that drives it alone, provided its
# setup slack leaves setup_room for the cell. The cell goes beside the pin,
# or 42 um outside an SRAM on the pin's side, as the SRAM pin buffers do.
# Output ports are left to sign-off, because this session times them
# without the board load. Returns the number of cells.
proc pad_hold_endpoints {margin setup_room} {
  set block [ord::get_db_block]
  set step [expr {int(42.0 * [$block getDbUnitsPerMicron])}]
  set padded 0

  # Collect the endpoints before any edit, which invalidates the paths
  # The odb name escapes the brackets that the timer's name shows, so the
  # pin is found through the pin object.
  set misses {}
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
    set name [get_full_name [$path pin]]
    if {![dict exists $misses $name]} {
      dict set misses $name [sta::time_sta_ui [$path slack]]
      dict set pins $name [$path pin]
    }
  }

  dict for {name hold} $misses {
    set pin [dict get $pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      utl::warn FLW 106 [format "Hold endpoint %s (%.3f ns) is a port, left to sign-off." $name $hold]
      continue
    }
    set setup_path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    set setup [expr {$setup_path eq "" ? 1e30 : [sta::time_sta_ui [$setup_path slack]]}]
    if {$setup < $setup_room} {
      utl::warn FLW 107 [format "Hold endpoint %s (%.3f ns) has only %.3f ns of setup, not padded." $name $hold $setup]
      continue
    }

    # Place the cell beside its load
    set inst [$iterm getInst]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $step}]
      } else {
        set y [expr {[$box yMax] + $step}]
      }
    }
    set location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
      -location $location -buffer_name hold_pad_$padded
    utl::info FLW 105 [format "Padded %s, hold %.3f ns, setup %.3f ns, at (%.1f, %.1f)." $name $hold $setup {*}$location]
    incr padded
  }
  return $padded
}
