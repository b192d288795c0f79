# Extraction at max RC for ss and min RC for ff, one pass each, since each
# pass replaces the parasitics held in the database
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rc} {ss max ff min} {
    define_process_corner -ext_model_index 0 $rules_dir/rules.openrcx.sky130A.$rc.calibre
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $spef_prefix.$corner.spef
}
foreach corner {ss ff} {
    read_spef -corner $corner $spef_prefix.$corner.spef
}
