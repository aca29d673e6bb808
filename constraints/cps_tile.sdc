# ============================================================================
# cps_tile.sdc : tile constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank Liberty is a single typical view, so its arcs and setup checks
# carry 10%. An early derate on its checks would ease hold, so it has none.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is low in functional operation. Shift mode has its own file.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budget, version 1
# ----------------------------------------------------------------------------
# Every port is registered in the tile. The top gets 600 ps for its relay
# register and up to 250 um of strip wiring, the tile 400 ps for one buffer
# and the wire to its port register.
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set input_max   600
set output_max  600

# Reset, sequencer and configuration
set_input_delay  {*}$outside -max $input_max  [get_ports {rst_n tile_id* sq_cmd_* cf_*}]
set_input_delay  {*}$outside -min 0           [get_ports {rst_n tile_id* sq_cmd_* cf_*}]
set_output_delay {*}$outside -max $output_max [get_ports sq_done]
set_output_delay {*}$outside -min 0           [get_ports sq_done]

# Density load
set_input_delay  {*}$outside -max $input_max  [get_ports ld_*]
set_input_delay  {*}$outside -min 0           [get_ports ld_*]

# Potential read-out
set_input_delay  {*}$outside -max $input_max  [get_ports {po_req po_row* po_group*}]
set_input_delay  {*}$outside -min 0           [get_ports {po_req po_row* po_group*}]
set_output_delay {*}$outside -max $output_max [get_ports {po_valid po_data*}]
set_output_delay {*}$outside -min 0           [get_ports {po_valid po_data*}]

# Restriction to the top
set_input_delay  {*}$outside -max $input_max  [get_ports rs_ready]
set_input_delay  {*}$outside -min 0           [get_ports rs_ready]
set_output_delay {*}$outside -max $output_max [get_ports {rs_valid rs_data*}]
set_output_delay {*}$outside -min 0           [get_ports {rs_valid rs_data*}]

# Prolongation from the top
set_input_delay  {*}$outside -max $input_max  [get_ports {pr_valid pr_data*}]
set_input_delay  {*}$outside -min 0           [get_ports {pr_valid pr_data*}]
set_output_delay {*}$outside -max $output_max [get_ports pr_ready]
set_output_delay {*}$outside -min 0           [get_ports pr_ready]

# Halo across local column 63
set_input_delay  {*}$outside -max $input_max  [get_ports hx_in_*]
set_input_delay  {*}$outside -min 0           [get_ports hx_in_*]
set_output_delay {*}$outside -max $output_max [get_ports hx_out_*]
set_output_delay {*}$outside -min 0           [get_ports hx_out_*]

# Halo across local row 63 and the corner point
set_input_delay  {*}$outside -max $input_max  [get_ports {hy_in_* hy_corner_in_*}]
set_input_delay  {*}$outside -min 0           [get_ports {hy_in_* hy_corner_in_*}]
set_output_delay {*}$outside -max $output_max [get_ports {hy_out_* hy_corner_out_*}]
set_output_delay {*}$outside -min 0           [get_ports {hy_out_* hy_corner_out_*}]

# Scan ports, timed here as functional ports of the chain ends
set_input_delay  {*}$outside -max $input_max  [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0           [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0           [get_ports scan_out*]
