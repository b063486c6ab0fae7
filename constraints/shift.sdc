# Scan shift mode for sign-off, 200 MHz
# Times in ps, capacitances in fF.

# Shift clock on the core clock pin
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock-path slew limit, met at the slow corner
set clock_slew_limit 60
set_max_transition -clock_path $clock_slew_limit [get_clocks clk]

# The chains shift while scan_en is held high.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
# The SRAM views are typical only, so they get twice the derate of the cells.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]

# Neighbours abut: a small driver and a short load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port has 1.5 ns outside, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 1500 [get_ports {ds_in_* gnt0_* gnt1_* mpcp_* reg_* rst_n ing_* rpt_* scan_en scan_in* pcs0_* pcs1_*} -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports {ds_in_* gnt0_* gnt1_* mpcp_* reg_* rst_n ing_* rpt_* scan_en scan_in* pcs0_* pcs1_*} -filter "direction == input"]
set_output_delay {*}$outside -max 1500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
