# Partition in memory self-test

# March C- runs at the functional clock.
create_clock -name clk -period 7.8125 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Self-test is functional logic: the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]
# Self-test: the flops are reset through psf_reset_sync.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] psf_part.sdc]
