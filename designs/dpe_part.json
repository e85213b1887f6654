{
  "top": "dpe_part",
  "files": [
    "rtl/dpe_sync.v",
    "rtl/dpe_clock_gate.v",
    "rtl/dpe_sram_bank.v",
    "rtl/dpe_sram_dwell.v",
    "rtl/dpe_ring_node.v",
    "rtl/dpe_settings.v",
    "rtl/dpe_part_link.v",
    "rtl/dpe_part_sequencer.v",
    "rtl/dpe_dwell.v",
    "rtl/dpe_cordic.v",
    "rtl/dpe_rotator.v",
    "rtl/dpe_notch.v",
    "rtl/dpe_doppler.v",
    "rtl/dpe_multiplier.v",
    "rtl/dpe_cmac.v",
    "rtl/dpe_accumulators.v",
    "rtl/dpe_banks.v",
    "rtl/dpe_part.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": true},
    {"port": "ring_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "lovage_dpe_tb",
    "files": [
      "rtl/dpe_reset_sync.v",
      "rtl/dpe_station.v",
      "rtl/dpe_return_station.v",
      "rtl/dpe_distributor.v",
      "rtl/dpe_top_regs.v",
      "rtl/dpe_vector_cordic.v",
      "rtl/dpe_log2_table.v",
      "rtl/dpe_log2.v",
      "rtl/dpe_exp2_table.v",
      "rtl/dpe_exp2.v",
      "rtl/dpe_moments.v",
      "rtl/dpe_engine_sched.v",
      "rtl/dpe_result_stage.v",
      "rtl/dpe_engine.v",
      "rtl/lovage_dpe.v",
      "tb/lovage_dpe_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_part0",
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
  "macros": ["fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpe_part/setup.tcl",
    "sdc": ["constraints/dpe_part.func.sdc"]
  },
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
