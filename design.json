{
  "top": "bicm",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/clk_or.sv",
    "rtl/store_ram.sv",
    "rtl/table_ram.sv",
    "rtl/ti_ram.sv",
    "rtl/clk_rst.sv",
    "rtl/restart_seq.sv",
    "rtl/cfg_regs.sv",
    "rtl/bb_rx.sv",
    "rtl/bch_enc.sv",
    "rtl/group_fmt.sv",
    "rtl/parity_lane.sv",
    "rtl/row_shift.sv",
    "rtl/ldpc_ctrl.sv",
    "rtl/cell_reader.sv",
    "rtl/cell_fifo.sv",
    "rtl/time_intlv.sv",
    "rtl/bicm.sv"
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
      "tb/bicm_framer.sv",
      "tb/bicm_tb.sv"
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
      "+test=rate_switches",
      "+test=drift",
      "+test=nuc_drain",
      "+test=nuc_resets",
      "+test=stop_answers",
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
