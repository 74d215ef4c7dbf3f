# ============================================================================
# picture.tcl : picture of a layout from DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
