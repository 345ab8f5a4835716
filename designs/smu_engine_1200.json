{
  "top": "smu_engine",
  "files": [
    "rtl/smu_pkg.sv",
    "rtl/smu_clock_gate.sv",
    "rtl/smu_elem_decode.sv",
    "rtl/smu_in_stage.sv",
    "rtl/smu_align.sv",
    "rtl/smu_exp_unit.sv",
    "rtl/smu_p1_accum.sv",
    "rtl/smu_p2_lane.sv",
    "rtl/smu_requant_round.sv",
    "rtl/smu_requant.sv",
    "rtl/smu_p2_datapath.sv",
    "rtl/smu_rf_64x64.sv",
    "rtl/smu_row_seq.sv",
    "rtl/smu_running_max.sv",
    "rtl/smu_sram_256x64.sv",
    "rtl/smu_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "smu_tb",
    "files": [
      "rtl/smu_distributor.sv",
      "rtl/smu_drain_port.sv",
      "rtl/smu_sram_256x128.sv",
      "rtl/smu_gb_store.sv",
      "rtl/smu_p2_ctrl.sv",
      "rtl/smu_reset_sync.sv",
      "rtl/smu_sync.sv",
      "rtl/smu_reg_port.sv",
      "rtl/smu_revision.sv",
      "rtl/smu_reg_block.sv",
      "rtl/smu_reset_ctrl.sv",
      "rtl/smu_invb_rom.sv",
      "rtl/smu_recip_seed_rom.sv",
      "rtl/smu_rsqrt_seed_rom.sv",
      "rtl/smu_shared_normalize.sv",
      "rtl/smu_shared_unit.sv",
      "rtl/smu_wb_port.sv",
      "rtl/smu_top.sv",
      "tb/smu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=stall",
      "+test=r3_r10",
      "+test=load",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=short",
      "+test=saturate",
      "+test=rms_small",
      "+test=epsilon",
      "+test=v1_row"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/smu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/smu_engine/config.mk",
    "sdc": [
      "flow/sdc/smu_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
