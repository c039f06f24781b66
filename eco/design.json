{
  "top": "fbc_chip",
  "files": [
    "build/eco/source/rtl/fbc_sync.sv",
    "build/eco/source/rtl/fbc_reset_sync.sv",
    "build/eco/source/rtl/fbc_clock_gate.sv",
    "build/eco/source/rtl/fbc_clock_mux.sv",
    "build/eco/source/rtl/fbc_sram_256x64.sv",
    "build/eco/source/rtl/fbc_sram_256x16.sv",
    "build/eco/source/rtl/fbc_sram_64x64.sv",
    "build/eco/source/rtl/fbc_equiv_table.sv",
    "build/eco/source/rtl/fbc_labeler.sv",
    "build/eco/source/rtl/fbc_rule_unit.sv",
    "build/eco/source/rtl/fbc_row_unit.sv",
    "build/eco/source/rtl/fbc_column_accumulators.sv",
    "build/eco/source/rtl/fbc_pass_control.sv",
    "build/eco/source/rtl/fbc_bitmap_buffer.sv",
    "build/eco/source/rtl/fbc_mbist.sv",
    "build/eco/source/rtl/fbc_engine.sv",
    "build/eco/source/rtl/fbc_capture_fifo.sv",
    "build/eco/source/rtl/fbc_dispatch.sv",
    "build/eco/source/rtl/fbc_result.sv",
    "build/eco/source/rtl/fbc_ring_station.sv",
    "build/eco/source/rtl/fbc_ring.sv",
    "build/eco/source/rtl/fbc_clock_reset.sv",
    "build/eco/source/rtl/fbc_core.sv",
    "build/eco/source/rtl/fbc_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "cap_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fbc_tb",
    "files": [
      "build/eco/source/tb/fbc_sram_models.sv",
      "build/eco/source/tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=classes",
      "+test=thresholds",
      "+test=enables",
      "+test=ring",
      "+test=reset_pin +verilator+rand+reset+2 +random_start +capture_period_ns=10.014 +ring_period_ns=40.026",
      "+test=reset_datapath +capture_period_ns=10.014 +ring_period_ns=40.026",
      "+test=mbist",
      "+test=mbist_reset_start",
      "+test=mbist_fault +sram_fault=*g_engine[1]*g_sram[1]*@17:5:1,*g_engine[1]*g_sram[2]*@200:63:0,*g_engine[0]*u_cluster_sram*@63:63:1",
      "+test=stall",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/fbc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
