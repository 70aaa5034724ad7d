# ===================================================================
# backend_settings.tcl - clock tree, routing and finishing settings
# ===================================================================

# -------------------------------------------------------------------
# Corners
# -------------------------------------------------------------------

# Setup is repaired at SS and hold at FF. Each corner also carries the
# memories' typical views, whose derates come from the constraints.
set corner_kit_names   {slow SS fast FF}
set corner_vts         {RVT LVT SLVT}
set corner_libraries   {
    AO      211120.lib.gz
    INVBUF  220122.lib.gz
    OA      211120.lib.gz
    SEQ     220123.lib
    SIMPLE  211120.lib.gz
}
# The updated kit's rules, with 12% more wire capacitance on M2 to M7
set extraction_rules   $kit_dir/rcx_patterns.rules

# -------------------------------------------------------------------
# Clock tree
# -------------------------------------------------------------------
set clock_wire_layer   M5
set tree_buffers       {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set tree_root_buffer   BUFx16f_ASAP7_75t_L
# Root of each branch behind a clock gate
set gated_root_buffer  BUFx8_ASAP7_75t_L
set tree_max_skew      20
# Leaf clusters of at most 20 registers within 40 um. Left to the
# builder, the denser compact floorplan gave leaf nets of up to 64
# registers and gated branches without a leaf level, whose clock pins
# reached 137 ps of slew at SS.
set tree_cluster_size  20
set tree_cluster_span  40
# At SS. The limit of 60 ps at clock pins holds at TT
set tree_max_slew      65
set macro_clock_pin    clk
# The memories' clock pins hang on the register tree at a net whose
# arrival is this much earlier than the registers' mean
set macro_clock_lead   40
set macro_clock_buffer BUFx12f_ASAP7_75t_L
# Buffer and tap wire, first guess
set macro_buffer_delay 25
set macro_search_reach 120.0
set small_tree_buffer  BUFx12f_ASAP7_75t_L

# Port registers at sign-off: within 5% of the period or 30 ps of the
# mean arrival, at every corner
set port_skew_limit    {0.05 30}
# A leaf buffer of port registers is tapped again, within the reach,
# when their mean lies further than this from the registers' mean, in
# up to three passes
set port_tap_tolerance 8
set port_tap_reach     60.0

# -------------------------------------------------------------------
# Timing repair
# -------------------------------------------------------------------
set test_controls      {scan_en test_mode}
set setup_margin       10
# Hold is repaired to this margin at the clock stage and at global
# route, and the ECO stage repairs the extracted layout to its own
# margin. A margin of 25 ps padded every short path: with the scan
# links grouped by clock gate, the clock stage of the compact layout
# took 4,847 hold buffers at 25 ps and 833 at 12 ps.
set hold_margin        12
set repair_utilization 80

# -------------------------------------------------------------------
# Routing
# -------------------------------------------------------------------

# Lower layers lose some capacity to pin access. M6 and M7 keep all of
# theirs, since the M7 obstructions already take a third of M7
set route_adjustments  {M2 0.40 M3 0.25 M4 0.0 M5 0.05 M6 0.0 M7 0.0}
# M4 holds back capacity for the memories' pins only over their pin
# edge and within this reach of it, a third of a pair channel. At half
# a channel the two held-back zones met, and the routes along the
# channel overflowed M4 at the inner edge of a zone.
set macro_pin_layer      M4
set macro_pin_adjustment 0.10
set macro_pin_reach      4.0
set route_iterations   100
set route_drc_report   route_drc.rpt

# -------------------------------------------------------------------
# Repair on the routed design
# -------------------------------------------------------------------

# Percent of each limit kept in hand
set repair_slew_margin 10
set repair_cap_margin  10
set repair_drc_report  repair_drc.rpt

# -------------------------------------------------------------------
# ECO on the routed design
# -------------------------------------------------------------------
# Setup is repaired below this margin. Sign-off read the ROI input paths
# 11.4 ps worse than this stage in the first layout with clock gates.
set eco_setup_margin   25
set eco_hold_margin    10

# Ports whose hold the ECO stage times against the register nearest
# the mean clock arrival at FF, as a session of the fast corner alone
# does. With both corners loaded, the constraints take a register near
# the mean at both, which read hit inputs 28 ps too kindly at FF.
set hold_ports         {
    clk     {hit_valid hit_data[*] roi_valid roi_data[*] rec_ready rst_n scan_en test_mode
             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
            {hit_ready roi_ready rec_valid rec_data[*]
             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
    reg_clk {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}
            {reg_ack reg_rdata[*] scan_out[7]}
}

# Threshold recovery: an SLVT cell with more setup slack than the
# margin takes its LVT twin, in batches, while the worst setup slack
# stays above the floor
set threshold_margin   40
set threshold_floor    25
set threshold_batch    200
# Downsizing keeps this much setup slack at SS on every path it touches,
# the run record's tolerance of 2% of the period
set downsize_margin    20
set downsize_batch     500
# Leakage recovery from LVT to RVT keeps the same floor of setup slack
# at SS as the threshold recovery
set leakage_margin     40
set leakage_min_slack  25
set leakage_batch      500

# -------------------------------------------------------------------
# Finishing
# -------------------------------------------------------------------

# Each threshold flavour needs its own fillers, to continue its implant
set filler_cells       {}
foreach flavour {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set netlist_removals   $filler_cells
