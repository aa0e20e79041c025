include = "signoff/nfc.limits.toml"
name = "nfc-eco"
design = "designs/nfc_eco.json"
# a top of four partitions over 7.9 mm2 takes longer in every tool
patience = 3

[vars]
base = "build/nfc"
build = "build/nfc_eco"
partition = "build/nfc_channel_eco"

[files]
synth = "$build/1_2_yosys.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# revision 02h in the base's metal: no cell added, removed, resized or moved
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "revision 02h is made in metal on spare cells of the base, with the partition's revision 02h in all four places"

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
# 38 whose pins change (the tie nets of the diodes that it took among them)
# and 5 held signal nets that lay in the new wires' way
[[goal]]
figure = "nets_rerouted"
max = 43

# the base partition's views in place of revision 02h's must fail
[[fault]]
name = "base_partition"
build = "tests/faults/plant_base_partition.sh"
fails = "levels"
needs = ["build/nfc_channel/6_final.gds", "build/nfc_channel/views/nfc_channel.lef", "build/nfc_channel/views/nfc_channel_slow.lib", "build/nfc_channel/views/nfc_channel_typ.lib", "build/nfc_channel/views/nfc_channel_fast.lib"]

# the patched bench on the base RTL must fail
[[fault]]
name = "base_rtl"
build = "cp rtl/nfc/nfc_ring.v build/eco/src/rtl/nfc/nfc_ring.v && cp rtl/nfc_channel/chan_ring.v build/eco/src/rtl/nfc_channel/chan_ring.v"
fails = "bench"

[[mode]]
name = "func"
sdc = ["constraints/nfc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nfc/shift.sdc"]

# shift mode keeps the functional budgets; drivers and loads everywhere
[[timing.port]]
name = ["m_axi_*"]
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["desc_*", "cpl_*"]
modes = ["shift"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[timing.port]]
name = ["phy*"]
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 50

[[macro]]
name = "nfc_channel"
lef = "$partition/views/nfc_channel.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/views/nfc_channel_slow.lib", typical = "$partition/views/nfc_channel_typ.lib", fast = "$partition/views/nfc_channel_fast.lib" }
report = "build/signoff/nfc_channel_eco/report.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[timing.macro_pin]]
name = ["u_desc_ram.u_macro/A_DOUT*", "u_cpl_ram.u_macro/A_DOUT*"]
reason = "the platform's Liberty gives A_DOUT a maximum capacitance of 6.4e-14 pF, a unit slip for the 64 fF of the kit's own copy, which the flow reads"

[[allow]]
what = "unread_input"
names = ["m_axi_bresp", "m_axi_rresp", "m_axi_rlast", "m_axi_bid[2]", "m_axi_bid[3]", "m_axi_rid[2]", "m_axi_rid[3]"]
reason = "every burst is 64 beats counted by the top, responses other than OKAY are not reported, and the IDs' upper bits are always zero because awid and arid are {2'b00, channel}"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]", "m_axi_araddr[8]", "m_axi_arburst", "m_axi_arlen", "m_axi_arsize", "m_axi_arid[2]", "m_axi_arid[3]", "m_axi_awburst", "m_axi_awlen", "m_axi_awsize", "m_axi_awid[2]", "m_axi_awid[3]", "m_axi_wstrb", "m_axi_rready", "m_axi_bready"]
reason = "every burst is INCR, 64 beats of 8 bytes and 512-byte aligned, with all strobes set and IDs {2'b00, channel}, and rready and bready are held high"

[[inserted]]
hold = { scan_en = 0, "u_chan*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched by placement through the partitions' own chains; the partitions' scan inputs, tied low in the RTL, are wired into the chains, and with scan_en low each partition ignores them, as its own equiv shows"

# commit of the ring registers to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_attr_sync.request", "u_ring.u_attr_sync.held_valid"]
reason = "return-to-zero request and its valid flag, each through sync_2ff into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_attr_sync.acknowledge"]
reason = "acknowledge of the request, through sync_2ff back into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_attr_sync.held_data"]
reason = "held while the request is high and loaded only on its synchronized rising edge"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_chan*.rst_n", "u_chan*.ring_rst_n"]
reason = "each partition takes the raw resets at its pins and releases them through its own reset_sync, which the partition's own run checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through reset_sync in each level's own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan mode takes every reset straight from its pin, which the tester holds high while shifting"
