{
  "top": "bicm",
  "files": [
    "build/patch/src/rtl/sync_2ff.sv",
    "build/patch/src/rtl/clk_gate.sv",
    "build/patch/src/rtl/clk_mux.sv",
    "build/patch/src/rtl/clk_or.sv",
    "build/patch/src/rtl/store_ram.sv",
    "build/patch/src/rtl/table_ram.sv",
    "build/patch/src/rtl/ti_ram.sv",
    "build/patch/src/rtl/clk_rst.sv",
    "build/patch/src/rtl/restart_seq.sv",
    "build/patch/src/rtl/cfg_regs.sv",
    "build/patch/src/rtl/bb_rx.sv",
    "build/patch/src/rtl/bch_enc.sv",
    "build/patch/src/rtl/group_fmt.sv",
    "build/patch/src/rtl/parity_lane.sv",
    "build/patch/src/rtl/row_shift.sv",
    "build/patch/src/rtl/ldpc_ctrl.sv",
    "build/patch/src/rtl/cell_reader.sv",
    "build/patch/src/rtl/cell_fifo.sv",
    "build/patch/src/rtl/time_intlv.sv",
    "build/patch/src/rtl/bicm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.6956,
      "target_ns": 8.6956
    },
    {
      "port": "smp8_clk",
      "period_ns": 13.5633,
      "target_ns": 13.5633
    },
    {
      "port": "smp6_clk",
      "period_ns": 18.0844,
      "target_ns": 18.0844
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cell_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bicm_tb",
    "files": [
      "build/patch/src/tb/bicm_framer.sv",
      "build/patch/src/tb/bicm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=codes",
      "+test=tables",
      "+test=resets +seed=1 +verilator+rand+reset+2",
      "+test=resets +seed=2 +verilator+rand+reset+2",
      "+test=rate_switch",
      "+test=drift",
      "+test=nuc_drain",
      "+test=nuc_keep",
      "+test=nuc_core_reset",
      "+test=deep_interleaver",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bicm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bicm_flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
