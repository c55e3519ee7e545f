# Partition in scan shift

# Both clocks shift at 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Scan shift: every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the reset pins drive the flops directly, past psf_reset_sync.
set_case_analysis 1 [get_ports test_mode]

# The tester holds the resets steady while it shifts, and they reach the flops past psf_reset_sync,
# so they need only settle within most of a 40 ns shift cycle.
set reset_spread_ns 30.0
set ring_reset_spread_ns 30.0

source [file join [file dirname [info script]] psf_part.sdc]
