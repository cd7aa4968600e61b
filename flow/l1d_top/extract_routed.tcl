# Routed parasitics for timing

# Read the final layout from its DEF, because this session cannot read the layout tool's database
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# Give each cut layer its resistance in ohms, as the platform's wire figures and sign-off's extraction do. The
# technology LEF has none, and the extractor would otherwise join the layers with no resistance.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(L1D_TOP_SPEF)
puts "parasitics written to $::env(L1D_TOP_SPEF)"
