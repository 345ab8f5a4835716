{
  "top": "smu_engine",
  "files": [
    "build/eco/sources/rtl/smu_pkg.sv",
    "build/eco/sources/rtl/smu_clock_gate.sv",
    "build/eco/sources/rtl/smu_elem_decode.sv",
    "build/eco/sources/rtl/smu_in_stage.sv",
    "build/eco/sources/rtl/smu_align.sv",
    "build/eco/sources/rtl/smu_exp_unit.sv",
    "build/eco/sources/rtl/smu_p1_accum.sv",
    "build/eco/sources/rtl/smu_p2_lane.sv",
    "build/eco/sources/rtl/smu_requant_round.sv",
    "build/eco/sources/rtl/smu_requant.sv",
    "build/eco/sources/rtl/smu_p2_datapath.sv",
    "build/eco/sources/rtl/smu_rf_64x64.sv",
    "build/eco/sources/rtl/smu_row_seq.sv",
    "build/eco/sources/rtl/smu_running_max.sv",
    "build/eco/sources/rtl/smu_sram_256x64.sv",
    "build/eco/sources/rtl/smu_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/eco/sources/rtl/smu_distributor.sv",
      "build/eco/sources/rtl/smu_drain_port.sv",
      "build/eco/sources/rtl/smu_sram_256x128.sv",
      "build/eco/sources/rtl/smu_gb_store.sv",
      "build/eco/sources/rtl/smu_p2_ctrl.sv",
      "build/eco/sources/rtl/smu_reset_sync.sv",
      "build/eco/sources/rtl/smu_sync.sv",
      "build/eco/sources/rtl/smu_reg_port.sv",
      "build/eco/sources/rtl/smu_revision.sv",
      "build/eco/sources/rtl/smu_reg_block.sv",
      "build/eco/sources/rtl/smu_reset_ctrl.sv",
      "build/eco/sources/rtl/smu_invb_rom.sv",
      "build/eco/sources/rtl/smu_recip_seed_rom.sv",
      "build/eco/sources/rtl/smu_rsqrt_seed_rom.sv",
      "build/eco/sources/rtl/smu_shared_normalize.sv",
      "build/eco/sources/rtl/smu_shared_unit.sv",
      "build/eco/sources/rtl/smu_wb_port.sv",
      "build/eco/sources/rtl/smu_top.sv",
      "build/eco/sources/tb/smu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/sources/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload +cases=build/eco/sources/tests/cases/",
      "+test=mixed +cases=build/eco/sources/tests/cases/",
      "+test=stall +cases=build/eco/sources/tests/cases/",
      "+test=r3_r10 +cases=build/eco/sources/tests/cases/",
      "+test=load +cases=build/eco/sources/tests/cases/",
      "+test=reset_core +cases=build/eco/sources/tests/cases/",
      "+test=reset_reg +cases=build/eco/sources/tests/cases/",
      "+test=short +cases=build/eco/sources/tests/cases/",
      "+test=raise +cases=build/eco/sources/tests/cases/",
      "+test=rms_small +cases=build/eco/sources/tests/cases/",
      "+test=epsilon +cases=build/eco/sources/tests/cases/",
      "+test=v1_row +cases=build/eco/sources/tests/cases/"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/sources/model/smu_model.py",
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
