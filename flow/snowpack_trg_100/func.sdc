# Top level constraints, 100 MHz grade

# Pick the mode: func, shift, or flow (the layout's)
if {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
} else {
    set mode func
}
if {$mode ni {func shift flow}} {
    error "snowpack_trg_100 constraints: unknown mode $mode"
}

# Sample clock
if {$mode eq "shift"} {
    set sample_period 50.0
} else {
    set sample_period 10.0
}
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
set_clock_uncertainty -setup 0.4 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

# Register clock
if {$mode eq "shift"} {
    set register_period 50.0
} else {
    set register_period 20.0
}
create_clock -name clk_reg -period $register_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.6 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the SRAM's variation
# The bank's SRAM has a typical view alone, so it gets 10% either way at every corner.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# Test controls
# The flow mode leaves scan_en and test_mode free, so that the layout also
# repairs the shift paths and the reset bypass.
if {$mode eq "func"} {
    # Hold scan enable off, since no tester drives it in func
    set_case_analysis 0 [get_ports scan_en]
    # Hold the reset bypass off, so the resets are the synchronized ones
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Hold scan enable on, as the tester does while shifting
    set_case_analysis 1 [get_ports scan_en]
    # Hold the reset bypass on, as the tester does in shift
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Limit slews
# The kit's cells are characterized up to 1.5 ns at ss. At 0.5 ns, the SRAM
# view's own default, repair put about 12,000 buffers into the top. Trials at
# 0.5, 0.75, 1.0 and 1.5 ns (run record snowpack_trg_09_slew_limit) set the
# limit at 1.0 ns. It halves those buffers and takes 17% off the cell area. At
# 1.5 ns the slower edges added 1.3 mW of internal power to the logic that they
# drive, against 0.8 mW at 1.0 ns, and hold cells rose from about 800 to
# between 950 and 2,800, for no further saving of power. The SRAM inputs keep
# the view's 0.5 ns at the pin, from the flow's copy of its Liberty, because
# set_max_transition takes no pins. Sign-off holds the listed SRAM pins to the
# limit below, and the project's own check holds them to 0.5 ns at ss.
set_max_transition 1.0 [current_design]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk_sample]
set register_clock [at_mean_arrival clk_reg]

# Samples from the west edge
set samples [get_ports {smp0_* smp1_* smp2_* smp3_*}]
set_input_delay {*}$sample_clock -max 4.0 $samples
set_input_delay {*}$sample_clock -min 0.0 $samples

# Read port at the east edge
set read_inputs [get_ports {rd_req_valid rd_req_addr[*] rd_rsp_ready}]
set_input_delay {*}$sample_clock -max 4.48 $read_inputs
set_input_delay {*}$sample_clock -min 0.0 $read_inputs
set read_outputs [get_ports {rd_req_ready rd_rsp_valid rd_rsp_data[*]}]
set_output_delay {*}$sample_clock -max 4.48 $read_outputs
set_output_delay {*}$sample_clock -min 0.0 $read_outputs

# Trigger at the east edge
set trigger_outputs [get_ports {trig_valid trig_channel[*] trig_time[*] trig_frac[*]}]
set_output_delay {*}$sample_clock -max 5.0 $trigger_outputs
set_output_delay {*}$sample_clock -min 0.0 $trigger_outputs

# Register port at the north edge
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_clock -max 9.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_clock -max 9.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# Scan chains at the south edge
# Only shift uses the chains' ports, with 10 ns each way. In the other modes
# they get 2 ns, since up to 1.3 mm of wire lies between a scan pin and its
# partition, though the last register of each chain still drives its output.
# Chains 0 to 9 shift on clk_sample and chain 10 on clk_reg.
if {$mode eq "shift"} {
    set scan_budget 10.0
} else {
    set scan_budget 2.0
}
set sample_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set sample_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$sample_clock -max $scan_budget $sample_scan_in
set_input_delay {*}$sample_clock -min 0.0 $sample_scan_in
set_output_delay {*}$sample_clock -max $scan_budget $sample_scan_out
set_output_delay {*}$sample_clock -min 0.0 $sample_scan_out
set_input_delay {*}$register_clock -max $scan_budget [get_ports {scan_in[10]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$register_clock -max $scan_budget [get_ports {scan_out[10]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {scan_out[10]}]

# Time the test controls in the flow
# They are static at the tester but reach registers and clock gates of both
# clocks. An input delay gives their trees a clock, and one sample period
# bounds them into either clock instead of the clocks' closest edges.
if {$mode eq "flow"} {
    set test_controls [get_ports {scan_en test_mode}]
    set_input_delay {*}$sample_clock -max 0.0 $test_controls
    set_input_delay {*}$sample_clock -min 0.0 $test_controls
    # Bound the test controls' trees into both clocks
    set_max_delay 10.0 -ignore_clock_latency -from $test_controls
}

# Bound the asynchronous resets
# Each reset pin is asserted at any time and released into its domain's
# synchronizer, or in test mode straight to every register's reset. One period
# of its own clock bounds the release, half a period in shift as in the
# partition.
if {$mode eq "shift"} {
    set sample_reset_bound 25.0
    set register_reset_bound 25.0
} else {
    set sample_reset_bound 10.0
    set register_reset_bound 20.0
}
# Bound the sample reset's release, with no hold check on an asynchronous pin
set_max_delay $sample_reset_bound -ignore_clock_latency -from [get_ports rst_sample_n]
set_false_path -hold -from [get_ports rst_sample_n]
# Bound the register reset's release, with no hold check on an asynchronous pin
set_max_delay $register_reset_bound -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# Bound the partitions' resets in shift
# The bypass then takes the reset pin straight to each partition's reset
# input, which is asynchronous there, so the partitions' own bound applies.
if {$mode eq "shift"} {
    set partition_resets [get_pins {u_channel*/rst_sample_n}]
    # Bound the partitions' reset inputs, with no hold check
    set_max_delay $sample_reset_bound -ignore_clock_latency -to $partition_resets
    set_false_path -hold -to $partition_resets
}

# Bound the crossings between the clocks
# Each crossing enters a two-flop synchronizer's first stage, or leaves a
# quasi-static word: the settings, which hold still from the arm request until
# the disarm is acknowledged, and the offered record, which holds while it is
# offered. One sample period bounds each whatever the clocks' phase, and no
# hold check applies, since the far side only acts on a synchronized change.
set first_stages [get_pins {u_*_sync.first_stage*/D}]
set settings [get_cells {
    u_register_file.trigger_setting* u_register_file.b_param_setting* u_register_file.holdoff_setting*
    u_register_file.bank_map_setting* u_register_file.pre_setting* u_register_file.post_setting*
    u_register_file.levels_setting* u_register_file.qualifier_setting* u_register_file.widths_setting*
}]
set offered_record [get_cells {u_record_fifo.offer_record*}]
# Bound each synchronizer's first stage, from either clock
set_max_delay 10.0 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages
# Bound the quasi-static settings into clk_sample
set_max_delay 10.0 -ignore_clock_latency -from $settings -to [get_clocks clk_sample]
set_false_path -hold -from $settings -to [get_clocks clk_sample]
# Bound the quasi-static offered record into clk_reg
set_max_delay 10.0 -ignore_clock_latency -from $offered_record -to [get_clocks clk_reg]
set_false_path -hold -from $offered_record -to [get_clocks clk_reg]
