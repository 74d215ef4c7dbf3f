# ============================================================================
# route.tcl : global route, antennas, detailed route and fill
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/layout_report.tcl
read_stage
source [file dirname [info script]]/modes.tcl
setup_layers

set out  $::env(STAGE_OUT)
set base $out/$::env(DESIGN_TOP)

set diode_cell   sg13g2_antennanp
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc write_step {step} {
  write_db  ${::base}_$step.odb
  write_def ${::base}_$step.def
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Metal2 and Metal3 carry the pin access and most short nets, so they are
# kept freer for the detailed router.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

global_route -congestion_report_file $out/congestion.rpt -verbose
write_step groute

estimate_parasitics -global_routing
write_clock_report $out/clock_groute
set figures [write_slack_report $out/slack_groute.txt]

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

# Slew and load limits are repaired on the routes' own wires, with a tenth
# of each limit in hand for the extraction at sign-off. Timing is repaired
# only at ends that fail, since each repair reroutes the nets that it
# touches, or below ROUTE_SETUP_MARGIN where a level sets one.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
set setup_margin [expr {[info exists ::env(ROUTE_SETUP_MARGIN)] && $::env(ROUTE_SETUP_MARGIN) ne "" ?
                        $::env(ROUTE_SETUP_MARGIN) : 0}]
if {$setup_margin > 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
} elseif {[dict get $figures setup]} {
  repair_timing -setup -skip_pin_swap -skip_gate_cloning
}
if {[dict get $figures hold]} {
  repair_timing -hold -hold_margin 0.03
}
detailed_placement
global_route -end_incremental
write_step groute_repair

estimate_parasitics -global_routing
write_slack_report $out/slack_groute_repair.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_groute.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# A 30% margin: with 10% the sign-off check still found one SRAM address
# net on Metal4 at a ratio of 235 against 200.
repair_antennas $diode_cell -ratio_margin 30
check_placement -verbose
check_antennas -report_file $out/antenna_groute.rpt
write_step antenna

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $out/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
write_step droute

check_antennas -report_file $out/antenna.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill cells alone: the kit's decap cells break Metal1 spacing.
filler_placement $filler_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $out/drc.rpt
write_stage

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database, so it follows
# the last write of the stage.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $base.spef
read_spef $base.spef
write_clock_report $out/clock_latency
write_slack_report $out/slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_wire_length -summary > $out/wire_length.rpt
