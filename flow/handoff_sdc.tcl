# ============================================================================
# handoff_sdc.tcl : plain constraints of one mode for hand-off
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_stage

set mode $::env(HANDOFF_MODE)
set base $::env(FINISH_DIR)/$::env(DESIGN_TOP)

# The parasitics go in ahead of the constraints, as in sign-off, so that the
# port delays take the reference pins that the routed tree gives at both
# corners.
read_spef $base.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

set raw ${base}_${mode}_raw.sdc
write_sdc -digits 4 $raw

# ----------------------------------------------------------------------------
# Plain copy
# ----------------------------------------------------------------------------

# The writer names the slow library in every set_driving_cell. That name is
# left out, so that the file reads at either corner and the driver is taken
# from the corner's own library.
set stream [open $raw]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
file delete $raw

set plain {}
set drivers 0
foreach line $lines {
  if {[string match set_driving_cell* $line]} {
    regsub { -library \S+} $line {} line
    incr drivers
  }
  lappend plain $line
}
if {!$drivers} {
  error "handoff_sdc: no set_driving_cell in the $mode constraints"
}

set stream [open ${base}_${mode}.sdc w]
puts $stream [join $plain \n]
close $stream

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# The Liberty views take the functional constraints without the port
# drivers, whose delay would otherwise be counted into every arc.
if {$mode eq "func"} {
  set stream [open ${base}_views.sdc w]
  foreach line $plain {
    if {![string match set_driving_cell* $line]} {
      puts $stream $line
    }
  }
  close $stream
}
