read_db $::env(HANDOFF_ODB)

# cut resistances of the sign-off's extraction, in ohms
set tech [ord::get_db_tech]
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(HANDOFF_CORNERS) {
  write_spef $::env(HANDOFF_DIR)/llc_slice_$corner.spef
}
