# ============================================================================
# clock_report.tcl : insertion delay and skew of the routed clocks
# ============================================================================

set corner $::env(CLOCK_CORNER)
set out    $::env(CLOCK_OUT)
set script_dir [file dirname [info script]]

foreach name {CLOCK_DEF CLOCK_SPEF CLOCK_SDC} {
  if {![file readable $::env($name)]} {
    error "clock_report: cannot read $name $::env($name)"
  }
}
if {$corner ni {slow fast}} {
  error "clock_report: no corner '$corner'"
}

# Insertion window of each clock's sinks in ns, and the limits on skew.
set windows {
  clk_main  {1.9 2.7}
  clk_half  {1.9 3.0}
  clk_qtr   {1.9 3.0}
  clk_ring  {0.0 2.7}
}
set skew_limit      0.6
set pair_limit      0.6
set related_clocks  {clk_main clk_half clk_qtr}
set window_corners  $::env(CLOCK_WINDOW_CORNERS)

# Scan and reset inputs carry no functional path: scan_en holds the scan
# inputs off and both resets are asynchronous. The lockup latches sit on the
# chains alone.
set idle_data_pins {SCD SCE RESET_B}
set lockup_latches scan_lockup_*

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef $::env(CLOCK_SPEF)

if {[info exists ::env(CLOCK_CHANGES)] && $::env(CLOCK_CHANGES) ne ""} {
  source $::env(CLOCK_CHANGES)
}

source [file join $script_dir .. flow layout_report.tcl]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Dividers drive the cells on which the divided clocks are defined.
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

set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [string map {\\ {}} [$inst getName]]
  }
}

# latency: pin name to clock and latency; clock_pins: instance to its clock pins
set latency {}
set clock_pins {}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_full_name [get_cells -of_objects $pin]]
  set kind registers
  if {$cell in $dividers} {
    set kind dividers
  } elseif {$cell in $memories} {
    set kind memories
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "clock_report: $name is clocked by [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  set time [clock_arrival $pin $clock $corner]
  if {$time eq ""} {
    error "clock_report: no rising edge of $clock at $name"
  }
  dict set latency $name [list $clock $time]
  dict lappend clock_pins $cell $name
  dict lappend sinks $clock $kind [list $time $name]
}

foreach clock [dict keys $windows] {
  if {![dict exists $sinks $clock]} {
    error "clock_report: no sink of $clock"
  }
}

# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------

set report [open $out w]
set passed 0
set failed 0

proc item {name ok detail {width 36}} {
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  puts $::report [format "%-4s  %-*s %s" $verdict $width $name $detail]
  incr ::[expr {$ok ? "passed" : "failed"}]
}

proc extremes {entries} {
  set sorted [lsort -real -index 0 $entries]
  list [lindex $sorted 0] [lindex $sorted end]
}

puts $report "Clock report, $corner corner"
puts $report "  layout     $::env(CLOCK_DEF)"
puts $report "  parasitics $::env(CLOCK_SPEF)"
puts $report ""
puts $report [format "%-9s %-10s %6s %7s %7s %7s  %s" clock sinks count min mean max window]

set rows {}
foreach clock [lsort [dict keys $sinks]] {
  if {![dict exists $windows $clock]} {
    error "clock_report: no window for clock $clock"
  }
  lassign [dict get $windows $clock] low high
  set by_kind {}
  foreach {kind entry} [dict get $sinks $clock] {
    dict lappend by_kind $kind $entry
  }
  set all {}
  foreach kind {registers memories dividers} {
    if {![dict exists $by_kind $kind]} {
      continue
    }
    set entries [dict get $by_kind $kind]
    lappend all {*}$entries
    set values [lmap entry $entries {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lassign [extremes $entries] first last
    puts $report [format "%-9s %-10s %6d %7.3f %7.3f %7.3f  %.1f to %.1f" $clock $kind \
      [llength $entries] [lindex $first 0] $mean [lindex $last 0] $low $high]
    lappend rows [list $clock $kind $first $last $low $high]
  }
  dict set all_sinks $clock $all
}
puts $report ""

foreach row $rows {
  lassign $row clock kind first last low high
  set span [format "%.3f to %.3f ns, window %.1f to %.1f" [lindex $first 0] [lindex $last 0] $low $high]
  if {$corner in $window_corners} {
    item "insertion $clock $kind" \
      [expr {[lindex $first 0] >= $low && [lindex $last 0] <= $high}] \
      "$span, earliest [lindex $first 1], latest [lindex $last 1]"
  } else {
    puts $report [format "%-4s  %-36s %s" note "insertion $clock $kind" \
      "[format "%.3f to %.3f ns" [lindex $first 0] [lindex $last 0]], window set at the\
      [join $window_corners {, }] corner"]
  }
}

foreach clock [lsort [dict keys $all_sinks]] {
  lassign [extremes [dict get $all_sinks $clock]] first last
  set skew [expr {[lindex $last 0] - [lindex $first 0]}]
  item "skew $clock" [expr {$skew <= $skew_limit}] \
    [format "%.3f ns, limit %.1f, %s %.3f to %s %.3f" $skew $skew_limit \
      [lindex $first 1] [lindex $first 0] [lindex $last 1] [lindex $last 0]]
}

# ----------------------------------------------------------------------------
# Launch and capture
# ----------------------------------------------------------------------------

# The capture clock pin of a memory input shares its port letter (A_, B_).
proc capture_pin {cell pin} {
  set candidates [dict get $::clock_pins $cell]
  if {[llength $candidates] == 1} {
    return [lindex $candidates 0]
  }
  set port [lindex [split [get_name $pin] _] 0]
  foreach candidate $candidates {
    if {[lindex [split [file tail $candidate] _] 0] eq $port} {
      return $candidate
    }
  }
  error "clock_report: no clock pin of $cell captures [get_full_name $pin]"
}

# pair: launch,capture to the largest difference, its pins and the path count
set pairs {}
foreach pin [all_registers -data_pins] {
  if {[get_name $pin] in $idle_data_pins} {
    continue
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $clock_pins $cell] || [string match $lockup_latches $cell]} {
    continue
  }
  set capture [capture_pin $cell $pin]
  lassign [dict get $latency $capture] capture_clock capture_time
  if {$capture_clock ni $related_clocks} {
    continue
  }
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    set launch [get_full_name $start]
    if {![dict exists $latency $launch]} {
      continue
    }
    lassign [dict get $latency $launch] launch_clock launch_time
    if {$launch_clock ni $related_clocks} {
      continue
    }
    set key $launch_clock,$capture_clock
    set difference [expr {abs($capture_time - $launch_time)}]
    if {![dict exists $pairs $key]} {
      dict set pairs $key [list -1.0 {} {} 0]
    }
    lassign [dict get $pairs $key] worst launch_pin capture_pin count
    incr count
    if {$difference > $worst} {
      set worst $difference
      set launch_pin [list $launch $launch_time]
      set capture_pin [list $capture $capture_time]
    }
    dict set pairs $key [list $worst $launch_pin $capture_pin $count]
  }
}

foreach launch_clock $related_clocks {
  foreach capture_clock $related_clocks {
    set key $launch_clock,$capture_clock
    set name "pair $launch_clock to $capture_clock"
    if {![dict exists $pairs $key]} {
      puts $report [format "%-4s  %-36s %s" note $name "no path"]
      continue
    }
    lassign [dict get $pairs $key] worst launch_pin capture_pin count
    item $name [expr {$worst <= $pair_limit}] \
      [format "%.3f ns over %d register pairs, limit %.1f, %s %.3f to %s %.3f" $worst $count \
        $pair_limit [lindex $launch_pin 0] [lindex $launch_pin 1] \
        [lindex $capture_pin 0] [lindex $capture_pin 1]]
  }
}

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# A read port's clock pin is to lead its capture registers, those that the
# port's DOUT pins reach, by a window of MEMORY_LEADS: triples of master/pin
# pattern, least and greatest lead in ns, first match taken. A write port
# reaches no register, so it is measured against the mean of its clock's
# registers and only listed. The windows bind where the insertion windows do.
set memory_leads [expr {[info exists ::env(MEMORY_LEADS)] ? $::env(MEMORY_LEADS) : ""}]
set memory_aims  [expr {[info exists ::env(MEMORY_AIMS)] ? $::env(MEMORY_AIMS) : ""}]
if {$memory_aims ne "" && $memory_leads eq ""} {
  error "clock_report: the tree aims at MEMORY_AIMS, but MEMORY_LEADS gives no window to judge"
}
set judge_leads [expr {$memory_leads ne "" && $corner in $window_corners}]

proc lead_window {key} {
  foreach {pattern least greatest} $::memory_leads {
    if {[string match $pattern $key]} {
      return [list $least $greatest]
    }
  }
  return ""
}

proc registers_mean {clock} {
  set values {}
  foreach {kind entry} [dict get $::sinks $clock] {
    if {$kind eq "registers"} {
      lappend values [lindex $entry 0]
    }
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Three decimals in ns, without a negative zero, or a dash for no value.
proc ns {value} {
  if {$value eq ""} {
    return -
  }
  format %.3f [expr {round($value * 1000) / 1000.0}]
}

set memory_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name [get_cells -of_objects $pin]] in $memories} {
    lappend memory_pins [list [get_full_name $pin] $pin]
  }
}
if {![llength $memory_pins] && $memory_leads ne ""} {
  error "clock_report: MEMORY_LEADS is set, but no memory has a clock pin"
}

# Each row: pin, window, arrival, captures by arrival, lead, lead over the
# latest capture, and the skew, slack and endpoint of the worst read path.
set memory_rows {}
foreach entry [lsort -index 0 $memory_pins] {
  lassign $entry name pin
  set cell [get_cells -of_objects $pin]
  lassign [dict get $latency $name] clock time
  set port [lindex [split [get_name $pin] _] 0]
  set window [lead_window "[get_property $cell ref_name]/[get_name $pin]"]

  set outputs {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[string match ${port}_DOUT* [get_name $output]]} {
      lappend outputs $output
    }
  }
  set captures {}
  if {[llength $outputs]} {
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      if {[get_property $end is_port]} {
        continue
      }
      set end_cell [get_full_name [get_cells -of_objects $end]]
      if {$end_cell in $memories || ![dict exists $clock_pins $end_cell]} {
        continue
      }
      foreach capture [dict get $clock_pins $end_cell] {
        lassign [dict get $latency $capture] capture_clock capture_time
        if {$capture_clock eq $clock} {
          lappend captures [list $capture_time $capture]
        }
      }
    }
  }
  set captures [lsort -real -index 0 [lsort -unique $captures]]

  if {[llength $captures]} {
    set lead [expr {[lindex $captures 0 0] - $time}]
    set lead_latest [expr {[lindex $captures end 0] - $time}]
  } else {
    set lead [expr {[registers_mean $clock] - $time}]
    set lead_latest ""
  }

  set worst ""
  foreach path [find_timing_paths -from $pin -path_delay max -corner $corner -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }

  # The skew is taken from the timed path as the pin's late arrival less the
  # capture's early one and the reconvergence credit. The path's own clk_skew
  # also holds the clock uncertainty, so it is not used.
  set skew ""
  set slack ""
  set endpoint ""
  if {$worst ne ""} {
    set skew [expr {[get_property $pin arrival_max_rise] - [sta::time_sta_ui [$worst target_clk_delay]] \
      - [sta::time_sta_ui [$worst check_crpr]]}]
    set slack [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
  }
  lappend memory_rows [list $name $window $time $captures $lead $lead_latest $skew $slack $endpoint]
}

if {[llength $memory_rows]} {
  set width [tcl::mathfunc::max 3 {*}[lmap row $memory_rows {string length [lindex $row 0]}]]
  puts $report ""
  puts $report "Memory clock pins in ns: the lead of each read clock over the earliest and the latest"
  puts $report "of its capture registers, and the clock skew and slack of its worst read path. The"
  puts $report "skew is the launch's late arrival less the capture's early one and the reconvergence"
  puts $report "credit. A write port leads the mean of its clock's registers."
  puts $report ""
  puts $report [format "%-*s %8s %9s %8s %8s %7s %9s %7s %7s  %s" $width pin arrival captures \
    earliest latest lead "to latest" skew slack window]
  foreach row $memory_rows {
    lassign $row name window time captures lead lead_latest skew slack
    puts $report [format "%-*s %8s %9d %8s %8s %7s %9s %7s %7s  %s" $width $name [ns $time] \
      [llength $captures] [ns [lindex $captures 0 0]] [ns [lindex $captures end 0]] [ns $lead] \
      [ns $lead_latest] [ns $skew] [ns $slack] \
      [expr {$window eq "" ? "-" : [format "%.2f to %.2f" {*}$window]}]]
  }
  puts $report ""

  set item_width [expr {$width + 5}]
  foreach row $memory_rows {
    lassign $row name window time captures lead lead_latest skew slack endpoint
    set item_name "lead $name"
    if {[llength $captures]} {
      set detail "[ns $lead] ns over the earliest and [ns $lead_latest] over the latest of\
        [llength $captures] capture registers"
    } else {
      set detail "write port, [ns $lead] ns against the mean of the [lindex [dict get $latency $name] 0]\
        registers"
    }
    if {$window ne ""} {
      append detail [format ", window %.2f to %.2f" {*}$window]
    }
    if {$judge_leads && [llength $captures]} {
      if {$window eq ""} {
        item $item_name 0 "$detail, no window in MEMORY_LEADS" $item_width
      } elseif {$slack eq ""} {
        item $item_name 0 "$detail, no timed read path" $item_width
      } else {
        lassign $window least greatest
        item $item_name [expr {$lead >= $least && $lead <= $greatest}] \
          "$detail, worst read path [ns $slack] ns to $endpoint" $item_width
      }
      continue
    }
    if {[llength $captures] && $memory_leads eq ""} {
      append detail ", no window set"
    } elseif {[llength $captures]} {
      append detail ", judged at the [join $window_corners {, }] corner"
    }
    puts $report [format "%-4s  %-*s %s" note $item_width $item_name $detail]
  }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Each clock gate with the registers below it, through the tree's buffers,
# judged against its clock's window.
set gate_master    sg13g2_slgcp*
set tree_masters   {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}

proc gate_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    if {[dict exists $::latency $name]} {
      lappend found $name
      continue
    }
    set master [[$inst getMaster] getName]
    if {[llength [lmap pattern $::tree_masters {expr {[string match $pattern $master] ? 1 : [continue]}}]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[gate_sinks [$output getNet]]
        }
      }
    }
  }
  return $found
}

set gate_rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $gate_master [[$inst getMaster] getName]]} {
    continue
  }
  set gate [string map {\\ {}} [$inst getName]]
  set sinks_below {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set sinks_below [gate_sinks [$iterm getNet]]
    }
  }
  lappend gate_rows [list $gate $sinks_below]
}
if {![llength $gate_rows]} {
  error "clock_report: no clock gate $gate_master"
}

puts $report ""
set gate_width [tcl::mathfunc::max 36 {*}[lmap row $gate_rows {expr {[string length [lindex $row 0]] + 5}}]]
foreach row [lsort -index 0 $gate_rows] {
  lassign $row gate names
  set item_name "gate $gate"
  if {![llength $names]} {
    puts $report [format "%-4s  %-*s %s" note $gate_width $item_name "no register below it"]
    continue
  }
  set clock [lindex [dict get $latency [lindex $names 0]] 0]
  set times [lmap name $names {lindex [dict get $latency $name] 1}]
  set least [tcl::mathfunc::min {*}$times]
  set greatest [tcl::mathfunc::max {*}$times]
  lassign [dict get $windows $clock] low high
  set detail [format "%s, %d registers, %.3f to %.3f ns" $clock [llength $names] $least $greatest]
  if {$corner in $window_corners} {
    item $item_name [expr {$least >= $low && $greatest <= $high}] \
      [format "%s, window %.1f to %.1f" $detail $low $high] $gate_width
  } else {
    puts $report [format "%-4s  %-*s %s" note $gate_width $item_name \
      "$detail, window set at the [join $window_corners {, }] corner"]
  }
}

puts $report ""
puts $report "$passed passed, $failed failed"
close $report

if {$failed} {
  exit 1
}
