{
  "top": "rapd",
  "files": [
    "rtl/rapd_pkg.sv",
    "rtl/sky130/rapd_clock_gate.sv",
    "rtl/sky130/rapd_reset_sync.sv",
    "rtl/sky130/rapd_sram_capture.sv",
    "rtl/sky130/rapd_sram_bank.sv",
    "rtl/sky130/rapd_sram_plane.sv",
    "rtl/sky130/rapd_sram_preamble.sv",
    "rtl/rapd_booth_mul.sv",
    "rtl/rapd_twiddle_rom.sv",
    "rtl/rapd_twiddle.sv",
    "rtl/rapd_lane.sv",
    "rtl/rapd_xbar.sv",
    "rtl/rapd_correlator.sv",
    "rtl/rapd_peak.sv",
    "rtl/rapd_cancel.sv",
    "rtl/rapd_fft.sv",
    "rtl/rapd_ctrl.sv",
    "rtl/rapd_capture.sv",
    "rtl/rapd_report.sv",
    "rtl/rapd_csr.sv",
    "rtl/rapd.sv"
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
      "tb/rapd_tb_pkg.sv",
      "tb/rapd_axil_master.sv",
      "tb/rapd_stream_source.sv",
      "tb/rapd_record_sink.sv",
      "tb/rapd_tb.sv"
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
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/rapd_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
