set corner $::env(HANDOFF_CORNER)
switch $corner {
  SS { set libraries $::env(WC_NLDM_LIB_FILES) }
  FF { set libraries $::env(BC_NLDM_LIB_FILES) }
  default { error "no timing model for corner $corner" }
}

source $::env(PLATFORM_TCL)
foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_sdc $::env(HANDOFF_SLEWS)
read_spef $::env(HANDOFF_DIR)/llc_slice_$corner.spef

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name llc_slice_$corner -cell_name llc_slice $::env(HANDOFF_DIR)/llc_slice_$corner.lib
