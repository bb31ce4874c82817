# Routed timing of the ECO stages (flow/eco_vt.tcl, flow/eco_apply.tcl, flow/eco_repair.tcl,
# flow/eco_route.tcl)

# Extract the routed wires, annotate both corners and report; the kit has one set of rules
define_process_corner -ext_model_index 0 X
proc report_routed {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  puts "ECO: routed timing $name repair"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Report the timing with the parasitics that are annotated
proc report_eco {name} {
  puts "ECO: routed timing $name repair"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -corner slow -format end -group_path_count 5
  report_checks -path_delay min -corner fast -format end -group_path_count 5
}

# Extract the routed wires into RESULTS_DIR/spef_name, or read a SPEF that an earlier ECO run
# extracted from the same wires (BERNAU_ECO_SPEF), and annotate both corners; returns the file
proc eco_parasitics {spef_name} {
  if {[info exists ::env(BERNAU_ECO_SPEF)] && $::env(BERNAU_ECO_SPEF) ne ""} {
    set spef $::env(BERNAU_ECO_SPEF)
    puts "ECO: parasitics read from $spef"
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$spef_name
    write_spef $spef
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  return $spef
}
