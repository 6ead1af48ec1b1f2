{
  "top": "dmu",
  "files": [
    "rtl/dmu_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_forward.sv",
    "rtl/sram_bank.sv",
    "rtl/regfile_2clk.sv",
    "rtl/rx_lane_write.sv",
    "rtl/rx_lane_read.sv",
    "rtl/rx_lane.sv",
    "rtl/tx_lane.sv",
    "rtl/shard_hash.sv",
    "rtl/front_end.sv",
    "rtl/bank_queue.sv",
    "rtl/bank_allocator.sv",
    "rtl/bank.sv",
    "rtl/reply_crossbar.sv",
    "rtl/reorder_buffer.sv",
    "rtl/local_port.sv",
    "rtl/register_block.sv",
    "rtl/bus_stages.sv",
    "rtl/dmu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "rx_lclk0", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "rx_lclk1", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_lrst0_n", "active": "low", "sync": false},
    {"port": "rx_lrst1_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dmu_tb",
    "files": ["model/dmu_model.sv", "tb/dmu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=one_bank", "+test=idle", "+test=errors", "+test=registers",
                 "+test=shard_fill", "+test=ppm_fast", "+test=ppm_slow", "+test=reset_core",
                 "+test=reset_lane0", "+test=reset_lane1", "+test=protocol_cases"]
  },
  "spec": "doc/interface.rst",
  "model": "model/dmu_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "accesses_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
