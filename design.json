{
  "top": "cdu",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_bist_compare.sv",
    "rtl/sram_dictionary.sv",
    "rtl/sram_translation.sv",
    "rtl/sram_line.sv",
    "rtl/line_aligner.sv",
    "rtl/slot_locator.sv",
    "rtl/slot_distributor.sv",
    "rtl/decode_lane.sv",
    "rtl/line_assembler.sv",
    "rtl/fetch_queue.sv",
    "rtl/line_tags.sv",
    "rtl/translation.sv",
    "rtl/fill_master.sv",
    "rtl/config_unit.sv",
    "rtl/memory_bist.sv",
    "rtl/cdu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cdu_tb",
    "files": [
      "tb/cdu_tb_pkg.sv",
      "tb/flash_model.sv",
      "tb/core_model.sv",
      "tb/cfg_driver.sv",
      "tb/cdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=config",
      "+test=bist",
      "+test=reset",
      "+test=dr9",
      "+test=translation",
      "+test=positions",
      "+test=fill_error"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cdu_func.sdc",
      "constraints/cdu_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_100_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
