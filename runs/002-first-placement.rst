002: first placement at E = 5
=============================

The RTL of commit 3e78768 (E = 5) was synthesized by the flow (55,835 cells, 4,170 flops, seven
clock gates) and taken through our stages to a placed database with 16 scan chains stitched. The
die came out at 161.136 by 115.290 um, at 49.9% utilization outside the north-east keep-out. This is
larger than the plan's 150 by 107 um because the plan assumed 50,000 cells.

Timing at SS after placement and repair, with scan flops, clock gates, 5% OCV and 30 ps uncertainty
in, and ideal clocks::

    worst slack max 117.58
    tns max 0.00
    Startpoint: u_window.far_q[0][248]$_SDFF_PP0_
    Endpoint: u_window.near_q[0][77]$_SDFF_PP0_

The worst paths are all in the window's grant stage, from the grant register's pending appends
through the log occupancy into the next grant register, as the review's R5 expected. They have
about 118 ps to spare. The next endpoints are near_q and dropped_q.

The floorplan check passed on this database::

    pass: outline 161.136 x 115.290 um, width to height 1.398
    pass: utilization at the start 0.499
    pass: keep-out 120.852 76.860 to 161.136 115.290 um is empty and obstructed
    pass: 278 signal pins on their sides, rx_data and tx_data in bit order
    pass: macros: 8 banks, 2 delay-line macros, orientations checked
    pass: scan: 16 chains hold all 4170 scan flops
    pass: routing: signals up to M7, supply on M1 M2 M3 M5 M6 M7 M8 M9

A global-route probe on the placed database found no overflow and 28% total usage (M2 55%, M3 45%).
SLVT cells were 6.0% of 53,402 standard cells. The early sign-off run on this database passed lock,
placement (taps), sdc, constrained and exceptions in both modes.

Findings along the way:

- M6 and M8 both run east to west in the platform's tracks, so pdngen could not join them
  (PDN-0179). Sparse M7 straps (0.544 um wide, 21.6 um pitch) now join the M6 straps to the M8 and
  M9 mesh.
- Window positions 31 to 35 hold no syndrome flops after synthesis, because no decoder reads there
  and the fold-in reads only logs. Their logs and row bits remain.
- Timing-driven global placement took 647 to 885 s at 8 threads. Without timing drive the whole path
  from synthesis to the placed database took 7 min 20 s and gave WNS +5.4 ps, so CI places that
  way and the full flow keeps timing drive.

Not done in this run: hold repair (it follows the clock tree), DRC and the global-route layer
adjustments for detailed routing.
