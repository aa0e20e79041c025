{
  "top": "nfc",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sram_256x32.v",
    "rtl/common/sram_256x64.v",
    "rtl/common/sram_512x64.v",
    "rtl/common/sync_2ff.v",
    "rtl/common/sync_bus.v",
    "rtl/nfc_channel/chan_cmd.v",
    "rtl/nfc_channel/chan_die_queue.v",
    "rtl/nfc_channel/chan_sched.v",
    "rtl/nfc_channel/chan_seq.v",
    "rtl/nfc_channel/chan_bch_enc.v",
    "rtl/nfc_channel/chan_bch_syn.v",
    "rtl/nfc_channel/chan_bch_kes.v",
    "rtl/nfc_channel/chan_bch_chien.v",
    "rtl/nfc_channel/chan_bch_gf_cmul.v",
    "rtl/nfc_channel/chan_bch_gf_mul.v",
    "rtl/nfc_channel/chan_bch_gf_square.v",
    "rtl/nfc_channel/chan_page_buf.v",
    "rtl/nfc_channel/chan_drain.v",
    "rtl/nfc_channel/chan_fill.v",
    "rtl/nfc_channel/chan_cpl.v",
    "rtl/nfc_channel/chan_ring.v",
    "rtl/nfc_channel/nfc_channel.v",
    "rtl/nfc/nfc_pipe.v",
    "rtl/nfc/nfc_delay.v",
    "rtl/nfc/nfc_desc_q.v",
    "rtl/nfc/nfc_dispatch.v",
    "rtl/nfc/nfc_slice.v",
    "rtl/nfc/nfc_axi_wr.v",
    "rtl/nfc/nfc_axi_rd.v",
    "rtl/nfc/nfc_cpl_q.v",
    "rtl/nfc/nfc_ring.v",
    "rtl/nfc/nfc.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "ring_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "nfc_tb",
    "files": ["tb/axi_mem.sv", "tb/nand_die.sv", "tb/nfc_tb.sv"],
    "inc": ["rtl"],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +page_cycles_max=5300",
      "+test=runs_of_four +seed=2 +page_cycles_max=5300",
      "+test=stalls +seed=3 +verilator+rand+reset+2",
      "+test=ordering +seed=10 +verilator+rand+reset+2",
      "+test=reset_bursts +seed=11 +verilator+rand+reset+2",
      "+test=program +seed=4 +verilator+rand+reset+2",
      "+test=resets +seed=5 +verilator+rand+reset+2",
      "+test=dr5 +seed=6 +verilator+rand+reset+2",
      "+test=full_queues +seed=7 +verilator+rand+reset+2",
      "+test=scheduling +seed=8 +verilator+rand+reset+2",
      "+test=faults +seed=9 +verilator+rand+reset+2",
      "+test=attr_hold +seed=13 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "nfc_channel",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/nfc/config.mk", "sdc": ["constraints/nfc/func.sdc"]},
  "goal": {"figure": "bench_page_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
