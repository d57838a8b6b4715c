{
  "top": "eqi_port",
  "files": [
    "build/eco/tree/rtl/eqi_pkg.sv",
    "build/eco/tree/rtl/eqi_sync.sv",
    "build/eco/tree/rtl/eqi_clock_gate.sv",
    "build/eco/tree/rtl/eqi_sram_2p.sv",
    "build/eco/tree/rtl/eqi_hh_table.sv",
    "build/eco/tree/rtl/eqi_queue_map.sv",
    "build/eco/tree/rtl/eqi_migrate.sv",
    "build/eco/tree/rtl/eqi_depth.sv",
    "build/eco/tree/rtl/eqi_reclaim.sv",
    "build/eco/tree/rtl/eqi_ring_node.sv",
    "build/eco/tree/rtl/eqi_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eqi_tb",
    "files": [
      "build/eco/tree/rtl/eqi_reset_sync.sv",
      "build/eco/tree/rtl/eqi_mgmt_reset.sv",
      "build/eco/tree/rtl/eqi_async_fifo.sv",
      "build/eco/tree/rtl/eqi_mgmt_rx.sv",
      "build/eco/tree/rtl/eqi_mgmt_tx.sv",
      "build/eco/tree/rtl/eqi_ring_master.sv",
      "build/eco/tree/rtl/eqi_epoch_timer.sv",
      "build/eco/tree/rtl/eqi_stats.sv",
      "build/eco/tree/rtl/eqi_port_ctrl.sv",
      "build/eco/tree/rtl/eqi_in_regs.sv",
      "build/eco/tree/rtl/eqi_out_regs.sv",
      "build/eco/tree/rtl/eqi_top.sv",
      "build/eco/tree/tb/eqi_tb_pkg.sv",
      "build/eco/tree/tb/eqi_ref_model.sv",
      "build/eco/tree/tb/eqi_qm_model.sv",
      "build/eco/tree/tb/eqi_tb.sv"
    ],
    "inc": [
      "build/eco/tree/tb"
    ],
    "data": [],
    "seconds": 20,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=migration",
      "+test=reclaim",
      "+test=epoch",
      "+test=mgmt_reset",
      "+test=core_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +idle=8",
      "+test=threshold_off",
      "+test=threshold_edge"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tree/tb/eqi_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/eqi_port.sdc"
    ]
  },
  "goal": {
    "figure": "bench_desc_rate_mdps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
