{
  "top": "agogo_vpu",
  "files": [
    "rtl/common/vpu_clock_gate.sv",
    "rtl/common/vpu_sync2.sv",
    "rtl/lane/vpu_alu.sv",
    "rtl/lane/vpu_fma.sv",
    "rtl/lane/vpu_fma_adder.sv",
    "rtl/lane/vpu_fma_align.sv",
    "rtl/lane/vpu_fma_booth.sv",
    "rtl/lane/vpu_fma_csa.sv",
    "rtl/lane/vpu_fma_lzc.sv",
    "rtl/lane/vpu_fma_normalize.sv",
    "rtl/lane/vpu_fma_round.sv",
    "rtl/lane/vpu_lane.sv",
    "rtl/lane/vpu_lane_alu_path.sv",
    "rtl/lane/vpu_lane_arbiter.sv",
    "rtl/lane/vpu_lane_fetch.sv",
    "rtl/lane/vpu_lane_fma_path.sv",
    "rtl/lane/vpu_lane_load.sv",
    "rtl/lane/vpu_lane_masks.sv",
    "rtl/lane/vpu_lane_optable.sv",
    "rtl/lane/vpu_lane_readbuf.sv",
    "rtl/lane/vpu_lane_scoreboard.sv",
    "rtl/lane/vpu_lane_skip.sv",
    "rtl/lane/vpu_lane_store.sv",
    "rtl/lane/vpu_lane_writeport.sv",
    "rtl/lane/vpu_regfile_bank.sv",
    "rtl/top/agogo_vpu.sv",
    "rtl/top/vpu_control_regs.sv",
    "rtl/top/vpu_issue.sv",
    "rtl/top/vpu_load_path.sv",
    "rtl/top/vpu_op_decode.sv",
    "rtl/top/vpu_op_port.sv",
    "rtl/top/vpu_ring_station.sv",
    "rtl/top/vpu_scoreboard.sv",
    "rtl/top/vpu_store_fifo.sv",
    "rtl/top/vpu_store_queue.sv",
    "rtl/top/vpu_store_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "agogo_vpu_tb",
    "files": [
      "tb/agogo_vpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ops",
      "+test=chain",
      "+test=beats+illegal",
      "+test=stall",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=masked",
      "+test=reset",
      "+test=ring",
      "+test=ring_core_reset",
      "+test=review"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cluster.py",
  "macros": [
    "vpu_lane",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/agogo_vpu/config.mk",
    "sdc": [
      "constraints/agogo_vpu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dense_elements_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
