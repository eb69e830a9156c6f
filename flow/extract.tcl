# EXTRACTION
# The kit's extraction rules and cut resistances, as sign-off sets them, so that the ECO and the own
# checks time the layout that sign-off times. The corner copies differ only in their capacitance unit.
read_db $::env(EXTRACT_ODB)
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).typ.spef
