# ============================================================================
# cps_tile_shift_budget_v1.sdc : first tile port budget, shift mode
# ============================================================================

# Replaced by version 2 in cps_tile_shift.sdc after the first flat timing
# run. Kept for reference and for the flat timing check of this version.

# ----------------------------------------------------------------------------
# Port budget in shift, version 1
# ----------------------------------------------------------------------------
# The tester side gets 40% of the shift period each way, as at the top.
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set input_max   4000
set output_max  4000

# Scan chains
set_input_delay  {*}$outside -max $input_max  [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0           [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0           [get_ports scan_out*]

# Functional ports
set functional_inputs  [get_ports {rst_n tile_id* sq_cmd_* cf_* ld_* po_req po_row* po_group*
                                   rs_ready pr_valid pr_data* hx_in_* hy_in_* hy_corner_in_*}]
set functional_outputs [get_ports {sq_done po_valid po_data* rs_valid rs_data* pr_ready
                                   hx_out_* hy_out_* hy_corner_out_*}]
set_input_delay  {*}$outside -max $input_max  $functional_inputs
set_input_delay  {*}$outside -min 0           $functional_inputs
set_output_delay {*}$outside -max $output_max $functional_outputs
set_output_delay {*}$outside -min 0           $functional_outputs
