{
  "top": "cuttyhunk",
  "files": [
    "rtl/cuttyhunk_pkg.sv",
    "rtl/cuttyhunk.sv",
    "rtl/cuttyhunk_clock_gate.sv",
    "rtl/cuttyhunk_clock_mux.sv",
    "rtl/cuttyhunk_clocks.sv",
    "rtl/cuttyhunk_cluster_engine.sv",
    "rtl/cuttyhunk_cluster_slot.sv",
    "rtl/cuttyhunk_core.sv",
    "rtl/cuttyhunk_counters.sv",
    "rtl/cuttyhunk_framer.sv",
    "rtl/cuttyhunk_gated_register.sv",
    "rtl/cuttyhunk_lane_fifo.sv",
    "rtl/cuttyhunk_lane_ingress.sv",
    "rtl/cuttyhunk_lane_rx.sv",
    "rtl/cuttyhunk_merge.sv",
    "rtl/cuttyhunk_occupancy.sv",
    "rtl/cuttyhunk_pad_in.sv",
    "rtl/cuttyhunk_pad_out.sv",
    "rtl/cuttyhunk_pairing.sv",
    "rtl/cuttyhunk_pairing_queue.sv",
    "rtl/cuttyhunk_pairing_reader.sv",
    "rtl/cuttyhunk_pairing_search.sv",
    "rtl/cuttyhunk_probe.sv",
    "rtl/cuttyhunk_progress.sv",
    "rtl/cuttyhunk_registers.sv",
    "rtl/cuttyhunk_release.sv",
    "rtl/cuttyhunk_reset_mux.sv",
    "rtl/cuttyhunk_reset_sync.sv",
    "rtl/cuttyhunk_resets.sv",
    "rtl/cuttyhunk_selector.sv",
    "rtl/cuttyhunk_spi_port.sv",
    "rtl/cuttyhunk_spi_select.sv",
    "rtl/cuttyhunk_spi_shift.sv",
    "rtl/cuttyhunk_sram.sv",
    "rtl/cuttyhunk_store.sv",
    "rtl/cuttyhunk_sync.sv",
    "rtl/cuttyhunk_test_delay.sv",
    "rtl/cuttyhunk_tx_clock.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "rx0_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx1_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx2_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx3_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cuttyhunk_tb",
    "files": [
      "tb/cuttyhunk_tb_lane.sv",
      "tb/cuttyhunk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=errors",
      "+test=resets",
      "+test=wrap",
      "+test=stale",
      "+test=stop",
      "+test=overflow",
      "+test=pairing",
      "+test=selection",
      "+test=lagging",
      "+test=lag_cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cuttyhunk_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_catchup_hits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
