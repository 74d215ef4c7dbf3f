# ============================================================================
# picture.tcl : picture of a layout from DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) $::env(IMAGE)
} else {
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
}
