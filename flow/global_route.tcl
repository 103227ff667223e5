# Global routing

read_db $::env(PNR_DIR)/repair.odb
source [file join [file dirname [info script]] antennas.tcl]
foreach lib $::env(PNR_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source flow/wire_rc.tcl
source flow/route_rc.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Guard the SRAM pins against antennas
# The SRAM abstracts carry no antenna areas, so the checker never sees a long
# wire into or out of a macro. A diode goes beside every macro input pin and
# beside every gate that a macro output drives.
set diode_master [$db findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
  global block diode_master diode_count
  set inst [odb::dbInst_create $block $diode_master "sram_diode_$diode_count"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diode_count
}
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [string match *CLK [[$iterm getMTerm] getName]] || [tied $net]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
utl::info FLW 70 "Added $diode_count diodes at the SRAM pins."
global_connect
detailed_placement -max_displacement {300 100}
check_placement

# Set the routing layers
# Signals stay on Metal2 to Metal5 in the global route and reach the cell pins
# on Metal1. The clock trunk and upper tree run on Metal4 and Metal5. Metal2
# keeps 40% of its tracks for pin access and the grid's via stacks: with 60%
# given to the global route, nine in ten detailed-route violations were
# Metal2 shorts and spacing, and the route stalled near 26,000. Metal3 and
# above stay low, because 0.5 on Metal3 left the channels overflowing.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# Route globally
# Without -allow_congestion the router stops on any overflow left after its
# iterations, so a congested placement never reaches detailed routing.
# Ranking the 5% most critical nets first (-critical_nets_percentage 5)
# gave the same routes to the last micron in route-23, so it is not used.
global_route -congestion_iterations 30 \
  -congestion_report_file $::env(PNR_DIR)/route_congestion.rpt -verbose

# Repair on the global routes
# Detours at global routing make some nets far longer than the placement
# estimate, and a weak driver on such a net lost up to 3.6 ns. Slew,
# capacitance and setup are repaired again on the routed estimate.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
set_max_transition 0.75 [current_design]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "groute: before repair"
report_worst_slack -max
report_tns

# Repair outside the incremental router
# With the router in incremental mode, every move of repair_timing reroutes
# its nets before the next is timed. In run route-19 that had not finished
# after 25 minutes and once stopped on the router's usage counter
# (GRT-0228). The moved and added cells are legalized and routed after each
# repair, and their nets timed on the new routes.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement -max_displacement {2000 1000}
global_route -end_incremental -congestion_report_file $::env(PNR_DIR)/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 10
global_route -start_incremental
detailed_placement -max_displacement {2000 1000}
global_route -end_incremental -congestion_report_file $::env(PNR_DIR)/route_congestion.rpt

# Buffer the drivers left over the slew limit
# The reroute after repair_timing detours some nets anew, and repair splits
# a net by its Steiner length, which misses a detour. Route-22's worst path
# began with an sg13g2_o21ai_1, which has no larger size, on such a net: a
# 1.17 ns edge at global routing and 1.93 ns once extracted. A cell output
# over the limit on the last routes gets a buffer beside it. A second
# repair_design here is avoided, because on a rerouted database it stopped
# in the router's maze search (GRT-0183).
estimate_parasitics -global_routing
set slew_buffers 0
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0.75} {
    continue
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isPad] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
    -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] \
    -buffer_name slew_buffer_$slew_buffers -net_name slew_buffer_${slew_buffers}_net
  utl::info FLW 88 [format "Buffered %s at %.2f ns." [get_full_name $pin] $slew]
  incr slew_buffers
}
global_route -start_incremental
detailed_placement -max_displacement {2000 1000}
global_route -end_incremental -congestion_report_file $::env(PNR_DIR)/route_congestion.rpt

# Repair antennas on the global routes
repair_antennas_released -iterations 5 -ratio_margin 10
check_placement

# Report timing on the global routes
estimate_parasitics -global_routing
puts "groute: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay max -fields {fanout cap slew} -digits 3

write_db $::env(PNR_DIR)/groute.odb
