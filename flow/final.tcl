# Final database, DEF, netlist, constraints and extracted parasitics
source flow/common.tcl
load_stage $build/8_clock.odb
set_propagated_clock [all_clocks]

global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/9_final.v

# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/9_final.spef

foreach corner $corners {
  read_spef -corner $corner $build/9_final.spef
}

# port budgets from the reference pin under the extracted parasitics, as in the ECO stage
read_constraints
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/9_final.spef
}
write_sdc -no_timestamp $build/9_final.sdc
report_stage final
