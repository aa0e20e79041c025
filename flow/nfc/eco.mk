# revision 02h: the base's settings with the patched copy of the RTL and the
# partition's revision 02h
PARTITION := $(abspath $(dir $(DESIGN_CONFIG))/../..)/build/nfc_channel_eco
include $(dir $(DESIGN_CONFIG))config.mk

export VERILOG_FILES := $(subst $(NFC_ROOT)/rtl/,$(NFC_ROOT)/build/eco/src/rtl/,$(VERILOG_FILES))
export VERILOG_INCLUDE_DIRS := $(NFC_ROOT)/build/eco/src/rtl

# The changed nets of the top's revision are routed with little Metal2 and
# Metal3, so that their long runs lie on Metal4 and Metal5. With the router's
# own shares, u_ring.address[4] broke the Metal3 cumulative antenna ratio
# (240 against 200) at an existing load, u_ring.write_low[8]'s scan input, in
# every session, whatever spare diode it took; with these it routed clean in
# five sessions on the base of nfc-1.1-fixes.
export ECO_METAL_LAYER_ADJUSTMENTS := Metal2 0.8 Metal3 0.8
