# EXTRACTION
# Sign-off's rules and cut resistances, so that every view is timed on the parasitics that sign-off times.
# The corners differ only in the capacitance unit, which make sets on each copy.
read_db $::env(VIEW_ODB)

foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
