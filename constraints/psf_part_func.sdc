# Partition in functional mode

# clocks
create_clock -name clk -period 7.8125 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Functional mode: the scan muxes pass functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the flops are reset through psf_reset_sync.
set_case_analysis 0 [get_ports test_mode]

# reset spread
set reset_spread_ns 5.0
set ring_reset_spread_ns 10.0

source [file join [file dirname [info script]] psf_part.sdc]
