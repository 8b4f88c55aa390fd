# fec_rx sign-off configuration
include = "signoff/fec_rx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/route/6_final.odb"
gds = "build/route/6_final.gds"

# functional mode, scan_en held at 0
[[mode]]
name = "func"
sdc = ["constraints/fec_rx_func.sdc"]

# scan shift at 100 MHz; scan_en is free, so that its own paths are timed
[[mode]]
name = "shift"
sdc = ["constraints/fec_rx_shift.sdc"]

# our own models: the kit's have the wrong ports and OR each write into the old word
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after synthesis"
