# ============================================================================
# sram_slacks.tcl : least slacks of the paths at the block's SRAM pins
# ============================================================================
#
# Reads the routed netlist, its parasitics and the handed-off functional
# constraints at one corner (a session for each corner, so that no corner's
# delays leak into the other) and prints one line for each of the four path
# kinds at the SRAM pins:
#   read setup  from an SRAM output pin, setup
#   into setup  to an SRAM input pin, setup
#   into hold   to an SRAM input pin, hold
#   read hold   from an SRAM output pin, hold
# Environment: SRAM_CORNER, SRAM_LIBS, SRAM_NETLIST, SRAM_SPEF, SRAM_SDC,
# SRAM_TOP, SRAM_COUNT (the number of SRAM instances that must be found).
# It stops with an error when an input is missing, when the SRAM count
# differs or when a path kind has no constrained path.

foreach name {SRAM_CORNER SRAM_LIBS SRAM_NETLIST SRAM_SPEF SRAM_SDC SRAM_TOP SRAM_COUNT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sram_slacks: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(SRAM_LIBS) $::env(SRAM_NETLIST) $::env(SRAM_SPEF) $::env(SRAM_SDC)] {
  if {![file readable $file]} {
    puts "sram_slacks: cannot read $file"
    exit 1
  }
}

foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SRAM_NETLIST)
link_design $::env(SRAM_TOP)
read_spef $::env(SRAM_SPEF)
read_sdc $::env(SRAM_SDC)

set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]
if {[llength $srams] != $::env(SRAM_COUNT)} {
  puts "sram_slacks: [llength $srams] SRAM instances, expected $::env(SRAM_COUNT)"
  exit 1
}
set outputs [get_pins -of_objects $srams -filter "direction == output"]
set inputs  [get_pins -of_objects $srams -filter "direction == input"]

set corner $::env(SRAM_CORNER)
puts "corner $corner, [llength $srams] SRAMs, [llength $outputs] output and [llength $inputs] input pins"
foreach {label delay side} {
  "read setup" max from
  "into setup" max to
  "into hold"  min to
  "read hold"  min from
} {
  set pins [expr {$side eq "from" ? $outputs : $inputs}]
  set paths [find_timing_paths -$side $pins -path_delay $delay -unconstrained]
  set path [lindex $paths 0]
  if {$path eq "" || [get_property $path slack] eq "INF" || [get_property $path slack] eq ""} {
    puts "sram_slacks: no constrained $label path at $corner"
    exit 1
  }
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  puts [format "%-6s %-11s %+8.3f ns  %s -> %s" $corner $label [get_property $path slack] $start $end]
}
exit 0
