# ============================================================================
# exceptions_func.tcl : functional-mode resets, crossings and multicycle
# ============================================================================

# Registers clocked by one clock whose full names match a pattern, found by
# query so that the names follow synthesis. all_registers passes over case
# analysis at the clock muxes, so the clocks at each register decide. An empty
# match stops the read.
proc clocked_registers {clock pattern} {
    set found {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set cell [get_cells -of_objects $pin]
        if {![string match $pattern [get_full_name $cell]]} {
            continue
        }
        set clocks [lmap pin_clock [get_property $pin clocks] {get_full_name $pin_clock}]
        if {$clock in $clocks} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "no register of $clock matches $pattern"
    }
    return $found
}

# One clk_main period bounds every asynchronous input and ring crossing.
set crossing_bound $main_period

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_main_n is asserted asynchronously and released through the two-flop
# synchronizers of clk_main, clk_half and clk_qtr. One clk_main period here
# and on the main-side reset indication brings the release to the ring side
# within the four clk_ring edges of the specification, section 2.4.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_main_n]

# The release of rst_main_n is resynchronized, so it has no hold relation.
set_false_path -hold -from [get_ports rst_main_n]

# rst_ring_n is asserted asynchronously and released through the two-flop
# synchronizer of clk_ring. The same bound is a sixth of the ring period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_ring_n]

# The release of rst_ring_n is resynchronized, so it has no hold relation.
set_false_path -hold -from [get_ports rst_ring_n]

# ----------------------------------------------------------------------------
# Ring request (clk_ring to clk_main)
# ----------------------------------------------------------------------------

set request_registers [concat \
    [clocked_registers clk_ring u_ring/request_hold*] \
    [clocked_registers clk_ring u_ring/request_toggle*]]

# The request words are loaded only while the crossing is free and are held
# until the acknowledge. The back end acts on request_toggle no earlier than two
# clk_main edges after the first stage of u_request_sync takes it, so a bound
# of one clk_main period lets the words settle with a period to spare.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from $request_registers -to [get_clocks clk_main]

# Asynchronous to clk_main, so the request has no hold relation.
set_false_path -hold -from $request_registers -to [get_clocks clk_main]

# ----------------------------------------------------------------------------
# Ring response (clk_main to clk_ring)
# ----------------------------------------------------------------------------

set response_registers [concat \
    [clocked_registers clk_main u_ring/response_hold*] \
    [clocked_registers clk_main u_ring/response_toggle*]]

# The response words are held while response_toggle crosses through
# u_response_sync, and the front end takes them no earlier than two clk_ring
# edges later. One clk_main period is a sixth of the ring period, so the words
# settle long before that.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from $response_registers -to [get_clocks clk_ring]

# Asynchronous to clk_ring, so the response has no hold relation.
set_false_path -hold -from $response_registers -to [get_clocks clk_ring]

# ----------------------------------------------------------------------------
# Reset indications between the ring halves
# ----------------------------------------------------------------------------

set main_indication [clocked_registers clk_ring u_ring/u_main_reset_indication/*]
set ring_indication [clocked_registers clk_main u_ring/u_ring_reset_indication/*]

# The main-side reset enters the clk_ring domain only through the two-flop
# synchronizer u_main_reset_indication. Bounded to one clk_main period, like
# rst_main_n, for the four clk_ring edges of the specification, section 2.4.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_clocks clk_main] -to $main_indication

# Asynchronous to clk_ring, so the indication has no hold relation.
set_false_path -hold -from [get_clocks clk_main] -to $main_indication

# The ring-side reset enters the clk_main domain only through the two-flop
# synchronizer u_ring_reset_indication, bounded to one clk_main period.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_clocks clk_ring] -to $ring_indication

# Asynchronous to clk_main, so the indication has no hold relation.
set_false_path -hold -from [get_clocks clk_ring] -to $ring_indication

# ----------------------------------------------------------------------------
# Correlator dump into the loop estimator (clk_main to clk_half)
# ----------------------------------------------------------------------------

set dump_registers [clocked_registers clk_main u_correlator/dump_hold*]

# The dump registers change only on clk_main edges at which clk_half rises, and
# the estimator never captures them on that edge (both asserted in the RTL).
# Their paths into clk_half therefore have one whole clk_half period.
set_multicycle_path 2 -setup -start -from $dump_registers -to [get_clocks clk_half]

# The hold check stays on the edge at which the dump registers change.
set_multicycle_path 1 -hold -start -from $dump_registers -to [get_clocks clk_half]
