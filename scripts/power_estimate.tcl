# ============================================================================
# power_estimate.tcl : workload power of a stage database
# ============================================================================

proc need {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "power_estimate: $name is not set"
    }
  }
}

proc readable {file} {
  if {![file readable $file]} {
    error "power_estimate: cannot read $file"
  }
  return $file
}

proc plain {name} {
  string map {\\ {}} $name
}

# Signal pins of the cells that a net reaches
proc cell_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells *]] {
    if {[get_property $pin direction] in {input output bidirect} &&
        [get_nets -quiet -of_objects $pin] ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

need {POWER_STEP POWER_LIBS POWER_OUT}
set step   $::env(POWER_STEP)
set corner typ
if {$step ni {netlist activity power}} {
  error "power_estimate: POWER_STEP is netlist, activity or power, not $step"
}

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

define_corners $corner
foreach lib $::env(POWER_LIBS) {
  read_liberty -corner $corner [readable $lib]
}

# The power step runs in OpenROAD, the engine of the sign-off's power
# figure, which cannot read the router's database and so reads the stage's
# DEF. The router's own engine gives the clock pins of the flops half the
# internal power that OpenROAD gives them.
if {$step eq "power"} {
  need {POWER_DEF TECH_LEF CELL_LEF MACRO_LEFS}
  read_lef [readable $::env(TECH_LEF)]
  read_lef [readable $::env(CELL_LEF)]
  foreach lef $::env(MACRO_LEFS) {
    read_lef [readable $lef]
  }
  read_def [readable $::env(POWER_DEF)]
} else {
  need POWER_DB
  read_db [readable $::env(POWER_DB)]
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Fillers carry no logic and only slow the simulator down.
if {$step eq "netlist"} {
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] && [$master getName] ni $fillers} {
      lappend fillers [$master getName]
    }
  }
  write_verilog -remove_cells $fillers $::env(POWER_OUT)
  puts "power_estimate: netlist of [llength [get_cells *]] cells, fillers left out"
  exit 0
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The dump's time unit, from its header.
proc dump_unit_ns {vcd} {
  set stream [open $vcd r]
  set header ""
  while {[gets $stream line] >= 0 && ![string match {*$enddefinitions*} $line]} {
    append header " " $line
  }
  close $stream
  if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> count unit]} {
    error "power_estimate: no timescale in the header of $vcd"
  }
  set scale [dict create s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6]
  expr {$count * [dict get $scale $unit]}
}

# The dump holds the block's nets only, so -nets gives each net's signal to
# every pin on it. The window is read from its first edge, and ends before
# the unknown values that $dumpoff writes. Each pin's activity goes out as
# one line of pin name, transitions per second and duty.
if {$step eq "activity"} {
  need {POWER_VCD POWER_SCOPE POWER_WINDOW}
  set vcd [readable $::env(POWER_VCD)]
  if {[llength $::env(POWER_WINDOW)] != 2} {
    error "power_estimate: POWER_WINDOW is the window's begin and end in ns, not '$::env(POWER_WINDOW)'"
  }
  lassign $::env(POWER_WINDOW) begin_ns end_ns
  set unit [dump_unit_ns $vcd]
  read_vcd -scope $::env(POWER_SCOPE) -nets -begin_time [expr {round($begin_ns / $unit)}] \
    -end_time [expr {round($end_ns / $unit)}] $vcd

  set pins      0
  set annotated 0
  set origins   [dict create]
  set stream    [open $::env(POWER_OUT) w]
  foreach pin [cell_pins] {
    incr pins
    lassign [get_property $pin activity] density duty origin
    dict incr origins $origin
    if {$origin eq "vcd"} {
      incr annotated
      puts $stream [list [plain [get_full_name $pin]] $density $duty]
    }
  }
  close $stream

  set share [expr {$pins > 0 ? double($annotated) / $pins : 0.0}]
  set counts [open [file rootname $::env(POWER_OUT)]_pins.txt w]
  puts $counts [format "pins         %d of %d annotated from the dump (%.2f%%)" $annotated $pins \
    [expr {100.0 * $share}]]
  dict for {origin count} $origins {
    puts $counts [format "origin       %-12s %d" $origin $count]
  }
  close $counts
  puts [format "power_estimate: %d of %d pins annotated from the dump (%.2f%%)" $annotated $pins \
    [expr {100.0 * $share}]]
  exit 0
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

need {POWER_ACTIVITY POWER_SDC}

# Only the ports' drivers and loads are read, and no clock. With a clock
# defined, the timer would run every pin of its network at the clock's
# rate, gated or not, in place of the dump's activity.
foreach file $::env(POWER_SDC) {
  read_sdc [readable $file]
}

set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne ""} {
  read_spef [readable $spef]
  set parasitics "extracted, [file tail $spef]"
} else {
  need {RC_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER}
  source $::env(RC_FILE)
  set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $layers -clock $layers
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Densities come in transitions per second; set_power_activity takes them
# per nanosecond, the libraries' time unit.
set activity [dict create]
set stream [open [readable $::env(POWER_ACTIVITY)] r]
while {[gets $stream line] >= 0} {
  lassign $line name density duty
  dict set activity $name [list $density $duty]
}
close $stream

set pins  0
set found 0
foreach pin [cell_pins] {
  incr pins
  set name [plain [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr found
  }
}

set scene [sta::cmd_scene]
report_power > [file dirname $::env(POWER_OUT)]/report.txt

# Instances at the top, the clock tree among them, count as unit top.
set units [dict create]
set table [open $::env(POWER_OUT) w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach inst [get_cells *] {
  set name  [plain [get_full_name $inst]]
  set power [sta::instance_power $inst $scene]
  puts $table [join [list $name [get_property $inst ref_name] {*}$power] \t]
  set unit [expr {[string first / $name] < 0 ? "top" : [lindex [split $name /] 0]}]
  if {![dict exists $units $unit]} {
    dict set units $unit 0.0
  }
  dict set units $unit [expr {[dict get $units $unit] + [lindex $power 3]}]
}
close $table

set total [lindex [sta::design_power $scene] 3]
set summary [open [file dirname $::env(POWER_OUT)]/power.txt w]
puts $summary "layout       $::env(POWER_DEF)"
puts $summary "parasitics   $parasitics"
puts $summary [format "activity     %d of %d pins from the dump" $found $pins]
puts $summary [format "total_mw     %.3f" [expr {1000.0 * $total}]]
foreach {unit power} [lsort -stride 2 -index 1 -real -decreasing $units] {
  puts $summary [format "unit_mw      %-24s %8.3f" $unit [expr {1000.0 * $power}]]
}
close $summary
puts [format "power_estimate: %.3f mW, activity of %d of %d pins from the dump (%.2f%%)" \
  [expr {1000.0 * $total}] $found $pins [expr {$pins > 0 ? 100.0 * $found / $pins : 0.0}]]

set least [expr {[info exists ::env(POWER_MIN_ANNOTATED)] ? $::env(POWER_MIN_ANNOTATED) : 0.95}]
if {$pins == 0 || double($found) / $pins < $least} {
  puts [format "power_estimate: FAIL activity from the dump on %d of %d pins, at least %.0f%% needed" \
    $found $pins [expr {100.0 * $least}]]
  exit 1
}
if {!($total > 0.0)} {
  puts "power_estimate: FAIL the power report gives no figure"
  exit 1
}
