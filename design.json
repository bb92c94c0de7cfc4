{
  "top": "dpd",
  "files": [
    "rtl/dpd_ram_clock_gate.sv",
    "rtl/dpd_ram_2p64x64.sv",
    "rtl/dpd_ram_2p128x64.sv",
    "rtl/dpd_ram_1p256x64.sv",
    "rtl/dpd_ram_1p128x64.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_timebase.sv",
    "rtl/dpd_framer.sv",
    "rtl/dpd_fft_stage.sv",
    "rtl/dpd_fft.sv",
    "rtl/dpd_equalizer.sv",
    "rtl/dpd_outbuf.sv",
    "rtl/dpd_pd_tap.sv",
    "rtl/dpd_predistorter.sv",
    "rtl/dpd_train.sv",
    "rtl/dpd_config.sv",
    "rtl/dpd.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dpd_tb",
    "files": [
      "tb/models/fakeregfile_64x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/dpd_ram_writes.sv",
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=patterns",
      "+test=swap",
      "+test=roundtrip",
      "+test=index",
      "+test=reset",
      "+test=chain",
      "+test=train_early",
      "+test=train_late",
      "+test=errors +then=capture_reset",
      "+test=startup",
      "+test=idle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_model.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings/common.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["The Serial Commutator FFT, IEEE Transactions on Circuits and Systems II, 2016"]}
}
