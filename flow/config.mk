# ============================================================================
# config.mk  Flow settings of the block ulfe by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit and run-time platform
# ----------------------------------------------------------------------------
export PLATFORM_DIR      = $(BUILD_DIR)/platform
export WITHDRAWN_MACRO   = RM_IHPSG13_1P_2048x64_c2_bm_bist
export SRAM_VIEWS        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export CORNERS           = slow fast
export LIB_SLOW          = sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_FAST          = sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_LIB_SLOW    = slow_1p08V_125C.lib
export MACRO_LIB_FAST    = fast_1p32V_m55C.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export CLOCK_GATE_CELL   = sg13g2_slgcp_1
export CLOCK_GATE_MIN    = 8
export ABC_PERIOD_PS     = 8695
export ABC_DRIVER        = sg13g2_buf_2
export ABC_LOAD_FF       = 6
export DONT_USE          = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_UTILIZATION  = 0.53
export DIE_SIZE          = 1145.76 3402.00
export CORE_ASPECT       = 3.0
export CORE_MARGIN       = 10.0
export MACRO_HALO        = 12.0
export EAST_COLUMN_MIN   = 150.0
# The global router carries only 70 to 100 of the 141 nets that cross each
# inner bank on TopMetal1; the rest run round the banks' east ends along
# the channels, whose 30.24 um gave four routing rows and overflowed there
# (release-8, trial t11: 47 edges). Four rows more per channel (45.36 um)
# routed without overflow (trial t15).
export BANK_CHANNEL      = 45.36
export PIN_HOR_LAYER     = Metal3
export PIN_VER_LAYER     = Metal2
export SCAN_CHAINS       = 8

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export RAIL_WIDTH        = 0.44
export STRAP_WIDTH       = 3.2
export STRAP_PITCH       = 89.92
export MACRO_STRAP_WIDTH = 2.0
export MACRO_STRAP_PITCH = 20.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY     = 0.62
# Packet port logic fixed in the north band (floorplan.tcl): off, see there
export PACKET_BAND       = 0
export MACRO_TIE_PINS    = 16
# Buffer that each outer bank's read data pin drives across its channel
export READ_BUFFER        = sg13g2_buf_4
export REPAIR_SLEW_MARGIN = 20
export REPAIR_CAP_MARGIN  = 20
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export CTS_TRUNK_BUFFER  = sg13g2_buf_16
export CTS_TRUNK_STEP    = 400.0
export CTS_ROOT_BUFFER   = sg13g2_buf_16
export CTS_BUFFERS       = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE  = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE  = 100
export CTS_REPAIR_TNS    = 20
export CTS_GATE_SPAN     = 400.0
export CTS_ADVANCED_MACROS = *sym_bank*
export CTS_BANK_BUFFER   = sg13g2_buf_8
export CTS_BANK_DELAY    = 5
# Balancing of the built tree (cts_balance.tcl): leaves more than the
# window from the mean register arrival are fed from a net within the
# radius, or get buffers of about one stage each in front; registers at the
# end of input paths with less than the input slack are clocked up to the
# input skew later (ns, um)
export CTS_BALANCE_BUFFER = sg13g2_buf_4
export CTS_BAND_MIN_SINKS = 16
export CTS_TAP_STAGE      = 0.13
export CTS_BALANCE_WINDOW = 0.20
# Early leaves and gates delayed again on the global routes (flow/grt.tcl)
export GRT_BALANCE        = delays
export GRT_BALANCE_WINDOW = 0.15
# A delayed leaf keeps its gate's lead this far inside the limit of 1.0 ns:
# routed arrivals differ from the global route's by about 0.03 ns
export GRT_GATE_LEAD_MAX  = 0.95
export CTS_BALANCE_RADIUS = 250.0
export CTS_BALANCE_STAGE  = 0.10
export CTS_INPUT_SKEW     = 0.30
export CTS_INPUT_SLACK    = 0.30
# Input registers below a gate stay this far after its clock pin at most:
# the gate lead limit of 1.0 ns less 0.15 ns that routing moves an arrival
export CTS_GATE_LEAD_MAX  = 0.85
export HOLD_MARGIN       = 0.05

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export GRT_ADJUSTMENTS   = Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.0
export GRT_CLOSED_MACROS = *sym_bank*
export GRT_REPAIR        = design setup
export GRT_REPAIR_TNS    = 100
# With a setup margin of 0.1 ns (release-6), global route's setup repair
# took 43 min against 13 in release-3 and ended at -1.295 ns; that run also
# held the packet band, so the margin's own share is not known. Back at 0.
export SETUP_MARGIN      = 0.0
# The stage fails when a global route ends with overflow (scripts/
# check_grt_log.py), so that detailed routing never starts from congested
# guides, as release-6 did. 1 lets a trial go on.
export GRT_ALLOW_OVERFLOW ?= 0
export ANTENNA_DIODE     = sg13g2_antennanp
export ANTENNA_MARGIN    = 30
export FILL_CELLS        = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
export DROUTE_END_ITER   = 20
export MACRO_ROUTE_INSET = 1.0
export ANTENNA_ROUNDS    = 1

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------
export ECO_REPAIR        = ports slew setup hold
export ECO_SLEW_BUFFER   = sg13g2_buf_4
# An input whose nearest load is further than ECO_PORT_REACH um from its pin
# gets an ECO_PORT_BUFFER beside the pin (eco.tcl)
export ECO_PORT_BUFFER   = sg13g2_buf_8
export ECO_PORT_REACH    = 200
# A macro output that drives more than ECO_MACRO_CAP pF gets a buffer
# beside its pin (the macros' Liberty limit is 0.064 pF)
export ECO_MACRO_CAP     = 0.060
export ECO_ROUNDS        = 2
export ECO_REPAIR_TNS    = 100
export ECO_SETUP_MARGIN  = 0.15
