{
  "top": "opc_slice",
  "files": [
    "rtl/common/opc_pkg.sv",
    "rtl/common/opc_rf_64x64.sv",
    "rtl/common/opc_sram_256x128.sv",
    "rtl/common/opc_sram_64x256.sv",
    "rtl/slice/opc_slice.sv",
    "rtl/slice/opc_slice_ecc_check.sv",
    "rtl/slice/opc_slice_ecc_write.sv",
    "rtl/slice/opc_slice_engine.sv",
    "rtl/slice/opc_slice_fifo.sv",
    "rtl/slice/opc_slice_forward.sv",
    "rtl/slice/opc_slice_hazard.sv",
    "rtl/slice/opc_slice_plru.sv",
    "rtl/slice/opc_slice_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "opc_bridge_tb",
    "files": [
      "rtl/common/opc_reset_sync.sv",
      "rtl/common/opc_sync.sv",
      "rtl/top/opc_beat_queue.sv",
      "rtl/top/opc_bridge.sv",
      "rtl/top/opc_egress.sv",
      "rtl/top/opc_egress_credits.sv",
      "rtl/top/opc_fifo.sv",
      "rtl/top/opc_ingress.sv",
      "rtl/top/opc_link.sv",
      "rtl/top/opc_mesh_rx.sv",
      "rtl/top/opc_mesh_tx.sv",
      "rtl/top/opc_regs.sv",
      "rtl/top/opc_ring_node.sv",
      "rtl/top/opc_rr_arb.sv",
      "rtl/top/opc_xbar.sv",
      "tb/opc_tb_pkg.sv",
      "tb/opc_adapter_model.sv",
      "tb/opc_mesh_agents.sv",
      "tb/opc_ring_ctrl.sv",
      "tb/opc_bridge_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=snoop_hit +seed=1",
      "+test=transactions +seed=1",
      "+test=core_reset +seed=1",
      "+test=ring_reset +seed=1",
      "+test=back_to_back +seed=1",
      "+test=snoop_burst +seed=1",
      "+test=resources +seed=1",
      "+test=tag_ecc +seed=1",
      "+test=writeback_race +seed=1",
      "+test=registers +seed=1",
      "+test=random +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/opc_slice.tcl",
    "sdc": [
      "constraints/opc_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
