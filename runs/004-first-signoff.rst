004: first sign-off of the routed block
=======================================

The routed database of run 003's second trial was finished (fillers of both Vts, final database,
DEF, netlist, GDS) and judged by the sign-off command, group by group in parallel with its own
output folder each (gatesim, logic, timing, layout, decks, and lock with function and project).
The RTL is that of commit 3e78768 and the flow that of commit 4bf6937.

Our own timing at the end of the flow, on extracted parasitics::

      slow  setup wns     62.1 ps tns        0.0 ps
      slow  hold  wns     24.2 ps tns        0.0 ps
      fast  hold  wns     10.0 ps tns        0.0 ps
    mean clock arrival: 300.5 ps slow, 181.2 ps fast

Sign-off passed lock, design, bench, coverage, mutants, goals, gatesim, size, equiv, structure,
crossings, placement, grid, routing (no marker), macros, power (73.9 mW), drc, lvs, parasitics,
corners, slack (36 of 36, every mode and corner), clocks, sdc, constrained and exceptions. Antenna has
no rules on ASAP7. These failed::

    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 24 pins over; worst _083902_/A1 0.3313 ns (at most 0.32)
            fail slew/func/FF: 48 pins over; worst _083902_/A1 0.3512 ns (at most 0.32)
            fail port_buffers: 3 ports meet logic with no buffer or pad between: rst_n, rx_ctrl, rx_valid
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.5305 % (at most 2), 22.2 mV at u_virtual_buffer.g_bank[3].u_ram.u_macro (45.268, 43.104)
            fail drop/VSS: 3.6854 % (at most 2), 23.2 mV at u_virtual_buffer.g_bank[3].u_ram.u_macro (45.268, 42.336)
    FAIL  rtl          5 of 6 items passed
            fail registers: 829 of 2585 registers' next states differ from the RTL: u_window.slot_bit_q[1][35] ...
    ERROR record       0 of 1 items passed

By class:

- Slew: all on one net, where a BUFx10 placed by the placement repair drives 95 pins. Repair of that
  net after routing, as an ECO stage, is the fix.
- Port buffers: three control inputs drive logic directly. The placement stage must buffer every
  input, these included.
- Static drop: both rails peak at the east bank column. The banks' M5 macro grid reaches the core
  grid only through the M6 straps, so the fix is a denser join (more M6 and M7 over the banks) or
  more M8 and M9 over the west third.
- RTL comparison: 53 registers of the sixth log slot differ and 776 decoder registers are unmatched
  or undecided. The equivalence of the final and the synthesized netlists passes, and the bench passes
  on both netlists from random and all-ones starts, so we suspect how synthesis names the packed
  window arrays and merges decoder registers. Not yet diagnosed.
- Record: no whole run is recorded yet, because this run was made group by group.

Our own checks on the final database: every one of the 1,005 slice registers lies at its scripted
site (largest distance 0.000 um), the floorplan check passes (nothing of the block inside the
keep-out, signals on M2 to M7), and SLVT cells are 5.6% of 56,810 cells. The floorplan check had to
read signal wires back from a DEF, because the Tcl interface has no iterator over a wire's shapes.

Not run here: the views (LEF, Liberty and SPEF by corner), a whole sign-off run in one piece, and the
reset and scan simulations on the final netlist.
