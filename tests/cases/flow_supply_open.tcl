# ============================================================================
# flow_supply_open.tcl : a spare cell added without its supply connections
# ============================================================================
# expect: supply_pins

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_inv_1]
odb::dbInst_create $block $master spare_inverter
