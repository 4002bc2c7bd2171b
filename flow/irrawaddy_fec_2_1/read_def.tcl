read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(IN_DEF)
write_db $::env(OUT_DB)
