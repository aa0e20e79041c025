include = "signoff/nfc_channel.limits.toml"
name = "nfc_channel-eco"
design = "designs/nfc_channel_eco.json"

# the routed block takes about an hour of decks and proofs
patience = 3

[vars]
base = "build/nfc_channel"
build = "build/nfc_channel_eco"

[files]
synth = "$build/1_2_yosys.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# revision 02h in the base's metal: no cell added, removed, resized or moved
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "revision 02h is made in metal on spare cells of the base"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the nets that the change touches, as flow/scripts/eco_metal.tcl counts them:
# 75 whose pins change and 23 held signal nets that lay in the new wires' way
[[goal]]
figure = "nets_rerouted"
max = 98

# the patched bench on the base RTL must fail
[[fault]]
name = "base_rtl"
build = "cp rtl/nfc_channel/chan_ring.v build/eco/src/rtl/nfc_channel/chan_ring.v"
fails = "bench"

[[mode]]
name = "func"
sdc = ["constraints/nfc_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nfc_channel/shift.sdc"]

# port budgets, drivers and loads, derived in the budgets document
[[timing.port]]
name = ["cmd_*", "wr_*", "rd_*", "cpl_*"]
input_ns = [0.0, 4.25]
output_ns = [-0.4, 4.25]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [-0.4, 6.0]
output_ns = [-0.4, 6.0]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = ["phy_*"]
input_ns = [-0.1, 4.4]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_mode"]
driver = "sg13g2_buf_4"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[timing.macro_pin]]
name = ["u_page0.u_macro/A_DOUT*", "u_page1.u_macro/A_DOUT*"]
reason = "the platform's Liberty gives A_DOUT a maximum capacitance of 6.4e-14 pF, a unit slip for the 64 fF of the kit's own copy, which the flow reads"

# reserved bits of the descriptor and of the completion word
[[allow]]
what = "unread_input"
names = ["cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]"]
reason = "descriptor bits 49:44 are reserved and ignored by the channel"

[[allow]]
what = "constant_output"
names = ["cpl_data[14]", "cpl_data[15]", "cpl_data[19]"]
reason = "the completion's corrected count is at most 32 and its status code at most 7, so bits 15:14 and 19 of the word are always zero"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched by placement"

# commit of the ring registers to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_timing_sync.request", "u_ring.u_timing_sync.held_valid"]
reason = "return-to-zero request and its valid flag, each through sync_2ff into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_timing_sync.acknowledge"]
reason = "acknowledge of the request, through sync_2ff back into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_timing_sync.held_data"]
reason = "held while the request is high and loaded only on its synchronized rising edge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan mode takes every reset straight from its pin, which the tester holds high while shifting"
