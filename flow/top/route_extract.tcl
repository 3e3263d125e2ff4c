read_db $::env(EXTRACT_DB)
set rules $::env(PDK_ROOT)/$::env(PDK)/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner model} {slow max fast min} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules.$model.calibre
  write_spef $::env(EXTRACT_DIR)/$corner.spef
}
