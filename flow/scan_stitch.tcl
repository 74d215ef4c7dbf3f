# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement order
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_stage
read_sdc $::env(SDC_FILE)
setup_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set out   $::env(STAGE_OUT)

set lockup_cell   sg13g2_dllrq_1
set tie_cell      sg13g2_tiehi
set lockup_master [$db findMaster $lockup_cell]
set tie_master    [$db findMaster $tie_cell]

# Synchronizer first stages, each kept next to its second stage.
set first_stages {*_sync/first* *_indication/first*}

# The constraints bound every path from clk_main into the first pair and from
# clk_ring into the second, so a chain enters and leaves the clk_ring flops
# through these two synchronizers only.
set crossings {{u_ring/u_main_reset_indication u_ring/u_ring_reset_indication}}

proc plain {name} {
  string map {\\ {}} $name
}

proc location {inst} {
  lmap value [$inst getLocation] {ord::dbu_to_microns $value}
}

proc scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$inst getMaster] findMTerm SCE] ne "NULL"}
}

proc pin_net {inst pin} {
  [$inst findITerm $pin] getNet
}

# ----------------------------------------------------------------------------
# Flops and their clocks
# ----------------------------------------------------------------------------

set clock_of {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  dict set clock_of $name [lsort [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
}

# A flop on a clock's own path from its port to the pin where the clock is
# defined (a divider) stays off the chains. A clock gate's enable has no
# delay arc to the gated clock, so flops that only drive an enable are not on
# that path and are stitched like any other.
set clock_path_flops {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach cell [get_fanin -to $source -flat -only_cells -trace_arcs all] {
      set name [get_full_name $cell]
      if {[dict exists $clock_of $name] && $name ni $clock_path_flops} {
        lappend clock_path_flops $name
      }
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} {
    continue
  }
  set name [plain [$inst getName]]
  if {![dict exists $clock_of $name] || [llength [dict get $clock_of $name]] != 1} {
    error "scan_stitch: $name is not clocked by exactly one clock"
  }
  if {$name ni $clock_path_flops} {
    dict set flops $name $inst
  }
}

# ----------------------------------------------------------------------------
# Chain tails and heads
# ----------------------------------------------------------------------------

# Follows single-input cells from a net towards its driver, up to a scan flop
# or a port.
proc trace_back {net} {
  for {set step 0} {$step < 8} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[scan_flop $driver] || [$driver getMaster] eq $::lockup_master} {
      return [list flop $driver]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [lindex $inputs 0]
  }
  error "scan_stitch: no flop or port behind net [$net getName]"
}

set tails {}
set heads {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] - index]} {
    continue
  }
  lassign [trace_back [$bterm getNet]] kind tail
  if {$kind ne "flop"} {
    error "scan_stitch: [$bterm getName] is not driven by a register"
  }
  set head [pin_net $tail D]
  if {[trace_back $head] ne [list port "scan_in\[$index\]"]} {
    error "scan_stitch: the tail [plain [$tail getName]] does not take scan_in\[$index\]"
  }
  dict set tails $index $tail
  dict set heads $index $head
  dict unset flops [plain [$tail getName]]
}
set chain_count [dict size $tails]
if {$chain_count == 0} {
  error "scan_stitch: no scan_out port"
}
set tail_clock [dict get $clock_of [plain [[dict get $tails 0] getName]]]

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# A unit is a flop, or a synchronizer's two stages in order.
set units {}
proc add_unit {key insts} {
  lassign [location [lindex $insts 0]] x y
  set clock [dict get $::clock_of [plain [[lindex $insts 0] getName]]]
  dict set ::units $key [dict create insts $insts x $x y $y clock $clock]
  foreach inst $insts {
    dict unset ::flops [plain [$inst getName]]
  }
}

dict for {name inst} $flops {
  if {![dict exists $flops $name]} {
    continue
  }
  set is_first 0
  foreach pattern $first_stages {
    if {[string match $pattern $name]} {
      set is_first 1
    }
  }
  if {!$is_first} {
    continue
  }
  set seconds {}
  foreach load [[pin_net $inst Q] getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [scan_flop [$load getInst]]} {
      lappend seconds [$load getInst]
    }
  }
  if {[llength $seconds] != 1} {
    error "scan_stitch: synchronizer stage $name drives [llength $seconds] flops"
  }
  add_unit [file dirname $name] [list $inst [lindex $seconds 0]]
}
dict for {name inst} $flops {
  add_unit $name [list $inst]
}
set pairs 0
dict for {key unit} $units {
  incr pairs [expr {[llength [dict get $unit insts]] == 2}]
}

# ----------------------------------------------------------------------------
# Placement order
# ----------------------------------------------------------------------------

# Index along a Hilbert curve over the core, from its south-west corner to its
# south-east corner.
set core   [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set side   [expr {max([ord::dbu_to_microns [$core dx]], [ord::dbu_to_microns [$core dy]])}]
set grid   1024

proc hilbert {x y} {
  set x [expr {min($::grid - 1, int(($x - $::core_x) / $::side * $::grid))}]
  set y [expr {min($::grid - 1, int(($y - $::core_y) / $::side * $::grid))}]
  set index 0
  for {set s [expr {$::grid / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$::grid - 1 - $x}]
        set y [expr {$::grid - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc ordered {keys} {
  set ranked [lmap key $keys {
    list [hilbert [dict get $::units $key x] [dict get $::units $key y]] $key
  }]
  lmap item [lsort -integer -index 0 $ranked] {lindex $item 1}
}

proc distance {from to} {
  expr {abs([dict get $::units $from x] - [dict get $::units $to x]) +
        abs([dict get $::units $from y] - [dict get $::units $to y])}
}

proc unit_size {key} {
  llength [dict get $::units $key insts]
}

# ----------------------------------------------------------------------------
# Segments of the other clocks
# ----------------------------------------------------------------------------

set entry_of {}
set exit_of  {}
foreach crossing $crossings {
  lassign $crossing entry exit
  foreach key [list $entry $exit] {
    if {![dict exists $units $key]} {
      error "scan_stitch: no synchronizer $key"
    }
  }
  dict set entry_of [dict get $units $entry clock] $entry
  dict set exit_of  [dict get $units $entry clock] $exit
}

set by_clock {}
dict for {key unit} $units {
  dict lappend by_clock [dict get $unit clock] $key
}
foreach exit [dict values $exit_of] {
  dict set by_clock $tail_clock [lsearch -all -inline -not -exact [dict get $by_clock $tail_clock] $exit]
}

# Each other clock's flops form one segment, inserted after the main unit
# nearest to its start.
set main_order [ordered [dict get $by_clock $tail_clock]]
set segments {}
dict for {clock keys} $by_clock {
  if {$clock eq $tail_clock} {
    continue
  }
  if {[dict exists $entry_of $clock]} {
    set entry [dict get $entry_of $clock]
    set rest  [ordered [lsearch -all -inline -not -exact $keys $entry]]
    if {[distance $entry [lindex $rest end]] < [distance $entry [lindex $rest 0]]} {
      set rest [lreverse $rest]
    }
    set segment [concat [list $entry] $rest [list [dict get $exit_of $clock]]]
  } else {
    set segment [ordered $keys]
  }
  set start [lindex $segment 0]
  set nearest [lindex $main_order 0]
  foreach key $main_order {
    if {[distance $key $start] < [distance $nearest $start]} {
      set nearest $key
    }
  }
  dict lappend segments $nearest $segment
}

set sequence {}
foreach key $main_order {
  lappend sequence [list main [list $key]]
  if {[dict exists $segments $key]} {
    foreach segment [dict get $segments $key] {
      lappend sequence [list segment $segment]
    }
  }
}

# ----------------------------------------------------------------------------
# Balanced chains
# ----------------------------------------------------------------------------

proc item_size {item} {
  tcl::mathop::+ {*}[lmap key [lindex $item 1] {unit_size $key}]
}

# Place in a chain for a segment to end at the cut, and the flops of the
# main units that it then passes. Empty where main units alone can't make
# room.
proc place_behind {chain count size target} {
  set needed [expr {$count + $size - $target}]
  set moved  0
  for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
    set item [lindex $chain $index]
    if {[lindex $item 0] ne "main"} {
      break
    }
    incr moved [item_size $item]
    if {$moved >= $needed} {
      return [list $index $moved]
    }
  }
  return {}
}

proc next_main {work position} {
  for {set index [expr {$position + 1}]} {$index < [llength $work]} {incr index} {
    if {[lindex $work $index 0] eq "main"} {
      return $index
    }
  }
  return -1
}

# The sequence is cut into chains of equal flop count. A segment never starts
# a chain, and one that would cross a cut moves back or forward along the
# order, whichever passes fewer flops. Moved back, it ends its chain at the
# cut. Moved forward, it follows the next chain's first main unit.
set remaining [tcl::mathop::+ {*}[lmap item $sequence {item_size $item}]]
set target    [expr {int(ceil(double($remaining) / $chain_count))}]
set chains    {}
set chain     {}
set count     0
set work      $sequence
for {set position 0} {$position < [llength $work]} {incr position} {
  set item [lindex $work $position]
  set size [item_size $item]
  set last [expr {[llength $chains] == $chain_count - 1}]

  if {[lindex $item 0] eq "segment" && ($count == 0 || (!$last && $count + $size > $target))} {
    set behind {}
    if {$count > 0} {
      set behind [place_behind $chain $count $size $target]
    }
    set next [next_main $work $position]
    if {[llength $behind] && ($next < 0 || [lindex $behind 1] <= $target - $count)} {
      lassign $behind index moved
      set work  [lreplace $work $position $position {*}[lrange $chain $index end]]
      set chain [linsert [lrange $chain 0 [expr {$index - 1}]] end $item]
      set count [expr {$count - $moved + $size}]
      incr position -1
      continue
    }
    if {$next >= 0} {
      set work [lreplace [linsert $work [expr {$next + 1}] $item] $position $position]
      incr position -1
      continue
    }
    if {$count == 0} {
      error "scan_stitch: no main unit is left to lead segment [lindex $item 1 0]"
    }
  }

  lappend chain $item
  incr count $size
  if {!$last && $count >= $target} {
    lappend chains $chain
    set remaining [expr {$remaining - $count}]
    set target [expr {int(ceil(double($remaining) / ($chain_count - [llength $chains])))}]
    set chain {}
    set count 0
  }
}
lappend chains $chain
if {[llength $chains] != $chain_count || [lsearch -exact [lmap chain $chains {llength $chain}] 0] >= 0} {
  error "scan_stitch: [llength $chains] chains cut for $chain_count scan ports"
}
set chains [lmap chain $chains {concat {*}[lmap item $chain {lindex $item 1}]}]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set lockups 0

proc connect_scan {inst net} {
  set scan_in [$inst findITerm SCD]
  $scan_in disconnect
  $scan_in connect $net
}

# A lockup latch, open while the launching clock is low, holds each crossing
# between clock trees for half a shift cycle.
proc lockup {from} {
  set name scan_lockup_$::lockups
  incr ::lockups
  lassign [$from getLocation] x y
  set latch [odb::dbInst_create $::block $::lockup_master $name]
  set tie   [odb::dbInst_create $::block $::tie_master ${name}_tie]
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set high [odb::dbNet_create $::block ${name}_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [pin_net $from CLK]
  [$latch findITerm D] connect [pin_net $from Q]
  set q [odb::dbNet_create $::block ${name}_q]
  [$latch findITerm Q] connect $q
  list $latch $q
}

proc clock_of_inst {inst} {
  dict get $::clock_of [plain [$inst getName]]
}

set chain_file [open $out/scan_chains.txt w]
set index 0
set wire  0.0
foreach chain $chains {
  set insts {}
  foreach key $chain {
    lappend insts {*}[dict get $units $key insts]
  }
  set tail [dict get $tails $index]
  lappend insts $tail
  if {[clock_of_inst [lindex $insts 0]] ne $tail_clock} {
    error "scan_stitch: chain $index starts on another clock than its port"
  }
  connect_scan [lindex $insts 0] [dict get $heads $index]
  puts $chain_file "chain $index scan_in\[$index\] scan_out\[$index\] [llength $insts]"
  puts $chain_file "  [plain [[lindex $insts 0] getName]]"
  foreach from [lrange $insts 0 end-1] to [lrange $insts 1 end] {
    if {[clock_of_inst $from] ne [clock_of_inst $to]} {
      lassign [lockup $from] latch net
      puts $chain_file "  [$latch getName]"
    } else {
      set net [pin_net $from Q]
    }
    connect_scan $to $net
    puts $chain_file "  [plain [$to getName]]"
    lassign [location $from] from_x from_y
    lassign [location $to] to_x to_y
    set wire [expr {$wire + abs($to_x - $from_x) + abs($to_y - $from_y)}]
  }
  incr index
}
close $chain_file
global_connect

# ----------------------------------------------------------------------------
# Chain check
# ----------------------------------------------------------------------------

# Each chain is walked back from its port through the scan inputs. Every scan
# flop off the clock paths must be met exactly once, and no chain may leave a
# synchronizer's first stage for anything but its second stage.
proc scan_source {inst} {
  if {[$inst getMaster] eq $::lockup_master} {
    return [trace_back [pin_net $inst D]]
  }
  trace_back [pin_net $inst SCD]
}

set seen {}
set lengths {}
dict for {index tail} $tails {
  set inst $tail
  set length 0
  while 1 {
    set name [plain [$inst getName]]
    if {[dict exists $seen $name]} {
      error "scan_stitch: $name is on two chains"
    }
    dict set seen $name $index
    incr length [expr {[$inst getMaster] ne $lockup_master}]
    lassign [scan_source $inst] kind source
    if {$kind eq "port"} {
      if {$source ne "scan_in\[$index\]"} {
        error "scan_stitch: chain $index begins at $source"
      }
      break
    }
    if {[$source getMaster] ne $lockup_master && [[$source findITerm SCD] getNet] eq [pin_net $source Q]} {
      error "scan_stitch: chain $index reaches [plain [$source getName]], which is not stitched"
    }
    if {[dict exists $units [file dirname [plain [$source getName]]]]} {
      set pair [dict get $units [file dirname [plain [$source getName]]] insts]
      if {$source eq [lindex $pair 0] && $inst ne [lindex $pair 1]} {
        error "scan_stitch: [plain [$source getName]] feeds [plain [$inst getName]]"
      }
    }
    set inst $source
  }
  lappend lengths $length
}
foreach inst [$block getInsts] {
  if {[scan_flop $inst] && ![dict exists $seen [plain [$inst getName]]] &&
      [plain [$inst getName]] ni $clock_path_flops} {
    error "scan_stitch: [plain [$inst getName]] is on no chain"
  }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "scan_stitch: $chain_count chains of [join $lengths {, }] flops, longest\
  [format %.2f [expr {100.0 * ($longest - $shortest) / $shortest}]]% over shortest"
puts "scan_stitch: $lockups lockup latches, $pairs synchronizer pairs kept together,\
  scan wiring [format %.1f [expr {$wire / 1000.0}]] mm by distance between cells"
puts "scan_stitch: [llength $clock_path_flops] flops on clock paths left off\
  ([join $clock_path_flops {, }])"

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design_ports

detailed_placement
improve_placement
check_placement -verbose

source [file dirname [info script]]/report.tcl
write_stage
