# sessions
set thread_count 8

# clock tree
set insertion_delay_limit 3.0
set clock_gate_cell sg13g2_slgcp_1
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 300
set clock_repeater_distance 600
set clock_max_fanout 8
set clock_wire_layers {Metal4 Metal5}
set channel_gap_limit 150.0

# a unit gate is copied for each region of its loads whose width and height
# together exceed this
set gate_region_span 1600.0
set clock_cell_macro_clearance 10.0
set clock_tree_fanout 7
set head_reserve 2

# wire that one tree buffer drives at most, as a star from it to its loads
set clock_net_length 1500.0

# inferred gates are cloned until the registers of each copy span at most this
set gate_clone_span 600.0

# registers without a gate of their own, in clusters behind a weak driver
set register_cluster_driver sg13g2_buf_2
set register_cluster_pitch 100.0
set register_cluster_size 24

# drivers at the head of each branch, below its trunk
set clock_branch_driver sg13g2_buf_16

# branch balancing
set clock_pad_buffer sg13g2_buf_16
set clock_pad_delay 0.10
set balance_tolerance 0.05
set insertion_margin 0.10

# port registers of clk_core, held within 0.15 ns of their mean arrival at the
# tree stage against the specification's 0.5 ns, because the earliest of them
# moved 0.3 ns further from the mean between the tree stage and the routed layout
set core_port_patterns {vec_* ref_* pix_* start done}
set port_skew_margin 0.15
set port_delay_cell sg13g2_dlygate4sd1_1
set port_delay_steps 4

# sram branches
set sram_branch_buffer sg13g2_buf_16
set sram_branch_distance 600.0
set sram_pin_reach 5.0
set sram_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set sram_lead_min 0.30
set sram_lead_max 0.50
set capture_search_depth 4

# clock tree checks
set clock_slew_limit ""

# timing repair
set setup_margin 0.0
set hold_margin 0.05
set max_buffer_percent 20

# global route
set groute_congestion_iterations 50
set route_layer_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5

# detailed route, on every thread that a session may use
set droute_thread_count 14
set droute_end_iteration 64

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set cell_gds_file $platform_dir/gds/sg13g2_stdcell.gds
set sram_gds_files {}
foreach master $macro_masters {
  foreach dir [list $platform_dir $sram_dir] {
    if {[file exists $dir/gds/$master.gds]} {
      lappend sram_gds_files $dir/gds/$master.gds
      break
    }
  }
}
set empty_gds_cells {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
