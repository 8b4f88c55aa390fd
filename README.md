# fec_rx

fec_rx is the zipper-code FEC receive decoder of one 120 Gb/s optical lane. It takes one 128-bit
hard-decision row per clock from the lane DSP, decodes extended BCH(256,239) components in a
sliding window of 36 rows with five syndrome decoders, and sends 111 corrected payload bits per
row to the host-side RS encoder. It runs on one 937.5 MHz clock on ASAP7 and is hardened as one
flat block of about 55,000 cells and ten fakeregfile macros. Its speed grade fec_rx_1000 (release
1.2) is the same block with saturating counters, closed at 1000 MHz on the same outline and pins,
and fec_rx_1000b (release 1.3) is the speed grade with spare cells, the part for tape-out, with a
first metal-only fix, fec_rx_1000b-eco2, that adds a revision register. fec_rx_wide (release 1.4)
is release 1.1's function at 937.5 MHz on an outline 2 wide to 1 high, with spare
cells, for a four-lane 400G cable chip.

![fec_rx floorplan](doc/layout.png)

Legend: decoders (g_decoder[0..4]) green, u_control gold, u_delay_line pink, u_egress brown,
u_ingress orange, u_syndrome red, u_virtual_buffer teal, u_window blue, other cells grey, slice
registers black, macros outlined in a pale unit colour, keep-out hatched.

The picture is the release 1.0 final database of run 009, drawn without wires by `make picture`.
The eight virtual-buffer banks stand in two columns on the west with the syndrome generator between
them, the window fills the centre with the decoders around it, and the two delay-line macros stand
on the east below the keep-out in the north-east corner. Unnamed gates take the unit of the cells
they drive. The release 1.1 ECO adds 365 small gates beside their neighbours and moves nothing.
doc/layout_1000b.png draws fec_rx_1000b the same way (runs 016 and 017 draw it alike), with its 77
spare clusters in purple.

![fec_rx_wide floorplan](doc/layout_wide.png)

doc/layout_wide.png is fec_rx_wide's final database from run 017, with the same legend and the
spare cells in purple: the banks in the west 35 um, the window over the centre with the decoders
east of it and under the keep-out, and the two delay-line halves staggered below the keep-out.

## Releases

Each release is named by the commit of its release run. The repository carries no tags.

| release | level | configuration | release run | commit of the run |
|---|---|---|---|---|
| 1.0 | fec_rx | signoff/fec_rx.toml | run 008 | aec289d |
| 1.1 | fec_rx-eco1 | signoff/fec_rx_eco1.toml | run 009 | cf24990 |
| 1.2 | fec_rx_1000 | signoff/fec_rx_1000.toml | run 011 | f84ff92 |
| 1.3 | fec_rx_1000b, fec_rx_1000b-eco2 | signoff/fec_rx_1000b.toml, signoff/fec_rx_1000b_eco2.toml | run 013 | 745144c |
| 1.4 | fec_rx_wide | signoff/fec_rx_wide.toml | run 017 | 5d43da9 |

Run 017 also rebuilt releases 1.0 to 1.3 on commit 5d43da9. Their final netlists and DEFs equal
run 015's byte for byte (releases 1.0 to 1.2) or have the sha256 digits that run 016 noted
(release 1.3), and their recorded
sign-off figures equal their release runs' except for scan_en's endpoints. Their views, with the
abstract and shift SDC of that commit, are the ones to hand off.

## Status

All six levels are signed off on commit 5d43da9 (run 017). Release 1.4 is released with it, and
releases 1.0 to 1.3 were built and signed off again on the same commit, so the chip top takes the
views of every level from a build of 5d43da9. Views written before it carry an abstract that
covers the monitor's keep-out and a shift SDC with scan_en held at 1.

Every level's LEF abstract leaves the lane monitor's keep-out out: an L-shaped OVERLAP outline of
the die less the keep-out, and obstructions over the same L on every layer, none in the keep-out
(integration notes, Outline and pins). Sign-off's shift mode times scan_en at 100 MHz, for setup
and hold, to the SE pins of every scan flop and spare flop and to the test enable of the clock
gates (integration notes, Reset and modes).

Run 017 is the release run: two clean `make signoff` runs of commit 5d43da9 with
`SIGNOFF_ARGS=--record`, each from an empty build folder in a clone of its own beside the current
locked files. `SIGNOFF_PHASE=1` (releases 1.0 to 1.2) passed 42 of 42 steps in 169.4 minutes, and
`SIGNOFF_PHASE=2` (releases 1.3 and 1.4) 47 of 47 steps in 175.2 minutes; the second began while the
first ran its last sign-off and checks. They read

```
SIGNOFF PASS fec_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS fec_rx-eco1: 30 passed; not applicable: antenna, levels, faults, record
SIGNOFF PASS fec_rx_1000: 29 passed; not applicable: frozen, antenna, levels, faults, record
SIGNOFF PASS fec_rx_1000b: 29 passed; not applicable: frozen, antenna, levels, faults, record
SIGNOFF PASS fec_rx_1000b-eco2: 30 passed; not applicable: antenna, levels, faults, record
SIGNOFF PASS fec_rx_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record
```

and `signoff run CONFIG --release` on the same builds

```
SIGNOFF PASS fec_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS fec_rx-eco1: 31 passed; not applicable: antenna, levels, faults
SIGNOFF PASS fec_rx_1000: 30 passed; not applicable: frozen, antenna, levels, faults
SIGNOFF PASS fec_rx_1000b: 30 passed; not applicable: frozen, antenna, levels, faults
SIGNOFF PASS fec_rx_1000b-eco2: 31 passed; not applicable: antenna, levels, faults
SIGNOFF PASS fec_rx_wide: 30 passed; not applicable: frozen, antenna, levels, faults
```

`--record` changed two figures in each level's rows of runs/signoff.csv:
the timed endpoints grew by scan_en's, and the exceptions fell from 2 to 1, as the shift mode no
longer holds scan_en. Every other recorded figure is as before. The final netlists and DEFs of
releases 1.0 to 1.2 equal run 015's byte for byte, and those of fec_rx_1000b, its ECO level and
fec_rx_wide have the sha256 digits that the partial run 016 noted (runs, runs 016 and 017).

scan_en's worst slack in shift is in the targets table below, from the views' checks of run 017;
every level meets it with room, so no ECO was needed. Our own checks passed on all six levels.

signoff/pending is empty. The RTL of release 1.0 is frozen at commit 37aca50 and locked, and the
outline at 160.758 x 115.020 um.

| target | specification | release 1.0 | release 1.1 | fec_rx_1000 | fec_rx_1000b | fec_rx_1000b-eco2 | fec_rx_wide |
|---|---|---|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 937.5 MHz, slack >= 0 | +34.9 ps | +31.9 ps, every mode and corner | +20.6 ps at 1000 MHz | +20.5 ps at 1000 MHz | +21.2 ps at 1000 MHz | +33.7 ps |
| hold, 8 ps uncertainty | slack >= 0 | +13.1 ps at FF, +37.6 ps at SS | +13.5 ps at FF, +36.5 ps at SS | +13.5 ps at FF, +36.0 ps at SS | +9.6 ps at FF, +34.3 ps at SS | +14.1 ps at FF, +35.2 ps at SS | +13.7 ps at FF, +36.8 ps at SS |
| scan_en in shift, 100 MHz, 0 to 3 ns budget | slack >= 0 | setup +4,906.2 ps at SS, hold +38.5 ps at FF | +4,903.8 ps, +38.7 ps | +5,170.9 ps, +20.8 ps | +5,088.8 ps, +21.7 ps | +5,088.4 ps, +23.0 ps | +4,442.3 ps, +27.8 ps |
| clock pin slew at TT | at most 60 ps | 46.0 ps | 46.0 ps | 37.0 ps | 37.0 ps | 37.0 ps | 43.1 ps |
| port registers against the mean clock arrival | within 5% of the period | 45.4 ps at SS | 45.3 ps at SS (limit 53.3) | 22.4 ps at SS (limit 50) | 14.8 ps at SS (limit 50) | 14.4 ps at SS | 37.8 ps at SS (limit 53.3) |
| die area (outline fixed at RTL freeze) | at most 18,491 um2 | 18,490 um2, 160.758 x 115.020 um | the same | the same, LEF equal to release 1.0's | the same, LEF equal | the same, LEF equal | 18,488.5 um2, 192.348 x 96.120 um (its own outline), LEF committed |
| starting utilization outside the keep-out | 50% | 49.9% | 49.9% (release 1.0 placement) | 49.9% | 50.6% with the spares | its base's | 50.8% with the spares |
| SLVT share | at most 25% of cells | 4.4% of 55,796 cells | 4.4% of 56,167 cells | 10.7% of 56,012 cells | 10.4% of 57,217 cells | 10.4% of 57,217 cells | 10.5% of 56,997 cells |
| static IR drop per rail | at most 2% | 0.86% VDD, 0.97% VSS | 0.86% VDD, 0.97% VSS | 0.79% VDD, 0.84% VSS (goal 1.0%) | 0.79% VDD, 0.84% VSS (goal 1.0%) | 0.79% VDD, 0.84% VSS (goal 1.0%) | 0.77% VDD, 0.81% VSS (goal 1.0%) |
| slew, capacitance, fanout | Liberty limits | pass | pass | pass | pass | pass | pass |
| slice registers after routing | within 1 um of site | 1,005 of 1,005 at their sites (0.000 um) | the same | the same | the same | the same | 1,005 of 1,005 at their sites (0.000 um) |
| keep-out | no cells, wires or supply metal | empty, and left out of the abstract (L-shaped outline, no obstruction or pin there) | the same | the same | the same | the same | its own 40.230 x 38.340 um box, empty, left out of its abstract |
| DRC and LVS | kit deck clean | pass (DRC on 41 of the die's 204 windows, as the command draws them; LVS traces metal to pins, as ASAP7 has no LVS deck) | pass, the same | pass, the same | pass, the same | pass, the same | pass, the same (DRC on 40 of 200 windows) |
| throughput | one row per cycle | 1.0 rows per cycle (bench workload) | the same | the same | the same | the same | the same |
| row latency, rx to tx | at most 48 clocks | 42 (48 at the allowed hold density) | the same | the same | the same | the same | the same |
| cells | about 50,000 | 55,412 synthesized, 49,643 without buffers, 55,796 placed | 55,582 in files.synth, 49,777 without buffers, 56,167 placed | 55,526 synthesized, 56,012 placed | 55,526 synthesized, 57,217 placed (924 spares) | 56,110 in files.synth, 57,217 placed (22 spares used) | 55,526 synthesized, 56,997 placed (1,068 spares) |
| power, func workload at SS | (not a target) | 73.8 mW (12.2 mW standard cells, 61.6 mW register files) | 73.8 mW, the same split | 79.0 mW at 1000 MHz (65.7 mW register files) | 79.4 mW at 1000 MHz (65.7 mW register files) | 79.4 mW | 74.4 mW (61.6 mW register files) |

Every figure in the table is run 017's. They equal the figures of run 013 for releases 1.0 to 1.3
and of run 014's second pass for fec_rx_wide, which runs/signoff.csv records. Verification (model, cases, bench, coverage, mutants, the
saturation test and the revision test) is described in the verification document (fec_rx
verification), and what the chip top needs in the integration notes.

## Release 1.4

Release 1.4 builds fec_rx_wide for a second chip, a four-lane 400G cable chip whose lane blocks
stack at a pitch that leaves about 96 um of height per lane. fec_rx is 115 um high and does not
fit. fec_rx_wide is release 1.1's function (the release 1.0 RTL with the saturating-counter patch)
at 937.5 MHz on an outline of 192.348 by 96.120 um, 2 wide to 1 high at fec_rx's area, with spare
cells as in fec_rx_1000b. It has fec_rx's SDCs, ports, latencies and every target of requirement
6; its own outline and keep-out take the place of requirement 5's, and the specification states
them (specification, fec_rx_wide: the outline for a second chip). What the new chip's top needs is
in the integration notes (Release 1.4: fec_rx_wide for the 400G cable chip). The trial is run 014,
and its release run is run 017.

fec_rx_wide runs through the fec_rx flow, not a copy of it. Every value of the released scripts
that assumed fec_rx's shape is now a setting whose default is fec_rx's, and flow/fec_rx_wide.tcl
sets the wide ones:

| setting | fec_rx (default) | fec_rx_wide |
|---|---|---|
| die, aspect | 160.758 x 115.020 um, 1.4 | 192.348 x 96.120 um (348 rows), 2.0 |
| keepout_size | empty: a quarter by a third of the die | 40.230 x 38.340 um, from (152.118, 57.780) |
| tx_rows | empty: every row up to the keep-out (280) | 209, the whole rows below the cut row |
| bank_east_column, bank_levels | 0.30 of the width, each level on a quarter of the core | 35.0 um, origins at 2.16, 25.92, 49.68 and 73.44 um |
| delay_arrangement, delay_stagger | stacked | staggered, the high half 6.48 um west of the low half |
| macro_halo | 1.08 um | 1.70 um |
| abstract_box | release 1.0's box, from 0.715 um up | the whole die |
| pdn_m8_width | 1.0 um | 1.7 um, as fec_rx_1000 |
| spare_pitch, spare_keepout_clearance | 0 (no spares), 0 | 19 um, 1.08 um |

- flow/shape.tcl computes the keep-out box and the east bank edge from the settings, for the flow
  stages and for scripts/check_floorplan.tcl alike. The floorplan and scan check takes its outline,
  keep-out, bank and delay-line targets from the level's settings; the pin sides, chains, layers
  and the 50% band stay the specification's. `make fec_rx_wide-check-keepout-edge-test` shows it
  failing on a wide placement with one cell just inside the specification's keep-out, in the band
  that a keep-out of a third of the height misses.
- flow/fec_rx_wide.mk runs any flow or check target on build/fec_rx_wide with fec_rx's SDC and the
  wide settings, 8 threads throughout. `make fec_rx_wide-design` writes the level's design file
  with fec_rx's period and functional SDC.
- signoff/fec_rx_wide.toml includes the locked signoff/fec_rx_wide.limits.toml (fec_rx's bars,
  die area at most 18,491 um2 and static drop at most 1.0% per rail as goals) and compares each
  rebuild's LEF with the committed views/release-1.4/fec_rx.lef under `[[rebuilt]]`.
- With the defaults, release 1.0's stages from the floorplan to the slices give byte-equal
  databases and slice sites before and after the change (run 014).

The trial, run 014, built the level twice from synthesis. The floorplan needed two changes before
its grid would build. The high delay-line half's origin must lie on the 2.16 um grid that its M4
pins and the rows share, so its top stands 1.70 um below the keep-out; with fec_rx's 1.08 um halo
the strip left between halo and keep-out held a row over the macro and an M7 stub that the grid
generator could not repair, so the level's halo is 1.70 um. And the bank levels snapped down from
the quarters of the core stood only 1.40 um apart between halos at the bottom, another unrepaired
M7 channel, so the levels stand 23.76 um apart. The first pass then closed at global route with no
overflow and passed sign-off, but the spare check failed: detailed placement had moved one NOR2 of
the cluster at the keep-out's south-west corner three rows up, and the cluster then wrapped the
corner. The second pass keeps the clusters 1.08 um clear of the keep-out.

Second pass (run 014), against fec_rx (run 013): setup at SS +33.7 ps (+34.9), hold at FF +13.7 ps
(+13.1), port skew 37.8 ps (45.4), SLVT 10.5% (4.4%), starting utilization 0.508 (0.499), 56,997
cells with 1,068 spares (55,796), drop 0.77% and 0.81% (0.86% and 0.97%), power 74.4 mW (73.8 mW),
wire length 391,867 um (380,735 um), mean insertion delay at SS 309.9 ps (311.5 ps), 2,015 hold
buffers (2,014). All 1,005 slice registers sit at their sites (0.000 um), and the LEF of both passes
is the committed views/release-1.4/fec_rx.lef.

## Release 1.3

Release 1.3 builds the part for tape-out, fec_rx_1000b, with spare cells by plan, and proves them
with one metal-only functional ECO, fec_rx_1000b-eco2, signed off with the base layers frozen. A
fix found after tape-out then costs the metal and via masks that it changes, not a full mask set.
What the chip top needs (the part, the spare plan, how a metal fix is made and which masks it cuts,
and register 9 for firmware) is in the integration notes (Release 1.3: the tape-out part). The run
records are runs 012 (the trial) and 013 (the release run).

fec_rx_1000b is release 1.2's function, SDC and settings, built again from synthesis with spare
insertion on (flow/fec_rx_1000b.tcl over flow/fec_rx_1000.tcl). Every port budget is fixed in ps,
so its sign-off at 1000 MHz bounds setup at 937.5 MHz, and hold does not depend on the period: it
serves either clock.

- flow/spares.tcl, run by the stitch stage after global placement when a level sets
  settings(spare_pitch), places 77 clusters of 12 cells (two INVx1, BUFx2, two NAND2x1, two
  NOR2x1, AOI22x1, OAI22x1, XOR2x2, a scan flop SDFHx1 and TIELOx1, all LVT) on a staggered 19 um
  grid, outside the keep-out, the macro halos and the slice columns, plus clusters for cells that
  the grid leaves further than 11 um, and one beside the control unit's reply registers. Inputs sit
  on the cluster's tie, outputs are open, and gates, ties and tie nets are dont_touch. The spare
  flops are scan flops with D on the tie, stitched into the 16 chains like every other flop.
  Spare insertion is off by default, and releases 1.0 to 1.2 build as before.
- scripts/check_spares.tcl reports the spares by type and area, checks the ties, dont_touch, the
  spare flops' scan and clock pins, the cluster extents and the worst distance from a standard
  cell to a cluster (at most 12 um), and tells used spares from free ones.
  `make fec_rx_1000b-check-spares-test` shows it failing on a database without spares and on one
  with a spare input off its tie.

fec_rx_1000b-eco2 adds register 9, `revision`, read-only: 0x0B01, the base revision 0x0B in bits
15:8 and the metal revision 0x01 in bits 7:0 (interface, Registers). Only a read of address 9
changes, and only the reply's refused bit and data.

- eco/revision-register.patch changes the release 1.1 RTL, the model, its self-test and the config
  case of a copy under build/fec_rx_1000b_eco2/src (`make eco2-src`, after
  eco/saturating-counters.patch). tests/revision_tb.sv reads, writes, reads and clears register 9,
  sends it a stream start and addresses 10 (`make check-revision`), and `make check-revision-test`
  shows it failing on the release 1.2 RTL and on a variant that accepts the stream start.
- `make eco2` is the ECO stage on a copy of fec_rx_1000b's routed database. flow/eco2_cone.tcl and
  scripts/eco2_points.py find the joins by simulating the control unit's cones, eco/revision_decode.v
  maps onto the spare types alone, and flow/eco2.tcl gives each gate the nearest free spare of its
  type, clears dont_touch on the spares it uses and on no other, and routes only the changed nets
  inside the abstract's fence. `make eco2-layers` lists the nets rerouted and the layers changed.
- signoff/fec_rx_1000b_eco2.toml has a `[frozen]` table from fec_rx_1000b's final database that
  keeps base_layers, ports, pins, pin_order, outline and clock_tree, goals of zero cells added,
  removed, moved or resized and of at most 131 nets rerouted, and the release 1.0 LEF under
  `[[rebuilt]]`. Its files.synth is fec_rx_1000b's synthesis with the cones of the five changed
  reply registers from the synthesis of the patched RTL, as release 1.1 did.

The plan joined the revision term to the read leg of the accept decode. In this netlist that leg
feeds the accept net, which also drives the schedule and enable write enables, and the trial lost
70.7 ps at the schedule register with it. The term joins the reply registers' own D nets instead
(runs, run 012).

## Release 1.2

Release 1.2 adds a second part, fec_rx_1000: the release 1.1 function closed at 1000 MHz on the
fec_rx outline, keep-out, macro sites, pins, pin order and slice sites, so that the chip top can
drop it into the same site. Release 1.2 is run 011 on commit f84ff92, and no script changed after
it before release 1.3. The record (runs, run 011) gives the
three SIGNOFF lines, the worst paths, the speed grade's figures against release 1.0 and the stage
times. What the top needs to know of the speed grade is in the integration notes (Release 1.2:
fec_rx_1000). Take its views from build/fec_rx_1000/route/views.

The speed grade runs through the fec_rx flow, not a copy of it:

- constraints/fec_rx_1000_func.sdc is the functional SDC at 1000 ps, with the same uncertainties,
  derates and port budgets. The shift SDC is shared.
- flow/fec_rx_1000.tcl lays its settings over flow/settings.tcl: its thread counts, M8 supply
  straps 1.7 um wide for the 1.0% drop that the top leaves the block, a planned SLVT budget of 15%
  of cells, and the port-register checks of the tree stage. Every floorplan setting stays fec_rx's.
- flow/fec_rx_1000.mk runs any flow or check target on build/fec_rx_1000 with the SDC, the synthesis
  period and the settings files as make variables (FEC_SDC, SYNTH_PERIOD_PS, FLOW_SETTINGS), whose
  defaults are release 1.0's. With the defaults, run 010 rebuilt release 1.0's final netlist, DEF
  and database byte for byte as in run 008. FLOW_SETTINGS may name several files, laid over
  flow/settings.tcl in order. SYNTH_PERIOD_PS is the period handed to ABC: the flow's ABC script
  reads none, so it leaves the netlist as it is (run 010), and the timing target of every stage
  after synthesis comes from FEC_SDC.
- `make fec_rx_1000-design` writes the level's design file. It names the patched RTL and model in
  build/fec_rx_1000/src and the bench and cases at the root.
- signoff/fec_rx_1000.toml includes the locked signoff/fec_rx_1000.limits.toml, compares the speed
  grade's LEF with views/release-1.0/fec_rx.lef word for word under `[[rebuilt]]`, and holds the
  static drop to 1.0% per rail as a goal.

The trial, run 010, built the speed grade three times in its own build folder and signed off the
third database on commit 15159ff. Run 011 built it again from an empty build folder and got the
same database byte for byte.

Its record (runs, run 010) gives each attempt and what it gained:

- Synthesis at 1.0 ns maps the same netlist as at 937.5 MHz, because the flow's ABC script maps for
  delay without reading the period. Starting utilization stays at 49.9%.
- The flow's repair closes 1000 MHz with SLVT on the repaired paths alone: 10.7% of cells, under a
  planned budget of 15% that every stage reports and holds. Placement of the decoders' first
  stages and skew scheduling were not needed. Setup is +20.6 ps at SS, now held by the schedule
  update, and no longer by decoder 3's first stage.
- The reset register was clocked 45.9 ps early at the tree stage, over the 45 ps working margin
  that the stage now checks, and has a clock buffer of its own: port skew is 22.4 ps.
- Wider M8 straps hold the static drop to 0.79% on VDD and 0.84% on VSS against the 1.0% goal.
- The abstract first differed from release 1.0's, because one M5 wire ran below the box that release
  1.0's wiring filled. The speed grade's wiring is now fenced into that box, and the views write
  the box and stop on any shape outside it.

## Release 1.1

Release 1.1 is run 009 on commit cf24990. The only script change after it is the make target of
one own check (commit 5805e4e; runs, run 009). Run 011 rebuilt it with the release 1.2 scripts, and its final netlist and DEF are
byte-equal to run 009's. Its record (runs, run 009) gives the ECO stage's own lines, the frozen figures, the stage
times and the figures against run 008. For the chip top only the counters' function changed. The six event counters saturate at 2^32 - 1 instead of wrapping, and hold there until a
read and clear or a reset (specification, Counters). Outline, pins, pin order, placement, clock
tree and the LEF abstract are those of release 1.0: sign-off's frozen check found no change to
them, and its rebuilt check found the ECO's LEF word for word equal to the committed release 1.0
abstract (views/release-1.0/fec_rx.lef). Take the other views from the release 1.1 run.

The change is a functional ECO on the routed release 1.0 database, as the locked release 1.0 RTL
and scripts stay as they are:

- eco/saturating-counters.patch changes the RTL, the model and its self-test, and the bench's case
  folder. `make eco1-src` applies it to a copy under build/eco1/src, and `make eco1-design` writes
  the ECO level's design file, which names only that copy.
- flow/eco1.tcl adds the cells of eco/counter_force.v ahead of the 192 counter registers' D pins.
  They force D to one only on overflow while the register would add, gated by each counter's own
  reset-or-clear net and by access low. The new cells go into free sites beside their neighbours
  with every placed cell held, only the new cells' paths are repaired, only the changed nets are
  routed again, and the counter paths are checked on extracted parasitics.
- signoff/fec_rx_eco1.toml signs off the ECO level with the same locked limits, a `[frozen]` table
  from the release 1.0 database, goals on the cells and nets the ECO may touch, and the release 1.0
  LEF under `[[rebuilt]]`.
- tests/saturation_tb.sv presets the counters in a unit bench of the control unit and shows each
  one saturating, holding, replying 2^32 - 1 to a read and clear and clearing on reset.
  `make check-saturation-test` shows it failing on the release 1.0 RTL and on a variant without the
  reset-or-clear gating.

| ECO figure (run 009) | value |
|---|---|
| cells added (sign-off's frozen figure) | 371: 365 of the patch, 5 buffers and 1 clone from its repair |
| cells moved, removed, resized | 0, 0, 0 |
| nets rerouted (sign-off's frozen figure) | 931, of which 800 on the new cells |
| setup at SS before and after, all endpoints (counters) | +34.9 ps (+145.7) before, +31.9 ps (+32.0) after |
| hold at FF before and after, all endpoints (counters) | +13.1 ps (+30.7) before, +13.5 ps (+52.2) after |
| clock pin slew at TT after | 46.0 ps |
| frozen ports, pins, pin order, outline, placement, clock tree | 0 changes each |

## Release 1.0

Release 1.0 is run 008 on commit aec289d and stays buildable: `make final` still
rebuilds its database from the locked RTL and its scripts. These changed since in comments, and
in the make variables of release 1.2, whose defaults are release 1.0's. The release 1.0 netlist
and DEF of runs 009 and 011 equal run 008's byte for byte, and run 011 rebuilt and signed it off
again (the release 1.0 column above). Its record (runs, run 008) gives the stage
times, the worst paths and the views.

## What is open

- Run 013's build folder did not survive the change of machine, and no record kept hashes of its
  final netlists and DEFs, so the release run can show releases 1.0 to 1.3 equal to run 013 only
  by their recorded sign-off figures (runs/signoff.csv), not byte for byte. Release 1.0's stages up
  to the slice sites were shown byte-equal before and after the shape settings (run 014). The
  release run's records give the sha256 of every level's final netlist and DEF, for later
  releases to compare with.
- fec_rx_wide's SLVT share is 10.5%, against 4.4% in fec_rx: the global placement's repair swapped
  more paths on the wider die. It is under the 25% limit and the level's 15% budget; which paths
  drove it was not traced.
- fec_rx_wide's macro halo is 1.70 um, not fec_rx's 1.08, because the high delay-line half's top
  cannot sit nearer the keep-out on the macros' 2.16 um origin grid (runs, run 014).
- fec_rx_wide has 89 spare clusters (fec_rx_1000b 77), 1.7% of its cell area; its metal ECO flow
  is fec_rx_1000b's, and no fix on fec_rx_wide has been made or tried.
- fec_rx_1000b has 77 spare clusters, not the plan's about 55. The grid alone would give 60, and
  the reach of 12 um from every standard cell needs 16 more in the narrow strips beside the macro
  columns. They take 1.5% of the cell area, and starting utilization stays inside the 50% band.
- Hold at FF is 9.6 ps in fec_rx_1000b, against 13.5 ps in fec_rx_1000, at a register-file input
  (ingress row_q[0] to bank 0's write data). It passes, but leaves less room for the top. Its ECO
  level reads 14.1 ps, because the revision decode loads that register's output.
- The revision term joins the reply registers' own D nets, not the read leg of the accept decode
  that the plan named. The read leg feeds the schedule and enable write enables too, and the trial
  lost 70.7 ps at the schedule register with it (runs, run 012).
- The metal ECO routes only the changed nets, but the router also moved 55 neighbouring nets, and
  nothing in the flow holds them. Their wiring is in the same layers that the fix changes anyway
  (V1 to M7), so the mask count stays, but the plan's "every other wire held" is not met.
- The ECO level's files.synth is fec_rx_1000b's synthesis with the changed reply registers' cones
  from the patched synthesis, as for release 1.1. A whole resynthesis as files.synth was not tried.
- The config case of the ECO level carries the register 9 beats. The bench stops at its first
  mismatch, so against RTL without register 9 only the first of them was seen failing; the unit
  test checks each one.
- Hold at FF has 13.5 ps in the speed grade fec_rx_1000. Its ECO stage repairs hold to 15 ps on extracted
  parasitics, and rerouting its 63 buffers took 1.5 ps back. A 20 ps margin was tried in run 010
  and cost 16 ps of setup, so the speed grade keeps 15 ps.
- Hold at FF has 13.5 ps in release 1.1 and 13.1 ps in release 1.0. Every endpoint under 15 ps was
  repaired to 15 ps on extracted parasitics in release 1.0, and the ECO left those endpoints as
  they were. The top must leave room for the few ps of hold that a block loses at the top.
- Setup at SS lost 3.0 ps in release 1.1. Its worst path is still decoder 3's first stage after
  the schedule select (+31.9 ps), and the counter paths through the new cells follow at +32.0 ps.
  The loss is coupling from ECO wires beside two of the path's nets (runs, run 009).
- The ECO level's files.synth is the release 1.0 synthesis with the counter cones of the patched
  RTL's synthesis. A whole resynthesis left 32 syndrome and window registers undecided in
  sign-off's equivalence, although no RTL there changed (verification document, Release 1.1).
- DRC ran on 41 of the die's 204 windows, as the sign-off command draws them. ASAP7 has no LVS
  deck, so LVS traced metal to the pins. The rtl check rests 51 of 14,295 compare points (syndrome
  registers) on 20,000 random cycles, in every level.
- Timing and power through the register files are estimates. Timing rests on their typical-only
  views. Power adds the specification's per-macro figures (11.0 mW) to those views' 50.6 mW and
  so counts part of the register files' power twice. The chip top should budget the whole 73.8 mW
  per lane for fec_rx, 79.0 mW for fec_rx_1000 and 79.4 mW for fec_rx_1000b (integration notes,
  Power).
- The abstract's footprint is an OVERLAP outline, and the kit's technology LEF declares no
  OVERLAP layer (its lines are commented out). Read with that LEF, OpenROAD drops the abstract's
  whole OBS section with warning ODB-0176, so the chip top must declare the layer (integration
  notes, Outline and pins). Placing and routing the monitor in the corner at a top was not tried
  here; the LEF check reads the outline, obstructions and pins only.
- Mutant survivors 10, 11 and 108 (109 in the release 1.0 draw, 107 in the ECO level's) are argued
  equivalent, not caught (verification document). No mutant of the draw lies in the saturation logic, which the
  saturation test covers instead.
- gf_multiply and the look-up tree are written in both the decoder and the window. The RTL is
  locked, so they stay.

## Hand-off views

`make eco1-views` writes every view of the release 1.1 database into build/eco1/views, and
`make views` those of release 1.0 into build/route/views, `make fec_rx_1000-views` those of the
speed grade into build/fec_rx_1000/route/views, `make fec_rx_1000b-views` those of the tape-out
part into build/fec_rx_1000b/route/views, and `make eco2-views` those of its metal fix into
build/fec_rx_1000b_eco2/views, each Liberty corner in a session of its own.
`make signoff` runs all six: the GDS with
the register files as empty cells, the LEF abstract (pins on M4 in bit order, VDD and VSS on M9,
an L-shaped OVERLAP outline of the die less the keep-out and obstructions over the same L on every
layer, none in the keep-out), the netlist without filler and tap cells, SPEF
and a Liberty timing model for the slow, typical and fast corners, a standalone SDC for each mode
and corner, the slice sites, the scan chain order, the port figures of the models, and a manifest
with sizes and sha256 sums. Each SDC is read back alone, in shift with the corner's SPEF and
scan_en's paths to every SE pin and clock gate timed for setup and hold, and the LEF is checked
against the floorplan, both also on bad inputs (the abstract and the shift SDC as handed off up to
release 1.4 among them). The standalone SDCs count the port budgets from sign-off's
reference register, and reproduce sign-off's port slack within 0.05 ps in func and to the 0.1 ps that sign-off prints in
shift (integration notes, Views). `make fec_rx_wide-views` writes those of fec_rx_wide into
build/fec_rx_wide/route/views. The release 1.0 LEF and the release 1.4 LEF are committed, under
views/.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of release 1.0, one module per file; top fec_rx (locked) |
| eco/ | the patches of RTL, model and bench of releases 1.1 and 1.3, and the logic that their ECOs add |
| models/ | our own simulation models of the fakeregfile macros |
| model/ | the Python reference model and the case generator |
| tests/ | unit benches of our own checks; tests/cases holds the bench cases and bad inputs |
| tb/ | the self-checking testbench |
| constraints/ | SDC for the func mode of fec_rx and of fec_rx_1000, and the shared shift mode |
| flow/ | synthesis settings, our own OpenROAD stages, the spare stage, the ECO stages, the shape procedures and the settings of the speed grades and of fec_rx_wide |
| scripts/ | our own checks, reports and CI steps |
| signoff/ | sign-off configurations of the six levels, the specification's limits and open items |
| views/ | the committed LEF abstracts of release 1.0 (fec_rx and the parts in its site) and release 1.4 (fec_rx_wide) |
| doc/ | specification, interface, verification, design review, integration notes |
| runs/ | the run table and the records of runs that decided something |

## Make targets

`make place` runs synthesis and our placement stages (8 threads). `make final gds` runs the clock
tree, global and detailed routing, the hold and clock ECO stage and finishing (12 threads), and
`make views` the hand-off views. `make eco1 eco1-gds eco1-views` runs the release 1.1 ECO on that
database (12 threads) and its views, `make eco1-synth eco1-synth-netlist` the synthesis of the
patched RTL and the ECO level's files.synth, and `make check-saturation check-saturation-test` the
saturation test.

`make fec_rx_1000-TARGET` and `make fec_rx_1000b-TARGET` run any of these flow, view and check
targets on the speed grade in build/fec_rx_1000 (7 threads to placement, 8 after) or on the
tape-out part in build/fec_rx_1000b (7 threads throughout), with their SDC, synthesis period and
settings: `make fec_rx_1000b-design fec_rx_1000b-place fec_rx_1000b-gds fec_rx_1000b-views`, for
example, and `make fec_rx_1000b-check-spares fec_rx_1000b-check-spares-test` for the spares.
`make eco2 eco2-gds eco2-views eco2-layers` runs the metal ECO on fec_rx_1000b's routed database (8
threads), its views and the list of layers it changed, `make eco2-synth eco2-synth-netlist` the
synthesis of the patched RTL and the ECO level's files.synth, and `make check-revision
check-revision-test` the revision test. `make fec_rx_wide-TARGET` runs the flow, view and check
targets on fec_rx_wide in build/fec_rx_wide (8 threads throughout), and
`make fec_rx_wide-check-keepout-edge-test` shows the floorplan check failing on a wide placement
with a cell in the keep-out.

`make signoff` does all of that from a clean checkout, runs the sign-off command on all six levels
and our own checks on the six databases: slice sites, floorplan and keep-out, SLVT share, spares,
four-state reset simulation on both netlists, scan flush through all 16 chains, the saturation and
revision tests and the views' checks, each also on a bad input where it has one. It ends with the
hold-buffer and clock-group reports and the pictures. `SIGNOFF_ARGS=--record make signoff` renews
runs/signoff.csv. `SIGNOFF_PHASE=1 make signoff` builds and checks releases 1.0 to 1.2 alone,
and `SIGNOFF_PHASE=2 make signoff` releases 1.3 and 1.4 alone (with release 1.0's stages up to the
slice sites, against which fec_rx_1000b is held), each from an empty build folder; unset, both run
in turn. Its steps keep the threads in use within 15, and no two detailed routes run at
once, since each takes about 20 GB of the machine's 47. A stage reruns only when the content of one
of its inputs changed. On this machine (15 cores, 47 GB) run 017 took 169.4 minutes for
`SIGNOFF_PHASE=1` and 175.2 minutes for `SIGNOFF_PHASE=2`, each from an empty build folder; the
second began when the first had 10 minutes of sign-off and checks left (runs, run 017).

Other targets: `make cases`, `make bench`, `make synth`, `make picture PICTURE_DB=...`,
`make report-hold-buffers`, `make report-clock-groups`, `make check-views-test`.

## Tools

The machine's ASAP7 kit and OpenROAD-flow-scripts, Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, tclsh, KLayout's Python module and the `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` from `signoff run signoff/NAME.toml` for fec_rx, fec_rx_eco1,
fec_rx_1000, fec_rx_1000b, fec_rx_1000b_eco2 and fec_rx_wide counts as signed off.

## Test command

```
make ci
```

It runs the model self-test, checks that the committed cases match their generator, runs
`signoff run signoff/fec_rx.toml --only lock,design,bench,coverage,mutants`, the ECO level's lock,
design and bench checks on the patched copy, the patched model's self-test and the saturation test
(also on its bad inputs), the speed grade's, fec_rx_1000b's and fec_rx_wide's lock, design and
bench checks, and for the metal ECO level its lock, design and bench checks, the patched model's
self-test, a check that its config case matches its generator and the revision test with its bad
inputs. It takes the flow through placement (global placement without timing drive, to keep CI
short) with the syntheses of both ECO levels and both speed grades and fec_rx_wide's stages up to
its slice sites beside it, runs `signoff run --early` on the five synthesized netlists and on the
placed database, and runs our own floorplan, cell, reset and scan checks, each also on a bad input
that must fail. On a clean clone of commit 5d43da9 with an empty HOME it passed 35 of 35 steps in
1,563 s, at low priority beside release 1.0's detailed route in run 017. The views' checks need a routed
database, so CI does not run them; `make check-views-test` and the views targets do.
