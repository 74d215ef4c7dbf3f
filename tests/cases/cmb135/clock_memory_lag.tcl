# ============================================================================
# clock_memory_lag.tcl : one delay-line read clock 0.4 ns late
# ============================================================================
# expect: lead u_ingest/u_delay_ram0/u_macro/B_CLK

# The wire into the first delay line's read clock pin is given 0.4 ns, which
# is more than the whole width of its lead window, 0.20 to 0.33 ns.
set pin [get_pins -quiet u_ingest/u_delay_ram0/u_macro/B_CLK]
if {[llength $pin] != 1 || ![get_property $pin is_register_clock]} {
  error "clock_memory_lag: no read clock pin u_ingest/u_delay_ram0/u_macro/B_CLK"
}
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
if {[llength $driver] != 1} {
  error "clock_memory_lag: the clock net of [get_full_name $pin] has [llength $driver] drivers"
}
set_assigned_delay -net -from $driver -to $pin 0.4
