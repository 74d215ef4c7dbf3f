# ============================================================================
# clock_late_leaf.tcl : one clk_half leaf buffer 1.2 ns slower
# ============================================================================
# expect: insertion clk_half registers

set sink   [lindex [all_registers -clock_pins -clock clk_half] 0]
set leaf   [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set buffer [get_cells -of_objects $leaf]
set input  [get_pins -of_objects $buffer -filter "direction == input"]
if {[llength $leaf] != 1 || [llength $input] != 1} {
  error "clock_late_leaf: the leaf driver of [get_full_name $sink] is not a buffer"
}
set_assigned_delay -cell -from $input -to $leaf 1.2
