# Core clock, on-chip variation, port drivers and loads, and port budgets of the functional mode
# Times in ps, capacitances in fF.

# Core clock, 1.41 GHz
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock-path slew limit, met at the slow corner
set clock_slew_limit 60
set_max_transition -clock_path $clock_slew_limit [get_clocks clk]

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

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pass-through, west in and east out
set_input_delay {*}$outside -max 250 [get_ports {ds_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {ds_in_*}]
set_output_delay {*}$outside -max 250 [get_ports {ds_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {ds_out_*}]

# PCS channels and laser enables
# The ready inputs come from the same PCS block as the outputs' receiver, so they get its budget.
set_input_delay {*}$outside -max 285 [get_ports {pcs0_* pcs1_*} -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports {pcs0_* pcs1_*} -filter "direction == input"]
set_output_delay {*}$outside -max 285 [get_ports {pcs0_* pcs1_*} -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports {pcs0_* pcs1_*} -filter "direction == output"]

# MAC ingress
set_input_delay {*}$outside -max 320 [get_ports {ing_*} -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports {ing_*} -filter "direction == input"]
set_output_delay {*}$outside -max 320 [get_ports {ing_*} -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports {ing_*} -filter "direction == output"]

# Grants and MPCP local time
set_input_delay {*}$outside -max 355 [get_ports {gnt0_* gnt1_* mpcp_*} -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports {gnt0_* gnt1_* mpcp_*} -filter "direction == input"]
set_output_delay {*}$outside -max 355 [get_ports {gnt0_* gnt1_*} -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports {gnt0_* gnt1_*} -filter "direction == output"]

# Register port and report stream
set_input_delay {*}$outside -max 390 [get_ports {reg_* rpt_*} -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports {reg_* rpt_*} -filter "direction == input"]
set_output_delay {*}$outside -max 390 [get_ports {reg_* rpt_*} -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports {reg_* rpt_*} -filter "direction == output"]

# Reset and scan pins
set_input_delay {*}$outside -max 390 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 390 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
