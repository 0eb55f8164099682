# The spliced DEF read back into a database, with the router's own check

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(INPUT_DEF)
drt::check_drc -output_file $::env(REPORT_DIR)/drc.rpt
write_db $::env(OUTPUT_DB)
