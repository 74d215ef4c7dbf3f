# ============================================================================
# spare_clocks.tcl : clock arrival at the spare flops
# ============================================================================

set corner     $::env(SPARE_CORNER)
set out        $::env(SPARE_OUT)
set script_dir [file dirname [info script]]

# A layout before the clock tree is timed with ideal clocks and no
# parasitics, which SPARE_SPEF = none asks for.
set routed [expr {$::env(SPARE_SPEF) ne "none"}]
foreach name {SPARE_DEF SPARE_SPEF SPARE_SDC} {
  if {$name eq "SPARE_SPEF" && !$routed} {
    continue
  }
  if {![file readable $::env($name)]} {
    error "spare_clocks: cannot read $name $::env($name)"
  }
}
if {$corner ni {slow fast}} {
  error "spare_clocks: no corner '$corner'"
}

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
read_def $::env(SPARE_DEF)
set ::clock_tree_built $routed
read_sdc $::env(SPARE_SDC)
if {$routed} {
  read_spef $::env(SPARE_SPEF)
}

source [file join $script_dir .. flow layout_report.tcl]

# ----------------------------------------------------------------------------
# Clock sources
# ----------------------------------------------------------------------------

set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set kind [expr {[get_property $source is_port] ? "port" : "pin"}]
    lappend sources [list [get_name $clock] $kind [get_full_name $source]]
  }
}

# Dividers drive the cells on which the divided clocks are defined; they and
# the memories stay out of the registers' spread, as in the clock report.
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
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    lappend memories $name
  } elseif {[string match spare_*_flop_* $name]} {
    lappend spare_flops $name
  }
}
if {![llength $spare_flops]} {
  error "spare_clocks: no spare flop in $::env(SPARE_DEF)"
}

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------

# A spare flop with no clock, or with no rising edge of it, is listed with a
# dash, which the report refuses.
set spare_rows {}
foreach name [lsort $spare_flops] {
  set pin [get_pins -quiet $name/CLK]
  set clock -
  set time -
  if {[llength $pin] == 1} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1} {
      set clock [get_name [lindex $clocks 0]]
      set arrival [clock_arrival $pin $clock $corner]
      if {$arrival ne ""} {
        set time [format %.4f $arrival]
      }
    } elseif {[llength $clocks] > 1} {
      set clock [join [lmap item $clocks {get_name $item}] ,]
    }
  }
  lappend spare_rows [list $name/CLK $clock $time]
}

# ----------------------------------------------------------------------------
# Design registers
# ----------------------------------------------------------------------------

set spread {}
foreach pin [all_registers -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {$cell in $dividers || $cell in $memories || [string match spare_* $cell]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    set clock [get_name $clock]
    set time [clock_arrival $pin $clock $corner]
    if {$time eq ""} {
      continue
    }
    set name [get_full_name $pin]
    if {![dict exists $spread $clock]} {
      dict set spread $clock [list 0 $time $name $time $name]
    }
    lassign [dict get $spread $clock] count earliest first latest last
    incr count
    if {$time < $earliest} {
      set earliest $time
      set first $name
    }
    if {$time > $latest} {
      set latest $time
      set last $name
    }
    dict set spread $clock [list $count $earliest $first $latest $last]
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Written under another name and moved at the end, so that a session that
# stops leaves no table behind.
set table [open $out.part w]
puts $table "spare_clocks $corner"
puts $table "layout $::env(SPARE_DEF)"
puts $table "parasitics $::env(SPARE_SPEF)"
puts $table "constraints $::env(SPARE_SDC)"
puts $table "clocks"
foreach row $sources {
  puts $table [join $row "\t"]
}
puts $table "end clocks"
puts $table "spares"
foreach row $spare_rows {
  puts $table [join $row "\t"]
}
puts $table "end spares"
puts $table "registers"
foreach clock [lsort [dict keys $spread]] {
  lassign [dict get $spread $clock] count earliest first latest last
  puts $table [join [list $clock $count [format %.4f $earliest] $first [format %.4f $latest] $last] "\t"]
}
puts $table "end registers"
close $table
file rename -force $out.part $out
