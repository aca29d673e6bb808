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
# Port budget, version 2
# ----------------------------------------------------------------------------
# Version 1 gave the top 600 ps outside every port (cps_tile_budget_v1.sdc).
# The first flat run with extracted parasitics (run 200) found the top's side
# over it on 41 port bits, with the tile's side short nowhere. Each changed
# figure lies in the window of outside delays that both levels met in that
# run, over all four instances, and moves at most 50 ps from the bound that
# version 1 broke. Windows are quoted in ps.
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set input_max   600
set output_max  600

# Reset and configuration
set_input_delay  {*}$outside -max $input_max  [get_ports {rst_n tile_id* cf_*}]
set_input_delay  {*}$outside -min 0           [get_ports {rst_n tile_id* cf_*}]

# Sequencer commands: window 658 to 776, led by the sq_cmd_op relay to NE
set_input_delay  {*}$outside -max 710         [get_ports sq_cmd_*]
set_input_delay  {*}$outside -min 0           [get_ports sq_cmd_*]
set_output_delay {*}$outside -max $output_max [get_ports sq_done]
set_output_delay {*}$outside -min 0           [get_ports sq_done]

# Density load: window 612 to 758, led by ld_data from the loader in the band
set_input_delay  {*}$outside -max 660         [get_ports ld_*]
set_input_delay  {*}$outside -min 0           [get_ports ld_*]

# Potential read-out: outputs window 637 to 690, led by po_data to the phase unit
set_input_delay  {*}$outside -max $input_max  [get_ports {po_req po_row* po_group*}]
set_input_delay  {*}$outside -min 0           [get_ports {po_req po_row* po_group*}]
set_output_delay {*}$outside -max 660         [get_ports {po_valid po_data*}]
set_output_delay {*}$outside -min 0           [get_ports {po_valid po_data*}]

# Restriction to the top
set_input_delay  {*}$outside -max $input_max  [get_ports rs_ready]
set_input_delay  {*}$outside -min 0           [get_ports rs_ready]
set_output_delay {*}$outside -max $output_max [get_ports {rs_valid rs_data*}]
set_output_delay {*}$outside -min 0           [get_ports {rs_valid rs_data*}]

# Prolongation from the top: inputs window 639 to 702. No figure fits
# pr_ready on all four instances, because NE's top path needs at least 728
# and NW's port, under the top's load, allows at most 696. The middle, 710,
# leaves both misses to be mended at the top.
set_input_delay  {*}$outside -max 670         [get_ports {pr_valid pr_data*}]
set_input_delay  {*}$outside -min 0           [get_ports {pr_valid pr_data*}]
set_output_delay {*}$outside -max 710         [get_ports pr_ready]
set_output_delay {*}$outside -min 0           [get_ports pr_ready]

# Halo across local column 63: inputs window 623 to 695
set_input_delay  {*}$outside -max 660         [get_ports hx_in_*]
set_input_delay  {*}$outside -min 0           [get_ports hx_in_*]
set_output_delay {*}$outside -max $output_max [get_ports hx_out_*]
set_output_delay {*}$outside -min 0           [get_ports hx_out_*]

# Halo across local row 63 and the corner point. The corner outputs take the
# window 638 to 732 of the relay under the notch. The relays stand close to
# the hy outputs, so their least outside delay falls to -20, in the hold
# window -29 to -13.
set_input_delay  {*}$outside -max $input_max  [get_ports {hy_in_* hy_corner_in_*}]
set_input_delay  {*}$outside -min 0           [get_ports {hy_in_* hy_corner_in_*}]
set_output_delay {*}$outside -max $output_max [get_ports hy_out_*]
set_output_delay {*}$outside -max 680         [get_ports hy_corner_out_*]
set_output_delay {*}$outside -min -20         [get_ports {hy_out_* hy_corner_out_*}]

# Scan ports, timed here as functional ports of the chain ends
set_input_delay  {*}$outside -max $input_max  [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0           [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0           [get_ports scan_out*]
