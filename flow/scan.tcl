# ============================================================================
# scan.tcl : swap flops for their scan twins
# ============================================================================

# Each flop is rebuilt under its own name on the scan master, with the same
# place and nets. The scan enable comes from its port, and the scan input
# takes the flop's own output until the chains are stitched after global
# placement, so that no input floats and the function stays the same.

set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match $::env(SCAN_FLOPS) [$master getName]]} {
    continue
  }
  set scan_name   [string map [list $::env(SCAN_FROM) $::env(SCAN_TO)] [$master getName]]
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin $scan_name for [$master getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $nets Q]} {
    dict set nets Q [odb::dbNet_create $block ${name}_scan_q]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable
  [$scan_inst findITerm SCD] connect [dict get $nets Q]
  incr swapped
}

puts "scan: $swapped flops swapped to $::env(SCAN_TO)"
