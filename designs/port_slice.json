{
  "top": "port_slice",
  "files": [
    "rtl/common/cdc_word.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/ring_stage.sv",
    "rtl/common/sram_2p_64x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/slice/budget_unit.sv",
    "rtl/slice/burst_equalizer.sv",
    "rtl/slice/burst_splitter.sv",
    "rtl/slice/id_chain.sv",
    "rtl/slice/mbist_collar.sv",
    "rtl/slice/port_slice.sv",
    "rtl/slice/read_data_fifo.sv",
    "rtl/slice/read_table.sv",
    "rtl/slice/ring_node.sv",
    "rtl/slice/skid_buffer.sv",
    "rtl/slice/slave_interface.sv",
    "rtl/slice/spine_interface.sv",
    "rtl/slice/stall_monitor.sv",
    "rtl/slice/write_data_fifo.sv",
    "rtl/slice/write_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lightship_axi_tb",
    "files": [
      "rtl/top/lightship_axi.sv",
      "rtl/top/mbist_controller.sv",
      "rtl/top/request_arbiter.sv",
      "rtl/top/request_output.sv",
      "rtl/top/request_queue.sv",
      "rtl/top/return_input.sv",
      "rtl/top/ring_top_node.sv",
      "rtl/top/spine_station.sv",
      "rtl/top/write_output.sv",
      "rtl/top/write_scheduler.sv",
      "tb/reference/lightship_axi_ref_pkg.sv",
      "tb/lightship_axi_tb_pkg.sv",
      "tb/axi_port_agent.sv",
      "tb/noc_model.sv",
      "tb/ring_agent.sv",
      "tb/lightship_axi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist",
      "+test=regulation",
      "+test=ring",
      "+test=bursts",
      "+test=stalls",
      "+test=resets",
      "+test=reset_sweep",
      "+test=roundtrip",
      "+test=singlebeat",
      "+test=stalls +seed=2"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/reference/lightship_axi_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/port_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_gbytes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}