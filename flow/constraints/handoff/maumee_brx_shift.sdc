# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_propagated_clock [get_clocks {clk ring_clk}]

# PORT CLOCKS
# As in functional operation, each virtual clock arrives at the mean register
# arrival of its real clock at this corner, and the minimum delays carry the
# spread between the late and the early mean arrival.
create_clock -name clk_io -period 40.0
set_clock_latency @clk_late@ [get_clocks clk_io]
create_clock -name ring_clk_io -period 40.0
set_clock_latency @ring_clk_late@ [get_clocks ring_clk_io]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan shift holds scan_en high, so every flop takes its scan input and
# every clock gate, whose test enable it is, is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode hands both resets to their ports.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# LOADS
set_load 0.010 [all_outputs]
set_load 0.050 [get_ports rpt_*]

# PORTS
# Every port has 10 ns each way, counted from the clock edge at the
# registers as in functional operation. The ring ports and chain 7 belong to
# ring_clk_io, every other port to clk_io. With test_mode high the resets
# drive the registers directly and are timed like data.
set_input_delay -clock clk_io -max 10.0 [get_ports {smp_* rpt_ready rst_n bist_start scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock clk_io -min @clk_input_hold@ [get_ports {smp_* rpt_ready rst_n bist_start scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock clk_io -max 10.0 [get_ports {rpt_data[*] rpt_valid rpt_last bist_done bist_fail[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock clk_io -min @clk_output_hold@ [get_ports {rpt_data[*] rpt_valid rpt_last bist_done bist_fail[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock ring_clk_io -max 10.0 [get_ports {ring_si ring_cap ring_upd ring_rst_n scan_in[7]}]
set_input_delay -clock ring_clk_io -min @ring_clk_input_hold@ [get_ports {ring_si ring_cap ring_upd ring_rst_n scan_in[7]}]
set_output_delay -clock ring_clk_io -max 10.0 [get_ports {ring_so scan_out[7]}]
set_output_delay -clock ring_clk_io -min @ring_clk_output_hold@ [get_ports {ring_so scan_out[7]}]

# CLOCK CROSSINGS
# Both clocks run at 40 ns from separate sources and stay asynchronous. No
# chain mixes them, so only the functional crossings remain. They are bounded
# to one period of the capturing clock as in functional operation, without
# hold. A bound that ignores clock latency also drops the virtual clock's
# latency from the launch, so the bound from each virtual clock is shortened
# by that latency to keep counting from the mean register arrival.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks {ring_clk ring_clk_io}]
set_max_delay @40.0-clk_late@ -ignore_clock_latency -from [get_clocks clk_io] -to [get_clocks {ring_clk ring_clk_io}]
set_false_path -hold -from [get_clocks {clk clk_io}] -to [get_clocks {ring_clk ring_clk_io}]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks {clk clk_io}]
set_max_delay @40.0-ring_clk_late@ -ignore_clock_latency -from [get_clocks ring_clk_io] -to [get_clocks {clk clk_io}]
set_false_path -hold -from [get_clocks {ring_clk ring_clk_io}] -to [get_clocks {clk clk_io}]
