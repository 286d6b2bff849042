{
  "top": "kohat_acq",
  "files": [
    "rtl/kohat_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_wrapper.sv",
    "rtl/twiddle_rom.sv",
    "rtl/register_file.sv",
    "rtl/load_bus.sv",
    "rtl/packet_decoder.sv",
    "rtl/packet_encoder.sv",
    "rtl/sample_ingress.sv",
    "rtl/resampler.sv",
    "rtl/fft_engine.sv",
    "rtl/magnitude.sv",
    "rtl/peak_engine.sv",
    "rtl/acq_sequencer.sv",
    "rtl/result_link.sv",
    "rtl/kohat_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kohat_acq_tb",
    "files": [
      "tb/kohat_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=memories",
      "+test=reset_in",
      "+test=reset_out",
      "+test=backpressure",
      "+test=malformed",
      "+test=race",
      "+test=empty",
      "+test=edges",
      "+test=boundary",
      "+test=saturated",
      "+test=overrun"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kohat_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
