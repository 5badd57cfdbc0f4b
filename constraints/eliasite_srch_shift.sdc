# Eliasite-SRCH scan shift mode

source /opt/signoff/sdc.tcl

# Registers of one clock whose names match a pattern
proc registers_of {clock pattern} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        if {[string match $pattern [get_full_name $cell]]} { lappend found $cell }
    }
    return $found
}

set crossing_ns 12.8
set synchronizer "*u_sync*"
set fifo "*u_sample_fifo*"
set bridge "*u_apb_bridge*"

# Clocks, all three driven by the tester at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fe_clk -period 40.0 [get_ports fe_clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Selects the scan input of every flop
set_case_analysis 1 [get_ports scan_en]
# Bypasses the reset synchronizers so that the reset pins alone clear the registers
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they take twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# Slew limit for every net, SRAM address and mask pins included; their own 0.04 ns limit,
# which no cell meets, is left out of the flow's copy of their Liberty
set_max_transition 1.0 [current_design]

# Every port at 40% of the shift period
set core_outside [at_mean_arrival core_clk]
set fe_outside [at_mean_arrival fe_clk]
set apb_outside [at_mean_arrival apb_pclk]

# Front end and chain 9 on fe_clk
set fe_inputs [get_ports {fe_valid fe_data[*] scan_in[9]}]
set_input_delay {*}$fe_outside -max 16.0 $fe_inputs
set_input_delay {*}$fe_outside -min 0.0 $fe_inputs
set_output_delay {*}$fe_outside -max 16.0 [get_ports {scan_out[9]}]
set_output_delay {*}$fe_outside -min 0.0 [get_ports {scan_out[9]}]

# Finger records and chains 0 to 7 on core_clk
set core_inputs [get_ports {fgr_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {fgr_valid fgr_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# APB and chain 8 on apb_pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[8]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
set_input_delay {*}$apb_outside -max 16.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 16.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Resets
set resets [get_ports {core_rst_n fe_rst_n apb_presetn}]
# Asynchronous resets: bounded to one core period, to every register through the test bypass
set_max_delay $crossing_ns -from $resets
# Asynchronous resets: no hold relation to any clock
set_false_path -hold -from $resets

# Sample FIFO, fe_clk to core_clk
set core_synchronizers [registers_of core_clk $synchronizer]
set fe_synchronizers [registers_of fe_clk $synchronizer]
set apb_synchronizers [registers_of apb_pclk $synchronizer]
# Gray write pointer and reset notices into core synchronizers: one core period, latency aside
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks fe_clk] -to $core_synchronizers
# Gray write pointer and reset notices into core synchronizers: no hold relation
set_false_path -hold -from [get_clocks fe_clk] -to $core_synchronizers
# Gray read pointer and reset notices into front-end synchronizers: one core period, latency aside
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks core_clk] -to $fe_synchronizers
# Gray read pointer and reset notices into front-end synchronizers: no hold relation
set_false_path -hold -from [get_clocks core_clk] -to $fe_synchronizers
# FIFO words, read only once the synchronized write pointer shows them
set_max_delay $crossing_ns -ignore_clock_latency -from [registers_of fe_clk $fifo] -to [get_clocks core_clk]
# FIFO words are held stable while read: no hold relation
set_false_path -hold -from [registers_of fe_clk $fifo] -to [get_clocks core_clk]

# APB toggle handshake, apb_pclk to core_clk and back
# Request toggle and reset notices into core synchronizers: one core period, latency aside
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks apb_pclk] -to $core_synchronizers
# Request toggle and reset notices into core synchronizers: no hold relation
set_false_path -hold -from [get_clocks apb_pclk] -to $core_synchronizers
# Acknowledge toggle and reset notices into APB synchronizers: one core period, latency aside
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks core_clk] -to $apb_synchronizers
# Acknowledge toggle and reset notices into APB synchronizers: no hold relation
set_false_path -hold -from [get_clocks core_clk] -to $apb_synchronizers
# Held address, data and direction, read by the core after the synchronized request
set_max_delay $crossing_ns -ignore_clock_latency -from [registers_of apb_pclk $bridge] -to [get_clocks core_clk]
# Held address, data and direction: no hold relation
set_false_path -hold -from [registers_of apb_pclk $bridge] -to [get_clocks core_clk]
# Held read data, taken by the bridge after the synchronized acknowledge
set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks core_clk] -to [registers_of apb_pclk $bridge]
# Held read data: no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [registers_of apb_pclk $bridge]
