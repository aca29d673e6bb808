# ============================================================================
# cps_tile_shift.sdc : tile constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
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
# Scan enable is held high for the whole shift. Every flop takes scan_in or
# its predecessor, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budget in shift, version 2
# ----------------------------------------------------------------------------
# The tester side gets 40% of the shift period each way, as at the top, and
# the top's wiring to the tile comes on top of it. Version 1
# (cps_tile_shift_budget_v1.sdc) left that wiring out, and the first flat run
# (run 200) found every scan port over it. Windows are quoted in ps.
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set input_max   4000
set output_max  4000

# Scan chains: scan_in window 4890 to 9727, scan_out 4815 to 9661
set_input_delay  {*}$outside -max $input_max  [get_ports scan_en]
set_input_delay  {*}$outside -min 0           [get_ports scan_en]
set_input_delay  {*}$outside -max 4940        [get_ports scan_in*]
set_input_delay  {*}$outside -min 0           [get_ports scan_in*]
set_output_delay {*}$outside -max 4860        [get_ports scan_out*]
set_output_delay {*}$outside -min 0           [get_ports scan_out*]

# Functional ports. The hy and corner outputs take the least outside delay
# of functional mode, -20, because hold does not depend on the period.
set functional_inputs  [get_ports {rst_n tile_id* sq_cmd_* cf_* ld_* po_req po_row* po_group*
                                   rs_ready pr_valid pr_data* hx_in_* hy_in_* hy_corner_in_*}]
set functional_outputs [get_ports {sq_done po_valid po_data* rs_valid rs_data* pr_ready
                                   hx_out_*}]
set halo_outputs       [get_ports {hy_out_* hy_corner_out_*}]
set_input_delay  {*}$outside -max $input_max  $functional_inputs
set_input_delay  {*}$outside -min 0           $functional_inputs
set_output_delay {*}$outside -max $output_max $functional_outputs
set_output_delay {*}$outside -min 0           $functional_outputs
set_output_delay {*}$outside -max $output_max $halo_outputs
set_output_delay {*}$outside -min -20         $halo_outputs
