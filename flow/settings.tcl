# ----------------------------------------------------------------------------
# settings.tcl    Layout settings of gdc_top by flow stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design_top         gdc_top
set site_name          asap7sc7p5t
set tap_master         TAPCELL_ASAP7_75t_R
set sram_master        fakeregfile_128x64
set pll_master         pll_core
set pll_instance       u_pll
set thread_count       8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline. The core was derived from the synthesized area at 52% and 1.3:1,
# and is fixed from RTL freeze on; the floorplan prints the derived size
# beside it. The cell area is the one that the core was derived from, at the
# floorplan of the RTL first frozen.
set core_utilization   0.52
set aspect_ratio       1.3
set core_margin        2.16
set core_frozen        {212.382 163.350}
set core_frozen_cells  10804.1

# PLL in the south-west corner, keep-out for cells and routing
set pll_keepout        4.0
set pll_route_layers   {M1 M2 M3 M4 M5 M6 M7}
set pll_pin_clearance  0.1

# Line-buffer column, pins facing east
set line_buffer_match  {*u_line_buffer*}
set line_buffer_x      30.0
set line_buffer_gap    2.7

# Output-bank array: of the indexes in a macro's name, the first is the bank
# (row) and the last the macro (column, 256 output columns each)
set bank_match         {*u_out_bank*}
set bank_row_gap       2.7

# East strip east of the array, for these units (the last are the fabric
# reset synchronizers and the drain's root clock gate); the west strip holds
# the rest of the core's unit beside the PLL
set east_units         {*u_tile_drain* *u_ahb_regs* *u_clk_rst.u_fabric_* *u_clk_rst.u_drain_gate*}
set east_min_width     8.0

# Density that the east strip's cells are planned at
set east_density       0.60

# Ports held constant in both modes, which tie no logic to either side
set constant_ports     {scan_en scan_mode}

# Rows are cut this far around each SRAM, leaving room for pin access
set sram_halo          1.08

# First vias of the SRAM pins: the layer, and how far outside the pin edge
# its nearest track may lie
set sram_via_layer     M5
set sram_via_window    {0.002 0.012}

# Channel sizing: flop growth from the scan swap, and the density that the
# channel cells are planned at
set scan_flop_growth   1.25
set channel_density    0.60
set channel_min_width  4.32

# Region density limits at the floorplan
set lane_max_density   65
set west_max_density   70
set channel_max_density 70
set east_max_density   70

# Taps
set tap_distance       25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_hor_layer      M4
set pin_ver_layer      M5
set isp_pin_span       30.0
set pin_corner_avoid   2.0

# Pins of an earlier layout's DEF, where a level names one: copied as they
# are, or only their order along each edge
set pin_source_mode    copy

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set strap_width_m5     0.216
set strap_pitch_m5     5.4
set strap_width_m6     0.288
set strap_pitch_m6     10.8
set strap_width_m7     0.544
set strap_width_top    2.0
set strap_pitch_top    8.0
set bump_pitch         50.0
set bump_pad           16.0
set bump_point_step    2.0
set pll_bump_pad       10.0
set pll_strap_width    1.6
set pll_strap_pitch    6.4

# Cut pitches that keep the via arrays above M6 inside the deck's spacing
set cut_pitch_m6_m7    {0.078 0.078}
set cut_pitch_m7_m8    {0.114 0.114}
set cut_pitch_m8_m9    {0.114 0.114}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.60
set placement_overflow 0.10
set signal_layers      M2-M7
set clock_layers       M4-M7
set setup_margin       0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Contents of one group: name, master and count. The kit has no two-input
# multiplexer, so the AO22 with the inverter on the select stands in for one.
set spare_cells {
  inv    INVx2_ASAP7_75t_R        1
  buf    BUFx2_ASAP7_75t_R        1
  nand2  NAND2x1_ASAP7_75t_R      2
  nor2   NOR2x1_ASAP7_75t_R       2
  ao21   AO21x1_ASAP7_75t_R       1
  oa21   OA21x2_ASAP7_75t_R       1
  xor2   XOR2x1_ASAP7_75t_R       1
  ao22   AO22x1_ASAP7_75t_R       1
  sdfh   SDFHx1_ASAP7_75t_R       1
  sdfl   SDFLx1_ASAP7_75t_R       1
  dffasr DFFASRHQNx1_ASAP7_75t_R  1
}
set spare_prefix        spare_

# Tie sources of each group. Every input goes to the low net but the
# asynchronous set and reset, which are held inactive. The kit's tie cells
# state no capacitance or fanout limit, so one of each serves the 32 and 2
# pins of a group; the stage stops if the timer finds a limit broken.
set spare_tie_low       TIELOx1_ASAP7_75t_R
set spare_tie_high      TIEHIx1_ASAP7_75t_R
set spare_high_pins     {SETN RESETN}
set spare_tie_cells     1

# Distance that an ECO net may run from a spare, as the Manhattan distance
# from a register's centre to a group's centre. On M2, the slowest signal
# layer of the platform's RC (46 ohm and 0.185 fF a micron), 30 um loaded
# with one flop input gives 94 ps of slew at SS from the weakest x1 spares
# (NAND2x1, XOR2x1), a tenth of the 943 ps core cycle, and adds 37 ps to
# their delay. The registers in the channel between bank columns 2 and 3 lie
# 26 um from the nearest place outside the channels, so the distance must
# be longer than that.
set spare_distance      30.0

# Groups are planned this far inside the distance, since legalization and
# repair moved groups and registers by up to 1.3 um
set spare_place_margin  1.5

# Control units, held to 20 um, where those spares stay under 70 ps of slew
# and the wire adds 24 ps. Half the distance took 2.3 % of the cells.
set spare_units         {u_ahb_regs u_isp_rx u_tile_ctrl u_tile_drain}
set spare_unit_distance 20.0

# Channels kept free of groups: those between paired columns, or all
set spare_free_channels paired

# Rows that a group's cells are stacked in
set spare_rows          3

# Spare flops held from repair (1), but while the clock tree is built, or
# left free
set spare_flops_held    0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Root gates of the core clock, placed by the PLL before the tree is built
set root_gate_match    {u_clk_rst.g_lane_gate*.u_icg u_clk_rst.u_lbuf_gate.u_icg u_clk_rst.u_bank_gate.u_icg
                        u_clk_rst.u_table_gate.u_icg}

# Root gate of the fabric clock, placed inside the east core edge level with
# the clk_fabric pin
set fabric_gate_match  {u_clk_rst.u_drain_gate.u_icg}
set fabric_gate_inset  1.0

# Clock wires are estimated as M5, the middle of the clock layers, rather
# than by the platform's mean of all layers.
set clock_wire_layer   M5
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_max_skew     40
set hold_margin        10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global routing capacity kept back on every signal layer, for the detailed
# router's pin access and the vias down through the straps
set route_adjustment   0.25
set route_iterations   100
set route_bottom_layer M2
set route_top_layer    M7

# Fill: filler cells only, of each threshold flavour, since a gap takes the
# implant of its neighbours. Decap cells placed after routing can break wire
# spacing on M1.
set fill_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains by clock domain, in the order of the scan ports: about 12,700 core
# flops in 11 chains and 4,700 fabric flops in 4 keep the longest chain under
# 1,200 flops.
set scan_chain_domains {
  core   core   core   core   core   core   core   core
  core   core   core   fabric fabric fabric fabric ref
}
set scan_swap_map            {DFFHQN SDFH DFFLQN SDFL}
set asynchronous_ports       {rst_n fabric_rst_n}
set scan_row_bin             5.4
set scan_port_buffer         BUFx4_ASAP7_75t_R
set scan_enable_buffer       BUFx4_ASAP7_75t_R
set scan_enable_fanout       24
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_R
set scan_enable_trunk_fanout 4

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------

# A grade of the block replaces some of the settings above with its own file
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  source $::env(FLOW_GRADE_SETTINGS)
}
