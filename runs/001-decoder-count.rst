001: decoder count from the trial synthesis
============================================

The plan left E between 4 and 7, to be set from the first synthesis so that the block comes nearest
50,000 cells. We synthesized the RTL of commit 5b65dc8 three times with the flow's synthesis
settings (ORFS, SS corner, LVT with SLVT allowed, ABC speed script, flat), changing only DECODERS in
the package. Buffers are the BUFx2 cells that ABC inserts. Sign-off counts size with buffers and
ties aside, so that is the count we compared.

== ============ ========== ============= ============
E  cells        buffers    cells without  area (um2)
                           buffers        with macros
== ============ ========== ============= ============
4  46,204       4,536      41,668         6,680
5  54,291       5,566      48,725         7,580
6  63,241       6,661      56,580         8,601
== ============ ========== ============= ============

Each decoder costs about 8,000 cells with its share of the grant and the scatter, of which about
1,850 are the decoder itself. E = 5 comes nearest 50,000 (48,725 cells without buffers), so we set
E = 5 with the default schedule 0, 6, 12, 18, 24.

At E = 6, 4,392 of the cells are flops (window entries 3,000, decoders 84 each, the rest pipeline,
control and grant registers) and eight are clock gates. The trial mapping of each unit alone at
E = 6, with Yosys and ABC at 1066 ps, gave these counts.

===================== ========= =======
unit                  cells     flops
===================== ========= =======
fec_window            32,160    3,002
fec_decoder (each)    1,848     84
fec_syndrome          2,530     221
fec_egress            1,926     226
fec_control           1,854     290
fec_ingress           133       130
===================== ========= =======

Not checked here: timing of the E = 4 and E = 5 netlists. The E = 6 netlist was placed first (run
002).
