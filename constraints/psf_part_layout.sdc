# Partition for placement, clock tree and repair: functional clocks with scan_en left free

# clocks
create_clock -name clk -period 7.8125 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# The flops are reset through psf_reset_sync, as in every mode but scan shift.
set_case_analysis 0 [get_ports test_mode]

# reset spread
set reset_spread_ns 5.0
set ring_reset_spread_ns 10.0

source [file join [file dirname [info script]] psf_part.sdc]

# scan enable
# Timed as a core input so that the layout builds its tree and repairs hold on the shift paths too.
# Sign-off holds it by case analysis in each mode instead.
set_input_delay {*}$core -max 4.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
# scan_en also reaches the ring_clk chain, where the one-period bound between clk and ring_clk does not
# apply. It only has to settle within the ring's own input budget.
set_max_delay 16.0 -from [get_ports scan_en] -to [get_clocks ring_clk]
