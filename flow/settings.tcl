# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_cell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fast_cell_lib $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

# macro views come from the kit first: the platform's slow view of the 1P 512x64
# gives A_DOUT a max_capacitance of 6.4e-14 pF, which stops repair_design
set macro_lefs {}
set slow_macro_libs {}
set fast_macro_libs {}
foreach master $macro_masters {
  foreach dir [list $sram_dir $platform_dir] {
    if {[file exists $dir/lef/$master.lef]} {
      lappend macro_lefs $dir/lef/$master.lef
      lappend slow_macro_libs $dir/lib/${master}_slow_1p08V_125C.lib
      lappend fast_macro_libs $dir/lib/${master}_fast_1p32V_m55C.lib
      break
    }
  }
}

# synthesis
set clock_period_ps 8700
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# the stock flow's area script, which maps for delay once given -D
set clock_gate_min_flops 4
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
set abc_driver_cell sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# scan
set core_chains 8
set fabric_chains 1
set sync_first_stage {*.stage1$_DFF*}

# floorplan
set core_utilization 0.53
set aspect_ratio 1.5
# the specification's outline (Sizes): the core is never larger than this, so the
# die stays within the die area goal whatever the synthesized cell area
set core_outline {3301.0 2196.2}
set die_margin 10.0
set macro_channel 80.0
set cache_edge_gap 40.0
# the cache channel mouth carries the read and write data of two srams, about 300 nets
set cache_channel 120.0
set macro_back_gap 20.0
set macro_halo 10.0
set west_pin_stretch 300.0
set row_site CoreSite
set south_pins {vec_* ref_* pix_* clk_core rst_core_n}
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_spacing 2.0
set min_signal_layer Metal2
set max_signal_layer Metal5

# power grid
set rail_width 0.44
set strap_metal5_width 2.0
set strap_metal5_pitch 20.0
set strap_metal5_offset 5.0
set strap_top_width 10.0
set strap_top_pitch 120.0

# placement
set place_density 0.60
set place_timing_driven 1
set place_setup_margin 0.0
set place_repair_passes 20
set spares_per_channel 42
set tie_band 20.0
set tie_reach 40.0
set tie_max_fanout 8
set spare_cells {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_nand2_1}
