set shift_period 40.0

# CLOCKS
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan shift holds scan_en high, which is also the test enable of every
# clock gate, so every gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode hands both resets to their ports.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.050 [get_ports rpt_*]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# PORTS
# Every port has 10 ns each way. The ring ports and chain 7 count from
# ring_clk, every other port from clk. With test_mode high the resets drive
# the registers directly and are timed like data.
set ring_inputs [get_ports {ring_si ring_cap ring_upd ring_rst_n scan_in[7]}]
set ring_outputs [get_ports {ring_so scan_out[7]}]
set clk_inputs [get_ports {smp_* rpt_ready rst_n bist_start scan_en test_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {rpt_data[*] rpt_valid rpt_last bist_done bist_fail[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 10.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 10.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs
set_input_delay {*}$ring_outside -max 10.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 10.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# CLOCK CROSSINGS
# Both clocks run at 40 ns from separate sources and stay asynchronous. No
# chain mixes them, so only functional crossings remain, bounded as in
# functional operation to one period of the capturing clock without hold.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
