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
