{
  "top": "push_lane",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sram_256x32.v",
    "rtl/common/sync_bit.v",
    "rtl/lane/address_generator.v",
    "rtl/lane/bank_crossbar.v",
    "rtl/lane/carry_save_adder.v",
    "rtl/lane/carry_save_multiplier.v",
    "rtl/lane/lane_input_port.v",
    "rtl/lane/lane_wrapper.v",
    "rtl/lane/leading_zero_count.v",
    "rtl/lane/mac_array.v",
    "rtl/lane/mac_lane.v",
    "rtl/lane/output_port.v",
    "rtl/lane/push_fma.v",
    "rtl/lane/push_lane.v",
    "rtl/lane/push_leading_zeros.v",
    "rtl/lane/push_prefix_adder.v",
    "rtl/lane/push_program.v",
    "rtl/lane/push_register_file.v",
    "rtl/lane/push_seed_table.v",
    "rtl/lane/push_unit.v",
    "rtl/lane/reduce_convert.v",
    "rtl/lane/tile_cache.v",
    "rtl/lane/weight_unit.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "wrck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fgp_array_tb",
    "files": [
      "rtl/top/config_control.v",
      "rtl/top/core_registers.v",
      "rtl/top/fgp_array.v",
      "rtl/top/field_convert.v",
      "rtl/top/lane_credits.v",
      "rtl/top/mbist_sequencer.v",
      "rtl/top/particle_distributor.v",
      "rtl/top/result_fifo.v",
      "rtl/top/result_merge.v",
      "rtl/top/result_repack.v",
      "rtl/top/ring_node.v",
      "rtl/top/saturating_counter.v",
      "rtl/top/spine_pipe.v",
      "rtl/top/stream_buffer.v",
      "rtl/top/tap_controller.v",
      "rtl/top/tile_loader.v",
      "rtl/top/tile_record.v",
      "rtl/top/wrapper_control.v",
      "tb/fgp_array_tb.sv",
      "tb/stream_source.sv",
      "tb/result_checker.sv",
      "tb/ring_master.sv",
      "tb/tap_master.sv",
      "tb/scan_protocol.sv",
      "tb/models/fakeram7_256x32.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane_0",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=malformed",
      "+test=stress",
      "+test=wrap",
      "+test=wrap_reset",
      "+test=reset_core +seed=3",
      "+test=reset_ring",
      "+test=reset_all +seed=4",
      "+test=config",
      "+test=tap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fgp.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/push_lane/setup.tcl",
    "sdc": [
      "constraints/push_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_partition_cycles_per_particle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "wrstn",
      "active": "low",
      "sync": false
    }
  ]
}
