{
  "top": "fec_rx",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/fec_clock_gate.sv",
    "rtl/fec_ram_32x46.sv",
    "rtl/fec_ram_64x64.sv",
    "rtl/fec_ingress.sv",
    "rtl/fec_syndrome.sv",
    "rtl/fec_virtual_buffer.sv",
    "rtl/fec_delay_line.sv",
    "rtl/fec_window.sv",
    "rtl/fec_decoder.sv",
    "rtl/fec_egress.sv",
    "rtl/fec_control.sv",
    "rtl/fec_rx.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0667, "target_ns": 1.0667}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "fec_rx_tb",
    "files": ["tb/fec_rx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": ["+test=workload", "+test=single_errors", "+test=random_ber", "+test=restart", "+test=reset_mid", "+test=holds", "+test=log_full", "+test=config", "+test=failures", "+test=decoders", "+test=grant", "+test=long_run"]
  },
  "spec": "doc/specification.rst",
  "model": "model/fec_model.py",
  "macros": ["fakeregfile_32x46", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/fec_rx_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
