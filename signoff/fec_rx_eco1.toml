# fec_rx release 1.1 sign-off configuration: the saturating-counter ECO on the routed release 1.0
# database. make eco1 writes every file named here (flow/eco1.mk).
include = "signoff/fec_rx.limits.toml"
name = "fec_rx-eco1"
design = "build/eco1/fec_rx_eco1.json"
patience = 4

[files]
synth = "build/eco1/synth_eco1.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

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

[[coverage.exclude]]
module = "fec_control"
text = ["sum[COUNTER_BITS] ? '1"]
reason = "saturation needs 2^32 counted events, which no bench run reaches; make check-saturation presets the counters and reaches both arms"

# The ECO starts from the routed release 1.0 database and keeps its outline, pins, placement and tree.
[frozen]
start = "build/route/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The chip top keeps the release 1.0 abstract.
[[rebuilt]]
committed = "views/release-1.0/fec_rx.lef"
built = "build/eco1/views/fec_rx.lef"

# The ECO adds cells and moves or removes none.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The trial ECO on run 008's database added 371 cells (365 of the patch, 6 of its repair), and the
# ceiling leaves 10% for a repair that differs.
[[goal]]
figure = "cells_added"
max = 410

# The trial rerouted 931 nets, 800 of them on the new cells and the rest neighbours that the router
# moved by its own choice. The ceiling leaves 30%, since those neighbours follow the router.
[[goal]]
figure = "nets_rerouted"
max = 1200
