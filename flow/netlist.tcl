# ============================================================================
# netlist.tcl : placed netlist without the scan outputs
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_stage

# The chains are not stitched yet, so the scan outputs come off the copy
# that the equivalence check reads, as they come off the reference.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "$::env(SCAN_OUT_PORT)\\\[*" [$bterm getName]] ||
      [$bterm getName] eq $::env(SCAN_OUT_PORT)} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $::env(NETLIST_OUT)
