003: first clock tree and routing trials
========================================

The placed database of run 002 (RTL 3e78768, E = 5) went through our clock-tree, global-route and
detailed-route stages at 6 threads.

Clock tree and global route
---------------------------

The tree uses LVT buffers (BUFx8 and BUFx12, a BUFx12 root) with the clock wires estimated on M5,
and the register files' clock pins hang on the register tree. After the tree the SDC is read again
so that the port budgets follow the mean clock arrival, and timing is repaired at both corners::

    timing tree
      slow  setup wns     88.1 ps tns        0.0 ps
      slow  hold  wns    -65.2 ps tns    -8605.4 ps
      fast  hold  wns    -52.6 ps tns    -8603.7 ps
    timing repaired
      slow  setup wns     88.1 ps tns        0.0 ps
      slow  hold  wns     32.3 ps tns        0.0 ps
      fast  hold  wns     15.0 ps tns        0.0 ps

Hold repair inserted about 2,900 buffers, most of them on scan paths (QN to SI of neighbouring flops)
and on the register files' write data. The latency runs from 169 to 382 ps, a skew of 213 ps, because
the row pipeline, the window and the decoders sit behind clock gates and the free-running port
registers do not. Global routing with a 0.25 adjustment on M2 to M7 had no overflow at 29.5% usage
(M2 61%, M3 49%), and timing after it::

      slow  setup wns     42.5 ps tns        0.0 ps
      slow  hold  wns     35.0 ps tns        0.0 ps
      fast  hold  wns     14.9 ps tns        0.0 ps

Detailed route, first trial
---------------------------

The first detailed route stopped in its initial pass::

    [ERROR DRT-0255] Maze Route cannot find path of net u_virtual_buffer.g_bank\[3\].u_ram.read_data\[1\]
        in worker of routeBox ( 39900 31920 ) ( 43890 35910 ).
    [ERROR DRT-0255] Maze Route cannot find path of net bank_read_address\[29\] in worker of routeBox
        ( 39900 71820 ) ( 43890 75810 ).

All eleven errors lay at x = 39.9 to 43.9 um, the pin edge of the four banks in the east column. The
register files' M4 pins sit every 0.096 um from 0.108 um of the macro's origin, and the origins had
been snapped to the row grid only, so the pins of that column fell between M4 tracks. The macro
placement now also puts every origin on the 0.048 um M4 track pitch (commit a9bdcb4).

Detailed route, second trial
----------------------------

With the origins on the track grid the router found every path. Its marker count fell from 16,860
after the initial pass to 12,548, 5,555 and 2,132 over the first iterations, about 12 minutes an
iteration at 6 threads. Still open when this record was written: the end of detailed routing, the
DRC count, fill, GDS and the sign-off run.
