export DESIGN = rockjumper
export FIFO_MACRO = RM_IHPSG13_2P_256x32_c2_bm_bist
export BANK_MACRO = RM_IHPSG13_1P_256x32_c2_bm_bist
export MACROS = $(FIFO_MACRO) $(BANK_MACRO)

# synthesis
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export ABC_DRIVER_CELL = sg13g2_buf_4
export ABC_LOAD_FF = 6.0
export ABC_PERIOD_PS = 7272.7
SETTINGS_synth = DESIGN MACROS DONT_USE_CELLS ABC_DRIVER_CELL ABC_LOAD_FF ABC_PERIOD_PS

# floorplan
export CORE_UTILIZATION = 0.53
export CORE_ASPECT = 1.5
export RING_MARGIN = 40
export IO_LENGTH = 180
export BONDPAD_SIZE = 70
export SEALRING_MARGIN = 70
export BONDPAD_MASTER = bondpad_70x70
export IO_SUPPLY_GAP = 5
export LINK_SIDE_SHARE = 0.8
export KEEPOUT_SHARE = 0.2
export BANK_EAST_OFFSET = 80
export BANK_SOUTH_OFFSET = 40
export BANK_CHANNEL = 100
export BANK_GAP = 30
export BANK_CHANNEL_SHORT = 80
export BANK_GAP_SHORT = 20
export HALO_PIN_EDGE = 10
export HALO_OTHER_EDGE = 20
export TIE_SEPARATION = 5
SETTINGS_floorplan = DESIGN FIFO_MACRO BANK_MACRO DONT_USE_CELLS CORE_UTILIZATION CORE_ASPECT RING_MARGIN IO_LENGTH \
  BONDPAD_SIZE SEALRING_MARGIN BONDPAD_MASTER IO_SUPPLY_GAP LINK_SIDE_SHARE KEEPOUT_SHARE BANK_EAST_OFFSET \
  BANK_SOUTH_OFFSET BANK_CHANNEL BANK_GAP BANK_CHANNEL_SHORT BANK_GAP_SHORT HALO_PIN_EDGE HALO_OTHER_EDGE TIE_SEPARATION

# scan
export SCAN_EXCLUDE = *.u_test_mode_reg *.u_clock_control.shift_phase*
SETTINGS_scan = SCAN_EXCLUDE

# power grid
export PDN_RING_WIDTH = 10
# 5 um, the kit's TopMetal2 spacing beside lines wider than 5 um over a run of more than 50 um (TM2.bR)
export PDN_RING_SPACING = 5
# the ring keeps more than 5 um, the TopMetal2 spacing of wide wires, from the keep-out's obstructions, or
# pdngen cuts the inner ring where it passes the keep-out
export PDN_RING_OFFSET = 6
export PDN_STRAP_WIDTH = 6
export PDN_STRAP_PITCH = 75.6
export PDN_STRAP_OFFSET = 20
export PDN_SRAM_STRAP_WIDTH = 2
export PDN_SRAM_STRAP_PITCH = 10
export PDN_PAD_STRAP_WIDTH = 16
SETTINGS_pdn = PDN_RING_WIDTH PDN_RING_SPACING PDN_RING_OFFSET PDN_STRAP_WIDTH PDN_STRAP_PITCH PDN_STRAP_OFFSET \
  PDN_SRAM_STRAP_WIDTH PDN_SRAM_STRAP_PITCH PDN_PAD_STRAP_WIDTH

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_LAYER_ADJUSTMENT = 0.3
export SCAN_STITCH = flow/scan_chains.tcl
SETTINGS_global_place = DONT_USE_CELLS TIE_SEPARATION PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN \
  GPL_LAYER_ADJUSTMENT SCAN_STITCH
# spare groups for metal-only changes, on a grid over the standard-cell area, clear of halos and the bank column (um)
export SPARE_PITCH = 160
export SPARE_CLEARANCE = 20
SETTINGS_place = DONT_USE_CELLS FIFO_MACRO BANK_MACRO KEEPOUT_SHARE HALO_PIN_EDGE HALO_OTHER_EDGE SPARE_PITCH \
  SPARE_CLEARANCE

# clock tree
# leaves hold 8 sinks at most, since the fanout limit of 8 binds the clock nets too
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 100
export CTS_APPLY_NDR =
export CTS_GROUP_BUFFER = sg13g2_buf_4
export CTS_GROUP_TOLERANCE = 0.1
export CTS_LEAF_TOLERANCE = 0.15
export CTS_TAP_BUFFER = sg13g2_buf_16
export CTS_TAP_SPAN = 300
# in the shift mode the half_clk divider is a scan register of group 2, held to 3% of the shift period (0.65 ns)
# from that group's mean by the port skew limit (ns)
export CTS_DIVIDER_LEAD = 0.45
export CTS_DELAY_CELL = sg13g2_dlygate4sd3_1
export CTS_OUTPUT_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.03
# test-mode hold is repaired after the tree alone, since global route repairs the func mode, and routing took 0.05 ns
# from the synchronizer inputs behind the link test clock (ns)
export TEST_HOLD_SLACK_MARGIN = 0.1
SETTINGS_cts = DONT_USE_CELLS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_APPLY_NDR \
  CTS_GROUP_BUFFER CTS_GROUP_TOLERANCE CTS_LEAF_TOLERANCE CTS_TAP_BUFFER CTS_TAP_SPAN CTS_DIVIDER_LEAD CTS_DELAY_CELL \
  CTS_OUTPUT_DELAY_CELLS \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TEST_HOLD_SLACK_MARGIN

# global route
# Metal2 and Metal3 are held back for the detailed router's pin access
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_PIN = A
# the SRAM inputs' slew limit is 0.476 ns in the typical view against 0.595 ns in the slow one, and the flow times
# slow and fast only, so slew is repaired to 80% of each limit
export GRT_SLEW_MARGIN = 20
export GRT_CAP_MARGIN = 10
export GRT_SETUP_MARGIN = 0.05
export GRT_REPAIR_TNS = 100
export GRT_MAX_ITERATIONS = 500
export GRT_ANTENNA_ITERATIONS = 5
export GRT_ANTENNA_MARGIN = 10
SETTINGS_global_route = DONT_USE_CELLS GRT_LAYER_ADJUSTMENTS HALO_PIN_EDGE HOLD_SLACK_MARGIN ANTENNA_CELL ANTENNA_PIN \
  GRT_SLEW_MARGIN GRT_CAP_MARGIN GRT_SETUP_MARGIN GRT_REPAIR_TNS GRT_MAX_ITERATIONS GRT_ANTENNA_ITERATIONS GRT_ANTENNA_MARGIN

# detailed route
# Decap capacitance per cell in pF: the gate areas of its two devices (decap_8: nmos 0.84, pmos 2.0 um2) times the
# oxide capacitance from the electrical oxide thickness of the SG13G2 process specification, section 2.16 (2.65 nm
# nmos, 2.45 nm pmos, so 13.0 and 14.1 fF/um2). The target takes about half the free sites after global route and
# leaves the rest for the repair and antenna rounds.
export DECAP_CELLS = sg13g2_decap_8 0.0391 sg13g2_decap_4 0.0196
export DECAP_TARGET = 900
# the wide fillers carry the most Activ and GatPoly towards the density rules
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export DRT_ANTENNA_ROUNDS = 3
export DRT_ANTENNA_MARGIN = 10
SETTINGS_detail_route = SDC DECAP_CELLS DECAP_TARGET FILL_CELLS ANTENNA_CELL DRT_ANTENNA_ROUNDS DRT_ANTENNA_MARGIN
export ANTENNA_BUFFER = sg13g2_buf_2
SETTINGS_final = FILL_CELLS BONDPAD_MASTER EXTRACT_CUT_OHMS EXTRACT_RULES EXTRACT_CAP_SCALE ANTENNA_BUFFER

# routed repair
# The kit's extraction rules and resistance per cut, with the capacitance scaled at each corner, as the
# sign-off extracts. On run 016's final database this extraction equals the sign-off's, and the flow's
# Liberty views read every worst slack 0.02 to 0.14 ns below the sign-off's, so the repair needs no margin
# of its own.
export EXTRACT_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export EXTRACT_CUT_OHMS = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export EXTRACT_CAP_SCALE = slow 1.12 fast 0.88
export ECO_MODES = func capture shift
# the route of a round moves some paths (run 016's database: +0.022 ns after the repair, -0.597 ns routed), so a
# second round repairs what the first route left
export ECO_ROUNDS = 2
export ECO_SETUP_MARGIN = 0.0
export ECO_HOLD_MARGIN = 0.0
# a mode's last few hold endpoints get a delay cell (0.6 ns at the slow corner) where setup has room
export ECO_DELAY_CELL = sg13g2_dlygate4sd3_1
export ECO_DELAY_LIMIT = 20
export ECO_DELAY_SETUP_SLACK = 1.0
# drives a net whose routed length leaves its own driver over the slew limit
export ECO_SLEW_BUFFER = sg13g2_buf_4
# load above which an SRAM output gets a buffer beside its pin: the pins' 64 fF less the repair's 10%
export ECO_SRAM_LOAD = 0.0576

# hold and removal between core_clk and half_clk, one corner a session, fast first as after the tree
export ECO_CROSSING_CORNERS = fast slow
export ECO_CROSSING_HOLD_MARGIN = 0.03
