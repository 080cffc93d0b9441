{
  "top": "crocodile_dmx",
  "files": ["rtl/clock_gate.sv", "rtl/sync_2ff.sv", "rtl/reset_sync.sv", "rtl/sram_1p_256x64.sv",
            "rtl/sram_2p_64x64.sv", "rtl/sram_2p_128x64.sv", "rtl/apb_bridge.sv", "rtl/revision_ties.sv",
            "rtl/config_regs.sv",
            "rtl/lockstep_control.sv", "rtl/tx_sampler.sv", "rtl/change_fifo.sv", "rtl/overflow_arbiter.sv",
            "rtl/tx_frame_builder.sv", "rtl/rx_parser.sv", "rtl/rx_word_router.sv", "rtl/rx_bank.sv",
            "rtl/rx_streamer.sv", "rtl/crocodile_dmx.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.98, "target_ns": 0.98},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "defines": ["CROCODILE_DMX_P512", "CROCODILE_DMX_M1", "CROCODILE_DMX_LP_LINK_OUT", "CROCODILE_DMX_LP_PUSH",
              "CROCODILE_DMX_LP_BEAT", "CROCODILE_DMX_LP_LINK_IN", "CROCODILE_DMX_LP_FIFO_POP",
              "CROCODILE_DMX_LP_FABRIC_OUT", "CROCODILE_DMX_WD"],
  "bench": {
    "top": "crocodile_dmx_tb",
    "defines": ["CROCODILE_DMX_P512", "CROCODILE_DMX_M1", "CROCODILE_DMX_LP_LINK_OUT", "CROCODILE_DMX_LP_PUSH",
              "CROCODILE_DMX_LP_BEAT", "CROCODILE_DMX_LP_LINK_IN", "CROCODILE_DMX_LP_FIFO_POP",
              "CROCODILE_DMX_LP_FABRIC_OUT", "CROCODILE_DMX_WD"],
    "files": ["tb/bench_pkg.sv", "tb/apb_master.sv", "tb/fabric_source.sv", "tb/fabric_sink.sv", "tb/far_end.sv",
              "tb/frame_checker.sv", "tb/link_monitor.sv", "tb/lockstep_monitor.sv", "tb/crocodile_dmx_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/p512_workload.hex", "tests/cases/p512_schedule_full.hex", "tests/cases/p512_spill_and_lane.hex",
             "tests/cases/p512_bank_skew.hex", "tests/cases/p512_resets.hex", "tests/cases/p512_enables.hex",
             "tests/cases/p512_framing_errors.hex", "tests/cases/p512_backpressure.hex", "tests/cases/p512_farend.hex",
             "tests/cases/p512_registers.hex"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload +credit_timeout=64", "+test=schedule_full", "+test=spill_and_lane", "+test=bank_skew",
                 "+test=resets", "+test=enables", "+test=framing_errors", "+test=backpressure", "+test=farend",
                 "+test=registers", "+test=apb_reset_clocks +case=registers",
                 "+test=error_restarts +case=framing_errors"]
  },
  "spec": "doc/plan.rst",
  "model": "models/reference/dmx_model.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_32x46", "fakeram7_128x64", "fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "period_ns", "claimed": 0.98},
  "lineage": {"kind": "own", "documents": []}
}
