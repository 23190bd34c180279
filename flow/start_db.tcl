# A released layout's DEF as a database that carries its own masters

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IN_DEF)
write_db $::env(OUT_DB)
