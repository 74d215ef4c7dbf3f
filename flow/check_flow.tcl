# ============================================================================
# check_flow.tcl : constraint, macro and supply checks of a layout
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Changes to judge over the layout, as the bad cases give them: placement
# in DEF, or an ECO script.
foreach change $::env(CHECK_CHANGES) {
  if {[file extension $change] eq ".tcl"} {
    source $change
  } else {
    read_def -incremental $change
  }
}

set block [ord::get_db_block]
set items 0
set failed 0

proc report_item {name faults detail} {
  incr ::items
  if {[llength $faults]} {
    incr ::failed
    puts [format "FAIL  %-20s %d: %s" $name [llength $faults] [join [lrange $faults 0 5] "; "]]
  } else {
    puts [format "PASS  %-20s %s" $name $detail]
  }
}

proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A query that matches nothing only warns, so every warning of the read
# counts as a fault.
set faults {}
if {[catch {sta::with_output_to_variable sdc_text {read_sdc $::env(CHECK_SDC)}} message]} {
  lappend faults "the read stopped: $message"
} else {
  foreach line [split $sdc_text \n] {
    if {[regexp -nocase {warning|error} $line]} {
      lappend faults [string trim $line]
    }
  }
}
report_item sdc_read $faults "$::env(CHECK_SDC) read without a warning"

sta::with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock \
    -multiple_clock -loops -generated_clocks
}
set faults {}
foreach line [split $setup_text \n] {
  if {[string trim $line] ne ""} {
    lappend faults [string trim $line]
  }
}
report_item constrained $faults "every endpoint and output timed, every register clocked"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set faults {}
if {[catch {sta::with_output_to_variable placement_text {check_placement -verbose}} message]} {
  lappend faults $message
}
report_item placement $faults "check_placement finds no fault"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width  [[$row getSite] getWidth]
set row_height  [[$row getSite] getHeight]
set grid [[ord::get_db_tech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc name_of {inst} {
  string map {\\ {}} [$inst getName]
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The halo of a memory as a box around it.
proc halo_box {inst} {
  set halo [$inst getHalo]
  lassign [box_of $inst] x0 y0 x1 y1
  list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
    [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]
}

proc overlaps {one two} {
  lassign $one a0 b0 a1 b1
  lassign $two c0 d0 c1 d1
  expr {$a0 < $c1 && $c0 < $a1 && $b0 < $d1 && $d0 < $b1}
}

set turned {}
set outside {}
set off_grid {}
set no_halo {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set place "[name_of $inst] at [microns $x0] [microns $y0]"
  if {[$inst getOrient] ni {R0 MX}} {
    lappend turned "[name_of $inst] [$inst getOrient]"
  }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend outside $place
  }
  if {($x0 - [$core xMin]) % $site_width || ($y0 - [$core yMin]) % $row_height ||
      $x0 % $grid || $y0 % $grid} {
    lappend off_grid $place
  }
  if {[$inst getHalo] eq "NULL"} {
    lappend no_halo [name_of $inst]
  }
}
report_item macro_orient $turned   "[llength $macros] memories, all R0 or MX"
report_item macro_inside $outside  "every memory inside the core"
report_item macro_grid   $off_grid "every memory on the site and row grid"
report_item macro_halo   $no_halo  "every memory has a halo"

set keep_outs {}
foreach inst $macros {
  if {[$inst getHalo] ne "NULL"} {
    lappend keep_outs $inst [halo_box $inst]
  }
}

set crossed {}
set in_halo {}
foreach inst $macros {
  foreach other $macros {
    if {$other ne $inst && [overlaps [box_of $inst] [box_of $other]]} {
      lappend crossed "[name_of $inst] on [name_of $other]"
    }
  }
}
foreach other [$block getInsts] {
  if {![$other isPlaced]} {
    continue
  }
  set box [box_of $other]
  foreach {inst keep_out} $keep_outs {
    if {$other ne $inst && [overlaps $keep_out $box]} {
      lappend in_halo "[name_of $other] in the halo of [name_of $inst]"
    }
  }
}
report_item macro_overlap $crossed "no two memories overlap"
report_item keep_out      $in_halo "no memory and no cell inside a halo"

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected "[name_of $inst]/[[$iterm getMTerm] getName]"
    }
  }
}
report_item supply_pins $unconnected "every supply pin on a net of its kind"

foreach net {VDD VSS} {
  set faults {}
  if {[catch {check_power_grid -net $net} result] || !$result} {
    lappend faults "$net: $result"
  }
  report_item power_grid_$net $faults "every shape of $net joins the grid"
}

puts "[expr {$items - $failed}] passed, $failed failed"
if {$failed} {
  exit 1
}
