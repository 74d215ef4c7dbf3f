# ============================================================================
# spare_eco_check.tcl : spliced ECO layout read back and timed
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/layout_report.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
source [file dirname [info script]]/modes.tcl
setup_layers

set out  $::env(STAGE_OUT)
set base $out/$::env(DESIGN_TOP)

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

check_placement -verbose
check_antennas -report_file $out/antenna.rpt
drt::check_drc -output_file $out/drc.rpt
write_stage

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $base.spef
read_spef $base.spef
write_clock_report $out/clock_latency
write_slack_report $out/slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_wire_length -summary > $out/wire_length.rpt

# ----------------------------------------------------------------------------
# Paths through the rewired spares
# ----------------------------------------------------------------------------

# The worst setup and hold path through each changed net that a spare
# drives, in every scene of the functional mode.
set report [open $out/eco_paths.txt w]
puts $report [format "%-34s %-6s %-6s %8s  %s" net scene check slack endpoint]
set nets 0
foreach net [get_nets eco15_*] {
  incr nets
  foreach scene [dict keys $::scene_modes] {
    if {[dict get $::scene_modes $scene] ne "func"} {
      continue
    }
    set_mode func
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -scene $scene -through $net -group_path_count 1]
      if {[llength $paths] == 0} {
        puts $report [format "%-34s %-6s %-6s %8s  %s" [get_name $net] $scene $check - "no timed path"]
        continue
      }
      set path [lindex $paths 0]
      puts $report [format "%-34s %-6s %-6s %8.3f  %s" [get_name $net] $scene $check \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $report
if {$nets == 0} {
  error "spare_eco_check: no ECO net eco15_* in the layout"
}
