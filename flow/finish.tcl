# Filler cells and final views

read_db $::env(PNR_DIR)/eco.odb

# Trim the clock cells of registers over the skew limit
# The ECO caps a delayed register's insertion on its own timing, before its
# clock cells are legalized and routed. In route-36 the cells landed 30 to
# 50 um from their registers, and tile 11's stage1_residual[18] came out
# 0.126 ns later than the ECO's figure, 5 ps over the skew limit. Each such
# register's sg13g2_dlygate4sd2_1 becomes sg13g2_dlygate4sd1_1, which has
# the same size and pins, so no wire changes; about 0.07 ns less. Timed as
# the clock report times it (skew_trim.tcl).
set skew_limit 0.6
set trim_margin 0.01
set trimmed 0
set report [exec env TRIM_DB=$::env(PNR_DIR)/eco.odb openroad -no_init -exit -threads [thread_count] \
  [file join [file dirname [info script]] skew_trim.tcl] 2>@ stderr]
if {![regexp -line {^trim: earliest (\S+)$} $report -> earliest]} {
  utl::error FLW 116 "The clock insertion of the ECO's clock cells was not measured."
}
foreach {line name value} [regexp -all -line -inline {^trim: cell (\S+) (\S+)$} $report] {
  if {$value <= $earliest + $skew_limit - $trim_margin} {
    continue
  }
  set inst [[ord::get_db_block] findInst $name]
  if {[[$inst getMaster] getName] ne "sg13g2_dlygate4sd2_1"} {
    utl::warn FLW 117 [format "Clock cell %s (%s) leaves its register at %.3f ns, not trimmed." \
      $name [[$inst getMaster] getName] $value]
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
  utl::info FLW 118 [format "Clock cell %s trimmed to sg13g2_dlygate4sd1_1, its register at %.3f ns against %.3f ns." \
    $name $value [expr {$earliest + $skew_limit}]]
  incr trimmed
}
utl::info FLW 119 "Trimmed $trimmed clock cells, the earliest register at $earliest ns."

# Fill the empty sites
# Plain fill cells only, because decap cells beside routed wires break M1.b.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_masters
global_connect
check_placement

write_db $::env(PNR_DIR)/final.odb

# Write the netlist and the DEF
# Fill cells carry no signal, so the netlist leaves them out.
write_verilog -remove_cells $fill_masters $::env(PNR_DIR)/final.v
write_def $::env(PNR_DIR)/final.def

# Make a KLayout technology for this folder
# The LEF paths in a .lyt count from the DEF's folder, and a DEF streamed with
# the wrong paths loses its vias with only a warning.
set lyt $::env(PNR_DIR)/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $::env(PLATFORM_DIR)/sg13g2.lyt --output $lyt \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) {*}$::env(SRAM_LEFS) \
  --reference-dir $::env(PNR_DIR) \
  --map-files $::env(PLATFORM_DIR)/sg13g2.map

# Stream the layout with the cell, pad and SRAM layouts
# The SRAM libraries hold empty bit-cell placeholders, which may stay empty.
set gds_files [list $::env(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $::env(PLATFORM_DIR)/gds/sg13g2_io.gds \
  $::env(PLATFORM_DIR)/gds/bondpad_70x70.gds]
foreach lef $::env(SRAM_LEFS) {
  lappend gds_files [file dirname [file dirname $lef]]/gds/[file rootname [file tail $lef]].gds
}
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=sandpiper \
  -rd in_def=$::env(PNR_DIR)/final.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$::env(PNR_DIR)/final_stream.gds \
  -rd tech_file=$lyt \
  -rd layer_map=$::env(PLATFORM_DIR)/sg13g2.map \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
utl::info FLW 90 "Streamed $::env(PNR_DIR)/final_stream.gds"
