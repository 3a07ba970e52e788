# ===========================================================================
# settings.tcl -- implementation settings by flow stage
# ===========================================================================

# ---------------------------------------------------------------- run
set design        zlarin_rmt
set results_dir   [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set reports_dir   $results_dir/reports
set logs_dir      $results_dir/logs
set threads       [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

file mkdir $results_dir $reports_dir $logs_dir

# ---------------------------------------------------------------- kit
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lef_dir       $platform_dir/lef
set lib_dir       $platform_dir/lib/NLDM

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}
set macro_lefs    {}
set macro_libs    {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# Cell Liberty is read first, so the session works in ps and fF like the SDC.
proc corner_libs { corner } {
  global lib_dir
  set libs {}
  foreach vt {RVT LVT SLVT} {
    lappend libs \
      [glob $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz] \
      [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz] \
      [glob $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz] \
      [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] \
      [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  return $libs
}
set slow_libs     [concat [corner_libs SS] $macro_libs]
set fast_libs     [concat [corner_libs FF] $macro_libs]

set site          asap7sc7p5t
set row_height    0.270
set site_width    0.054
set tap_master    TAPCELL_ASAP7_75t_R

# ---------------------------------------------------------------- constraints
set sdc_func      constraints/zlarin_rmt_func.sdc
set scan_swap     flow/scan_swap.tcl
set scan_stitch   flow/scan_stitch.tcl

# ---------------------------------------------------------------- floorplan
set target_util       0.53
set aspect_ratio      5.0
# 2.16 um is a whole number of sites (0.054), rows (0.270) and M4/M5 tracks
# (0.048), so the core origin keeps cells, rows and macro pins on grid.
set core_margin       2.16
# Region edges as fractions of the core width (plan: 25, 125, 205, 295 of 460 um)
set region_edges      {0.0543 0.2717 0.4457 0.6413}
# Macro supply stripes repeat every 0.768 um; macros sit on this grid from
# the core origin so that their via stacks and free M6 tracks line up.
set stripe_grid       0.768
# Via stacks from a macro's M4 stripes to M9 stand on every Nth stripe pair.
# The bank columns keep three pairs in four free for the M6 buses. The
# register files draw up to 6.6 mW each at the workload (run 19), so every
# pair there has its stack. The context and ack RAMs keep every second
# pair, because every route into bank 2's channel crosses their column on
# M6 (run 26).
set stack_every {
  fakeram_256x128     4
  fakeram_256x64      4
  fakeram7_128x64     2
  fakeregfile_128x64  1
}
# Two cuts a via in the macro stacks take the register files' drop from
# 4.27% to 3.04% (run 26 probe) with pads of the same height on M6.
set macro_stack_columns 2
# Macro halos: 2.16 um at the pin edges, two rows above and below
set macro_halo        2.16
set macro_halo_y      0.54
# Taps every 25 um in a row, staggered row to row, keep every cell well
# within the kit's 30 um of a tap.
set tap_distance      25
# Fill at which a fence is sized from its cells' area
set fence_density     0.60

# Pins: north and south on M5, west and east on M4
set pin_layer_ns      M5
set pin_layer_we      M4
set pin_size_ns       {0.024 0.192}
set pin_size_we       {0.192 0.024}
set pin_track_ns      0.048
set pin_offset_ns     0.012
set pin_track_we      0.048
set pin_offset_we     0.012
# Pitch between pins of one group, in tracks, and the gap between groups
set pin_pitch_tracks  4
set pin_group_gap     2.0

# ---------------------------------------------------------------- power grid
# Static drop is estimated at the slow corner, where the cells' power comes from.
set supply_volts      0.63
array set macro_power {
  fakeram_256x128     1.6e-3
  fakeram_256x64      0.8e-3
  fakeram7_128x64     0.8e-3
  fakeregfile_128x64  0.8e-3
}
# M8 and M9 carry no resistance in the platform; these are the extraction
# rules' values, so the grid's own drop analysis can run.
set m8_res            8.4e-3
set m9_res            8.9e-3
set m9_width          0.960
set m9_pitch          7.680
set m9_offset         1.536
# M8 straps run between two rails. One over a rail would block that rail's
# via stacks to M9, so the strap is as wide as the gap between the rails'
# stack pads allows.
set m8_width          0.120
set m8_pitch          10.80
set m8_offset         2.565
# Cut pitches keep stacked V6 and V8 arrays to the deck's spacing.
set stack_cut_pitch   0.114
set stack_max_columns 1

# ---------------------------------------------------------------- scan
# Chain i is clocked by element i: chains 0 to 4 on core_clk, one chain per
# RX lane on its forwarded clock and one on ring_clk
set scan_chain_clocks {core_clk core_clk core_clk core_clk core_clk rx_fclk0 rx_fclk1 ring_clk}

# ---------------------------------------------------------------- placement
set place_density     0.62
set port_buffer       BUFx2_ASAP7_75t_R
# Synthesis bars the xp sizes, as the platform does to ease congestion, but
# the layout repairs may use them. Barred there too, they cost 30 ps of
# core_clk slack at placement (run 27: -30.4 ps, against +0.1 ps in runs 24
# to 26 on the same netlist), and the block's congestion is on M6 over the
# macro columns, where cell size plays no part. The HB delay cells also
# serve hold repair with fewer cells.
set dont_use_cells    {*x1p*_ASAP7* SDF* ICG* DFFHQx4*}
set signal_layers     M2-M7
set clock_layers      M4-M7
set min_layer         M1
set max_layer         M7
set gr_adjustment     {M2 0.50 M3 0.30 M4 0.25 M5 0.20 M6 0.20 M7 0.20}
set report_paths      20
# Wire bound for every repair_design. Without it the repair put its one
# buffer beside the driver, which still drove the whole 367 um wire to
# bank 3's address register (run 23). Below 173 um the resizer warns that
# buffering adds delay.
set max_wire_um       175
# Setup repair after placement: every endpoint is worked on, up to 70% of
# the core, with 10 ps kept for the tree's skew.
set place_setup_margin 10
set place_repair_tns   100
set place_max_util     70

# ---------------------------------------------------------------- clock tree
# Both clock tree stages estimate clock wires on M5 (19 ohm/um against the
# platform's 51), since the tree is routed on M4 to M7. SLVT buffers
# throughout.
set clock_wire_layer   M5
set cts_root_buffer    BUFx24_ASAP7_75t_SL
set cts_buffers        {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_cluster_size   20
set cts_cluster_um     30
set cts_buffer_um      80
# core_clk trunk: 2^levels columns, each with a tap net for the rows below
# mid height and one for those above, and a repeater halfway along arms
# longer than trunk_repeat_um (um). Three levels saved a trunk stage, but
# the tap trees over 70 by 56 um took it back and spread 35 ps. A trunk arm
# loads its buffer with 15 to 40 fF, where BUFx16f is 3 to 4 ps faster
# than BUFx24 at the same input capacitance. The trunk runs trunk_band_um
# (um) below the core's north edge, above the 84 um macro columns, where
# M4 and M6 are free of macro blockages.
set trunk_levels       4
set trunk_buffer       BUFx16f_ASAP7_75t_SL
set trunk_repeat_um    100
set trunk_band_um      6.0
# A tap tree whose mean arrival is this far ahead of the mean gets a pad
# buffer (ps).
set tap_pad_threshold  12
# Macro, gate group and TX taps. Gates within gate_group_um share a tap.
set macro_tap_buffer   BUFx8_ASAP7_75t_SL
set gate_tap_buffer    BUFx12f_ASAP7_75t_SL
set gate_group_um      25
# A gate with more registers than gate_branch_sinks, or whose registers
# span more than gate_branch_um, is cloned, one copy for each group. Each
# gate then drives its registers through one buffer.
set gate_branch_sinks  40
set gate_branch_um     50
set clock_gate_cell    ICGx1_ASAP7_75t_SL
set gate_leaf_buffer   BUFx16f_ASAP7_75t_SL
set tx_leaf_buffer     BUFx12f_ASAP7_75t_SL
# Arrival ahead of the mean register arrival (ps). The macros' 30 ps
# covers most of their 50 ps input hold with the launch clock-to-output.
# The TX leaf also arrives by tx_leaf_latest. tx_fclk adds about 130 ps
# of clock-to-output and buffer to the leaf and must stay within 420 ps,
# and 10 ps are kept for routing.
set macro_early        30
set tx_leaf_early      10
set tx_leaf_latest     280
# Each tap is fed from a trunk or tap tree net within feed_reach (um). Its
# wire counts as feed_wire_rc * d^2 + feed_wire_delay * d (ps), from the
# M5 clock wire estimate, and adds feed_load_delay (ps/um) to its net. A
# tap's wire also delays every register on the feed's own tap tree, so
# the choice weighs it at feed_wire_cost (ps/um): three macro taps with
# 195 um of wire on one tap net put 12 to 15 ps on its 632 registers.
# A tap within tap_tolerance (ps) of its aim is left as it is.
set feed_reach         100
set feed_wire_rc       1.7e-3
set feed_wire_delay    0.05
set feed_load_delay    0.07
set feed_wire_cost     0.2
set tap_tolerance      12
# Hold is repaired 15 ps past zero at both corners, for routing's change.
set cts_hold_margin    15
set cts_setup_margin   5
set cts_max_util       72
set cts_setup_passes   2
# Wider legalizer search, in sites and rows, when the default fails
set cts_max_displacement {2000 400}

# ---------------------------------------------------------------- routing
# Global route repairs setup and hold on its own parasitics before the
# detailed router runs. The detailed router stops after this many passes
# if its violations no longer fall.
set route_hold_margin  10
set route_setup_margin 0
set droute_end_iter    64

# ---------------------------------------------------------------- ECO
set eco_hold_margin    5
set eco_setup_margin   0

# ---------------------------------------------------------------- final and hand-off views
# filler_placement takes fill only of the implant beside the gap, so every
# threshold voltage in use needs its own fill and decap masters.
set fill_masters {}
foreach vt {R L SL} {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${base}_ASAP7_75t_$vt
  }
}
set physical_masters {TAPCELL_ASAP7_75t_* DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
set rcx_rules         $platform_dir/rcx_patterns.rules
set view_corners      {SS FF}
