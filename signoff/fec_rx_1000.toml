# fec_rx_1000 sign-off configuration: the release 1.1 function at 1000 MHz, on the fec_rx outline and
# pins. make fec_rx_1000-design and the fec_rx_1000-* flow targets write every file named here.
include = "signoff/fec_rx_1000.limits.toml"
design = "build/fec_rx_1000/fec_rx_1000.json"
patience = 4

[files]
synth = "build/fec_rx_1000/flow/synth.v"
odb = "build/fec_rx_1000/route/6_final.odb"
gds = "build/fec_rx_1000/route/6_final.gds"

# functional mode, scan_en held at 0
[[mode]]
name = "func"
sdc = ["constraints/fec_rx_1000_func.sdc"]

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

[[coverage.exclude]]
module = "fec_control"
text = ["sum[COUNTER_BITS] ? '1"]
reason = "saturation needs 2^32 counted events, which no bench run reaches; make check-saturation presets the counters and reaches both arms"

# The chip top drops the speed grade into the fec_rx site with the release 1.0 abstract.
[[rebuilt]]
committed = "views/release-1.0/fec_rx.lef"
built = "build/fec_rx_1000/route/views/fec_rx.lef"

# The top leaves the block 1.0% of static drop on each rail.
[[goal]]
figure = "ir_drop_pct"
max = 1.0
