# Extraction of a routed level with the open extractor, as sign-off's parasitics are made: the
# stage's DEF, the LEF's cut resistances, the platform's rules at their first corner. Run by
# extract_corners (flow/extraction.tcl) in a session of its own; writes the nominal SPEF.
source $::env(FLOW_DIR)/settings.tcl
read_lefs
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} $::env(EXTRACT_CUTS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
