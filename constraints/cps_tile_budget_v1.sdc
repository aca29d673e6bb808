# ============================================================================
# cps_tile_budget_v1.sdc : first tile port budget, functional mode
# ============================================================================

# Replaced by version 2 in cps_tile.sdc after the first flat timing run.
# Kept for reference and for the flat timing check of this version.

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
