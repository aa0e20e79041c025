export DESIGN_NAME = nfc
export PLATFORM = ihp-sg13g2

NFC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export NFC_ROOT

# the kit's own SRAM views, because the platform's copy gives A_DOUT a
# maximum capacitance of 6.4e-14 pF, which stops the resizer (RSZ-0169)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# the partition as a hard block: the views of its routed database once its
# back end has written them, until then the abstract of its placed database.
# The top's metal-only change takes the partition's own from its folder.
PARTITION ?= $(NFC_ROOT)/build/nfc_channel
ABSTRACT = $(firstword $(wildcard $(PARTITION)/views) $(PARTITION)/abstract)

# synthesis, with the partition's Liberty view in place of its RTL
export VERILOG_FILES = $(addprefix $(NFC_ROOT)/rtl/common/,clock_gate.v reset_sync.v sync_2ff.v sync_bus.v sram_256x64.v sram_256x32.v) \
                       $(sort $(wildcard $(NFC_ROOT)/rtl/nfc/*.v))
export VERILOG_INCLUDE_DIRS = $(NFC_ROOT)/rtl
export SDC_FILE = $(NFC_ROOT)/flow/nfc/synth.sdc
# slang elaborates as the sign-off tools do and rejects more than read_verilog
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(ABSTRACT)/nfc_channel.lef
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(ABSTRACT)/nfc_channel_slow.lib

# map at the slow corner, where setup binds, against the real period
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 8510

# the delay script gave slower logic than the area script on this kit
export ABC_AREA = 1

# No state re-encoding: synthesis turned the round-robin pointers into
# one-hot registers that have no partner in the RTL, which the sign-off's
# comparison with the RTL could not match (189 next states unproved).
export SYNTH_ARGS = -nofsm

# timing corners of the own stages, macros and partition in each. Once the
# partition is routed, the stages take the flow's copy of its views, whose
# input hold checks hold the partition's minimum budgets (views.tcl).
PARTITION_TIMING = $(firstword $(wildcard $(PARTITION)/views/budget) $(PARTITION)/abstract)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(PARTITION_TIMING)/nfc_channel_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) $(PARTITION_TIMING)/nfc_channel_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) $(PARTITION_TIMING)/nfc_channel_typ.lib

# floorplan of four partitions of 1,680 um with 20 um between them, a south
# band of 8 rows under them and a strip of 70 rows over them, and a keep-out
# around each SRAM
export DIE_AREA = 0 0 6820.32 1134.0
export CORE_AREA = 20.16 18.9 6800.16 1115.1
export PARTITION_GAP = 20.0
export SOUTH_BAND_ROWS = 8
export MACRO_HALO_X = 5.0
export MACRO_HALO_Y = 10.0
export PIN_LAYER = Metal4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement, less dense because the strip has room to spread the slices.
# By wire length, since the regions below now hold the units that spread
# across the strip without them. With the regions in place, the timing-driven
# placer's own repair stopped at an overflow of 0.63 on the net of the reset
# synchronizer's mux (RSZ-2008), on both the old and the new netlist; without
# them it runs.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0

# placement regions of the slices, the AXI4 units and the queues
# (flow/nfc/regions.tcl), filled to 45% by their own cells, because the
# global placer spreads a region's cells to PLACE_DENSITY and refuses one
# that is fuller, and the rest is room for repair and the clock tree. A
# channel of 15 um over the slices holds the clock trunks and the logic
# between the units.
export REGION_DENSITY = 0.45
export REGION_CHANNEL = 15.0

# scan, the clock of each scan_in and scan_out bit, and the partitions' own
# chains that join them with the length of each
export SCAN_CHAINS = clk clk clk clk clk clk ring_clk ring_clk
export BLOCK_SCAN_CHAINS = clk clk clk ring_clk
export BLOCK_SCAN_WEIGHT = 1340

# clock tree: leaves of at most eight sinks, because the kit's fanout limit
# binds clocks too, and a buffer every 100 um of trunk
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 100

# trunks of clk and ring_clk (flow/nfc/cts.tcl), buffers at most 400 um
# apart
export CTS_TRUNK_SPACING = 400.0

# repair after the clock tree and at global routing: hold at all three
# corners, and setup and slew held tighter than the estimate needs, since
# the extracted routes read slower (see flow/nfc/route.tcl)
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.3
export REPAIR_MAX_SLEW = 0.6

# routing, with a diode cell for the partitions' pins, and fill without
# decap cells, which break M1.b
export DIODE_CELL = sg13g2_antennanp
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# the GDS merges the SRAMs' and the routed partition's own
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(PARTITION)/6_final.gds
