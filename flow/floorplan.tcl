# ============================================================================
# floorplan.tcl : outline, memories, halos and pins
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_stage

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]

proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

set core_width  [snap $::env(CORE_WIDTH) $site_width]
set core_height [snap $::env(CORE_HEIGHT) $row_height]
set margin_x    [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y    [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site $::env(SITE) \
  -die_area  [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Metal1 to Metal5 follow the cells' grid of 0.48 by 0.42 um, not the
# platform's tracks, which miss the pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

proc find_macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_macro {master pattern} {
  set found [find_macros $master $pattern]
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Corners are given inside the core and snapped to sites and rows.
proc put_macro {inst x y orient} {
  set x [expr {$::core_x0 + [snap $x $::site_width]}]
  set y [expr {$::core_y0 + [snap $y $::row_height]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set code_memory  RM_IHPSG13_1P_512x64_c2_bm_bist
set delay_memory RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_memory  RM_IHPSG13_1P_64x64_c2_bm_bist

set track_code [find_macro $code_memory  u_track_code/*]
set delay0     [find_macro $delay_memory u_ingest/u_delay_ram0/*]
set delay1     [find_macro $delay_memory u_ingest/u_delay_ram1/*]
set bank0      [find_macro $bank_memory  u_ring/u_bank0/*]
set bank1      [find_macro $bank_memory  u_ring/u_bank1/*]

# One code memory for each engine, in engine order.
set engines {}
foreach inst [find_macros $code_memory {g_engine\[*\].u_engine/*}] {
  regexp {g_engine\\?\[(\d+)} [$inst getName] - index
  lappend engines [list $index $inst]
}
set engines [lmap pair [lsort -integer -index 0 $engines] {lindex $pair 1}]
if {[llength $engines] < 2 || [llength $engines] > 4} {
  error "floorplan: [llength $engines] engine code memories, 2 to 4 are planned for"
}

lassign [macro_size $track_code] code_width code_height
lassign [macro_size $delay0]     delay_width delay_height
lassign [macro_size $bank0]      bank_width bank_height
set halo $::env(MACRO_HALO)

# South edge, pins facing north: tracking code west, delay line east.
put_macro $track_code 0 0 MX
set delay1_x [snap [expr {$core_width - $delay_width}] $site_width]
put_macro $delay1 $delay1_x 0 MX
put_macro $delay0 [expr {$delay1_x - $delay_width - 2 * $halo}] 0 MX

# North edge, pins facing south, with the ring pins between engines 0 and 1.
# A third engine's memory stands in the north-east corner, above the
# combiner and the DAC pins, with engine 1's two halos west of it.
set north_y [expr {$core_height - $code_height}]
set north_count $::env(NORTH_ENGINES)
if {$north_count != 2 && $north_count != 3 || [llength $engines] < $north_count} {
  error "floorplan: NORTH_ENGINES is $north_count with [llength $engines] engines"
}
put_macro [lindex $engines 0] 0 $north_y R0
if {$north_count == 2} {
  put_macro [lindex $engines 1] [expr {$code_width + $::env(NORTH_GAP)}] $north_y R0
} else {
  set corner_x [snap [expr {$core_width - $code_width}] $site_width]
  put_macro [lindex $engines 2] $corner_x $north_y R0
  put_macro [lindex $engines 1] [expr {$corner_x - $code_width - 2 * $halo}] $north_y R0
}

# Further engines stand in the east, one below the other, and push the DAC
# pins south of them.
set east_engines [lrange $engines $north_count end]
set step 1
foreach inst $east_engines {
  put_macro $inst [expr {$core_width - $code_width}] \
    [expr {$north_y - $step * $::env(ENGINE_DROP)}] R0
  incr step
}

# Parameter banks back to back in the middle, pins facing out.
set bank_x [expr {($core_width - $bank_width) / 2}]
set bank0_y [snap [expr {$core_height / 2 + $::env(BANK_GAP) / 2.0}] $row_height]
put_macro $bank0 $bank_x $bank0_y MX
put_macro $bank1 $bank_x [expr {$bank0_y - $::env(BANK_GAP) - $bank_height}] R0

# ----------------------------------------------------------------------------
# Halos and rows
# ----------------------------------------------------------------------------

set halo_dbu [ord::microns_to_dbu $halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The swap rebuilds the flops, so the constraints are read after it.
source [file dirname [info script]]/scan.tcl
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc box_of {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

proc span {low high} {
  format "%.2f-%.2f" $low $high
}

lassign [box_of $track_code] - - south_low code_top
lassign [box_of $delay0]     south_high - - -
lassign [box_of $delay1]     - - - delay_top
lassign [box_of [lindex $engines 0]] - engine_bottom north_low -
lassign [box_of [lindex $engines 1]] north_high - - -

set east_top [expr {$core_y1 - $halo}]
foreach inst [lrange $engines 2 end] {
  lassign [box_of $inst] - east_top - -
  set east_top [expr {$east_top - $halo}]
}

set_io_pin_constraint -pin_names [get_ports $::env(SOUTH_PINS)] \
  -region bottom:[span [expr {$south_low + $halo}] [expr {$south_high - $halo}]]
set_io_pin_constraint -pin_names [get_ports $::env(NORTH_PINS)] \
  -region top:[span [expr {$north_low + $halo}] [expr {$north_high - $halo}]]
set_io_pin_constraint -pin_names [get_ports $::env(WEST_PINS)] \
  -region left:[span [expr {$code_top + $halo}] [expr {$engine_bottom - $halo}]]
set_io_pin_constraint -pin_names [get_ports $::env(EAST_PINS)] \
  -region right:[span [expr {$delay_top + $halo}] $east_top]

# A level that keeps another's footprint takes its pin places as they are.
if {[info exists ::env(PIN_PLACES)] && $::env(PIN_PLACES) ne ""} {
  source $::env(PIN_PLACES)
} else {
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
}

write_stage
