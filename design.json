{
  "top": "gilia_ras",
  "files": [
    "rtl/gilia_clock_gate.sv",
    "rtl/gilia_sync.sv",
    "rtl/gilia_apb_regs.sv",
    "rtl/gilia_arrival_queue.sv",
    "rtl/gilia_round_robin.sv",
    "rtl/gilia_sram.sv",
    "rtl/gilia_bank.sv",
    "rtl/gilia_cdc_handshake.sv",
    "rtl/gilia_context_table.sv",
    "rtl/gilia_core_regs.sv",
    "rtl/gilia_crossbar.sv",
    "rtl/gilia_fail_store.sv",
    "rtl/gilia_ingest.sv",
    "rtl/gilia_mbist.sv",
    "rtl/gilia_reset_sync.sv",
    "rtl/gilia_result_buffer.sv",
    "rtl/gilia_resident_table.sv",
    "rtl/gilia_slot_tracker.sv",
    "rtl/gilia_scheduler.sv",
    "rtl/gilia_slot_cache.sv",
    "rtl/gilia_slot_fetch.sv",
    "rtl/gilia_slot_packet.sv",
    "rtl/gilia_slot_count.sv",
    "rtl/gilia_slot_priority.sv",
    "rtl/gilia_slot_search.sv",
    "rtl/gilia_slot.sv",
    "rtl/gilia_ras.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gilia_ras_tb",
    "files": [
      "tb/gilia_ras_model.sv",
      "tb/gilia_ras_stimulus.sv",
      "tb/sram_access_checks.sv",
      "tb/gilia_apb_master.sv",
      "tb/gilia_ras_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=budget",
      "+test=enable",
      "+test=reset",
      "+test=errors",
      "+test=mbist",
      "+test=mbist +sram_fault=1",
      "+test=backpressure",
      "+test=search",
      "+test=slots"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/gilia_ras_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
