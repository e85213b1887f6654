{
  "top": "lovage_dpe",
  "files": [
    "rtl/dpe_accumulators.v",
    "rtl/dpe_banks.v",
    "rtl/dpe_clock_gate.v",
    "rtl/dpe_cmac.v",
    "rtl/dpe_cordic.v",
    "rtl/dpe_distributor.v",
    "rtl/dpe_doppler.v",
    "rtl/dpe_dwell.v",
    "rtl/dpe_engine.v",
    "rtl/dpe_engine_sched.v",
    "rtl/dpe_exp2.v",
    "rtl/dpe_exp2_table.v",
    "rtl/dpe_log2.v",
    "rtl/dpe_log2_table.v",
    "rtl/dpe_moments.v",
    "rtl/dpe_multiplier.v",
    "rtl/dpe_notch.v",
    "rtl/dpe_part.v",
    "rtl/dpe_part_link.v",
    "rtl/dpe_part_sequencer.v",
    "rtl/dpe_reset_sync.v",
    "rtl/dpe_result_stage.v",
    "rtl/dpe_return_station.v",
    "rtl/dpe_ring_node.v",
    "rtl/dpe_rotator.v",
    "rtl/dpe_settings.v",
    "rtl/dpe_sram_bank.v",
    "rtl/dpe_sram_dwell.v",
    "rtl/dpe_station.v",
    "rtl/dpe_sync.v",
    "rtl/dpe_top_regs.v",
    "rtl/dpe_vector_cordic.v",
    "rtl/lovage_dpe.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lovage_dpe_tb",
    "files": ["tb/lovage_dpe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets_min",
      "+test=backpressure",
      "+test=ring_load",
      "+test=realign",
      "+test=pulse_index",
      "+test=settings_mid",
      "+test=overflow",
      "+test=short_gates"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dpe_model.py",
  "macros": ["dpe_part", "fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/lovage_dpe/setup.tcl",
    "sdc": ["constraints/lovage_dpe.func.sdc"]
  },
  "goal": {"figure": "bench_gate_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
