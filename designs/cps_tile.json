{
  "top": "cps_tile",
  "files": [
    "rtl/cps_clock_gate.sv",
    "rtl/cps_ram_256x64.sv",
    "rtl/cps_lane.sv",
    "rtl/cps_window.sv",
    "rtl/cps_row_buffer.sv",
    "rtl/cps_halo_buffer.sv",
    "rtl/cps_restrict.sv",
    "rtl/cps_prolong.sv",
    "rtl/cps_tile_ctrl.sv",
    "rtl/cps_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cps_top_tb",
    "files": [
      "rtl/cps_sync.sv",
      "rtl/cps_cdc_send.sv",
      "rtl/cps_cdc_receive.sv",
      "rtl/cps_ram_256x256.sv",
      "rtl/cps_ram_256x128.sv",
      "rtl/cps_ram_128x64.sv",
      "rtl/cps_halo_xchg.sv",
      "rtl/cps_coarse_window.sv",
      "rtl/cps_coarse_operator.sv",
      "rtl/cps_coarse_merge.sv",
      "rtl/cps_coarse_restrict.sv",
      "rtl/cps_coarse_prolong.sv",
      "rtl/cps_coarse_gather.sv",
      "rtl/cps_coarse_scatter.sv",
      "rtl/cps_coarse_ctrl.sv",
      "rtl/cps_coarse.sv",
      "rtl/cps_ring_chain.sv",
      "rtl/cps_ring.sv",
      "rtl/cps_loader.sv",
      "rtl/cps_phase.sv",
      "rtl/cps_vseq.sv",
      "rtl/cps_top.sv",
      "tb/cps_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_nw",
    "plusargs": [
      "+test=workload",
      "+test=flat,offset_ring",
      "+test=seams",
      "+test=zero_color,offset_change",
      "+test=stalls +seed=2",
      "+test=ring",
      "+test=reset_core,offset_512 +seed=3",
      "+test=reset_ring,offset_1023 +seed=4",
      "+test=reset_both,offset_1 +seed=5",
      "+test=sweeps,offset_reset",
      "+test=extremes +seed=6",
      "+test=nvc16"
    ]
  },
  "spec": "doc/tile.rst",
  "model": "model/cps_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cps_tile/config.mk",
    "sdc": [
      "constraints/cps_tile.sdc"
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
