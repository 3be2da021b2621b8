# Channel partition constraints, 100 MHz grade

# Pick the mode: func, shift, or flow (the layout's)
if {[info exists sdc_mode]} {
    set mode $sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
} else {
    set mode func
}
if {$mode ni {func shift flow}} {
    error "trg_channel_100.sdc: unknown mode $mode"
}

# Sample clock
if {$mode eq "shift"} {
    set period 50.0
} else {
    set period 10.0
}
create_clock -name clk_sample -period $period [get_ports clk_sample]
set_clock_uncertainty -setup 0.4 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# The flow mode leaves scan_en and test_mode free, so that the layout also
# repairs the shift paths and the reset bypass.
if {$mode eq "func"} {
    # Hold scan enable off, since no tester drives it in func
    set_case_analysis 0 [get_ports scan_en]
    # Hold the reset bypass off, so the reset is the retimed one
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Hold scan enable on, as the tester does while shifting
    set_case_analysis 1 [get_ports scan_en]
    # Hold the reset bypass on, as the tester does in shift
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

# Size the output drivers for the top's wires
# The longest net that a partition output drives at the top carries about
# 40 fF, and the top holds every pin to 0.5 ns of slew. Each output is sized
# for that load with 0.1 ns left for the top's wire.
set_load 0.040 [all_outputs]
set_max_transition 0.4 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_sample]

# Samples from the west edge
# The input registers stand at these pins, and their clock arrives up to
# about 0.2 ns after the top's mean arrival. The minimum budget of -0.3 ns
# makes this level pad its own inputs for hold, so that the top's wire needs
# no hold buffer and the maximum budget covers only the top's 4.0 ns, its
# input buffer and its wire.
set samples [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$outside -max 5.0 $samples
set_input_delay {*}$outside -min -0.3 $samples

# Selection, configuration and run from the spine
# The spine's output registers and the wire to the east edge take 5.5 ns.
set spine_inputs [get_ports {sel_valid sel_lane[*] cfg_valid cfg_addr[*] cfg_data[*] run}]
set_input_delay {*}$outside -max 5.5 $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs

# Sample reset
# The reset comes from the top's synchronizer, a clk_sample register, and is
# retimed here, so it is a synchronous input. The synchronizer sits by the
# reset pin at the south edge, and 5.5 ns allows for the wire across the
# top.
set_input_delay {*}$outside -max 5.5 [get_ports rst_sample_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_sample_n]

# Bound the reset bypass in shift
# With test_mode at 1 the pin reaches every register's reset through the
# bypass, and the tester releases it apart from the clock, so the reset is
# asynchronous there.
if {$mode eq "shift"} {
    # Bound the release to half a shift period
    set_max_delay 25.0 -ignore_clock_latency -from [get_ports rst_sample_n]
    # Drop the hold check, since no clock edge launches the release
    set_false_path -hold -from [get_ports rst_sample_n]
}

# Event mask, record word and fraction to the spine
# Each is valid 3.0 ns after the edge, and 7.0 ns remain for the route.
set spine_outputs [get_ports {evt_valid evt_mask[*] rec_valid rec_data[*] frac_valid frac[*]}]
set_output_delay {*}$outside -max 7.0 $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# Scan ports
# In shift the top's 10 ns and up to 1.3 mm of wire between a scan pin and
# the partition take 12.2 ns, so the partition gets 14 ns. In func the last
# register of each chain drives scan_out as well, and 7.5 ns leaves it the
# 2.5 ns that it has in the 80 MHz grade.
# Scan enable and test mode come from the south pins like the reset, and get
# its budget.
if {$mode eq "shift"} {
    set scan_budget 14.0
} else {
    set scan_budget 7.5
}
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 5.5 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
