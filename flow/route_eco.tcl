# ============================================================================
# route_eco.tcl : closure ECO on the routed layout
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/layout_report.tcl
read_stage
source [file dirname [info script]]/modes.tcl
setup_layers

set out   $::env(STAGE_OUT)
set base  $out/$::env(DESIGN_TOP)
set db    [ord::get_db]
set block [ord::get_db_block]

set diode_cell   sg13g2_antennanp
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set main_clock   clk_main

proc plain {name} {
  string map {\\ {}} $name
}

proc sta_pin {iterm} {
  get_pins "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc read_file {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# The routed stage's own extraction, so that the changes below are judged
# on the routes that they change.
read_spef [file rootname $::env(STAGE_IN_DB)].spef
set before [write_slack_report $out/slack_before.txt]

remove_fillers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
global_route -start_incremental

set placed {}
foreach inst [$block getInsts] {
  dict set placed $inst [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Memory leads
# ----------------------------------------------------------------------------

# Each MEMORY_LEADS triple is a master/pin pattern, first match taken, with
# the least and greatest lead in ns of the pin against the earliest register
# that its port reads into. A read pin outside its window has its clock
# buffer resized, and a buffer added in front where that lands nearer the
# window's middle.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc capture_clocks {inst port} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match "${port}_DOUT*" $name]} {
      lappend outputs [sta_pin $iterm]
    }
  }
  set found {}
  if {![llength $outputs]} {
    return $found
  }
  set names [lmap inst $::macros {plain [$inst getName]}]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] in $names} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      if {[clock_arrival $clock_pin $::main_clock slow] ne ""} {
        lappend found $clock_pin
      }
    }
  }
  lsort -unique $found
}

proc lead_of {iterm reference} {
  expr {$reference - [clock_arrival [sta_pin $iterm] $::main_clock slow]}
}

set leads [expr {[info exists ::env(MEMORY_LEADS)] ? $::env(MEMORY_LEADS) : ""}]

# Clock buffers below sg13g2_buf_4 give a memory clock pin too slow an edge.
set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set added_buffers 0

proc remove_added {buffer iterm} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $iterm connect $input
}

# The ways tried for a pin outside its window: its clock buffer in each
# size, or, where that buffer drives the pin alone, the pin taken up onto
# the buffer's input net, each with or without one more buffer of each size
# in front of the pin.
proc extra_choices {iterm reference middle} {
  set best ""
  foreach extra [concat {""} $::sizes] {
    set buffer ""
    if {$extra ne ""} {
      set created [insert_buffer -buffer_cell $extra -load_pins [sta_pin $iterm] \
        -buffer_name clock_lead_$::added_buffers -net_name clock_lead_${::added_buffers}_out]
      set buffer [$::block findInst [get_full_name $created]]
    }
    set error [expr {abs([lead_of $iterm $reference] - $middle)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $extra $error]
    }
    if {$buffer ne ""} {
      remove_added $buffer $iterm
    }
  }
  return $best
}

proc settle_lead {iterm reference middle} {
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ni [concat $::sizes sg13g2_buf_1 sg13g2_buf_2]} {
    return "no clock buffer to size"
  }
  set original [[$driver getMaster] getName]
  set upper [[$driver findITerm A] getNet]
  set best ""
  foreach cell $::sizes {
    $driver swapMaster [$::db findMaster $cell]
    lassign [extra_choices $iterm $reference $middle] extra error
    if {$best eq "" || $error < [lindex $best 2]} {
      set best [list $cell $extra $error]
    }
  }
  $driver swapMaster [$::db findMaster $original]
  set alone [expr {[llength [$net getITerms]] == 2 && [llength [$upper getITerms]] <= 8}]
  if {$alone} {
    $iterm disconnect
    $iterm connect $upper
    lassign [extra_choices $iterm $reference $middle] extra error
    if {$error < [lindex $best 2]} {
      set best [list up $extra $error]
    }
    $iterm disconnect
    $iterm connect $net
  }
  lassign $best cell extra
  if {$cell eq "up"} {
    set done "taken up past [plain [$driver getName]]"
    $iterm disconnect
    $iterm connect $upper
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  } else {
    $driver swapMaster [$::db findMaster $cell]
    set done "[plain [$driver getName]] from $original to $cell"
  }
  if {$extra ne ""} {
    insert_buffer -buffer_cell $extra -load_pins [sta_pin $iterm] \
      -buffer_name clock_lead_$::added_buffers -net_name clock_lead_${::added_buffers}_out
    incr ::added_buffers
    append done ", $extra added"
  }
  return $done
}

set leads_file [open $out/memory_leads.txt w]
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" ||
        ![get_property [sta_pin $iterm] is_register_clock]} {
      continue
    }
    set pin_name "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
    set window ""
    foreach {pattern least greatest} $leads {
      if {[string match $pattern $pin_name]} {
        set window [list $least $greatest]
        break
      }
    }
    set port [lindex [split [[$iterm getMTerm] getName] _] 0]
    set captures [capture_clocks $inst $port]
    if {$window eq "" || ![llength $captures]} {
      continue
    }
    lassign $window least greatest
    set middle [expr {($least + $greatest) / 2.0}]
    set reference [tcl::mathfunc::min {*}[lmap pin $captures {clock_arrival $pin $main_clock slow}]]
    set start [lead_of $iterm $reference]
    set done "kept"
    if {$start < $least || $start > $greatest} {
      set done [settle_lead $iterm $reference $middle]
      set lead [lead_of $iterm $reference]
      # A pin still outside after its buffer's sizing gets up to three more
      # buffers in a chain in front of it, each of the size that lands
      # nearest the window's middle, while one more lands nearer.
      for {set more 0} {$more < 3 && ($lead < $least || $lead > $greatest)} {incr more} {
        lassign [extra_choices $iterm $reference $middle] extra error
        if {$extra eq ""} {
          break
        }
        insert_buffer -buffer_cell $extra -load_pins [sta_pin $iterm] \
          -buffer_name clock_lead_$::added_buffers -net_name clock_lead_${::added_buffers}_out
        incr ::added_buffers
        append done ", $extra added"
        set lead [lead_of $iterm $reference]
      }
    }
    set lead [lead_of $iterm $reference]
    puts $leads_file [format "%-55s lead %6.3f ns from %6.3f, window %.2f to %.2f, %s, %s" \
      "[plain [$inst getName]]/[[$iterm getMTerm] getName]" $lead $start $least $greatest $done \
      [expr {$lead >= $least && $lead <= $greatest ? "inside" : "outside"}]]
  }
}
close $leads_file

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup is repaired only at ends that fail on the routes. Hold is repaired
# to 0.05 ns wherever it is less, since the rerouted nets' extraction moved
# it by up to 0.03 ns.
set figures [write_slack_report $out/slack_leads.txt]
if {[dict get $figures setup]} {
  repair_timing -setup -skip_pin_swap -skip_gate_cloning
}
repair_timing -hold -hold_margin 0.05

# Only new and changed cells move in legalisation.
set status {}
foreach inst [$block getInsts] {
  if {[dict exists $placed $inst] &&
      [dict get $placed $inst] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set touched {}
set changed 0
foreach inst [$block getInsts] {
  if {[dict exists $placed $inst] &&
      [dict get $placed $inst] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
puts "route_eco: $changed cells new or changed, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

proc route_changed {out} {
  for {set call 1} {$call <= 4} {incr call} {
    detailed_route -output_drc $out/route_drc.rpt \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set violations [llength [lsearch -all [split [read_file $out/route_drc.rpt] \n] "violation type:*"]]
    puts "route_eco: detailed route call $call leaves $violations violations"
    if {$violations == 0} {
      return
    }
  }
  error "route_eco: detailed route leaves $violations violations"
}

route_changed $out
for {set round 1} {$round <= 3} {incr round} {
  check_antennas -report_file $out/antenna.rpt
  set count [llength [lsearch -all [split [read_file $out/antenna.rpt] \n] "Net:*"]]
  puts "route_eco: antenna check round $round finds $count nets"
  if {$count == 0} {
    break
  }
  repair_antennas $diode_cell -ratio_margin 30
  route_changed $out
}

# ----------------------------------------------------------------------------
# Fill and database
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose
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
