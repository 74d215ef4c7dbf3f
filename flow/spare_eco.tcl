# ============================================================================
# spare_eco.tcl : channel 3 apply fix rewired onto spare cells
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_stage
source [file dirname [info script]]/modes.tcl
setup_layers

set block [ord::get_db_block]
set out   $::env(STAGE_OUT)
set top   $::env(DESIGN_TOP)

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc micron {value} {
  ord::dbu_to_microns $value
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([micron [$box xMin]] + [micron [$box xMax]]) / 2.0}] \
       [expr {([micron [$box yMin]] + [micron [$box yMax]]) / 2.0}]
}

proc plain {name} {
  string map {\\ {}} $name
}

# The one instance whose name, without escapes, starts with a prefix.
proc one_inst {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [plain [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "spare_eco: [llength $found] instances start with $prefix"
  }
  lindex $found 0
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "spare_eco: [$inst getName]/$pin is open"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc input_pins {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }
}

proc load_count {net} {
  llength [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# The nets of a buffer and inverter tree, each with its polarity against
# the root.
proc tree_nets {root} {
  set nets [list [list $root 0]]
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} {
        continue
      }
      set output [driver_pin_of $inst]
      if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
      }
      set next [list [$output getNet] [expr {$parity ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]]
      lappend nets $next
      lappend queue $next
    }
  }
  return $nets
}

proc driver_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# The root of a buffer tree, found from one of its nets.
proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}

proc parity_to_root {net} {
  set parity 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $parity
    }
    set inst [$driver getInst]
    set parity [expr {$parity ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
    set net [pin_net $inst A]
  }
}

# The net of a tree with the given polarity and room for one more load,
# nearest to a point.
proc nearest_tree_net {root parity x y} {
  set best {}
  set best_distance 1e30
  foreach item [tree_nets $root] {
    lassign $item net net_parity
    if {$net_parity != $parity || [load_count $net] >= 7} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "spare_eco: no net of the tree of [$root getName] with room for a load"
  }
  return $best
}

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z0-9]+)_(.+)$} [$inst getName] - cluster role]} {
    dict set clusters $cluster $role $inst
  }
}
if {[dict size $clusters] == 0} {
  error "spare_eco: no spare cells"
}

# Spares whose pins the base's wiring has shut in, found by an earlier try
# of the routing step, are passed over.
set excluded {}
if {[info exists ::env(SPARE_ECO_EXCLUDE)] && [file exists $::env(SPARE_ECO_EXCLUDE)]} {
  set list [open $::env(SPARE_ECO_EXCLUDE)]
  foreach line [split [read $list] "\n"] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[$block findInst $name] eq "NULL"} {
      error "spare_eco: excluded spare $name is not in the layout"
    }
    lappend excluded $name
  }
  close $list
}

proc cluster_center {cluster} {
  set sum_x 0.0
  set sum_y 0.0
  set insts [dict values [dict get $::clusters $cluster]]
  foreach inst $insts {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc clock_of_cluster {cluster} {
  set flop [dict get $::clusters $cluster flop_0]
  [tree_root [[$flop findITerm CLK] getNet]] getName
}

proc cluster_distance {cluster x y} {
  lassign [cluster_center $cluster] cx cy
  expr {abs($cx - $x) + abs($cy - $y)}
}

# Every site may take at most a quarter of the spares of its two nearest
# clusters, 13 logic cells and two flops each: six logic cells and one
# flop, summed over the whole fix.
set site_limits {logic 6 flop 1}
set sites {}

proc two_nearest {x y} {
  set ranked [lsort -real -index 1 [lmap cluster [dict keys $::clusters] {
    list $cluster [cluster_distance $cluster $x $y]
  }]]
  list [lindex $ranked 0 0] [lindex $ranked 1 0]
}

proc kind_of {role} {
  expr {[string match flop_* $role] ? "flop" : "logic"}
}

proc within_limits {cluster roles} {
  foreach site $::sites {
    set near [two_nearest {*}$site]
    if {$cluster ni $near} {
      continue
    }
    foreach kind {logic flop} {
      set count [llength [lmap spare $::used_spares {
        lassign [split $spare /] used_cluster role
        if {$used_cluster ni $near || [kind_of $role] ne $kind} continue
        set spare
      }]]
      incr count [llength [lmap role $roles {
        if {[kind_of $role] ne $kind} continue
        set role
      }]]
      if {$count > [dict get $::site_limits $kind]} {
        return 0
      }
    }
  }
  return 1
}

# The nearest cluster on clk_main that offers one of the role groups and
# keeps every site within its limits. Returns the cluster and the roles.
proc take_spares {x y groups} {
  set main [[dict get $::clock_roots clk_main] getName]
  set ranked [lsort -real -index 1 [lmap cluster [dict keys $::clusters] {
    list $cluster [cluster_distance $cluster $x $y]
  }]]
  foreach item $ranked {
    lassign $item cluster distance
    if {[clock_of_cluster $cluster] ne $main} {
      continue
    }
    foreach roles $groups {
      set free 1
      foreach role $roles {
        if {"$cluster/$role" in $::used_spares || ![dict exists $::clusters $cluster $role]} {
          set free 0
        } elseif {[[dict get $::clusters $cluster $role] getName] in $::excluded} {
          set free 0
        }
      }
      if {$free && [within_limits $cluster $roles]} {
        foreach role $roles {
          lappend ::used_spares $cluster/$role
        }
        return [list $cluster $roles $distance]
      }
    }
  }
  error "spare_eco: no cluster within the limits offers [join $groups { or }]"
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

set changed_nets {}
set used_spares  {}
set log [open $out/spare_eco.txt w]
foreach name $excluded {
  puts $log "passed over $name, a pin without access past the base's wiring"
}

proc touch {net} {
  if {[lsearch -exact $::changed_nets $net] < 0} {
    lappend ::changed_nets $net
  }
}

# A spare keeps dont_touch, which is lifted only while its pins move.
proc rewire {inst pin net} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  touch $net
  puts $::log [format "  %-32s %-8s %s -> %s" [$inst getName] $pin \
    [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# The clock tree of clk_main, from its port.
set clock_roots [dict create clk_main [[$block findBTerm clk_main] getNet]]

# ----------------------------------------------------------------------------
# The fix at each engine
# ----------------------------------------------------------------------------

# An apply that reaches an engine in an idle cycle is held out of the
# first phase 0 after it:
#   idle_apply <= !run && (idle_apply || apply_here)
#   staged_valid, where it enters the merge decode, becomes
#   staged_valid && !idle_apply
# The merge decode gates are the loads of staged_valid that also take a
# staged_channel bit, directly or through one gate.
set run_flop [one_inst {u_clocking/run$}]
set run_root [pin_net $run_flop Q]

foreach engine {0 1 2} {
  set prefix "g_engine\[$engine\].u_engine/"
  set valid_flop [one_inst "${prefix}staged_valid\$"]
  set valid_net  [pin_net $valid_flop Q]
  set gate       [one_inst "${prefix}u_staging_gate/u_cell"]
  set apply_net  [pin_net $gate GATE]

  set channel_nets {}
  foreach bit {0 1} {
    lappend channel_nets [pin_net [one_inst "${prefix}staged_channel\[$bit\]\$"] Q]
  }
  proc takes_channel {net} {
    if {$net in $::channel_nets} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    foreach iterm [input_pins [$driver getInst]] {
      if {[$iterm getNet] in $::channel_nets} {
        return 1
      }
    }
    return 0
  }

  set decode_pins {}
  foreach iterm [$valid_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      continue
    }
    foreach other [input_pins $inst] {
      if {$other ne $iterm && [takes_channel [$other getNet]]} {
        lappend decode_pins $iterm
        break
      }
    }
  }
  if {[llength $decode_pins] == 0} {
    error "spare_eco: no merge decode gate on [$valid_net getName]"
  }

  # the site and its cluster
  set points [list [center $valid_flop] [center $gate]]
  foreach iterm $decode_pins {
    lappend points [center [$iterm getInst]]
  }
  set site_x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
  set site_y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
  lappend sites [list $site_x $site_y]

  # The gate that holds staged_valid back is the timed one and goes first;
  # the idle flop and its two gates may stand further away.
  lassign [take_spares $site_x $site_y {and2 mux2}] gate_cluster gate_roles gate_distance
  lassign [take_spares $site_x $site_y {{flop_0 nor2_0 nor2_1} {flop_1 nor2_0 nor2_1}}] \
    cluster flop_roles distance
  set gate_role [lindex $gate_roles 0]
  set spare_gate [dict get $clusters $gate_cluster $gate_role]
  set spare_flop [dict get $clusters $cluster [lindex $flop_roles 0]]
  set spare_nor2_0 [dict get $clusters $cluster nor2_0]
  set spare_nor2_1 [dict get $clusters $cluster nor2_1]
  lassign [cluster_center $cluster] cluster_x cluster_y

  # nets of the run and reset trees near the cluster
  set run_net   [nearest_tree_net $run_root 0 $cluster_x $cluster_y]
  set reset_net [pin_net $valid_flop RESET_B]
  set reset_net [nearest_tree_net [tree_root $reset_net] [parity_to_root $reset_net] $cluster_x $cluster_y]

  puts $log [format "engine %d site %.1f %.1f, %s of %s at %.1f um, flop and nor2 pair of %s at %.1f um, decode pins %s" \
    $engine $site_x $site_y $gate_role $gate_cluster $gate_distance $cluster $distance \
    [join [lmap iterm $decode_pins {
      format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }] " "]]

  set name      eco15_engine${engine}
  set hold_net  [new_net ${name}_idle_hold]
  set next_net  [new_net ${name}_idle_next]
  set merge_net [new_net ${name}_merge_valid]
  set state_net [pin_net $spare_flop Q]

  rewire $spare_nor2_0 A $state_net
  rewire $spare_nor2_0 B $apply_net
  rewire $spare_nor2_0 Y $hold_net
  rewire $spare_nor2_1 A $run_net
  rewire $spare_nor2_1 B $hold_net
  rewire $spare_nor2_1 Y $next_net
  rewire $spare_flop D $next_net
  rewire $spare_flop RESET_B $reset_net

  # AND2 with the inverted state, or MUX2 that selects its tied-low input
  # while the state is set
  if {$gate_role eq "and2"} {
    set clear_net [new_net ${name}_idle_clear]
    rewire $spare_flop Q_N $clear_net
    rewire $spare_gate A $valid_net
    rewire $spare_gate B $clear_net
  } else {
    rewire $spare_gate A0 $valid_net
    rewire $spare_gate S $state_net
  }
  rewire $spare_gate X $merge_net
  foreach iterm $decode_pins {
    rewire [$iterm getInst] [[$iterm getMTerm] getName] $merge_net
  }
}
close $log

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# Their wires go, and the router takes them alone with every other wire
# held (flow/spare_eco_route.tcl).
set list [open $out/changed_nets.txt w]
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $list [$net getName]
}
close $list
set used [open $out/used_spares.txt w]
foreach spare $used_spares {
  puts $used $spare
}
close $used
puts "spare_eco: [llength $used_spares] spares used, [llength $changed_nets] nets changed,\
  [llength $excluded] spares passed over"

write_def $out/${top}_patched.def
