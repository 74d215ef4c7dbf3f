# ============================================================================
# eco.tcl : saturation count on the released routed layout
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
set dbu   [$block getDbUnitsPerMicron]

set diode_cell   sg13g2_antennanp
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Incremental routing from the released routes
# ----------------------------------------------------------------------------

# The same layer adjustments as the release's global route, so the released
# nets keep their guides.
remove_fillers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
global_route -start_incremental

# ----------------------------------------------------------------------------
# Database helpers
# ----------------------------------------------------------------------------

set eco_cells {}
set touched_nets {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "eco: no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || $net eq ""} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

# Names as the released netlist's are stored, with the hierarchy divider
# and the bus brackets escaped, so that every reader of the DEF, netlist and
# parasitics pairs them alike.
proc db_name {name} {
  string map {/ \\/ [ \\[ ] \\]} $name
}

proc plain {name} {
  string map {\\ {}} $name
}

# A new cell starts at its target point in microns; legalisation moves it to
# the nearest free site.
proc new_cell {name master x y} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL" || $lib_master eq ""} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master [db_name $name]]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block [db_name $name]]
  touch $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc mean_point {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $insts]
  list [expr {$x / $count}] [expr {$y / $count}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  return $sinks
}

# Location of the sink of a net nearest to a point
proc nearest_sink {net x y} {
  set best {}
  set best_distance 1e9
  foreach sink [net_sinks $net] {
    lassign [center $sink] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $sink_x $sink_y]
      set best_distance $distance
    }
  }
  return $best
}

# Signal loads of a net
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr count
  }
  return $count
}

# The root of a buffered net and the number of inverters on the way to it
proc net_root {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inversions]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [pin_net $driver A]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [pin_net $driver A]
      incr inversions
    } else {
      return [list [$driver getName] $inversions]
    }
  }
}

# ----------------------------------------------------------------------------
# Released objects the change connects to
# ----------------------------------------------------------------------------

# Saturation decisions of the combiner's sat12, one net each for I and Q
# above and below the range, inverted. The released netlist was simulated
# against the specification's sat12 to find them, and equivalence with the
# patched RTL proves the result.
set combiner_in_range {
  u_combiner/_2205_
  u_combiner/_2201_
  u_combiner/_2100_
  u_combiner/_2095_
}

# The host state machine's execute condition, found the same way
set ring_executing u_ring/_0221_

set opcode_bits  [lmap bit {0 1 2} {pin_net [find_inst "u_ring/request_hold_opcode\[$bit\]\$_DFFE_PP_"] Q}]
set address_bit0 [pin_net [find_inst "u_ring/request_hold_address\[0\]\$_DFFE_PP_"] Q]

set gain_flops {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
  lappend gain_flops [find_inst "u_combiner/gain_q\[$bit\]\$_DFF_PP0_"]
}
lassign [mean_point $gain_flops] count_x count_y

set status_flops {}
foreach bit {44 45 46 47 48 49 50 51 52 53 54 55 56 57 58 59} {
  lappend status_flops [find_inst "u_ring/response_hold\[$bit\]\$_DFFE_PP_"]
}

# ----------------------------------------------------------------------------
# Clock leaves, reset and scan enable for the new registers
# ----------------------------------------------------------------------------

# The clk_qtr leaves of the gain registers, with fewest sinks first. Each
# leaf takes new registers up to the fanout limit of eight.
set max_fanout 8
set leaves {}
foreach flop $gain_flops {
  set net [pin_net $flop CLK]
  if {[lsearch -exact $leaves $net] < 0} {
    lappend leaves $net
  }
}
set leaves [lsort -command {apply {{a b} {expr {[load_count $a] - [load_count $b]}}}} $leaves]
set leaf_room {}
foreach leaf $leaves {
  dict set leaf_room $leaf [expr {$max_fanout - [load_count $leaf]}]
}

# A leaf with room for this many more sinks, taken from its room
proc take_leaf {sinks} {
  dict for {leaf room} $::leaf_room {
    if {$room >= $sinks} {
      dict set ::leaf_room $leaf [expr {$room - $sinks}]
      return $leaf
    }
  }
  error "eco: no clk_qtr leaf of the gain registers has room for $sinks more sinks"
}

# Reset and scan enable come from a net of the gain registers with a free
# load, and each new buffer drives eight registers.
proc free_net {pin root inversions} {
  foreach flop $::gain_flops {
    set net [pin_net $flop $pin]
    if {[load_count $net] < $::max_fanout && [net_root $net] eq [list $root $inversions]} {
      return $net
    }
  }
  error "eco: no $pin net of the gain registers with a free load"
}

set reset_root [net_root [pin_net [lindex $gain_flops 0] RESET_B]]
set scan_enable_root [net_root [pin_net [lindex $gain_flops 0] SCE]]

# ----------------------------------------------------------------------------
# Saturation detect and count
# ----------------------------------------------------------------------------

lassign [mean_point [lmap name $combiner_in_range {net_driver [find_net $name]}]] detect_x detect_y

set clipped [new_net u_combiner/clipped]
set detect [new_cell u_combiner/clip_detect sg13g2_nand4_1 $detect_x $detect_y]
foreach pin {A B C D} name $combiner_in_range {
  connect $detect $pin [find_net $name]
}
connect $detect Y $clipped

set clipped_far [new_net u_combiner/clipped_buffered]
set clip_buffer [new_cell u_combiner/clip_buffer sg13g2_buf_2 $detect_x $detect_y]
connect $clip_buffer A $clipped
connect $clip_buffer X $clipped_far

set count {}
set next {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend count [new_net "u_combiner/clip_count\[$bit\]"]
  lappend next [new_net "u_combiner/clip_count_next\[$bit\]"]
}

# all ones
set full_parts {}
for {set part 0} {$part < 4} {incr part} {
  set net [new_net "u_combiner/clip_full_part\[$part\]"]
  set cell [new_cell "u_combiner/clip_full_part_and\[$part\]" sg13g2_and4_1 $count_x $count_y]
  foreach pin {A B C D} bit [list [expr {4 * $part}] [expr {4 * $part + 1}] [expr {4 * $part + 2}] [expr {4 * $part + 3}]] {
    connect $cell $pin [lindex $count $bit]
  }
  connect $cell X $net
  lappend full_parts $net
}
set full [new_net u_combiner/clip_full]
set cell [new_cell u_combiner/clip_full_and sg13g2_and4_1 $count_x $count_y]
foreach pin {A B C D} net $full_parts {
  connect $cell $pin $net
}
connect $cell X $full

# step = clipped and not all ones
set carry [list [new_net "u_combiner/clip_carry\[0\]"]]
set cell [new_cell u_combiner/clip_step sg13g2_nor2b_1 $count_x $count_y]
connect $cell A $full
connect $cell B_N $clipped_far
connect $cell Y [lindex $carry 0]

# increment
for {set bit 0} {$bit < 16} {incr bit} {
  set cell [new_cell "u_combiner/clip_sum\[$bit\]" sg13g2_xor2_1 $count_x $count_y]
  connect $cell A [lindex $count $bit]
  connect $cell B [lindex $carry $bit]
  connect $cell X [lindex $next $bit]
  if {$bit < 15} {
    set net [new_net "u_combiner/clip_carry\[[expr {$bit + 1}]\]"]
    set cell [new_cell "u_combiner/clip_carry_and\[$bit\]" sg13g2_and2_1 $count_x $count_y]
    connect $cell A [lindex $carry $bit]
    connect $cell B [lindex $count $bit]
    connect $cell X $net
    lappend carry $net
  }
}

# registers, with a reset and a scan enable buffer for each eight
set reset_source [free_net RESET_B {*}$reset_root]
set scan_enable_source [free_net SCE {*}$scan_enable_root]
set registers {}
for {set bit 0} {$bit < 16} {incr bit} {
  if {$bit % 8 == 0} {
    set group [expr {$bit / 8}]
    set reset_net [new_net "u_combiner/clip_count_reset\[$group\]"]
    set cell [new_cell "u_combiner/clip_count_reset_buffer\[$group\]" sg13g2_buf_2 $count_x $count_y]
    connect $cell A $reset_source
    connect $cell X $reset_net
    set scan_enable_net [new_net "u_combiner/clip_count_scan_enable\[$group\]"]
    set cell [new_cell "u_combiner/clip_count_scan_enable_buffer\[$group\]" sg13g2_buf_2 $count_x $count_y]
    connect $cell A $scan_enable_source
    connect $cell X $scan_enable_net
  }
  # the last register's leaf also clocks the lockup latch behind it
  set leaf [take_leaf [expr {$bit == 15 ? 2 : 1}]]
  lassign [nearest_sink $leaf $count_x $count_y] x y
  set flop [new_cell "u_combiner/clip_count\[$bit\]\$_DFFE_PP0P_" sg13g2_sdfrbpq_1 $x $y]
  connect $flop D [lindex $next $bit]
  connect $flop CLK $leaf
  connect $flop RESET_B $reset_net
  connect $flop SCE $scan_enable_net
  connect $flop Q [lindex $count $bit]
  lappend registers $flop
}

# ----------------------------------------------------------------------------
# Status word 1, bits 59:44
# ----------------------------------------------------------------------------

# The released next state of these bits is 0 whenever a status read of word
# 1 executes, so the count is ORed in under that condition.
lassign [mean_point $status_flops] status_x status_y
set read_word1 [new_net u_ring/status_read_word1]
set cell [new_cell u_ring/status_read_word1_and sg13g2_and4_1 $status_x $status_y]
connect $cell A [find_net $ring_executing]
connect $cell B [lindex $opcode_bits 0]
connect $cell C [lindex $opcode_bits 2]
connect $cell D $address_bit0
connect $cell X $read_word1

set selects {}
foreach half {0 1} {
  set net [new_net "u_ring/status_clip_select\[$half\]"]
  set cell [new_cell "u_ring/status_clip_select_nor\[$half\]" sg13g2_nor2b_1 $status_x $status_y]
  connect $cell A [lindex $opcode_bits 1]
  connect $cell B_N $read_word1
  connect $cell Y $net
  lappend selects $net
}

for {set bit 0} {$bit < 16} {incr bit} {
  set flop [lindex $status_flops $bit]
  lassign [center $flop] x y
  set far [new_net "u_ring/status_clip_count\[$bit\]"]
  set cell [new_cell "u_combiner/clip_count_buffer\[$bit\]" sg13g2_buf_2 $count_x $count_y]
  connect $cell A [lindex $count $bit]
  connect $cell X $far
  set old [pin_net $flop D]
  set net [new_net "u_ring/status_next\[[expr {$bit + 44}]\]"]
  set cell [new_cell "u_ring/status_clip_or\[[expr {$bit + 44}]\]" sg13g2_a21o_1 $x $y]
  connect $cell A1 [lindex $selects [expr {$bit / 8}]]
  connect $cell A2 $far
  connect $cell B1 $old
  connect $cell X $net
  connect $flop D $net
}

puts "eco: [llength $eco_cells] cells added"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Eight new registers join the chain of the combiner, beside two of its own
# clk_qtr registers, and eight join the shortest clk_main chain near them,
# between lockup latches as at every change of clock. The eight chains then
# stay within 1% of each other.
set chains {}
set report [open $::env(STITCH_REPORT)]
foreach line [split [read $report] \n] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)} $line -> index scan_in scan_out length]} {
    dict set chains $index [dict create head "chain $index $scan_in $scan_out" insts {}]
  } elseif {[string trim $line] ne ""} {
    dict with chains $index {
      lappend insts [string trim $line]
    }
  }
}
close $report

proc flop_count {names} {
  llength [lsearch -all -inline -not -glob $names scan_lockup_*]
}

proc distance_to {name x y} {
  lassign [center [find_inst $name]] cx cy
  expr {abs($cx - $x) + abs($cy - $y)}
}

# nearest pair of a chain that both pass the filter
proc nearest_pair {names filter x y} {
  set best {}
  set best_distance 1e9
  for {set index 0} {$index < [llength $names] - 1} {incr index} {
    set from [lindex $names $index]
    set to [lindex $names [expr {$index + 1}]]
    if {![{*}$filter $from $to]} {
      continue
    }
    set distance [distance_to $from $x $y]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no scan chain pair for $filter"
  }
  return $best
}

proc combiner_pair {from to} {
  expr {[string match u_combiner/* $from] && [string match u_combiner/* $to]}
}

proc main_pair {from to} {
  if {[string match scan_lockup_* $from] || [string match scan_lockup_* $to]} {
    return 0
  }
  expr {[load_count [pin_net [find_inst $from] CLK]] < $::max_fanout}
}

set lockup_count 0
foreach index [dict keys $chains] {
  incr lockup_count [expr {[llength [dict get $chains $index insts]] - [flop_count [dict get $chains $index insts]]}]
}

proc new_lockup {from_net clock_net x y} {
  set name scan_lockup_$::lockup_count
  incr ::lockup_count
  set latch [new_cell $name sg13g2_dllrq_1 $x $y]
  set tie [new_cell ${name}_tie sg13g2_tiehi $x $y]
  set high [new_net ${name}_high]
  connect $tie L_HI $high
  connect $latch RESET_B $high
  connect $latch GATE_N $clock_net
  connect $latch D $from_net
  set q [new_net ${name}_q]
  connect $latch Q $q
  list $name $q
}

# combiner chain
set combiner_chain ""
foreach index [dict keys $chains] {
  if {[lsearch -glob [dict get $chains $index insts] u_combiner/*] >= 0} {
    set combiner_chain $index
  }
}
set names [dict get $chains $combiner_chain insts]
set at [nearest_pair $names combiner_pair $count_x $count_y]
set previous [pin_net [find_inst [lindex $names $at]] Q]
set added {}
foreach flop [lrange $registers 0 7] {
  connect $flop SCD $previous
  set previous [pin_net $flop Q]
  lappend added [plain [$flop getName]]
}
connect [find_inst [lindex $names [expr {$at + 1}]]] SCD $previous
dict set chains $combiner_chain insts [linsert $names [expr {$at + 1}] {*}$added]

# shortest chain
set shortest ""
foreach index [dict keys $chains] {
  set length [flop_count [dict get $chains $index insts]]
  if {$index != $combiner_chain && ($shortest eq "" || $length < $shortest_length)} {
    set shortest $index
    set shortest_length $length
  }
}
set names [dict get $chains $shortest insts]
set at [nearest_pair $names main_pair $count_x $count_y]
set from [find_inst [lindex $names $at]]
lassign [center $from] x y
lassign [new_lockup [pin_net $from Q] [pin_net $from CLK] $x $y] entry previous
set added [list $entry]
foreach flop [lrange $registers 8 15] {
  connect $flop SCD $previous
  set previous [pin_net $flop Q]
  lappend added [plain [$flop getName]]
}
set last [lindex $registers 15]
lassign [center $last] x y
lassign [new_lockup $previous [pin_net $last CLK] $x $y] exit previous
lappend added $exit
connect [find_inst [lindex $names [expr {$at + 1}]]] SCD $previous
dict set chains $shortest insts [linsert $names [expr {$at + 1}] {*}$added]

set report [open $out/scan_chains.txt w]
dict for {index chain} $chains {
  dict with chain {
    lassign $head word number scan_in scan_out
    puts $report "$head [flop_count $insts]"
    foreach name $insts {
      puts $report "  $name"
    }
  }
}
close $report
foreach index [dict keys $chains] {
  puts "eco: chain $index has [flop_count [dict get $chains $index insts]] flops"
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Released cells are locked while the new ones are legalised into the free
# sites nearest their targets, and get their own status back after.
global_connect
set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells $inst] >= 0} {
    continue
  }
  dict set status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
check_placement -verbose

set listed [open $out/eco_cells.txt w]
foreach inst $eco_cells {
  puts $listed [plain [$inst getName]]
}
close $listed
foreach inst $eco_cells {
  lassign [center $inst] x y
  puts [format "eco: %-48s %-16s %9.2f %9.2f" [plain [$inst getName]] [[$inst getMaster] getName] $x $y]
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
set rerouted [open $out/rerouted_nets.txt w]
foreach net [lsort [lmap net $touched_nets {plain [$net getName]}]] {
  puts $rerouted $net
}
close $rerouted
puts "eco: [llength $touched_nets] nets rerouted"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Each further call of the router goes on from the wires of the last, and
# each round of diodes needs one.
proc route_changed {out} {
  for {set call 1} {$call <= 4} {incr call} {
    detailed_route -output_drc $out/route_drc.rpt \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set violations [llength [lsearch -all [split [read_file $out/route_drc.rpt] \n] "violation type:*"]]
    puts "eco: detailed route call $call leaves $violations violations"
    if {$violations == 0} {
      return
    }
  }
  error "eco: detailed route leaves $violations violations"
}

proc read_file {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

repair_antennas $diode_cell -ratio_margin 30
check_placement -verbose
route_changed $out
for {set round 1} {$round <= 3} {incr round} {
  check_antennas -report_file $out/antenna.rpt
  set count [llength [lsearch -all [split [read_file $out/antenna.rpt] \n] "Net:*"]]
  puts "eco: antenna check round $round finds $count nets"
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
