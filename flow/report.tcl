# ============================================================================
# report.tcl : timing and area figures of a stage
# ============================================================================

set out $::env(STAGE_OUT)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Worst paths by clock pair
# ----------------------------------------------------------------------------

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set pairs $out/timing_pairs.rpt
close [open $pairs w]
foreach launch $clocks {
  foreach capture $clocks {
    report_checks -path_delay max -corner slow -from [get_clocks $launch] \
      -to [get_clocks $capture] -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $pairs
  }
}

# The worst setup path of each pair, reset recovery included.
set worst [open $out/worst_paths.txt w]
foreach launch $clocks {
  foreach capture $clocks {
    set paths [find_timing_paths -path_delay max -corner slow -from [get_clocks $launch] \
      -to [get_clocks $capture] -group_path_count 1]
    if {![llength $paths]} {
      continue
    }
    set path [lindex [lsort -real -command {apply {{one two} {
      expr {[get_property $one slack] < [get_property $two slack] ? -1 : 1}
    }}} $paths] 0]
    puts $worst [format "%-9s %-9s %8.3f  %s  %s" $launch $capture [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $worst

report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $out/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc slack_figures {clock delay corner} {
  set worst ""
  set total 0.0
  set paths [find_timing_paths -path_delay $delay -corner $corner -to [get_clocks $clock] \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst eq ""} {
    return [list - -]
  }
  list [format %.3f $worst] [format %.3f $total]
}

set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

# Cell power at the default activity, fed from the TopMetal1 pins.
set drops {}
foreach net {VDD VSS} {
  sta::with_output_to_variable text {
    analyze_power_grid -net $net -corner slow -voltage_file $out/drop_$net.csv
  }
  puts $text
  if {![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $text - percent]} {
    error "report: no drop reported for $net"
  }
  dict set drops $net $percent
}

set summary [open $out/summary.txt w]
puts $summary [format "%-28s %s" cells $cells]
puts $summary [format "%-28s %.0f" cell_area_um2 $cell_area]
puts $summary [format "%-28s %.0f" macro_area_um2 $macro_area]
puts $summary [format "%-28s %.0f" core_area_um2 $core_area]
puts $summary [format "%-28s %.2f" utilization_pct [expr {100 * ($cell_area + $macro_area) / $core_area}]]
foreach clock $clocks {
  lassign [slack_figures $clock max slow] worst total
  puts $summary [format "%-28s %s" setup_wns_${clock}_ns $worst]
  puts $summary [format "%-28s %s" setup_tns_${clock}_ns $total]
  lassign [slack_figures $clock min fast] worst total
  puts $summary [format "%-28s %s" hold_wns_${clock}_ns $worst]
}
dict for {net percent} $drops {
  puts $summary [format "%-28s %s" ir_drop_${net}_pct $percent]
}
close $summary
