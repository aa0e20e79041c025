# revision 02h: the base's settings with the patched copy of the RTL and the
# partition's revision 02h
PARTITION := $(abspath $(dir $(DESIGN_CONFIG))/../..)/build/nfc_channel_eco
include $(dir $(DESIGN_CONFIG))config.mk

export VERILOG_FILES := $(subst $(NFC_ROOT)/rtl/,$(NFC_ROOT)/build/eco/src/rtl/,$(VERILOG_FILES))
export VERILOG_INCLUDE_DIRS := $(NFC_ROOT)/build/eco/src/rtl
