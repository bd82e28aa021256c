# Calw-ME flow settings

# Kit
set design calw_me
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Take both macros from the kit's SRAM views, because the platform's 1024x64 Liberty gives A_DOUT
# a max_capacitance of 6.4e-14 pF, a unit error that stops repair_design.
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set window_macro RM_IHPSG13_1P_1024x64_c2_bm_bist
set band_macro RM_IHPSG13_1P_256x32_c2_bm_bist
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $sram_views/lef/$window_macro.lef $sram_views/lef/$band_macro.lef]
set corner_libs(slow) [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_views/lib/${window_macro}_slow_1p08V_125C.lib \
  $sram_views/lib/${band_macro}_slow_1p08V_125C.lib]
set corner_libs(fast) [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_views/lib/${window_macro}_fast_1p32V_m55C.lib \
  $sram_views/lib/${band_macro}_fast_1p32V_m55C.lib]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set sdc constraints/func.sdc

# Synthesis
set synth_period_ps 9433

# Floorplan
set target_utilization 0.50
set core_width 4536.00
set core_height 1134.00
set core_margin(x) 3.84
set core_margin(y) 3.78
set macro_columns 4
set pin_edge_halo 10.0
set side_halo 5.0

# Power grid
set rail_width 0.44
set strap_width(centre) 1.2
set strap_width(macro) 2.0
set strap_pitch(centre) 60.48
set strap_pitch(macro) 20.0
set strap_width(TopMetal1) 2.2
set strap_pitch(TopMetal1) 75.6

# Placement
set place_density 0.60
set signal_layers Metal2-Metal5

# Clock tree and repair
set cts_cluster_size 8
set cts_cluster_diameter 60
# Trunk buffers every 600 um: with 250 um the tree of the gated RTL had 20 levels and 2.975 ns
# of insertion at the tree stage, with 600 um 2.485 ns
set cts_buffer_distance 600
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# Leaves get the small sink buffer, then three rounds of sizing by arrival that take a leaf more
# than 0.2 ns before the middle leaf one size down and one more than 0.2 ns after one size up.
# With buf_16 leaves the tree took 14.9 mW of the workload's 52.8 mW at this stage.
set cts_sink_buffer sg13g2_buf_4
set cts_leaf_rounds 3
set cts_leaf_window_ns 0.4
# Leaves whose register clock pins read more than 0.15 ns of slew at the slow corner on the
# placement estimate are parted into groups of at most 120 um. On run 46 the routed slew at the
# typical corner was 0.28 to 0.77 times this estimate, so 0.15 ns keeps it under 150 ps.
set cts_leaf_slew_ns 0.15
set cts_leaf_span_um 120
# A leaf buffer more than 60 um from the centre of its registers moves there, and a moved leaf or
# a leaf copy more than 100 um from its driver gets a diode on its input. 100 um of Metal4 stays
# under the antenna ratio of 200 at the input of the smallest leaf buffer, sg13g2_buf_2.
set cts_leaf_reach_um 60
set cts_leaf_diode_um 100
# Clock gates whose branch lands more than 0.1 ns after the middle register move up a tree
# level, up to three times. The margin is tighter than the leaves' because gated branches of
# run 24 landed up to 0.07 ns later routed than at this stage, and free leaves did not.
set cts_gate_rounds 3
set cts_gate_margin_ns 0.1
# The tree is built without insertion delay, and then up to eight rounds put a buffer in front
# of each highest branch that lands 0.15 ns or more before the latest register of clk
set cts_delay_buffer sg13g2_buf_2
set cts_delay_rounds 8
set cts_delay_window_ns 0.15
# Each such buffer stands 10 um from its load towards the driver, so that the trunk route
# reaches both pins from Metal4
set cts_delay_spacing_um 10
set cts_delay_padding_sites 4
set clock_wire_layer Metal4
# The macro clock pins are hung 0.05 ns ahead of the mean register, because their routed leads
# come out between 0.03 ns behind and 0.21 ns ahead of the tree stage's estimate, and must stay
# within 0 to 0.3 ns
set macro_lead_ns 0.05
set macro_reach_um 800
set setup_margin 0.05
set hold_margin 0.10
set hold_buffer_percent 30

# Routing
set layer_adjustment(Metal2) 0.65
set layer_adjustment(Metal3) 0.5
set layer_adjustment(Metal4) 0.15
set layer_adjustment(Metal5) 0.15
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set trunk_repair_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO on the routed database: repair to 5% inside the slew and capacitance limits, so that the
# new nets' routes, which the repair can only estimate, stay inside them
set eco_slew_margin 5
set eco_cap_margin 5
# Macro outputs over their capacitance limit after the repair get this buffer beside the pin
set eco_macro_buffer sg13g2_buf_4
