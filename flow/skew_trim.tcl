# Clock insertion of the registers behind the ECO's clock cells
# Runs in a session of its own, because extraction rewrites the router's
# wires. Timed as the clock report times the slow corner: func constraints,
# the platform's extraction rules at 1.12 times their capacitance. Prints
# the earliest register and each clock cell with its register's insertion.

read_db $::env(TRIM_DB)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
# The timer takes the extraction once it is read back as SPEF: without that
# step the registers read 2.13 ns, against the clock report's 2.805 ns.
set spef [file rootname $::env(TRIM_DB)]_trim_slow.spef
write_spef $spef
read_spef $spef
report_wns

# Insertion from the source's rising edge
proc insertion {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] && ![string is double -strict $fall]} {
    return ""
  }
  if {![string is double -strict $rise]} {
    return $fall
  }
  if {![string is double -strict $fall]} {
    return $rise
  }
  return [expr {min($rise, $fall)}]
}

# Earliest register, SRAM clock pins left out
set earliest 1e30
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set value [insertion $pin]
  if {$value ne ""} {
    set earliest [expr {min($earliest, $value)}]
  }
}
puts [format "trim: earliest %.4f" $earliest]

# Clock cells that drive a register's clock pin
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clk_skew* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      puts [format "trim: cell %s %.4f" [$inst getName] [insertion [get_pins [$iterm getName]]]]
    }
  }
}
