# fec_rx_1000b-eco2 sign-off configuration: the revision register, as a metal-only ECO on the routed
# fec_rx_1000b database. make eco2 writes every file named here (flow/eco2.mk).
include = "signoff/fec_rx_1000b.limits.toml"
name = "fec_rx_1000b-eco2"
design = "build/fec_rx_1000b_eco2/fec_rx_1000b_eco2.json"
patience = 4

[files]
synth = "build/fec_rx_1000b_eco2/synth_eco2.v"
odb = "build/fec_rx_1000b_eco2/6_final.odb"
gds = "build/fec_rx_1000b_eco2/6_final.gds"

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

# A metal-only change: every cell, filler and tap stays where fec_rx_1000b put it with its master.
[frozen]
start = "build/fec_rx_1000b/route/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# The chip top keeps the release 1.0 abstract.
[[rebuilt]]
committed = "views/release-1.0/fec_rx.lef"
built = "build/fec_rx_1000b_eco2/views/fec_rx.lef"

# No cell is added, removed, moved or resized: the ECO only rewires spares.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The trial (run 012) rerouted 101 nets: 22 new, 13 whose pins moved, 11 tie nets that lost a spare,
# and 55 neighbours that the router moved by its own choice. The ceiling leaves 30%.
[[goal]]
figure = "nets_rerouted"
max = 131
