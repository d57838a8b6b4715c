{
  "top": "eqi_port",
  "files": [
    "rtl/eqi_pkg.sv",
    "rtl/eqi_sync.sv",
    "rtl/eqi_clock_gate.sv",
    "rtl/eqi_sram_2p.sv",
    "rtl/eqi_hh_table.sv",
    "rtl/eqi_queue_map.sv",
    "rtl/eqi_migrate.sv",
    "rtl/eqi_depth.sv",
    "rtl/eqi_reclaim.sv",
    "rtl/eqi_ring_node.sv",
    "rtl/eqi_port.sv"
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
      "rtl/eqi_reset_sync.sv",
      "rtl/eqi_mgmt_reset.sv",
      "rtl/eqi_async_fifo.sv",
      "rtl/eqi_mgmt_rx.sv",
      "rtl/eqi_mgmt_tx.sv",
      "rtl/eqi_ring_master.sv",
      "rtl/eqi_epoch_timer.sv",
      "rtl/eqi_stats.sv",
      "rtl/eqi_port_ctrl.sv",
      "rtl/eqi_in_regs.sv",
      "rtl/eqi_out_regs.sv",
      "rtl/eqi_top.sv",
      "tb/eqi_tb_pkg.sv",
      "tb/eqi_ref_model.sv",
      "tb/eqi_qm_model.sv",
      "tb/eqi_tb.sv"
    ],
    "inc": [
      "tb"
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
  "model": "tb/eqi_ref_model.sv",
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
