# fec_rx

fec_rx is the zipper-code FEC receive decoder of one 120 Gb/s optical lane. It takes one 128-bit
hard-decision row per clock from the lane DSP, decodes extended BCH(256,239) components in a
sliding window of 36 rows with five syndrome decoders, and sends 111 corrected payload bits per
row to the host-side RS encoder. It runs on one 937.5 MHz clock on ASAP7 and is hardened as one
flat block of about 55,000 cells and ten fakeregfile macros. Its speed grade fec_rx_1000 (release
1.2) is the same block with saturating counters, closed at 1000 MHz on the same outline and pins.

![fec_rx floorplan](doc/layout.png)

Legend: decoders (g_decoder[0..4]) green, u_control gold, u_delay_line pink, u_egress brown,
u_ingress orange, u_syndrome red, u_virtual_buffer teal, u_window blue, other cells grey, slice
registers black, macros outlined in a pale unit colour, keep-out hatched.

The picture is the release 1.0 final database of run 009, drawn without wires by `make picture`.
The eight virtual-buffer banks stand in two columns on the west with the syndrome generator between
them, the window fills the centre with the decoders around it, and the two delay-line macros stand
on the east below the keep-out in the north-east corner. Unnamed gates take the unit of the cells
they drive. The release 1.1 ECO adds 365 small gates beside their neighbours and moves nothing.

## Status

Release 1.2 is signed off. Run 011 built all three levels from a clean clone of commit f84ff92
with an empty build folder: release 1.0 from the locked RTL, the release 1.1 ECO on its routed
database, and the speed grade fec_rx_1000, the release 1.1 function at 1000 MHz on the fec_rx
outline and pins. Its `SIGNOFF_ARGS=--record make signoff` passed all 42 steps (the three builds,
the three sign-off runs, our own checks on the three databases, the views and the reports) in
135.5 minutes and read

```
SIGNOFF PASS fec_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS fec_rx-eco1: 30 passed; not applicable: antenna, levels, faults, record
SIGNOFF PASS fec_rx_1000: 29 passed; not applicable: frozen, antenna, levels, faults, record
```

`signoff run CONFIG --release` on the same build read

```
SIGNOFF PASS fec_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS fec_rx-eco1: 31 passed; not applicable: antenna, levels, faults
SIGNOFF PASS fec_rx_1000: 30 passed; not applicable: frozen, antenna, levels, faults
```

signoff/pending is empty. The RTL of release 1.0 is frozen at commit 37aca50 and locked, and the
outline at 160.758 x 115.020 um. Release 1.0's final netlist and DEF from run 011 are byte-equal to
run 008's, and release 1.1's to run 009's.

| target | specification | release 1.1, run 011 | release 1.0, run 011 | fec_rx_1000, run 011 |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 937.5 MHz, slack >= 0 | +31.9 ps, every mode and corner | +34.9 ps | +20.6 ps at 1000 MHz |
| hold, 8 ps uncertainty | slack >= 0 | +13.5 ps at FF, +36.5 ps at SS | +13.1 ps at FF, +37.6 ps at SS | +13.5 ps at FF, +36.0 ps at SS |
| clock pin slew at TT | at most 60 ps | 46.0 ps | 46.0 ps | 37.0 ps |
| port registers against the mean clock arrival | within 5% of the period | 45.3 ps at SS (limit 53.3) | 45.4 ps at SS | 22.4 ps at SS (limit 50) |
| die area (outline fixed at RTL freeze) | at most 18,491 um2 | 18,490 um2, 160.758 x 115.020 um | the same | the same, LEF equal to release 1.0's |
| starting utilization outside the keep-out | 50% | 49.9% (release 1.0 placement) | 49.9% | 49.9% |
| SLVT share | at most 25% of cells | 4.4% of 56,167 cells | 4.4% of 55,796 cells | 10.7% of 56,012 cells |
| static IR drop per rail | at most 2% | 0.86% VDD, 0.97% VSS | 0.86% VDD, 0.97% VSS | 0.79% VDD, 0.84% VSS (goal 1.0%) |
| slew, capacitance, fanout | Liberty limits | pass | pass | pass |
| slice registers after routing | within 1 um of site | 1,005 of 1,005 at their sites (0.000 um) | the same | the same |
| keep-out | no cells, wires or supply metal | empty, all layers obstructed | the same | the same |
| DRC and LVS | kit deck clean | pass (DRC on 41 of the die's 204 windows, as the command draws them; LVS traces metal to pins, as ASAP7 has no LVS deck) | pass, the same | pass, the same |
| throughput | one row per cycle | 1.0 rows per cycle (bench workload) | the same | the same |
| row latency, rx to tx | at most 48 clocks | 42 (48 at the allowed hold density) | the same | the same |
| cells | about 50,000 | 55,582 in files.synth, 49,777 without buffers, 56,167 placed | 55,412 synthesized, 49,643 without buffers, 55,796 placed | 55,526 synthesized, 56,012 placed |
| power, func workload at SS | (not a target) | 73.8 mW (12.2 mW standard cells, 61.6 mW register files) | 73.8 mW, the same split | 79.0 mW at 1000 MHz (65.7 mW register files) |

Verification (model, cases, bench, coverage, mutants and the saturation test) is described in the
verification document (fec_rx verification), and what the chip top needs in the integration notes.

## Release 1.2

Release 1.2 adds a second part, fec_rx_1000: the release 1.1 function closed at 1000 MHz on the
fec_rx outline, keep-out, macro sites, pins, pin order and slice sites, so that the chip top can
drop it into the same site. Release 1.2 is run 011 on commit f84ff92. No script changed after it,
and the commit that carries its records is tagged v1.2. The record (runs, run 011) gives the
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
  period and the settings file as make variables (FEC_SDC, SYNTH_PERIOD_PS, FLOW_SETTINGS), whose
  defaults are release 1.0's. With the defaults, run 010 rebuilt release 1.0's final netlist, DEF
  and database byte for byte as in run 008.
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
one own check (commit 5805e4e; runs, run 009), and the commit that carries the records is tagged
v1.1. Run 011 rebuilt it with the release 1.2 scripts, and its final netlist and DEF are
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

Release 1.0 is run 008 on commit aec289d, tagged v1.0, and stays buildable: `make final` still
rebuilds its database from the locked RTL and its scripts. These changed since in comments, and
in the make variables of release 1.2, whose defaults are release 1.0's. The release 1.0 netlist
and DEF of runs 009 and 011 equal run 008's byte for byte, and run 011 rebuilt and signed it off
again (the release 1.0 column above). Its record (runs, run 008) gives the stage
times, the worst paths and the views.

## What is open

- Hold at FF has 13.5 ps in the speed grade. Its ECO stage repairs hold to 15 ps on extracted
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
  per lane for fec_rx and 79.0 mW for fec_rx_1000 (integration notes, Power).
- Shift-mode output setup in the standalone SDCs reads 26 to 52 ps better than sign-off with the
  kit Liberty, whose clock-gate arc leaves the gated registers unclocked with scan_en at 1
  (integration notes, Views).
- Mutant survivors 10, 11 and 108 (109 in the release 1.0 draw) are argued equivalent, not caught
  (verification document). No mutant of the draw lies in the saturation logic, which the
  saturation test covers instead.
- gf_multiply and the look-up tree are written in both the decoder and the window. The RTL is
  locked, so they stay.

## Hand-off views

`make eco1-views` writes every view of the release 1.1 database into build/eco1/views, and
`make views` those of release 1.0 into build/route/views, and `make fec_rx_1000-views` those of the
speed grade into build/fec_rx_1000/route/views, each Liberty corner in a session of its own.
`make signoff` runs all three: the GDS with
the register files as empty cells, the LEF abstract (pins on M4 in bit order, every layer
obstructed over the keep-out, VDD and VSS on M9), the netlist without filler and tap cells, SPEF
and a Liberty timing model for the slow, typical and fast corners, a standalone SDC for each mode
and corner, the slice sites, the scan chain order, the port figures of the models, and a manifest
with sizes and sha256 sums. Each SDC is read back alone and the LEF is checked against the
floorplan, both also on a bad input. The standalone SDCs count the port budgets from sign-off's
reference register, and reproduce sign-off's port slack within 0.05 ps except shift output setup
(integration notes, Views). Only the release 1.0 LEF is committed, under views/.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of release 1.0, one module per file; top fec_rx (locked) |
| eco/ | the release 1.1 patch of RTL, model and bench, and the logic that the ECO adds |
| models/ | our own simulation models of the fakeregfile macros |
| model/ | the Python reference model and the case generator |
| tests/ | unit benches of our own checks; tests/cases holds the bench cases and bad inputs |
| tb/ | the self-checking testbench |
| constraints/ | SDC for the func mode of fec_rx and of fec_rx_1000, and the shared shift mode |
| flow/ | synthesis settings, our own OpenROAD stages, the ECO stage and the speed grade's settings |
| scripts/ | our own checks, reports and CI steps |
| signoff/ | sign-off configurations of the three levels, the specification's limits and open items |
| views/ | the committed release 1.0 LEF abstract |
| doc/ | specification, interface, verification, design review, integration notes |
| runs/ | the run table and the records of runs that decided something |

## Make targets

`make place` runs synthesis and our placement stages (8 threads). `make final gds` runs the clock
tree, global and detailed routing, the hold and clock ECO stage and finishing (12 threads), and
`make views` the hand-off views. `make eco1 eco1-gds eco1-views` runs the release 1.1 ECO on that
database (12 threads) and its views, `make eco1-synth eco1-synth-netlist` the synthesis of the
patched RTL and the ECO level's files.synth, and `make check-saturation check-saturation-test` the
saturation test. `make signoff` does all of that from a clean checkout and builds the speed grade
beside it, runs the sign-off command on all three levels, and our own checks on the three
databases: slice sites, floorplan and keep-out, SLVT share, four-state reset simulation on both
netlists, scan flush through all 16 chains, the saturation test and the views' checks, each also on
a bad input where it has one. It ends with the hold-buffer and clock-group reports and the
pictures. `SIGNOFF_ARGS=--record make signoff` renews runs/signoff.csv. Its phases keep the threads
in use within 15 (runs, run 010, Time budget). A stage reruns only when the content of one of its
inputs changed. On this machine (15 cores, 48 GB) run 011 took 135.5 minutes from an empty build
folder: both placements 9, release 1.0 to its views 40, the ECO with its views 15 (with release
1.0's sign-off beside it, 20), the speed grade to its views 54 (with release 1.1's sign-off and our
own checks of both beside it), and the speed grade's sign-off and own checks 11. Run 009 took 86
minutes for release 1.0 to its views on the same scripts, so the same machine can take half as
long again, and the estimate from those slower times was 3.7 hours.

`make fec_rx_1000-TARGET` runs any of these flow, view and check targets on the speed grade, in
build/fec_rx_1000, with its SDC, synthesis period and settings (7 threads to placement, 8 after):
`make fec_rx_1000-design fec_rx_1000-place fec_rx_1000-gds fec_rx_1000-views`, for example.

Other targets: `make cases`, `make bench`, `make synth`, `make picture PICTURE_DB=...`,
`make report-hold-buffers`, `make report-clock-groups`, `make check-views-test`.

## Tools

The machine's ASAP7 kit and OpenROAD-flow-scripts, Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, tclsh, KLayout's Python module and the `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` from `signoff run signoff/fec_rx.toml`, `signoff run
signoff/fec_rx_eco1.toml` and `signoff run signoff/fec_rx_1000.toml` counts as signed off.

## Test command

```
make ci
```

It runs the model self-test, checks that the committed cases match their generator, runs
`signoff run signoff/fec_rx.toml --only lock,design,bench,coverage,mutants`, the ECO level's lock,
design and bench checks on the patched copy, the patched model's self-test and the saturation test
(also on its bad inputs), and the speed grade's lock, design and bench checks. It takes the flow
through placement (global placement without timing drive, to keep CI short) with the syntheses of
the ECO level and of the speed grade beside it, runs `signoff run --early` on both synthesized
netlists and on the placed database, and runs our own floorplan, cell, reset and scan checks, each
also on a bad input that must fail. On a clean clone of commit 1ff56ad with an empty HOME it passed
22 steps in 12 min 9 s on an idle machine (18 min 32 s on commit 10de12e, with a detailed route
beside it).
