read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach macro_lef $env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $env(PICTURE_DEF)
save_image -width 1200 $env(PICTURE)
