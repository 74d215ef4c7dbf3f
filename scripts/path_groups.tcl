# ============================================================================
# path_groups.tcl : worst setup path of each path group
# ============================================================================

set out $::env(GROUPS_OUT)
set corner slow
set script_dir [file dirname [info script]]

foreach name {GROUPS_DEF GROUPS_SDC} {
  if {![file readable $::env($name)]} {
    error "path_groups: cannot read $name $::env($name)"
  }
}
set spef [expr {[info exists ::env(GROUPS_SPEF)] ? $::env(GROUPS_SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} {
  error "path_groups: cannot read GROUPS_SPEF $spef"
}

# Memory masters of the read groups.
set delay_line_master RM_IHPSG13_2P_512x32*
set code_master       RM_IHPSG13_1P_512x64*
set bank_master       RM_IHPSG13_1P_64x64*

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

define_corners $corner
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner $corner $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(GROUPS_DEF)

# A clock tree is taken as built once no clock port drives a register clock
# pin itself; until then the clocks stay ideal.
set tree_built 1
foreach port [all_inputs] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $load is_register_clock]} {
      set tree_built 0
      break
    }
  }
}
set ::clock_tree_built $tree_built
read_sdc $::env(GROUPS_SDC)

if {$spef ne ""} {
  read_spef $spef
  set parasitics $spef
} else {
  source $::env(RC_FILE)
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

source [file join $script_dir .. flow layout_report.tcl]

# ----------------------------------------------------------------------------
# Memories and their pins
# ----------------------------------------------------------------------------

set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set memory_masters [get_full_name [get_cells [$inst getName]]] [$master getName]
  }
}

proc memory_pins {master_pattern pin_pattern direction} {
  set pins {}
  dict for {name master} $::memory_masters {
    if {[string match $master_pattern $master]} {
      foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == $direction"] {
        if {[string match $pin_pattern [get_name $pin]] && ![get_property $pin is_register_clock]} {
          lappend pins $pin
        }
      }
    }
  }
  if {![llength $pins]} {
    error "path_groups: no $pin_pattern pin on a memory $master_pattern"
  }
  return $pins
}

set delay_line_reads [memory_pins $delay_line_master B_DOUT* output]
set code_reads       [memory_pins $code_master *DOUT* output]
set bank_reads       [memory_pins $bank_master *DOUT* output]
set memory_inputs    [memory_pins * * input]

# Enables of the clock gates, which the gate captures at its own clock pin.
set gate_master  sg13g2_slgcp*
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ $gate_master" *] \
                    -filter "name == GATE"]
if {![llength $gate_enables]} {
  error "path_groups: no clock gate $gate_master"
}

# The clock pin of a memory output or input shares its port letter (A_, B_).
proc memory_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  set port [lindex [split [get_name $pin] _] 0]
  foreach candidate [get_pins -of_objects $cell -filter "is_register_clock"] {
    if {[lindex [split [get_name $candidate] _] 0] eq $port} {
      return $candidate
    }
  }
  error "path_groups: no clock pin of [get_full_name $cell] for [get_full_name $pin]"
}

# Scan inputs carry no functional path, since scan_en holds them off, and
# the lockup latches sit on the chains alone.
set scan_pins      {SCD SCE}
set lockup_latches scan_lockup_*

set memory_names [dict keys $memory_masters]
proc keep_pins {pins {memories 1}} {
  lmap pin $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[get_name $pin] in $::scan_pins || [string match $::lockup_latches $cell] ||
        (!$memories && $cell in $::memory_names)} {
      continue
    }
    set pin
  }
}

# Launch and capture pins of each clock's registers, memories included, by
# the clock that reaches each register's clock pin.
set register_clocks {}
set launch_pins {}
set capture_pins {}
foreach pin [keep_pins [all_registers -clock_pins]] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  foreach clock [get_property $pin clocks] {
    dict lappend launch_pins [get_name $clock] $pin
    dict set register_clocks $cell [get_name $clock] 1
  }
}
foreach pin [keep_pins [all_registers -data_pins]] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $register_clocks $cell]} {
    foreach clock [dict keys [dict get $register_clocks $cell]] {
      dict lappend capture_pins $clock $pin
    }
  }
}
foreach clock {clk_main clk_half clk_qtr} {
  if {![dict exists $launch_pins $clock] || ![dict exists $capture_pins $clock]} {
    error "path_groups: no register of $clock"
  }
}
set all_launch_pins  [concat {*}[dict values $launch_pins]]
set all_capture_pins [concat {*}[dict values $capture_pins]]
set main_logic_launch  [keep_pins [dict get $launch_pins clk_main] 0]
set main_logic_capture [keep_pins [dict get $capture_pins clk_main] 0]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# name, whether it reads a memory, and one search for each part of the group
set groups [list \
  "delay-line reads"  1 [list [list -from $delay_line_reads]] \
  "code reads"        1 [list [list -from $code_reads]] \
  "bank reads"        1 [list [list -from $bank_reads]] \
  "SRAM inputs"       0 [list [list -to $memory_inputs]] \
  "gate enables"      0 [list [list -to $gate_enables]] \
  "clk_main logic"    0 [list [list -from $main_logic_launch -to $main_logic_capture]] \
  "ports"             0 [list [list -from [all_inputs -no_clocks] -to $all_capture_pins] \
                              [list -to [all_outputs]]] \
  "dumps to clk_half" 0 [list [list -from [dict get $launch_pins clk_main] \
                                    -to [dict get $capture_pins clk_half]]] \
  "clk_half"          0 [list [list -from [dict get $launch_pins clk_half] \
                                    -to [dict get $capture_pins clk_half]]] \
  "clk_qtr pairs"     0 [list [list -from [dict get $launch_pins clk_qtr] -to $all_capture_pins] \
                              [list -from $all_launch_pins -to [dict get $capture_pins clk_qtr]]] \
]

proc worst_path {searches} {
  set worst ""
  foreach search $searches {
    foreach path [find_timing_paths -path_delay max -scene $::corner -group_path_count 1 {*}$search] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
  }
  return $worst
}

# Ideal clocks arrive with no network delay, whatever report_arrival gives
# at a pin behind a clock gate, so their arrivals are not listed.
proc arrival_text {pin clock} {
  if {$pin eq "" || $clock eq ""} {
    return -
  }
  if {!$::tree_built} {
    return ideal
  }
  set time [clock_arrival $pin [get_name $clock] $::corner]
  if {$time eq ""} {
    return -
  }
  format %.3f $time
}

set report [open $out w]
puts $report "Worst setup path of each group, $corner corner"
puts $report "  layout      $::env(GROUPS_DEF)"
puts $report "  parasitics  $parasitics"
puts $report "  constraints $::env(GROUPS_SDC)"
if {$tree_built} {
  puts $report "  clocks      propagated; arrivals in ns, midway between early and late"
} else {
  puts $report "  clocks      ideal, as the layout has no clock tree"
}
puts $report ""
set row "%-17s %8s  %-9s %-9s %-31s %8s %8s  %s"
puts $report [format $row group slack launch capture "capture cell" "SRAM clk" "capt clk" "startpoint > endpoint"]

set missing {}
foreach {name reads searches} $groups {
  set path [worst_path $searches]
  if {$path eq ""} {
    puts $report [format "%-17s %8s" $name "no path"]
    lappend missing $name
    continue
  }
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set launch_clock  [get_property $path startpoint_clock]
  set capture_clock [get_property $path endpoint_clock]
  if {[get_property $end is_port]} {
    set cell port
  } else {
    set cell [get_property [get_cells -of_objects $end] ref_name]
  }
  set memory_clock -
  if {$reads} {
    set memory_clock [arrival_text [memory_clock_pin $start] $launch_clock]
  }
  set capture_pin [get_property $path endpoint_clock_pin]
  puts $report [format $row $name [format %.3f [get_property $path slack]] \
    [expr {$launch_clock eq "" ? "-" : [get_name $launch_clock]}] \
    [expr {$capture_clock eq "" ? "-" : [get_name $capture_clock]}] \
    $cell $memory_clock [arrival_text $capture_pin $capture_clock] \
    "[get_full_name $start] > [get_full_name $end]"]
}

# ----------------------------------------------------------------------------
# Delay-line clocks
# ----------------------------------------------------------------------------

# The registers that B_DOUT reaches, against B_CLK; the lead is their mean
# less the memory's arrival.
puts $report ""
puts $report "Delay-line memories: B_CLK and the clock pins of the registers that B_DOUT reaches"
set row "%-32s %8s %6s %8s %8s %8s %8s"
puts $report [format $row memory B_CLK count least mean greatest lead]
dict for {name master} $memory_masters {
  if {![string match $delay_line_master $master]} {
    continue
  }
  set outputs {}
  foreach pin $delay_line_reads {
    if {[get_full_name [get_cells -of_objects $pin]] eq $name} {
      lappend outputs $pin
    }
  }
  set memory_clock [memory_clock_pin [lindex $outputs 0]]
  set clock [lindex [get_property $memory_clock clocks] 0]
  set times {}
  set seen {}
  set registers 0
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {$cell_name in $memory_names || [dict exists $seen $cell_name]} {
      continue
    }
    dict set seen $cell_name 1
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      incr registers
      set time [clock_arrival $clock_pin [get_name $clock] $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  if {!$registers} {
    error "path_groups: B_DOUT of $name reaches no register"
  }
  if {!$tree_built} {
    puts $report [format $row $name ideal $registers ideal ideal ideal -]
    continue
  }
  set memory_time [clock_arrival $memory_clock [get_name $clock] $corner]
  if {$memory_time eq "" || [llength $times] != $registers} {
    error "path_groups: no clock arrival at $name or one of its capture registers"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format $row $name [format %.3f $memory_time] $registers \
    [format %.3f [tcl::mathfunc::min {*}$times]] [format %.3f $mean] \
    [format %.3f [tcl::mathfunc::max {*}$times]] [format %.3f [expr {$mean - $memory_time}]]]
}
close $report

if {[llength $missing]} {
  error "path_groups: no path in [join $missing {, }]"
}
