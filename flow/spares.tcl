# ============================================================================
# spares.tcl : spare cell clusters on the placed layout
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_stage
read_sdc $::env(SDC_FILE)
setup_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set out   $::env(STAGE_OUT)
set halo  $::env(MACRO_HALO)
lassign $::env(SPARE_GRID) columns rows

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# Role and master of each cell. The kit's fanout limit of 8 holds on tie
# nets too, so the 28 tied inputs of a cluster share four tie-low cells.
set spare_cells {
  flop_0   sg13g2_sdfrbp_1
  flop_1   sg13g2_sdfrbp_1
  inv_0    sg13g2_inv_1
  inv_1    sg13g2_inv_1
  nand2_0  sg13g2_nand2_1
  nand2_1  sg13g2_nand2_1
  nor2_0   sg13g2_nor2_1
  nor2_1   sg13g2_nor2_1
  and2     sg13g2_and2_1
  or2      sg13g2_or2_1
  mux2     sg13g2_mux2_1
  xor2     sg13g2_xor2_1
  a21oi    sg13g2_a21oi_1
  o21ai    sg13g2_o21ai_1
  buf      sg13g2_buf_4
  tie_high sg13g2_tiehi
}
set tie_low_cells 4
set tie_fanout    8

proc micron {value} {
  ord::dbu_to_microns $value
}

proc dbu {value} {
  ord::microns_to_dbu $value
}

# ----------------------------------------------------------------------------
# Standard-cell area between the macro rows
# ----------------------------------------------------------------------------

set core     [$block getCoreArea]
set core_x0  [micron [$core xMin]]
set core_y0  [micron [$core yMin]]
set core_x1  [micron [$core xMax]]
set core_y1  [micron [$core yMax]]
set row_step [micron [[[lindex [$block getRows] 0] getSite] getHeight]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list $inst [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
  }
}
if {[llength $macros] == 0} {
  error "spares: no macro found"
}

# The south row stands on the core's bottom edge and the north row hangs
# from its top edge, within a row height.
set south_row {}
set north_row {}
foreach macro $macros {
  lassign $macro inst x0 y0 x1 y1
  if {$y0 - $core_y0 < $row_step} {
    lappend south_row $macro
  } elseif {$core_y1 - $y1 < $row_step} {
    lappend north_row $macro
  }
}
if {[llength $south_row] == 0 || [llength $north_row] == 0} {
  error "spares: no macro row on the south or north edge"
}
set area_y0 [expr {[tcl::mathfunc::max {*}[lmap macro $south_row {lindex $macro 4}]] + $halo}]
set area_y1 [expr {[tcl::mathfunc::min {*}[lmap macro $north_row {lindex $macro 2}]] - $halo}]

proc in_halo {x y} {
  foreach macro $::macros {
    lassign $macro inst x0 y0 x1 y1
    if {$x > $x0 - $::halo && $x < $x1 + $::halo && $y > $y0 - $::halo && $y < $y1 + $::halo} {
      return $macro
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Cluster points
# ----------------------------------------------------------------------------

# A grid point in a macro halo moves up or down to the nearer free row
# beyond the halo.
set points {}
set moved  {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns}]
    set y [expr {$area_y0 + ($row + 0.5) * ($area_y1 - $area_y0) / $rows}]
    set macro [in_halo $x $y]
    if {[llength $macro]} {
      lassign $macro inst x0 y0 x1 y1
      set below [expr {$y0 - $halo - $row_step}]
      set above [expr {$y1 + $halo + $row_step}]
      set new_y [expr {$y - $below < $above - $y ? $below : $above}]
      lappend moved [list r${row}c${column} [$inst getName] $y $new_y]
      set y $new_y
    }
    lappend points r${row}c${column} $x $y
  }
}

# Pin gaps: the gap of each edge row that holds that edge's clock pin.
proc pin_x {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "spares: no port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {([micron [$box xMin]] + [micron [$box xMax]]) / 2.0}
}

proc gap_point {macro_row pin} {
  set x [pin_x $pin]
  set left  $::core_x0
  set right $::core_x1
  foreach macro $macro_row {
    lassign $macro inst x0 y0 x1 y1
    if {$x1 <= $x && $x1 > $left} {
      set left $x1
    }
    if {$x0 >= $x && $x0 < $right} {
      set right $x0
    }
  }
  lassign [lindex $macro_row 0] inst x0 y0 x1 y1
  list [expr {($left + $right) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

lassign [gap_point $north_row clk_ring] x y
lappend points north $x $y
lassign [gap_point $south_row clk_main] x y
lappend points south $x $y

# ----------------------------------------------------------------------------
# Clocks of the spare flops
# ----------------------------------------------------------------------------

proc clock_net {pin_name} {
  set bterm [$::block findBTerm $pin_name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    error "spares: no clock source $pin_name"
  }
  sta::sta_to_db_net [get_nets -of_objects $pin]
}

# The cluster nearest the registers of a divided clock takes that clock.
proc nearest_cluster {clock taken} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + [micron $x]}]
    set sum_y [expr {$sum_y + [micron $y]}]
    incr count
  }
  if {$count == 0} {
    error "spares: no register on $clock"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set best {}
  set best_distance 1e30
  foreach {name px py} $::points {
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$name ni $taken && $name ni {north south} && $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

set half_cluster [nearest_cluster clk_half {}]
set qtr_cluster  [nearest_cluster clk_qtr [list $half_cluster]]
set clock_of [dict create north clk_ring $half_cluster clk_half $qtr_cluster clk_qtr]
set source_of [dict create \
  clk_main [clock_net clk_main] \
  clk_ring [clock_net u_clocking/u_ring_mux/u_cell/X] \
  clk_half [clock_net u_clocking/u_half_gate/u_cell/GCLK] \
  clk_qtr  [clock_net u_clocking/u_qtr_gate/u_cell/GCLK]]

# ----------------------------------------------------------------------------
# Scan enable leaves
# ----------------------------------------------------------------------------

# Each spare flop takes the scan enable net of the nearest design flop, a
# leaf of the scan enable tree that placement built.
set enable_leaves {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend enable_leaves [list [micron $x] [micron $y] [$pin getNet]]
  }
}

proc nearest_enable {x y} {
  set best {}
  set best_distance 1e30
  foreach leaf $::enable_leaves {
    lassign $leaf lx ly net
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

set created {}
set table [open $out/spare_clusters.txt w]
puts $table "# cluster x_um y_um clock"
foreach {cluster x y} $points {
  set prefix spare_${cluster}
  set clock [expr {[dict exists $clock_of $cluster] ? [dict get $clock_of $cluster] : "clk_main"}]
  puts $table [format "%-6s %9.2f %9.2f %s" $cluster $x $y $clock]

  set cells {}
  foreach {role master_name} $spare_cells {
    dict set cells $role $master_name
  }
  for {set index 0} {$index < $tie_low_cells} {incr index} {
    dict set cells tie_low_$index sg13g2_tielo
  }

  set insts {}
  dict for {role master_name} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    dict set insts $role $inst
    lappend created $inst
  }

  set high [new_net ${prefix}_high]
  [[dict get $insts tie_high] findITerm L_HI] connect $high
  set lows {}
  for {set index 0} {$index < $tie_low_cells} {incr index} {
    set net [new_net ${prefix}_low_$index]
    [[dict get $insts tie_low_$index] findITerm L_LO] connect $net
    lappend lows $net
  }

  # Every input of a logic spare and each flop's D go to a tie-low net,
  # eight at most on each. The flops' resets go to the tie-high.
  set tied 0
  dict for {role inst} $insts {
    if {[string match tie_* $role]} {
      continue
    }
    set is_flop [string match flop_* $role]
    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin_name [$mterm getName]
      if {$is_flop} {
        switch $pin_name {
          D       {}
          RESET_B {$pin connect $high; continue}
          CLK     {$pin connect [dict get $source_of $clock]; continue}
          SCE     {$pin connect [nearest_enable $x $y]; continue}
          SCD     {}
        }
      }
      set index [expr {$tied / $tie_fanout}]
      if {$index >= $tie_low_cells} {
        error "spares: $prefix has more than [expr {$tie_low_cells * $tie_fanout}] tied inputs"
      }
      $pin connect [lindex $lows $index]
      incr tied
    }
    if {$is_flop} {
      [$inst findITerm Q] connect [new_net ${prefix}_${role}_q]
    } else {
      $inst setDoNotTouch 1
    }
  }
  foreach role [dict keys $insts tie_*] {
    [dict get $insts $role] setDoNotTouch 1
  }
}
close $table

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

# The spares are legalised around their points and then fixed, so that the
# later stages place around them.
detailed_placement
foreach inst $created {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

set moves [open $out/spare_moves.txt w]
foreach item $moved {
  lassign $item cluster macro from to
  puts $moves [format "%s moved from y %.2f to %.2f out of the halo of %s" $cluster $from $to $macro]
}
close $moves
puts "spares: [expr {[llength $points] / 3}] clusters, [llength $created] cells, [llength $moved] points moved out of a halo"

source [file dirname [info script]]/report.tcl
write_stage
