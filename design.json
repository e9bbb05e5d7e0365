{
  "top": "naseberry_liq",
  "files": [
    "rtl/liq_clock_gate.sv",
    "rtl/liq_link_rx.sv",
    "rtl/liq_link_tx.sv",
    "rtl/liq_mesh_rx.sv",
    "rtl/liq_mesh_tx.sv",
    "rtl/liq_quarantine_seq.sv",
    "rtl/liq_range_filter.sv",
    "rtl/liq_range_table.sv",
    "rtl/liq_reg_port.sv",
    "rtl/liq_regs.sv",
    "rtl/liq_req_tracker.sv",
    "rtl/liq_reset_sync.sv",
    "rtl/liq_rx_buffer.sv",
    "rtl/liq_snoop_tracker.sv",
    "rtl/liq_sram_1p_128x64.sv",
    "rtl/liq_sram_1p_256x64.sv",
    "rtl/liq_sram_2p_128x64.sv",
    "rtl/liq_sync.sv",
    "rtl/liq_tracker.sv",
    "rtl/naseberry_liq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "naseberry_liq_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/liq_ref_model.sv",
      "tb/naseberry_liq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=quarantine",
      "+test=fences",
      "+test=blocked",
      "+test=framing",
      "+test=ranges",
      "+test=banks",
      "+test=resets +seed=1",
      "+test=random +seed=1",
      "+test=mesh_share",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/liq_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/naseberry_liq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_inbound_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
