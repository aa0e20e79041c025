export DESIGN_NAME = nfc_channel
export PLATFORM = ihp-sg13g2

NFC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export NFC_ROOT

# the kit's own SRAM views, because the platform's copy gives A_DOUT a
# maximum capacitance of 6.4e-14 pF, which stops the resizer (RSZ-0169)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# synthesis
export VERILOG_FILES = $(addprefix $(NFC_ROOT)/rtl/common/,clock_gate.v reset_sync.v sync_2ff.v sync_bus.v sram_512x64.v) \
                       $(sort $(wildcard $(NFC_ROOT)/rtl/nfc_channel/*.v))
export VERILOG_INCLUDE_DIRS = $(NFC_ROOT)/rtl
export SDC_FILE = $(NFC_ROOT)/flow/nfc_channel/synth.sdc
# slang elaborates as the sign-off tools do and rejects more than read_verilog
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# map at the slow corner, where setup binds, against the real period
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 8510

# the delay script gave slower logic than the area script on this kit
export ABC_AREA = 1

# timing corners of the own stages, macros in each
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# floorplan of 3,460 sites by 206 rows of core, 52% utilization of the scan
# netlist and the macros (see the plan's floorplan), which holds both page buffers
# side by side with a 91.84 um gap between them, a margin of 9.6 um and 3 rows
# for the pins, and a keep-out around each page buffer
export DIE_AREA = 0 0 1680.0 801.36
export CORE_AREA = 9.6 11.34 1670.4 790.02
export MACRO_HALO_X = 5.0
export MACRO_HALO_Y = 10.0
export PIN_LAYER = Metal4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement a little under the platform's density of 0.65, since repair and
# the clock tree still add cells
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1

# scan, the clock of each scan_in and scan_out bit
export SCAN_CHAINS = clk clk clk ring_clk

# clock tree, with clusters of at most the Liberty fanout limit of 8
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF = sg13g2_buf_16

# repair margins, hold at the slow, typical and fast corners. Extraction at
# the fast corner's low capacitance took up to 0.12 ns of hold from the
# routed estimate, and a margin of 0.15 ns left 21 ps at sign-off.
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.2

# routing
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ANTENNA_DIODE = sg13g2_antennanp
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
