# Wire RC of the slow corner

# Scale the platform's capacitance to the slow corner
# The platform's layer and wire figures are nominal, and the extraction
# rules are nominal only, so sign-off times the slow corner with their
# capacitance times 1.12. On route-20's final database the nominal figures
# read -1.19 ns where sign-off read -1.69 ns, so the flow repaired against
# too little wire load. Resistance is not scaled.
set rc_scale 1.12
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp -- {-capacitance\s+(\S+)} $line -> capacitance]} {
    regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$capacitance * $rc_scale}]" line
  }
  eval $line
}
close $rc_file
