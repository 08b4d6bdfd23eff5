{
  "top": "cuttyhunk",
  "files": [
    "build/eco/source/rtl/cuttyhunk_pkg.sv",
    "build/eco/source/rtl/cuttyhunk.sv",
    "build/eco/source/rtl/cuttyhunk_clock_gate.sv",
    "build/eco/source/rtl/cuttyhunk_clock_mux.sv",
    "build/eco/source/rtl/cuttyhunk_clocks.sv",
    "build/eco/source/rtl/cuttyhunk_cluster_engine.sv",
    "build/eco/source/rtl/cuttyhunk_cluster_slot.sv",
    "build/eco/source/rtl/cuttyhunk_core.sv",
    "build/eco/source/rtl/cuttyhunk_counters.sv",
    "build/eco/source/rtl/cuttyhunk_framer.sv",
    "build/eco/source/rtl/cuttyhunk_gated_register.sv",
    "build/eco/source/rtl/cuttyhunk_lane_fifo.sv",
    "build/eco/source/rtl/cuttyhunk_lane_ingress.sv",
    "build/eco/source/rtl/cuttyhunk_lane_rx.sv",
    "build/eco/source/rtl/cuttyhunk_merge.sv",
    "build/eco/source/rtl/cuttyhunk_occupancy.sv",
    "build/eco/source/rtl/cuttyhunk_pad_in.sv",
    "build/eco/source/rtl/cuttyhunk_pad_out.sv",
    "build/eco/source/rtl/cuttyhunk_pairing.sv",
    "build/eco/source/rtl/cuttyhunk_pairing_queue.sv",
    "build/eco/source/rtl/cuttyhunk_pairing_reader.sv",
    "build/eco/source/rtl/cuttyhunk_pairing_search.sv",
    "build/eco/source/rtl/cuttyhunk_probe.sv",
    "build/eco/source/rtl/cuttyhunk_progress.sv",
    "build/eco/source/rtl/cuttyhunk_registers.sv",
    "build/eco/source/rtl/cuttyhunk_release.sv",
    "build/eco/source/rtl/cuttyhunk_reset_mux.sv",
    "build/eco/source/rtl/cuttyhunk_reset_sync.sv",
    "build/eco/source/rtl/cuttyhunk_resets.sv",
    "build/eco/source/rtl/cuttyhunk_selector.sv",
    "build/eco/source/rtl/cuttyhunk_spi_port.sv",
    "build/eco/source/rtl/cuttyhunk_spi_select.sv",
    "build/eco/source/rtl/cuttyhunk_spi_shift.sv",
    "build/eco/source/rtl/cuttyhunk_sram.sv",
    "build/eco/source/rtl/cuttyhunk_store.sv",
    "build/eco/source/rtl/cuttyhunk_sync.sv",
    "build/eco/source/rtl/cuttyhunk_test_delay.sv",
    "build/eco/source/rtl/cuttyhunk_tx_clock.sv"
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
      "+test=old_word"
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
