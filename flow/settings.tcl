# Pherkad-JXR layout settings, by stage of the flow
proc setting {name value} {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}

# Platform
# The pads' timing views come from the PDK, as in sign-off, and all other views from the flow's platform.
setting PLACE_SITE CoreSite
setting MIN_ROUTING_LAYER Metal2
setting MAX_ROUTING_LAYER TopMetal2
setting SETRC_FILE $::env(PLATFORM_DIR)/setRC.tcl
setting DONT_USE_CELLS {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl?q_1 sg13g2_dllr_1 sg13g2_dlhr_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}
setting TIEHI_CELL_AND_PORT {sg13g2_tiehi L_HI}
setting TIELO_CELL_AND_PORT {sg13g2_tielo L_LO}

# Floorplan
# Outline of release 1.2: 53% starting utilization of release 1.1's netlist, and the pad band of IO_LENGTH,
# bond pads, seal ring and CORE_MARGIN on each side
setting CORE_UTILIZATION 53
setting CORE_WIDTH 2289.12
setting CORE_HEIGHT 2286.90
setting DIE_SIZE 3005
setting CORE_MARGIN 36
setting IO_LENGTH 180
setting IO_BONDPAD_SIZE 70
setting IO_BONDPAD_NAME bondpad_70x70
setting IO_SEALRING_OFFSET 70
setting IO_PAD_GAP 2.0
setting IO_FILLER_CELLS {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
# Pad instances are named u_pad_<side><order>_<port>, in the pinout's order on each side.
setting PAD_NAME_REGEX {u_pad_([nsew])([0-9]+)_}
# Spread of each side: {pads start end packed}, start and end as shares of the side's pad row.
setting IO_WEST_GROUPS {{24 0.0 1.0 0}}
setting IO_NORTH_GROUPS {{11 0.0 0.5 0} {4 0.5 1.0 0}}
setting IO_EAST_GROUPS {{17 0.0 1.0 1}}
setting IO_SOUTH_GROUPS {{22 0.0 1.0 0}}
setting COEFFICIENT_RAM RM_IHPSG13_1P_512x64_c2_bm_bist
setting QMAP_RAM RM_IHPSG13_1P_64x64_c2_bm_bist
setting MACRO_PLACE_HALO {10 10}
setting MACRO_COLUMN_GAP 140
setting MACRO_CHANNEL_MIN 60
setting MACRO_CHANNEL_TRACK_SHARE 0.65
setting SOUTH_BAND 0.45
setting MANUFACTURING_GRID 0.005

# Scan
setting SCAN_FLOPS {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
setting SCAN_LOCKUP_CELL sg13g2_dllrq_1
setting SCAN_COLUMN_WIDTH 60
# The macros' BIST enable must hold still through shift and capture, so its flop stays off the chains.
setting SCAN_PLAIN_FLOPS {u_core.u_tac.macro_bist_en*}

# Power grid
setting PDN_RING_WIDTH 10.0
# The two rings are 10 um wide and run along whole sides of the core, so the kit's rule TM2.bR asks for 5 um between
# them on TopMetal2.
setting PDN_RING_SPACING 5.0
setting PDN_RING_OFFSET 4.0
setting PDN_TOP_WIDTH 5.0
setting PDN_TOP_PITCH 60.0
setting PDN_MACRO_WIDTH 2.0
setting PDN_MACRO_PITCH 20.0

# Placement
setting PLACE_DENSITY 0.60
setting GPL_TIMING_DRIVEN 0
# The read mux boxes start at this share of cell area. Repair later adds buffers on the read data inside each
# box, which took a box from 50% to 63% at placement.
setting READ_MUX_DENSITY 0.4
setting HIGH_FANOUT_LOADS 1000
setting HIGH_FANOUT_GROUP 8
# The kept levels are not repaired, so their cells must meet the 1.0 ns transition limit alone. A buf_2 leaf
# over a sparse group of reset pins reached 1.32 ns at the slow corner. These nets hardly switch, so the larger
# leaves cost area only.
setting HIGH_FANOUT_CELLS {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}
setting HIGH_FANOUT_KEPT_LEVELS 2
setting HOST_LINK_PORTS {^(hst_data|hst_valid|hst_sos|code_credit|hst_credit|code_data|code_inv|code_valid|code_eos)(\[[0-9]+\])?$}
setting READ_MUX_REGISTERS {u_core.u_cbuf.q_rdata* u_core.u_cbuf.c_rdata* u_core.u_cbuf.q_source_capture* u_core.u_cbuf.c_source_capture*}
setting READ_MUX_SELECT_REGISTERS {u_core.u_cbuf.q_source_* u_core.u_cbuf.c_source_*}
setting HOLD_SLACK_MARGIN 0.1
setting SETUP_SLACK_MARGIN 0.0
setting TNS_END_PERCENT 100
# Macro pins tied to one value share a tie cell, up to the cells' fanout limit and within a span along the edge.
setting TIE_FANOUT 8
setting TIE_SPAN 40
# Spare groups for metal fixes: one within SPARE_REACH um of every logic cell
setting SPARE_CELLS {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21o_1 sg13g2_a22oi_1 sg13g2_mux2_1 sg13g2_buf_1 sg13g2_dfrbp_1}
setting SPARE_PITCH 200
setting SPARE_REACH 150

# Clock tree
setting CTS_CLUSTER_SIZE 8
setting CTS_CLUSTER_DIAMETER 300
# Slew that the tree aims at on clock pins, at the slow corner. The libraries' own aim of 84 ps kept branches short and
# the tree 13 levels deep, with buffers in series to balance them.
setting CTS_MAX_SLEW 0.15
setting CTS_MAX_SKEW 0.25
setting CTS_BUF_LIST {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
setting CODE_PORT_OUTPUTS {^(code_data|code_inv|code_valid|code_eos)(\[[0-9]+\])?$}
setting CODE_PORT_DELAY_CELLS {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
setting CODE_PORT_HOLD_TARGET 0.12
setting CODE_PORT_HOLD_SPAN 0.08

# Routing
# Global routing counts every free track. With a share kept back on Metal2 and Metal3 it left a few gcells over
# capacity in the middle channel, under the rail vias of the TopMetal1 straps, which detailed routing cleared.
setting GRT_LAYER_ADJUSTMENTS {Metal2-TopMetal2 0.0}
# Decap cells in the row gaps before detailed routing, the largest first. Neither Liberty nor the kit's data sheet
# gives their capacitance, so the figures are those of the kit's SPICE netlists on its typical models at 1.2 V.
setting DECAP_CELLS {sg13g2_decap_8 sg13g2_decap_4}
setting DECAP_FARADS {sg13g2_decap_8 35.5e-15 sg13g2_decap_4 17.9e-15}
# Cells added or resized after detailed routing clear the decap and fill cells within this many um for their room.
setting DECAP_CLEARANCE 15
setting ANTENNA_CELL sg13g2_antennanp
setting ANTENNA_MARGIN 10
# Slew and load limits are repaired with room for sign-off's maximum-RC extraction.
setting REPAIR_SLEW_MARGIN 20
setting REPAIR_CAP_MARGIN 20

# ECO
# Sign-off scales the nominal extraction's capacitance by these factors at its maximum- and minimum-RC corners.
setting RC_CORNER_FACTORS {slow 1.12 fast 0.88}
# The routed repair extracts on the nominal rules with the layout tool's own engine, which read 0.12 ns more setup
# slack than sign-off's extraction at the maximum-RC corner on the same database, so its margin covers that step.
# The rounds after it read sign-off's extraction and keep a small margin.
setting ECO_SETUP_MARGIN 0.15
setting ECO_SPEF_SETUP_MARGIN 0.02
setting ECO_SKEW_MARGIN 0.05
setting ECO_LIMIT_MARGIN 5
setting ECO_PIN_BUFFER sg13g2_buf_2
setting ECO_MACRO_PIN_SLEW 0.55
setting ECO_HOLD_MARGIN 0.03
setting ECO_ROUNDS 6
setting ECO_CLOSING_ROUNDS 4
setting ECO_WIRE_BUFFER sg13g2_buf_4
setting ECO_SKEW_CELL sg13g2_buf_2
setting ECO_SKEW_BUFFERS 3

# Fill
# Plain fill where no decap cell fits, and where cells added after routing left room. Decap cells placed after
# routing break Metal1 spacing (M1.b).
setting FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
