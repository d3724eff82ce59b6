# Layout settings by stage

# Design
set top_module ctx_top
set site_name asap7sc7p5t
set vt_flavors {R L SL}
set lane_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}

# Floorplan
set core_utilization 0.54
set die_aspect 2.5
set core_margin 2.16
set floorplan_grid 2.16
set core_height_min 95.0

# Keep release 1.4's core, whatever the netlist's area, so that later
# releases take the same place in the chip with the same pins
set core_fixed {298.08 116.64}

# The dense spare grids cover these unit areas, in database units, which
# release 1.4's timing-driven placement gave, so that every release keeps
# its 125 spare clusters in the same places
set spare_unit_boxes {
  ptp_parse {187228 75639 222389 118800}
  ptp_edit {123879 64632 234671 118559}
  mgmt_port {2312 41459 49928 57822}
  regs {9544 39506 83886 69316}
  deskew_control {83308 56253 128312 98043}
}

# Macro masters
set regfile_master fakeregfile_128x64
set payload_master fakeram_256x128
set tag_master fakeram7_256x32

# Macro placement
set macro_grid_x 0.432
set macro_halo 1.08
set pin_channel_min 6.0
set lane_strip_share 0.64
set staging_channel 12.96
set staging_channel_density 50
set east_strip 17.28
set tap_row_min 14.0
set regfile_free_via V4
set regfile_pin_depth 0.024
set regfile_free_depth 0.1

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_pitch_min 0.08
set lane_pin_pitch 0.432
set north_pin_pitch 0.864
set scan_pin_offset 0.432

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set m9_width 1.6
set m9_pitch 20.0
set m9_pair_spacing 6.0
set m9_side_offset 6.0
set m9_pair_clearance 9.0
set stack_columns 2
set macro_m5_width 0.12
set macro_m5_pitch 2.16
set macro_m5_offset 1.08
# The M5 to M8 via stacks over the memories leave M6 and M7 pads as tall as the
# M8 strap is wide, and the deck allows M6 shapes at most 0.64 um tall (M6.W.2)
set macro_m8_width 0.544
set macro_m8_pitch 5.4
set macro_m8_offset 2.7
set cut_pitch_stack 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
set scan_flop_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4 SDFHx4
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
  DFFLQx4 SDFLx4
}
set scan_inverter INVx1
set scan_enable_port scan_en
set synchronizer_stages 2
set scan_chains {
  core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
  rx_clk0 {16}
  rx_clk1 {17}
  rx_clk2 {18}
  rx_clk3 {19}
  mgmt_clk {20}
}
set scan_column_width 12.0
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_enable_group 24
set scan_port_buffer BUFx3_ASAP7_75t_R

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Global routing
set global_route_adjustment 0.25
set global_route_iterations 50

# Placement
set place_density 0.62
set pass_strip_width 10.8
set place_seed 1
set repair_slew_margin 10
set repair_cap_margin 10

# Clock trees, of buffers sized by load at the low threshold voltage, whose
# leakage is a tenth of the super-low one's
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 20
set clock_skew_limit 50
set memory_clock_buffer BUFx12_ASAP7_75t_SL

# Early branches of core_clk, in ps at SS (the specification's clock
# section), the spread from the latest register within which every early
# sink must stay, and the clock buffers that set them: the reach within which
# the west tree's root looks for a tap, the buffer that drives a branch hung
# higher with its delay, the wire delay per micron assumed for that branch,
# and the rounds of buffers put in front
set clock_spread_budget 65
set memory_clock_lead 20
set clock_lead_west 40
set clock_lead_holding 25
set clock_branch_buffer BUFx12_ASAP7_75t_L
set clock_branch_reach 40
set clock_pad_buffer BUFx2_ASAP7_75t_L
set clock_tap_buffer BUFx4_ASAP7_75t_L
set clock_tap_delay 15
set clock_tap_wire 0.3
set clock_pad_rounds 4
set clock_lead_tolerance 5

# Hold repair
# Keep 8 ps of hold in the block, since flat timing at the top reads hold
# inside a block 4 to 6 ps worse than the block alone
set hold_margin 8
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Setup repair on the global routes with the crosstalk estimate: percent of
# area that one percent of the period is worth
set crosstalk_area_per_period 20

# Share of the paths with slack whose slack goes to power and area in the
# routed ECO
set recover_power_percent 100

# ECO on the routed design, against the crosstalk estimate: setup and hold
# margins, the most rounds of repair, and the hold that the first register
# behind each input port keeps for the top's flat-timing loss (4 to 6 ps)
# plus the hold margin
set eco_setup_margin 10
set eco_hold_margin 2
set eco_buffer_percent 5
set eco_rounds 3
set port_hold_limit 6
set eco_port_hold_margin 8
set eco_port_hold_rounds 3

# Fill
set fill_cells {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# Reports, and the setup slack under which the crosstalk check lists every end by class
set report_path_count 10
set crosstalk_class_limit 30
set crosstalk_plain_limit 700
set image_resolution 0.25
set image_hidden_layers {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8}
