{
  "top": "rapd",
  "files": [
    "build/rapd_compact_eco4/src/rtl/rapd_pkg.sv",
    "build/rapd_compact_eco4/src/rtl/sky130/rapd_clock_gate.sv",
    "build/rapd_compact_eco4/src/rtl/sky130/rapd_reset_sync.sv",
    "build/rapd_compact_eco4/src/rtl/sky130/rapd_sram_capture.sv",
    "build/rapd_compact_eco4/src/rtl/sky130/rapd_sram_bank.sv",
    "build/rapd_compact_eco4/src/rtl/sky130/rapd_sram_plane.sv",
    "build/rapd_compact_eco4/src/rtl/sky130/rapd_sram_preamble.sv",
    "build/rapd_compact_eco4/src/rtl/rapd_booth_mul.sv",
    "build/rapd_compact_eco4/src/rtl/rapd_twiddle_rom.sv",
    "build/rapd_compact_eco4/src/rtl/rapd_twiddle.sv",
    "build/rapd_compact_eco4/src/rtl/rapd_lane.sv",
    "build/rapd_compact_eco4/src/rtl/rapd_xbar.sv",
    "build/rapd_compact_eco4/src/rtl/rapd_correlator.sv",
    "build/rapd_compact_eco4/src/rtl/rapd_peak.sv",
    "build/rapd_compact_eco4/src/rtl/rapd_cancel.sv",
    "build/rapd_compact_eco4/src/rtl/rapd_fft.sv",
    "build/rapd_compact_eco4/src/rtl/rapd_ctrl.sv",
    "build/rapd_compact_eco4/src/rtl/rapd_capture.sv",
    "build/rapd_compact_eco4/src/rtl/rapd_report.sv",
    "build/rapd_compact_eco4/src/rtl/rapd_csr.sv",
    "build/rapd_compact_eco4/src/rtl/rapd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "csr_clk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "csr_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rapd_tb",
    "files": [
      "build/rapd_compact_eco4/src/tb/rapd_tb_pkg.sv",
      "build/rapd_compact_eco4/src/tb/rapd_axil_master.sv",
      "build/rapd_compact_eco4/src/tb/rapd_stream_source.sv",
      "build/rapd_compact_eco4/src/tb/rapd_record_sink.sv",
      "build/rapd_compact_eco4/src/tb/rapd_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=realrate",
      "+test=limits",
      "+test=threshold",
      "+test=regs",
      "+test=stalls +seed=1",
      "+test=reset_core",
      "+test=reset_csr",
      "+test=fullscale",
      "+test=doppler",
      "+test=energy",
      "+test=duplicate_disable"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rapd_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {"config": "flow/rapd_compact.tcl", "sdc": ["constraints/rapd_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
