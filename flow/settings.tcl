# Flow settings

# Floorplan
set core_utilization 0.53
set core_aspect 1.5
set macro_halo 40.0
set pilot_column_gap 60.0
set macro_channel 200.0

# Routing
set min_signal_layer Metal2
set max_signal_layer Metal5

# Timing
set asynchronous_ports {rst_core_n rst_cfg_n rst_adc_n rst_fec_n}

# Placement
set place_density 0.60

# Scan
set scan_cell sg13g2_sdfrbp_1
set scan_cells {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set scan_core_chains 5

# Reset trees
# Buffers by level from the flops up. The root drives at most 8 buffers
# spread over its whole domain. A leaf takes flops within 60 um (Manhattan)
# of its first flop, about twice the mean spacing of the core's reset flops.
set reset_tree_fanout 8
set reset_tree_leaf_radius 60.0
set reset_tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set reset_tree_root_buffer sg13g2_buf_16

# Clock tree
set trunk_buffer sg13g2_buf_16
set branch_delay_cell sg13g2_buf_4
set branch_tolerance 0.1
set branch_rounds 6
set cts_cluster_size 8
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_max_skew 0.4
set hold_margin 0.1
set cfg_delay_cell sg13g2_buf_4
set cfg_root_tolerance 0.06
set cfg_root_limit 0.15

# Shift hold
# Every clock port carries the one shift clock here, so paths between the
# domains' trees are timed for hold, and their skews move after routing.
# A margin of 0.1 ns left 8 ps at the fast corner after extraction, and one
# of 0.2 ns took 4,451 buffers against 631 here, because most chain paths
# hold by 0.15 to 0.2 ns.
set shift_hold_margin 0.15

# On the global routes the estimate is near the extracted timing, so the
# second repair of the shift paths needs less margin.
set route_shift_hold_margin 0.05

# Global and detailed routing
# Metal2 carries most pin access, so it keeps the most room in reserve.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
