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

proc find_macro {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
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
set engine0    [find_macro $code_memory  {g_engine\[0\]*}]
set engine1    [find_macro $code_memory  {g_engine\[1\]*}]
set engine2    [find_macro $code_memory  {g_engine\[2\]*}]
set bank0      [find_macro $bank_memory  u_ring/u_bank0/*]
set bank1      [find_macro $bank_memory  u_ring/u_bank1/*]

lassign [macro_size $track_code] code_width code_height
lassign [macro_size $delay0]     delay_width delay_height
lassign [macro_size $bank0]      bank_width bank_height
set halo $::env(MACRO_HALO)

# South edge, pins facing north: tracking code west, delay line east.
put_macro $track_code 0 0 MX
put_macro $delay1 [expr {$core_width - $delay_width}] 0 MX
put_macro $delay0 [expr {$core_width - 2 * $delay_width - 2 * $halo}] 0 MX

# North edge, pins facing south, with the ring pins between the two.
set north_y [expr {$core_height - $code_height}]
put_macro $engine0 0 $north_y R0
put_macro $engine1 [expr {$code_width + $::env(NORTH_GAP)}] $north_y R0

# Engine 2 stands inside the east half, above the combiner and DAC port.
put_macro $engine2 [expr {$core_width - $code_width}] \
  [expr {$north_y - $::env(ENGINE2_DROP)}] R0

# Parameter banks back to back in the middle, pins facing out.
set bank_x [expr {($core_width - $bank_width) / 2}]
put_macro $bank0 $bank_x [expr {$core_height / 2 + $::env(BANK_GAP) / 2.0}] MX
put_macro $bank1 $bank_x [expr {$core_height / 2 - $::env(BANK_GAP) / 2.0 - $bank_height}] R0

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
lassign [box_of $engine0]    - engine_bottom north_low -
lassign [box_of $engine1]    north_high - - -
lassign [box_of $engine2]    - engine2_bottom - -

set_io_pin_constraint -pin_names [get_ports $::env(SOUTH_PINS)] \
  -region bottom:[span [expr {$south_low + $halo}] [expr {$south_high - $halo}]]
set_io_pin_constraint -pin_names [get_ports $::env(NORTH_PINS)] \
  -region top:[span [expr {$north_low + $halo}] [expr {$north_high - $halo}]]
set_io_pin_constraint -pin_names [get_ports $::env(WEST_PINS)] \
  -region left:[span [expr {$code_top + $halo}] [expr {$engine_bottom - $halo}]]
set_io_pin_constraint -pin_names [get_ports $::env(EAST_PINS)] \
  -region right:[span [expr {$delay_top + $halo}] [expr {$engine2_bottom - $halo}]]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

write_stage
