# ============================================================================
# settings.tcl : fabric top layout settings by stage
# ============================================================================

source flow/fabric/site_table.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set fabric_core_inset_x   0.540
set fabric_core_inset_y   0.540
set fabric_tile_halo      0.540
set fabric_tap_distance   25.0
set fabric_lef_tolerance  0.001
set fabric_tile_keepout_layers {M1 M2 M3 M4 M5 M6}
set fabric_tile_keepout_inset  0.3

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set fabric_pin_layer_horizontal_edges M5
set fabric_pin_layer_vertical_edges   M4
set fabric_pin_step_tracks            2

# Local ports that leave through a channel: outline edge, and the channel
# whose mouth on that edge takes the pins
#   router {edge channel}
set fabric_local_exit {
  4 {W row_1_2}
  5 {N column_1_east}
  6 {E strip_south}
}

# Local ports that face the outline have their pins centred on the tile,
# except router 3, whose north edge also takes the pins of router 5
#   router {share of the tile width}
set fabric_local_pin_share {
  3 0.25
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set fabric_rail_width            0.018
set fabric_m7_width              0.544
set fabric_m7_per_tile_pitch     9
set fabric_m7_centre_vss_offset  2.12
set fabric_mesh_width            2.0
set fabric_mesh_per_bump         8
set fabric_bump_pitch            50.0
set fabric_bump_size             16.0
# A tile's M6 pin met each M7 strap through six V6 cuts at a pitch of
# 0.34 by 0.08 um, 1.4 ohm under up to 2 mA (fabric run 12). At 78 nm both
# ways the crossing holds 28. The stacks from the rails keep the coarser
# pitch, because at 78 nm their M3 to M5 pads grew from 0.37 to 0.50 um and
# global routing overflowed 104 edges at the channels' crossing beside
# router 5 (fabric run 15).
set fabric_m6_m7_cut_pitch       {0.078 0.078}
set fabric_m2_m7_cut_pitch       {0.34 0.08}
set fabric_m8_m9_cut_pitch       0.114
set fabric_edge_strap_clearance  0.7
set fabric_edge_strap_pitch      1000.0

# Straps over the top's own cell regions
set fabric_m3_width          0.090
set fabric_m3_per_m7_pitch   3
set fabric_m6_width          0.288
set fabric_m6_pitch          5.4
set fabric_m6_rows_apart     9

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set fabric_signal_layers  M2-M7
set fabric_clock_layers   M4-M7
set fabric_place_density  0.60
set fabric_setup_margin_ps 0.0

# Stretched links detour round tiles and the notch, and a buffer placed on
# a straight line between two far pins lands on the wrong side of a tile.
# Each half of such a link therefore gets one buffer per wire at every
# corner of its corridor, and each station is fenced at the middle of the
# route. Corners are listed from the tile towards the station. Link 6-7
# leaves router 7 on its south edge and turns west round the tile, so its
# first buffers stand in the channel below the pins: driven straight across
# the margin, the tile's outputs saw 39 fF and missed setup by 69 ps. From
# there the wires climb over router 7 on M7 and turn east in the north
# margin, where a corner halfway to the station replaces the weak buffers
# that repair put on that 210 um run. Link 0-3 climbs from its station over
# router 5 to the south edge of router 3, and gets its buffers below those
# pins, because repair buffers that were legalized beside router 5 turned
# the wires into the crowded crossing of the channels at its corner.
#   {router port} {station {corners on the router's side} {corners on the partner's side}}
set fabric_link_routes {
  {6 2} {strip_north            {east_at_strip strip_corner} {below_router_7 north_over_router_7 north_at_column_1}}
  {7 0} {strip_north            {below_router_7 north_over_router_7 north_at_column_1} {east_at_strip strip_corner}}
  {2 2} {rows_0_1_below_strip   {east_at_rows_0_1} {}}
  {3 2} {rows_0_1_below_strip   {} {east_at_rows_0_1}}
  {3 0} {rows_0_1_below_router_3 {below_router_3} {west_at_rows_0_1}}
  {0 3} {rows_0_1_below_router_3 {west_at_rows_0_1} {below_router_3}}
}
set fabric_corner_buffer BUFx6f_ASAP7_75t_R

# Each local port that leaves through a channel has its unit and second
# stage fenced together beside its pins (router 4 in the west margin, 5 in
# the north margin, 6 in the strip), because the unit's credit logic reads
# the stage's registers in the same cycle. The plain wires between stage
# and tile then cross the channel straight, for router 5 over the tile at
# site (1,2) on M7.
#   spot {cell name prefixes}
set fabric_local_fences {
  strip_east          {g_local[6].}
  north_over_column_1 {g_local[5].}
  west_at_rows_1_2    {g_local[4].}
}
set fabric_fence_length 40.0

# The counter bank, the counter control and the APB block are fenced into
# the strip for placement, by these cell name patterns. The fence is
# dropped for the tree (cts.tcl), and every later legalization puts a bank
# cell that it pushed over the strip's edge back at least this far inside.
set fabric_bank_patterns {
    {^u_flit_counters\.(g_counter|snapshot|u_snapshot_gate)}
    {^u_counter_ctrl\.}
    {^u_apb_regs\.}
    {^u_apb_reset_sync\.}
}
set fabric_bank_inset_um 2.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree balances the tiles' clock pins, whose insertion delay inside the
# tile the timing views give, against the top's own registers
set fabric_clock_root_buffer  BUFx16f_ASAP7_75t_L
set fabric_clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set fabric_clock_wire_layer   M5
set fabric_clock_cluster_size 24
set fabric_clock_cluster_span 24.0
set fabric_clock_slew_ps      60.0

# The tree builder keeps each clock gate as synthesis mapped it. On the
# routed top an ICGx5 that drove eight leaf buffers spread over 63 um put
# 70.2 ps on their inputs (fabric run 18), over the tree's limit, and the
# placement estimate after the tree read those nets 1.04 to 1.34 times
# faster than extraction did (53.7 ps for 70.2, 46.4 for 62.0). After the
# tree, each gate therefore takes the first of these masters, in its own
# threshold flavour, whose worst load reads at most the limit over 1.34 on
# the placement estimate; no gate is made smaller. The wider gates
# (ICGx5p33DC to ICGx8DC, 2.592 um) are left out: their M2 shapes fail
# placement's blocked-layer check under the M3 straps, which stand 2.12 um
# apart over the top's own cell regions, so that local 6's gates found no
# site in their fence. A clock buffer after each gate that still missed
# with ICGx5 (8 gates) made the clock of their registers up to 28 ps
# later on the placement estimate, and the first pass of the repair on the
# routed database still left router violations after 50 minutes (fabric
# run 19, a trial), so those gates are left as they are.
set fabric_clock_gate_masters {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set fabric_clock_gate_slew_ps 44.0

# A tree buffer whose loads stand on opposite sides of a tile gets a driver
# on each side: a copy of the buffer, fed from the same net, takes the loads
# of the side further from it, and each of the two stands halfway between
# the buffer's place and its loads. Where halfway lies on a tile, the driver
# stands just beside the tile's edge, and where that edge is further than
# the reach from halfway, the net is left whole, since the crossing would
# only move to the feeding net.
set fabric_clock_split_reach_um 20.0
set fabric_clock_split_gap_um   0.6

# ----------------------------------------------------------------------------
# Timing repair and routing
# ----------------------------------------------------------------------------

set fabric_hold_margin_ps       10.0
set fabric_route_hold_floor_ps  40.0
set fabric_port_hold_margin_ps  30.0
set fabric_port_setup_guard_ps  40.0
set fabric_port_hold_rounds     4
set fabric_top_layer            M7

# Zone of the hold buffers on a local port's inputs (hold_zone.tcl), by
# local port, in um: local 6's is the top 15 um of the east margin beside
# router 6, below the strip, 0.6 um in from the tile and the outline
set fabric_hold_zones [dict create 6 [list \
    [expr {[lindex [dict get $fabric_sites 6] 4] + $fabric_tile_width + 0.6}] \
    [expr {[lindex [dict get $fabric_sites 6] 5] + $fabric_tile_height - 15.5}] \
    [expr {[lindex $fabric_die 2] - 0.6}] \
    [expr {[lindex [dict get $fabric_sites 6] 5] + $fabric_tile_height - 0.5}]]]

# Electrical repair runs once, on the placement estimate after the tree,
# with margins for the detours that global routing adds round the tiles.
# Detailed routing starts where setup misses by less than the gate share of
# the period on global-route wires. Those wires read -83.7 ps in fabric run
# 12, which routed to +8.7 ps, and -68.1 ps at local 6's ingress stage with
# the grid of fabric run 14, where an INVx1 drove 13.7 fF, a miss that
# sizing on the routed database can mend.
set fabric_slew_margin_pct      30
set fabric_cap_margin_pct       30
set fabric_route_gate_share     0.12

# Port registers whose clock arrives more than the guard before the mean
# over the clock's registers get a slower leaf buffer on the routed
# database (eco.tcl). The flow's extraction read the earliest 3.7 ps less
# early than sign-off did (fabric run 27), against sign-off's 37.0 ps.
set fabric_port_clock          clk
set fabric_port_register_pattern {u_local_port\.(in_valid_q|ready_q|out_credit_q|in_vc_q|in_head_q|in_tail_q|in_error_q|in_dest_q|in_data_q|loc_in_credit|loc_out_)}
set fabric_port_skew_guard_ps  25.0

# The repair on the routed database aims past zero by the difference seen
# between the flow's extraction and sign-off's. At 10 ps the flow read
# +8.7 ps and sign-off -7.2 ps at local 3's input registers (fabric run 12).
set fabric_eco_setup_margin_ps 30.0

# Electrical repair on global-route and routed wires counts a pin within 15%
# of its slew limit as a miss, because the wires that the router lays round
# a changed cell come out longer
set fabric_electrical_limit_ps 272.0

# A pass of that repair is closed when no pin is over this slew, and make
# runs passes, up to FABRIC_ECO_PASSES, until one is
set fabric_eco_closing_slew_ps 300.0

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

set fabric_fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set fabric_rc_rules   rcx_patterns.rules

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set fabric_scan_enable      scan_en
set fabric_clk_scan_chains  {32 33 34 35}
set fabric_pclk_scan_chains {36}
