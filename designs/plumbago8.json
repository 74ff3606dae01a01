{
  "top": "plumbago",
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
    "rtl/lane/vector_builder.sv",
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
    "rtl/top/register_file.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "axil_clk",
      "period_ns": 1.904,
      "target_ns": 1.904
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plumbago_tb",
    "files": [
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
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "flow/plumbago8/config.mk",
    "sdc": [
      "flow/plumbago8/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_block_bytes_per_kcycle",
    "claimed": null
  },
  "inc": [],
  "defines": [
    "PLUMBAGO_LANES=8"
  ],
  "spec": "doc/plan.rst",
  "model": "model/bsd_model.py",
  "macros": [
    "lane",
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
