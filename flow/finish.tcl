# ============================================================================
# finish.tcl : netlist, parasitics, abstract and constraints of the block
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_stage
setup_layers

set out  $::env(STAGE_OUT)
set base $out/$::env(DESIGN_TOP)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set fillers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] && [$master getName] ni $fillers} {
    lappend fillers [$master getName]
  }
}
write_verilog -remove_cells $fillers $base.v

# The layout goes out ahead of extraction, which drops the router's patches.
write_def $base.def

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $base.spef

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the block uses is blocked over its whole area, so the
# chip routes across it on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $base.lef
