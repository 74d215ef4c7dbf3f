# ============================================================================
# pdn.tcl : core and memory power grid
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_stage

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# The memories' array supply runs on the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins; TopMetal2 belongs to the
# chip grid above. The rails join the straps by stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_WIDTH) \
  -pitch $::env(TM1_PITCH) -offset $::env(TM1_OFFSET)

# The Metal5 straps run midway between two rails. A strap over a rail cuts
# that rail's stacked vias to TopMetal1, and the grid tool then fails to
# repair the unconnected rails (PDN-0179). Both nets stay mid-row only if
# half the pitch is a whole number of rows.
set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set core_pitch [expr {double($::env(CORE_M5_PITCH))}]
set rows_apart [expr {$core_pitch / 2 / $row_height}]
if {abs($rows_apart - round($rows_apart)) > 1e-6} {
  error "pdn: half the Metal5 pitch of $core_pitch um is not a whole number of $row_height um rows"
}
add_pdn_stripe -grid core -layer Metal5 -width $::env(CORE_M5_WIDTH) \
  -pitch $core_pitch -offset [expr {$core_pitch / 2 + $row_height / 2}]

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Memory grids
# ----------------------------------------------------------------------------

# The memories' supply pins run upright on Metal4. Most VDD! bars stop short
# of the array, and the VDDARRAY! bars cover the array alone, so Metal5 straps
# cross them in two bands: where every VDD! bar runs and where every
# VDDARRAY! bar runs. VSS! bars run the full height. The bands are read from
# the placed macro.
proc common_span {inst pin_name} {
  set low  -1e30
  set high 1e30
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne $pin_name} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      set rect [lindex $shape 1]
      set low  [expr {max($low,  [$rect yMin])}]
      set high [expr {min($high, [$rect yMax])}]
    }
  }
  if {$low >= $high} {
    error "pdn: the $pin_name bars of [$inst getName] share no height"
  }
  list [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]
}

# One grid for each memory and orientation, measured on its first instance.
set groups {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![dict exists $groups [list [$master getName] [$inst getOrient]]]} {
    dict set groups [list [$master getName] [$inst getOrient]] $inst
  }
}

set width [expr {double($::env(MACRO_M5_WIDTH))}]
set inset [expr {double($::env(MACRO_M5_INSET))}]
dict for {group inst} $groups {
  lassign $group master orient
  set bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]

  # A grid's halo would cut the straps of a neighbour's grid inside it, and
  # the two banks stand closer than the placement halo, so the memory grids
  # keep a halo of their own of 1 um.
  set grid ${master}_$orient
  define_pdn_grid -macro -name $grid -cells "^$master\$" -orient $orient \
    -grid_over_boundary -halo 1

  # Pairs of power and ground straps fill each band, at most one pitch
  # apart. The offset is that of the first strap's centre line.
  foreach pin_name {VDD! VDDARRAY!} {
    lassign [common_span $inst $pin_name] band_low band_high
    set usable [expr {$band_high - $band_low - 2 * $inset}]
    set pitch  [expr {min(double($::env(MACRO_M5_PITCH)), $usable)}]
    set straps [expr {int(($usable - $width) / ($pitch / 2)) + 1}]
    set offset [expr {$band_low + $inset + $width / 2 - $bottom}]
    add_pdn_stripe -grid $grid -layer Metal5 -width $width -pitch $pitch \
      -offset $offset -number_of_straps $straps -starts_with POWER
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen
write_stage
