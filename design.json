{
  "top": "bgu",
  "files": [
    "rtl/bgu_pkg.sv",
    "rtl/bgu_icg.sv",
    "rtl/bgu_sync.sv",
    "rtl/bgu_reset_sync.sv",
    "rtl/bgu_sram_chunk.sv",
    "rtl/bgu_sram_bank.sv",
    "rtl/bgu_sram_rob.sv",
    "rtl/bgu_sorter.sv",
    "rtl/bgu_fetch.sv",
    "rtl/bgu_gather.sv",
    "rtl/bgu_lane.sv",
    "rtl/bgu_rob.sv",
    "rtl/bgu_writeback.sv",
    "rtl/bgu_revision.sv",
    "rtl/bgu_regs.sv",
    "rtl/bgu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.938, "target_ns": 0.938},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bgu_tb",
    "files": ["sim/fakeram7_128x64.sv", "sim/fakeregfile_128x64.sv", "sim/fakeram_256x128.sv", "tb/bgu_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=uneven",
      "+test=one_per_cell",
      "+test=grouped_empty",
      "+test=alternating",
      "+test=short_tiles",
      "+test=stall",
      "+test=tags",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=config"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bgu_model.py",
  "macros": ["fakeram7_128x64", "fakeregfile_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/bgu_func.sdc"]},
  "goal": {"figure": "cycles_per_entry_times_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
