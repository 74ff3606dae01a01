{
  "top": "plumbago",
  "files": [
    "build/plumbago_b1/source/rtl/common/clock_gate.sv",
    "build/plumbago_b1/source/rtl/common/clock_mux.sv",
    "build/plumbago_b1/source/rtl/common/regfile_128x64.sv",
    "build/plumbago_b1/source/rtl/common/regfile_64x64.sv",
    "build/plumbago_b1/source/rtl/common/reset_sync.sv",
    "build/plumbago_b1/source/rtl/common/sram_256x128.sv",
    "build/plumbago_b1/source/rtl/common/sram_256x64.sv",
    "build/plumbago_b1/source/rtl/lane/bit_reader.sv",
    "build/plumbago_b1/source/rtl/lane/block_drain.sv",
    "build/plumbago_b1/source/rtl/lane/block_header.sv",
    "build/plumbago_b1/source/rtl/lane/crc32_bytes.sv",
    "build/plumbago_b1/source/rtl/lane/huffman_decoder.sv",
    "build/plumbago_b1/source/rtl/lane/lane.sv",
    "build/plumbago_b1/source/rtl/lane/lane_back.sv",
    "build/plumbago_b1/source/rtl/lane/lane_front.sv",
    "build/plumbago_b1/source/rtl/lane/lane_middle.sv",
    "build/plumbago_b1/source/rtl/lane/lane_receive.sv",
    "build/plumbago_b1/source/rtl/lane/lane_send.sv",
    "build/plumbago_b1/source/rtl/lane/mtf_decoder.sv",
    "build/plumbago_b1/source/rtl/lane/pointer_chase.sv",
    "build/plumbago_b1/source/rtl/lane/symbol_counts.sv",
    "build/plumbago_b1/source/rtl/lane/table_builder.sv",
    "build/plumbago_b1/source/rtl/lane/vector_builder.sv",
    "build/plumbago_b1/source/rtl/top/axis_output_buffer.sv",
    "build/plumbago_b1/source/rtl/top/axis_skid.sv",
    "build/plumbago_b1/source/rtl/top/block_dispatcher.sv",
    "build/plumbago_b1/source/rtl/top/block_merger.sv",
    "build/plumbago_b1/source/rtl/top/block_resolver.sv",
    "build/plumbago_b1/source/rtl/top/byte_packer.sv",
    "build/plumbago_b1/source/rtl/top/candidate_filter.sv",
    "build/plumbago_b1/source/rtl/top/event_counters.sv",
    "build/plumbago_b1/source/rtl/top/input_path.sv",
    "build/plumbago_b1/source/rtl/top/marker_scanner.sv",
    "build/plumbago_b1/source/rtl/top/output_path.sv",
    "build/plumbago_b1/source/rtl/top/output_spine.sv",
    "build/plumbago_b1/source/rtl/top/plumbago.sv",
    "build/plumbago_b1/source/rtl/top/register_file.sv"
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
      "build/plumbago_b1/source/tb/plumbago_tb.sv"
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
    "config": "flow/plumbago_b1/config.mk",
    "sdc": [
      "flow/plumbago_b1/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_block_bytes_per_kcycle",
    "claimed": null
  },
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "build/plumbago_b1/source/model/bsd_model.py",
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