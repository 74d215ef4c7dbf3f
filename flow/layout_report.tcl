# ============================================================================
# layout_report.tcl : clock latency and slack by mode of a stage
# ============================================================================

# Latency at a clock pin, midway between its early and late arrival, at the
# rising edge of the clock in one corner; empty where that edge never comes.
proc clock_arrival {pin clock corner} {
  sta::with_output_to_variable text {
    report_arrival -scene $corner -digits 4 $pin
  }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  set rest [string range $text [expr {$at + [string length $head]}] end]
  if {[scan $rest %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# ----------------------------------------------------------------------------
# Report of every clock pin
# ----------------------------------------------------------------------------

# A table of each clock's latency by corner goes to BASE.txt, the earliest
# and latest pins and the timer's own skew report to BASE.rpt. Dividers,
# which drive the cells that define the generated clocks, and the memories'
# clock pins are listed apart from the registers.
proc write_clock_report {base} {
  set dividers {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        continue
      }
      foreach input [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
          lappend dividers [get_full_name [get_cells -of_objects $driver]]
        }
      }
    }
  }

  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [string map {\\ {}} [$inst getName]]
    }
  }

  set pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set kind registers
    if {$cell in $dividers} {
      set kind dividers
    } elseif {$cell in $macros} {
      set kind macros
    }
    foreach clock [get_property $pin clocks] {
      dict lappend pins [get_name $clock] $kind $pin
    }
  }

  set rows {}
  set extremes {}
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  foreach clock $clocks {
    set by_kind {}
    foreach {kind pin} [dict get $pins $clock] {
      dict lappend by_kind $kind $pin
    }
    foreach corner {slow fast} {
      foreach kind {registers macros dividers} {
        if {![dict exists $by_kind $kind]} {
          continue
        }
        set times {}
        foreach pin [dict get $by_kind $kind] {
          set time [clock_arrival $pin $clock $corner]
          if {$time eq ""} {
            error "clock_report: no rising edge of $clock at [get_full_name $pin] in the $corner corner"
          }
          lappend times [list $time [get_full_name $pin]]
        }
        set times  [lsort -real -index 0 $times]
        set values [lmap item $times {lindex $item 0}]
        set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend rows [list $clock $corner $kind [llength $values] [lindex $values 0] $mean \
          [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
        lappend extremes "$clock $corner $kind" [concat [lrange $times 0 4] [lrange $times end-4 end]]
      }
    }
  }

  set report [open $base.txt w]
  puts $report [format "%-9s %-5s %-10s %6s %7s %7s %7s %7s" \
    clock corner pins count min mean max spread]
  foreach row $rows {
    puts $report [format "%-9s %-5s %-10s %6d %7.3f %7.3f %7.3f %7.3f" {*}$row]
  }
  close $report

  sta::with_output_to_variable text {
    foreach corner {slow fast} {
      report_clock_latency -corner $corner -digits 3
      report_clock_skew -corner $corner -digits 3
      report_clock_skew -hold -corner $corner -digits 3
    }
  }
  set detail [open $base.rpt w]
  foreach {group items} $extremes {
    puts $detail "$group, earliest and latest:"
    foreach item $items {
      puts $detail [format "  %7.3f %s" {*}$item]
    }
  }
  puts $detail $text
  close $detail
}

# ----------------------------------------------------------------------------
# Slack by scene and clock
# ----------------------------------------------------------------------------

# Setup and hold of every clock in every scene of both modes: the worst
# slack, the total of the failing ends and their count. Returns the count of
# failing ends and the worst slack, for setup and for hold.
proc write_slack_report {file} {
  set report [open $file w]
  puts $report [format "%-11s %-9s %-6s %8s %9s %7s" scene clock check worst total failing]
  set figures {setup 0 hold 0 worst_setup 1e9 worst_hold 1e9}
  dict for {scene mode} $::scene_modes {
    set_mode $mode
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      foreach {check delay} {setup max hold min} {
        set worst ""
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay $delay -scene $scene -to [get_clocks $clock] \
                        -group_path_count 1000000 -endpoint_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
          if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
          }
        }
        if {$worst eq ""} {
          continue
        }
        puts $report [format "%-11s %-9s %-6s %8.3f %9.3f %7d" $scene $clock $check $worst $total $failing]
        dict incr figures $check $failing
        dict set figures worst_$check [expr {min($worst, [dict get $figures worst_$check])}]
      }
    }
  }
  set_mode func
  close $report
  return $figures
}
