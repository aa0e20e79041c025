{
  "top": "nfc_channel",
  "files": [
    "rtl/common/reset_sync.v",
    "rtl/common/sync_2ff.v",
    "rtl/common/sync_bus.v",
    "rtl/common/clock_gate.v",
    "rtl/common/sram_512x64.v",
    "rtl/nfc_channel/chan_bch_gf_mul.v",
    "rtl/nfc_channel/chan_bch_gf_cmul.v",
    "rtl/nfc_channel/chan_bch_gf_square.v",
    "rtl/nfc_channel/chan_bch_enc.v",
    "rtl/nfc_channel/chan_bch_syn.v",
    "rtl/nfc_channel/chan_bch_kes.v",
    "rtl/nfc_channel/chan_bch_chien.v",
    "rtl/nfc_channel/chan_cmd.v",
    "rtl/nfc_channel/chan_die_queue.v",
    "rtl/nfc_channel/chan_sched.v",
    "rtl/nfc_channel/chan_seq.v",
    "rtl/nfc_channel/chan_page_buf.v",
    "rtl/nfc_channel/chan_drain.v",
    "rtl/nfc_channel/chan_fill.v",
    "rtl/nfc_channel/chan_cpl.v",
    "rtl/nfc_channel/chan_ring.v",
    "rtl/nfc_channel/nfc_channel.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "ring_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "nfc_channel_tb",
    "files": ["tb/nand_die.sv", "tb/nfc_channel_tb.sv"],
    "inc": ["rtl"],
    "data": ["tests/cases/bch_pages.hex"],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=bch",
      "+test=program_erase",
      "+test=program_order",
      "+test=resets",
      "+test=dr3",
      "+test=dr5",
      "+test=dr7",
      "+test=starvation",
      "+test=reset_release",
      "+test=cpl_order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bch.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/nfc_channel/config.mk", "sdc": ["constraints/nfc_channel/func.sdc"]},
  "goal": {"figure": "bench_page_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Efficient Flash Memory Read Request Handling Based on Split Transactions"]}
}
