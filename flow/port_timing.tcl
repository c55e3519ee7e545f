# Timing at the ports of a routed level, measured as a timing model states
# it: each port against the ideal edge of its clock at the clock pin, with
# zero delay outside, so that setup, hold and clock-to-output can be read
# off and compared with the level's Liberty views
source [file dirname [info script]]/common.tcl

read_physical_views
read_timing_views $corner
if {$design eq "psf_top"} {
  read_verilog $::env(PART_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -hier psf_top
  read_spef $::env(TOP_SPEF)
  foreach part {u_part0 u_part1 u_part2 u_part3} {
    read_spef -path $part $::env(PART_SPEF)
  }
} else {
  read_verilog $::env(PART_NETLIST)
  link_design psf_part
  read_spef $::env(PART_SPEF)
}

# The port delays are read before the tree counts, so that they refer to
# the clock edge rather than to a register's clock pin, and are then set
# to zero below.
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# A timing model leaves clock uncertainty to the design that reads it.
set_clock_uncertainty 0.0 [all_clocks]

# interfaces and their clocks
if {$design eq "psf_top"} {
  set interfaces {
    clk {dig*_data[*] dig*_valid dig*_ready res_data[*] res_valid res_ready}
    ring_clk {ring_in[*] ring_in_valid ring_out[*] ring_out_valid}
    tck {tms tdi trst_n tdo tdo_en}
  }
} else {
  set interfaces {
    clk {in_data[*] in_valid in_ready out_data[*] out_valid out_ready bist_run bist_done bist_fail[*]}
    ring_clk {ring_in[*] ring_in_valid ring_out[*] ring_out_valid}
  }
}

set out [open $::env(PORT_REPORT) w]
foreach {clock patterns} $interfaces {
  puts $out [format "clock %s %.5f" $clock [get_property [get_clocks $clock] period]]
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      error "no port matches $pattern"
    }
    foreach port $ports {
      if {[get_property $port direction] eq "input"} {
        set_input_delay 0.0 -clock $clock $port
      } else {
        set_output_delay 0.0 -clock $clock $port
      }
    }
  }
}

foreach {clock patterns} $interfaces {
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {[get_property $port direction] eq "input"} {
        puts $out "input $name $clock [get_property $port slack_max] [get_property $port slack_min]"
      } else {
        puts $out "output $name $clock [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]\
          [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]"
      }
    }
  }
}
close $out
