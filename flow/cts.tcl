# ============================================================================
# cts.tcl : clock trees, timing repair and detailed placement
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/layout_report.tcl
read_stage
read_sdc $::env(SDC_FILE)
setup_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set out   $::env(STAGE_OUT)

set main_clock clk_main
set max_fanout 8
set tap_buffer sg13g2_buf_8

# Aims at the slow corner, in ns against the mean of the main registers: the
# divided registers a little later, the memories no more than 0.3 ns earlier
# (0.4 ns is allowed).
set divided_offset 0.25
set memory_lead    0.3

proc plain {name} {
  string map {\\ {}} $name
}

proc sta_pin {iterm} {
  get_pins "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc median {values} {
  lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: net [$net getName] has no driver"
}

proc live_input {mux} {
  set value [sta::pin_sim_logic_value [sta_pin [$mux findITerm S]]]
  $mux findITerm [expr {$value eq "1" ? "A1" : "A0"}]
}

# ----------------------------------------------------------------------------
# Divided clock gates
# ----------------------------------------------------------------------------

# Each divided clock is defined on the output of a clock gate, which roots
# its tree. The gate moves to the middle of the divided clock's registers.
set gates {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    set gate [$block findInst [get_full_name [get_cells -of_objects $source]]]
    set xs {}
    set ys {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $gate setLocation [median $xs] [median $ys]
    dict set gates [get_name $clock] $gate
  }
}

detailed_placement
estimate_parasitics -placement
repair_design_ports

# ----------------------------------------------------------------------------
# Pins hung on the tree later
# ----------------------------------------------------------------------------

# The divided clock gates and the shift-mode input of the ring clock mux are
# taken off the main clock before the tree is built, and joined to it at
# chosen latencies afterwards.
set main_net [[$block findBTerm $main_clock] getNet]
set hung {}
foreach iterm [$main_net getITerms] {
  set inst [$iterm getInst]
  set pin  [[$iterm getMTerm] getName]
  if {[$inst findITerm S] ne "NULL" && $pin in {A0 A1} && $iterm ne [live_input $inst]} {
    dict set hung $iterm test
  }
}
dict for {clock gate} $gates {
  dict set hung [$gate findITerm CLK] gate
}
dict for {iterm role} $hung {
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Clock tree synthesis
# ----------------------------------------------------------------------------

estimate_parasitics -placement
build_clock_trees -sink_clustering_size $max_fanout
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Root delay
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [plain [$inst getName]]
  }
}

proc register_times {clock} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [clock_arrival $pin $clock slow]
    if {$time ne "" && [get_full_name [get_cells -of_objects $pin]] ni $::macros} {
      lappend times $time
    }
  }
  return $times
}

# The main registers are to be clocked 1.9 to 2.7 ns after the pin, and the
# memories up to 0.3 ns before them. The built tree comes out shorter, and
# routing takes 0.15 to 0.2 ns off this estimate, so buffers at the root
# bring the earliest registers to 2.35 ns.
set least_latency 2.35
set root_buffers  0
while {[tcl::mathfunc::min {*}[register_times $main_clock]] < $least_latency} {
  if {$root_buffers == 10} {
    error "cts: ten root buffers leave the main registers short of $least_latency ns"
  }
  insert_buffer -buffer_cell $tap_buffer -net [$main_net getName] \
    -buffer_name clock_root_$root_buffers -net_name clock_root_${root_buffers}_out
  incr root_buffers
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Taps on the main tree
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
  set cell [get_cells [plain [$inst getName]]]
  get_property [lindex [get_lib_cells -of_objects $cell] 0] is_buffer
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return ""
  }
  return [lindex $inputs 0]
}

# A tap must reach the root through buffers alone, not through a clock gate.
proc ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[single_input $inst] getNet]
    if {[$net getBTermCount]} {
      return 1
    }
    set inst [[driver_of $net] getInst]
    if {[single_input $inst] eq "" || ![is_buffer $inst]} {
      return 0
    }
  }
  return 0
}

# Every buffer of the main tree is a tap, with its latency, place and loads.
set taps {}
foreach inst [$block getInsts] {
  if {[single_input $inst] eq "" || [[$inst getMaster] isBlock]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL" || [[single_input $inst] getNet] eq "NULL"} {
    continue
  }
  set pin [sta_pin $output]
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne $main_clock ||
      ![is_buffer $inst] || ![ungated $inst]} {
    continue
  }
  set net [$output getNet]
  lassign [$inst getLocation] x y
  dict set taps [$net getName] [dict create net $net x $x y $y \
    time [clock_arrival $pin $main_clock slow] loads [expr {[llength [$net getITerms]] - 1}]]
}

proc registers_mean {clock} {
  mean [register_times $clock]
}
set main_mean [registers_mean $main_clock]

set near_um    60.0
set guess_ns   0.15
set ns_per_um  0.00005
set tune_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tap_count  0
set tap_master [$db findMaster $tap_buffer]
set hung_at    {}

# Ways to hang a pin, best first for a latency wanted at the pin: straight on
# a near tap, or behind one to three buffers of its own. The first buffer
# stands beside the tap, so that the tree above carries one input pin and
# no long wire; the others stand beside the pin.
proc choices {iterm wanted {allowed {}}} {
  lassign [[$iterm getInst] getLocation] x y
  set ranked {}
  dict for {name tap} $::taps {
    if {[dict get $tap loads] >= $::max_fanout || ([llength $allowed] && $name ni $allowed)} {
      continue
    }
    set distance [ord::dbu_to_microns [expr {abs([dict get $tap x] - $x) + abs([dict get $tap y] - $y)}]]
    foreach buffers {0 1 2 3} {
      if {!$buffers && $distance > $::near_um} {
        continue
      }
      set time [expr {[dict get $tap time] + $buffers * $::guess_ns}]
      lappend ranked [list [expr {abs($time - $wanted) + $::ns_per_um * $distance}] $name $buffers]
    }
  }
  if {![llength $ranked]} {
    error "cts: no tap of the main tree has room for [plain [[$iterm getInst] getName]]"
  }
  lmap item [lrange [lsort -real -index 0 $ranked] 0 7] {lrange $item 1 2}
}

proc hang {iterm choice} {
  lassign $choice name buffers
  set net [dict get $::taps $name net]
  dict set ::taps $name loads [expr {[dict get $::taps $name loads] + 1}]
  lassign [[$iterm getInst] getLocation] x y
  set added {}
  for {set count 0} {$count < $buffers} {incr count} {
    set buffer [odb::dbInst_create $::block $::tap_master clock_tap_$::tap_count]
    if {$count == 0} {
      $buffer setLocation [dict get $::taps $name x] [dict get $::taps $name y]
    } else {
      $buffer setLocation $x $y
    }
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $::block clock_tap_${::tap_count}_out]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    lappend added $buffer
    incr ::tap_count
  }
  $iterm connect $net
  dict set ::hung_at $iterm [list $name $added]
  estimate_parasitics -placement
}

proc unhang {iterm} {
  lassign [dict get $::hung_at $iterm] name added
  $iterm disconnect
  foreach buffer $added {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  dict set ::taps $name loads [expr {[dict get $::taps $name loads] - 1}]
}

# Hangs a pin on the tap that best meets an aim, which the script measures as
# an error in ns. A first place at a guessed latency tells the latency that
# the pin wants. The best few taps for that are then tried in turn, each
# with every size of its own buffer, which sets the last tens of picoseconds.
proc settle {iterm guess error_script {allowed {}}} {
  hang $iterm [lindex [choices $iterm $guess $allowed] 0]
  set wanted [expr {[clock_arrival [sta_pin $iterm] $::main_clock slow] - [uplevel #0 $error_script]}]
  unhang $iterm
  set best ""
  foreach choice [choices $iterm $wanted $allowed] {
    hang $iterm $choice
    set buffer [lindex [dict get $::hung_at $iterm] 1 end]
    set cells [expr {$buffer eq "" ? {""} : $::tune_cells}]
    foreach cell $cells {
      if {$cell ne ""} {
        $buffer swapMaster [$::db findMaster $cell]
        estimate_parasitics -placement
      }
      set error [expr {abs([uplevel #0 $error_script])}]
      if {$best eq "" || $error < $best_error} {
        set best [list $choice $cell]
        set best_error $error
      }
    }
    unhang $iterm
  }
  lassign $best choice cell
  hang $iterm $choice
  if {$cell ne ""} {
    [lindex [dict get $::hung_at $iterm] 1 end] swapMaster [$::db findMaster $cell]
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------------
# Memories, divided clock gates and the ring mux
# ----------------------------------------------------------------------------

# The tree clocks the memories early by their own insertion delay. Those
# that lead the registers by more than allowed get buffers in front. A level
# that sets MEMORY_AIMS aims each memory clock pin at its own window instead.
set memory_buffers 0
set memory_aims [expr {[info exists ::env(MEMORY_AIMS)] ? $::env(MEMORY_AIMS) : ""}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || $memory_aims ne ""} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" ||
        ![get_property [sta_pin $iterm] is_register_clock]} {
      continue
    }
    for {set count 0} {$count < 6} {incr count} {
      set lead [expr {$main_mean - [clock_arrival [sta_pin $iterm] $main_clock slow]}]
      if {$lead <= $memory_lead} {
        break
      }
      set name clock_delay_$memory_buffers
      insert_buffer -buffer_cell $tap_buffer -load_pins [sta_pin $iterm] \
        -buffer_name $name -net_name ${name}_out
      incr memory_buffers
      estimate_parasitics -placement
    }
  }
}

# Memory aims
# Each MEMORY_AIMS triple is a master/pin pattern, first match taken, with
# the least and greatest lead in ns against the earliest register that the
# pin's port reads into. Such a pin is hung anew on a tap of its capture
# registers' own clock path, so that the read shares the most tree with its
# capture and loses the least to OCV. A write port's pin keeps its place and
# gets buffers in front until it leads the main registers' mean by no more
# than its window.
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
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] in $::macros} {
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

proc odb_iterm {pin} {
  set name [get_full_name $pin]
  set cut [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr {$cut - 1}]]]
  $inst findITerm [string range $name [expr {$cut + 1}] end]
}

# The taps on the way from a register's clock pin up to the root, through
# buffers and clock gates.
proc clock_ancestors {iterm} {
  set found {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && ![$net getBTermCount]} {incr depth} {
    if {[dict exists $::taps [$net getName]]} {
      lappend found [$net getName]
    }
    set inst [[driver_of $net] getInst]
    set input [single_input $inst]
    if {$input eq ""} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || $input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return $found
}

# Clock buffers left without a load are taken out, up the tree.
proc prune {net} {
  while {[llength [$net getITerms]] == 1 && ![$net getBTermCount]} {
    set inst [[driver_of $net] getInst]
    set input [single_input $inst]
    if {$input eq "" || ![is_buffer $inst]} {
      return
    }
    set above [$input getNet]
    dict unset ::taps [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {[dict exists $::taps [$above getName]]} {
      dict set ::taps [$above getName] loads [expr {[dict get $::taps [$above getName] loads] - 1}]
    }
    set net $above
  }
}

proc lead_of {iterm reference} {
  expr {$reference - [clock_arrival [sta_pin $iterm] $::main_clock slow]}
}

set aim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set memories {}
if {$memory_aims ne ""} {
  set aims_file [open $out/memory_aims.txt w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend memories $inst
    }
  }
}
foreach inst $memories {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" ||
        ![get_property [sta_pin $iterm] is_register_clock]} {
      continue
    }
    set pin_name "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
    set window ""
    foreach {pattern least greatest} $memory_aims {
      if {[string match $pattern $pin_name]} {
        set window [list $least $greatest]
        break
      }
    }
    if {$window eq ""} {
      error "cts: MEMORY_AIMS has no window for $pin_name"
    }
    lassign $window least greatest
    set middle [expr {($least + $greatest) / 2.0}]
    set port [lindex [split [[$iterm getMTerm] getName] _] 0]
    set captures [capture_clocks $inst $port]
    set count 0
    if {[llength $captures]} {
      set reference [tcl::mathfunc::min {*}[lmap pin $captures {clock_arrival $pin $main_clock slow}]]
      set against "earliest of [llength $captures] capture registers"
      set start [lead_of $iterm $reference]
      set allowed {}
      foreach pin $captures {
        lappend allowed {*}[clock_ancestors [odb_iterm $pin]]
      }
      set allowed [lsort -unique $allowed]
      set old_net [$iterm getNet]
      $iterm disconnect
      prune $old_net
      set wanted [expr {$reference - $middle}]
      settle $iterm $wanted "expr {\[clock_arrival \[sta_pin $iterm\] $main_clock slow\] - $wanted}" $allowed
      set count [llength [lindex [dict get $hung_at $iterm] 1]]
    } else {
      set reference $main_mean
      set against "main registers"
      set start [lead_of $iterm $reference]
      while {$count < 6 && [lead_of $iterm $reference] > $greatest} {
        set name clock_delay_$memory_buffers
        set created [insert_buffer -buffer_cell $tap_buffer -load_pins [sta_pin $iterm] \
          -buffer_name $name -net_name ${name}_out]
        incr memory_buffers
        incr count
        set buffer [$block findInst [get_full_name $created]]
        set best ""
        foreach cell $aim_cells {
          $buffer swapMaster [$db findMaster $cell]
          estimate_parasitics -placement
          set error [expr {abs([lead_of $iterm $reference] - $middle)}]
          if {$best eq "" || $error < $best_error} {
            lassign [list $cell $error] best best_error
          }
        }
        $buffer swapMaster [$db findMaster $best]
        estimate_parasitics -placement
      }
    }
    set lead [lead_of $iterm $reference]
    set state [expr {$lead < $least ? "lags its window" : ($lead > $greatest ? "leads too far" : "inside")}]
    puts $aims_file [format "%-55s lead %6.3f ns from %6.3f, window %.2f to %.2f, %s, %d buffers, %s" \
      "[plain [$inst getName]]/[[$iterm getMTerm] getName]" $lead $start $least $greatest $against \
      $count $state]
  }
}
if {$memory_aims ne ""} {
  close $aims_file
}

# Each gate is hung where its registers come a little after the main ones.
# The gate is no register, so its own latency is free.
proc gate_error {clock} {
  expr {[registers_mean $clock] - [registers_mean $::main_clock] - $::divided_offset}
}
dict for {clock gate} $gates {
  settle [$gate findITerm CLK] [expr {$main_mean - 0.8}] "gate_error $clock"
}

# In shift mode the ring tree runs from the mux's test input, which is hung
# where the ring registers take the latency of the main registers.
dict for {iterm role} $hung {
  if {$role ne "test"} {
    continue
  }
  set mux   [$iterm getInst]
  set live  [sta_pin [live_input $mux]]
  set clock [lindex [get_property [sta_pin [$mux findITerm X]] clocks] 0]
  set from  $main_clock
  foreach live_clock [get_property $live clocks] {
    set from [get_name $live_clock]
  }
  set aim [clock_arrival $live $from slow]
  if {![get_property $clock is_generated]} {
    set aim [expr {$aim + $main_mean - [registers_mean [get_name $clock]]}]
  }
  settle $iterm $aim "expr {\[clock_arrival \[sta_pin $iterm\] $main_clock slow\] - $aim}"
}

set taps_file [open $out/clock_taps.txt w]
dict for {iterm role} $hung {
  lassign [dict get $hung_at $iterm] tap added
  puts $taps_file [format "%-8s %-50s %-30s %d %.3f" $role \
    "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" [plain $tap] \
    [llength $added] [clock_arrival [sta_pin $iterm] $main_clock slow]]
}
close $taps_file

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

source [file dirname [info script]]/modes.tcl
estimate_parasitics -placement
write_clock_report $out/clock_built

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set before [write_slack_report $out/slack_before_repair.txt]

# Setup should keep 0.5 ns in hand for the routes to come. The repair, which
# also trades slack for area, runs only where that is not so, and the logic
# and its pin order stay as synthesis made them. Gate cloning is off: it
# once copied the clk_ring mux and left the copies' test inputs undriven.
set setup_margin 0.5
if {[dict get $before worst_setup] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
}
repair_timing -hold -hold_margin 0.03

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

source [file dirname [info script]]/report.tcl
write_clock_report $out/clock_latency
write_slack_report $out/slack.txt
write_stage
