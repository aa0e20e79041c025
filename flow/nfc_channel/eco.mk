# revision 02h: the base's settings with the patched copy of the RTL
include $(dir $(DESIGN_CONFIG))config.mk

export VERILOG_FILES := $(subst $(NFC_ROOT)/rtl/,$(NFC_ROOT)/build/eco/src/rtl/,$(VERILOG_FILES))
export VERILOG_INCLUDE_DIRS := $(NFC_ROOT)/build/eco/src/rtl

# The partition's revision keeps the base's clock latency, which the top's
# tree was balanced to: the changed nets stay out of the tracks beside held
# clock wires of 2 um and more (eco_metal_route.tcl). In nfc-1.1-diodes,
# changed nets ran up to 49 um in the Metal3 track beside ring_clk's trunk
# and moved the latency of 95 of its 330 registers by more than 10 ps.
export ECO_CLOCK_KEEPOUT := 2.0
