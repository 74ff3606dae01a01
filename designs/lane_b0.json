{
  "top": "lane",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/common/regfile_64x64.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/lane/bit_reader.sv",
    "rtl/lane/block_drain.sv",
    "rtl/lane/block_header.sv",
    "rtl/lane/crc32_bytes.sv",
    "rtl/lane/huffman_decoder.sv",
    "rtl/lane/lane.sv",
    "rtl/lane/lane_back.sv",
    "rtl/lane/lane_front.sv",
    "rtl/lane/lane_middle.sv",
    "rtl/lane/lane_receive.sv",
    "rtl/lane/lane_send.sv",
    "rtl/lane/mtf_decoder.sv",
    "rtl/lane/pointer_chase.sv",
    "rtl/lane/symbol_counts.sv",
    "rtl/lane/table_builder.sv",
    "rtl/lane/vector_builder.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "plumbago_tb",
    "files": [
      "rtl/common/clock_gate.sv",
      "rtl/common/clock_mux.sv",
      "rtl/common/regfile_128x64.sv",
      "rtl/common/regfile_64x64.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sram_256x128.sv",
      "rtl/common/sram_256x64.sv",
      "rtl/top/axis_output_buffer.sv",
      "rtl/top/axis_skid.sv",
      "rtl/top/block_dispatcher.sv",
      "rtl/top/block_merger.sv",
      "rtl/top/block_resolver.sv",
      "rtl/top/byte_packer.sv",
      "rtl/top/candidate_filter.sv",
      "rtl/top/event_counters.sv",
      "rtl/top/input_path.sv",
      "rtl/top/marker_scanner.sv",
      "rtl/top/output_path.sv",
      "rtl/top/output_spine.sv",
      "rtl/top/plumbago.sv",
      "rtl/top/register_file.sv",
      "tb/plumbago_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=incompressible",
      "+test=stalls +seed=1",
      "+test=chance",
      "+test=errors",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_both",
      "+test=back_to_back",
      "+test=stalls +seed=7",
      "+test=starved"
    ],
    "instance": "dut.g_lane[0].u_lane",
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "flow/lane_b0/config.mk",
    "sdc": [
      "flow/lane_b0/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "model/bsd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}