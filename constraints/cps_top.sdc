# ============================================================================
# cps_top.sdc : top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Every SRAM Liberty is a single typical view, so its arcs and setup checks
# carry 10%. An early derate on its checks would ease hold, so it has none.
# The tile's banks lie inside the hardened tile, whose views carry their own
# derate, so only the coarse-level macros are named here.
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_check $typical_only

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
# Core clock ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Density stream
set_input_delay  {*}$core -max 450 [get_ports {den_valid den_data*}]
set_input_delay  {*}$core -min 0   [get_ports {den_valid den_data*}]
set_output_delay {*}$core -max 450 [get_ports den_ready]
set_output_delay {*}$core -min 0   [get_ports den_ready]

# Phase stream
set_input_delay  {*}$core -max 550 [get_ports ph_ready]
set_input_delay  {*}$core -min 0   [get_ports ph_ready]
set_output_delay {*}$core -max 550 [get_ports {ph_valid ph_data*}]
set_output_delay {*}$core -min 0   [get_ports {ph_valid ph_data*}]

# Scan ports of the core and tile chains (chain 4 is the ring's)
set core_chains   {0 1 2 3 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20}
set core_scan_in  [get_ports [lmap chain $core_chains {format "scan_in\[%d\]" $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format "scan_out\[%d\]" $chain}]]
set_input_delay  {*}$core -max 500 [get_ports scan_en]
set_input_delay  {*}$core -min 0   [get_ports scan_en]
set_input_delay  {*}$core -max 500 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# With scan_en held low, a scan input reaches only deselected scan inputs of
# flops, in the top and inside the tile views, which cannot see the case
# analysis. A scan output has no functional receiver, because it only repeats
# the last flop of its chain and is read in shift mode alone. Their setup is
# waived in this mode so that the chains to NE, 600 um from the pins, are not
# timed at 1 GHz. Hold stays checked, and shift mode times them in full.
# make check-scan-functional proves the waiver on the routed netlists. The
# testbench's sweeps run gives the model's phases there with new random bits
# on every scan_in bit in every cycle, and every scan_out follows its last flop.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Ring clock ports
# ----------------------------------------------------------------------------
set ring [at_mean_arrival ring_clk]

# Configuration ring
set_input_delay  {*}$ring -max 2500 [get_ports {ring_en ring_upd ring_din*}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_en ring_upd ring_din*}]
set_output_delay {*}$ring -max 2500 [get_ports ring_dout*]
set_output_delay {*}$ring -min 0    [get_ports ring_dout*]

# Scan ports of the ring chain
set_input_delay  {*}$ring -max 500 [get_ports {scan_in[4]}]
set_input_delay  {*}$ring -min 0   [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 500 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0   [get_ports {scan_out[4]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Both resets enter through cps_sync in each domain. Each gets its domain's
# port budget, so that the synchronizer's first stage is a clocked endpoint,
# and its wire to that stage is bounded to one core period beyond the budget.
# Hold is meaningless there.
set_input_delay  {*}$core -max 500  [get_ports rst_n]
set_input_delay  {*}$core -min 0    [get_ports rst_n]
set_input_delay  {*}$ring -max 2500 [get_ports ring_rst_n]
set_input_delay  {*}$ring -min 0    [get_ports ring_rst_n]
set_max_delay 1500 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 3500 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Ring and core crossings
# ----------------------------------------------------------------------------
# Configuration and status words are held while a synchronized toggle crosses,
# which takes at least two destination cycles. Each bit gets one core period
# from launch to capture so that the word settles before the toggle is seen.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The core-to-ring direction carries the status words under the same scheme.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
