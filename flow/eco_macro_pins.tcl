# SRAM pin repair for the ECO stage

# List the SRAM pins that come within a fraction of their own limits
# Reads the slew and capacitance checks of the given scenes and returns
# {pin kind value limit} for each SRAM pin (u_macro) whose value is over
# fraction times its limit. A line of the report that names an SRAM pin
# and does not parse stops the stage.
proc macro_pins_near_limits {scenes fraction} {
  set found {}
  foreach kind {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$kind -max_count 2000 -scenes $scenes -digits 4
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![string match *u_macro/* $line]} {
        continue
      }
      if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit value slack]} {
        error "eco: cannot read the $kind line '$line'"
      }
      if {$value > $fraction * $limit} {
        lappend found [list $pin $kind $value $limit]
      }
    }
  }
  return $found
}

# Buffer the SRAM pins that come within a margin of their own limits
# repair_design buffers no net that an SRAM output drives, and route-27's
# sign-off found one such net at 65.4 fF against the pin's 64 fF, with its
# only load 200 um away. An output gets a buffer just outside the macro's
# 40 um halo, on the side of the pin, that takes over every load. An input
# gets a buffer there that drives it alone, so that the long wire is driven
# by the new buffer's stronger output. Returns the number of buffers.
proc repair_macro_pins {scenes fraction} {
  set block [ord::get_db_block]
  set step [expr {int(42.0 * [$block getDbUnitsPerMicron])}]
  set inserted 0
  foreach item [macro_pins_near_limits $scenes $fraction] {
    lassign $item name kind value limit
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "eco: no pin $name"
    }
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set y [expr {[$box yMin] - $step}]
    } else {
      set y [expr {[$box yMax] + $step}]
    }
    set location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
    set buffer_name macro_pin_buffer_$inserted
    if {[$iterm isOutputSignal]} {
      set sta_net [get_nets -of_objects [get_pins $name]]
      insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net \
        -load_pins [get_pins -of_objects $sta_net -filter "direction == input"] -location $location -buffer_name $buffer_name
    } else {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins $name]] \
        -load_pins [get_pins $name] -location $location -buffer_name $buffer_name
    }
    utl::info FLW 102 [format "Buffered %s for %s %.3f against %.3f, at (%.1f, %.1f)." $name $kind $value $limit {*}$location]
    incr inserted
  }
  return $inserted
}
