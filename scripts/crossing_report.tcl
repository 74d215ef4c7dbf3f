# ============================================================================
# crossing_report.tcl : related clocks' slack and exceptions at one corner
# ============================================================================

set corner $::env(CROSSING_CORNER)
set out    $::env(CROSSING_OUT)

foreach name {CROSSING_DEF CROSSING_SPEF CROSSING_SDC} {
  if {![file readable $::env($name)]} {
    error "crossing_report: cannot read $name $::env($name)"
  }
}
if {$corner ni {slow fast}} {
  error "crossing_report: no corner '$corner'"
}

set related_clocks {clk_main clk_half clk_qtr}

# ----------------------------------------------------------------------------
# Exceptions as read
# ----------------------------------------------------------------------------

# Each exception command is wrapped while the constraints are read, to
# record the file and line that it came from and the objects that it names.
# The reader runs the top file's commands one by one, without their lines,
# so there a command is found by its text.
set exceptions {}
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}

proc command_place {frame} {
  if {[dict exists $frame file] && [dict exists $frame line]} {
    return [list [dict get $frame file] [dict get $frame line]]
  }
  set file [info script]
  set first [string trim [lindex [split [dict get $frame cmd] \n] 0]]
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set found [lsearch -all -exact [lmap line $lines {string trim $line}] $first]
  if {[llength $found] != 1} {
    error "crossing_report: cannot place '$first' in $file"
  }
  list $file [expr {[lindex $found 0] + 1}]
}

foreach command $exception_commands {
  rename $command ::recorded_$command
  proc $command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [list COMMAND {*}[command_place [info frame -1]] $args]
    uplevel 1 [list ::recorded_COMMAND {*}$args]
  }]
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
read_def $::env(CROSSING_DEF)
set ::clock_tree_built 1
read_sdc $::env(CROSSING_SDC)
read_spef $::env(CROSSING_SPEF)

foreach command $exception_commands {
  rename $command {}
  rename ::recorded_$command $command
}
if {![llength $exceptions]} {
  error "crossing_report: the constraints hold no exception"
}
foreach clock $related_clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    error "crossing_report: no clock $clock"
  }
}

# ----------------------------------------------------------------------------
# Clocks of the objects that an exception names
# ----------------------------------------------------------------------------

set pin_clock {}
foreach pin [all_registers -clock_pins] {
  dict set pin_clock [get_full_name [get_cells -of_objects $pin]] \
    [lmap clock [get_property $pin clocks] {get_name $clock}]
}

proc object_clocks {objects} {
  set clocks {}
  foreach object $objects {
    switch [sta::object_type $object] {
      Clock {
        lappend clocks [get_name $object]
      }
      Instance {
        set name [get_full_name $object]
        if {[dict exists $::pin_clock $name]} {
          lappend clocks {*}[dict get $::pin_clock $name]
        }
      }
      Pin {
        set name [get_full_name [get_cells -of_objects $object]]
        if {[dict exists $::pin_clock $name]} {
          lappend clocks {*}[dict get $::pin_clock $name]
        }
      }
      Port {
        foreach clock [all_clocks] {
          if {$object in [get_property $clock sources]} {
            lappend clocks [get_name $clock]
          }
        }
      }
      default {
        error "crossing_report: cannot tell the clocks of a [sta::object_type $object]"
      }
    }
  }
  lsort -unique $clocks
}

# Whether an exception can touch paths from one clock to another. An
# exception without -from or -to is open on that side.
proc applies {exception launch capture} {
  lassign $exception command file line arguments
  if {$command eq "set_clock_groups"} {
    set groups {}
    for {set index 0} {$index < [llength $arguments] - 1} {incr index} {
      if {[lindex $arguments $index] eq "-group"} {
        incr index
        lappend groups [object_clocks [lindex $arguments $index]]
      }
    }
    foreach group $groups {
      if {$launch in $group && $capture ni $group} {
        return 1
      }
    }
    return 0
  }
  set sides {from {} to {}}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set option [lindex $arguments $index]
    if {[regexp {^-(rise_|fall_)?(from|to)$} $option - - side]} {
      incr index
      dict set sides $side [concat [dict get $sides $side] [object_clocks [lindex $arguments $index]]]
      dict set sides ${side}_given 1
    }
  }
  set from_ok [expr {![dict exists $sides from_given] || $launch in [dict get $sides from]}]
  set to_ok   [expr {![dict exists $sides to_given]   || $capture in [dict get $sides to]}]
  expr {$from_ok && $to_ok}
}

# ----------------------------------------------------------------------------
# Written reasons
# ----------------------------------------------------------------------------

set sources {}

# The reason is the run of comment lines right above the command. Ruled
# titles do not count.
proc source_lines {file} {
  if {![dict exists $::sources $file]} {
    set stream [open $file]
    dict set ::sources $file [split [read $stream] \n]
    close $stream
  }
  dict get $::sources $file
}

proc reason {file line} {
  set lines [source_lines $file]
  set text {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set current [string trim [lindex $lines $index]]
    if {![string match #* $current]} {
      break
    }
    set words [string trim [string range $current 1 end]]
    if {[regexp {^[-=]+$} $words]} {
      break
    }
    set text [linsert $text 0 $words]
  }
  join $text " "
}

proc command_text {file line} {
  set lines [source_lines $file]
  set index [expr {$line - 1}]
  set text [string trim [lindex $lines $index]]
  while {[string index $text end] eq "\\" && $index < [llength $lines] - 1} {
    incr index
    set text "[string range $text 0 end-1] [string trim [lindex $lines $index]]"
  }
  regsub -all {\s+} $text " "
}

# ----------------------------------------------------------------------------
# Worst slack and endpoints by pair
# ----------------------------------------------------------------------------

proc worst_slack {launch capture delay} {
  set paths [find_timing_paths -path_delay $delay -corner $::corner -from [get_clocks $launch] \
    -to [get_clocks $capture] -group_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc endpoint_count {launch capture} {
  llength [find_timing_paths -path_delay max -corner $::corner -from [get_clocks $launch] \
    -to [get_clocks $capture] -group_path_count 1000000 -endpoint_path_count 1]
}

proc json_text {text} {
  return "\"[string map {\\ \\\\ \" \\\" \t \\t \n \\n} $text]\""
}

proc json_slack {slack} {
  expr {$slack eq "" ? "null" : [format %.6f $slack]}
}

set fields   {{"launch": %s, "capture": %s, "ends": %d, "setup": %s, "hold": %s, "exceptions": [%s]}}
set root     [file normalize [pwd]]
set pairs    {}
set applying {}
foreach launch $related_clocks {
  foreach capture $related_clocks {
    set places {}
    foreach exception $exceptions {
      if {[applies $exception $launch $capture]} {
        lassign $exception command file line
        set place [string map [list $root/ {}] [file normalize $file]]:$line
        if {![dict exists $applying $place]} {
          dict set applying $place [list [command_text $file $line] [reason $file $line]]
        }
        if {$place ni $places} {
          lappend places $place
        }
      }
    }
    lappend pairs [format $fields [json_text $launch] [json_text $capture] [endpoint_count $launch $capture] \
      [json_slack [worst_slack $launch $capture max]] [json_slack [worst_slack $launch $capture min]] \
      [join [lmap place $places {json_text $place}] {, }]]
  }
}

# ----------------------------------------------------------------------------
# Results of this corner
# ----------------------------------------------------------------------------

# scripts/crossing_join.py puts the corners into one report and judges it.
# The file is written whole or not at all, so a session that stops leaves
# none behind.
set entries {}
dict for {place text} $applying {
  lassign $text command reason
  lappend entries [format {%s: {"command": %s, "reason": %s}} [json_text $place] \
    [json_text $command] [json_text $reason]]
}

set stream [open $out.part w]
puts $stream "\{"
puts $stream "  \"corner\": [json_text $corner],"
puts $stream "  \"layout\": [json_text $::env(CROSSING_DEF)],"
puts $stream "  \"parasitics\": [json_text $::env(CROSSING_SPEF)],"
puts $stream "  \"constraints\": [json_text $::env(CROSSING_SDC)],"
puts $stream "  \"pairs\": \[\n    [join $pairs ",\n    "]\n  \],"
puts $stream "  \"exceptions\": \{\n    [join $entries ",\n    "]\n  \}"
puts $stream "\}"
close $stream
file rename -force $out.part $out
