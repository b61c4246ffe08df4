# SPLICED TOP
# The spliced DEF holds release 1.3's top with the change, and the final stages start
# from its database.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(METAL_SPLICED_DEF)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
