{
  "top": "lucknow_ilv",
  "files": [
    "rtl/ilv_clock_gate.sv",
    "rtl/ilv_clock_mux.sv",
    "rtl/ilv_sync.sv",
    "rtl/ilv_sram.sv",
    "rtl/ilv_clocking.sv",
    "rtl/ilv_reset.sv",
    "rtl/ilv_ingress.sv",
    "rtl/ilv_splitter.sv",
    "rtl/ilv_row_queue.sv",
    "rtl/ilv_permuter.sv",
    "rtl/ilv_bank_writer.sv",
    "rtl/ilv_buffer_set.sv",
    "rtl/ilv_frame_buffer.sv",
    "rtl/ilv_derotator.sv",
    "rtl/ilv_level_router.sv",
    "rtl/ilv_schedule_table.sv",
    "rtl/ilv_config.sv",
    "rtl/ilv_response.sv",
    "rtl/lucknow_ilv.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "lucknow_ilv_tb",
    "files": ["tb/lucknow_ilv_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=bubbles", "+test=extremes", "+test=config",
                 "+test=realign", "+test=pin_reset", "+test=datapath_reset",
                 "+test=response_full", "+test=polls", "+test=case_mixed"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ilv_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
