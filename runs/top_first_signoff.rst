Run top-18: the top's final database and GDS, its first full sign-off, and ``make signoff`` end to end
=======================================================================================================

Run top-18 takes run top-17's routed top (``route.odb``, 2,443 router markers after seven bounded passes) to a final
database and GDS, runs the whole sign-off of both levels and the project's own checks through ``make signoff``, and
mends the three project files that this first full run showed to be wrong.

ECO held back
-------------

Run top-17's third ECO run (1,375 slew and hold buffers, 3,423 nets routed again) read 44,744 router violations
after its first pass, 17,250 of them M1 spacing, against one on the routed database. Until that is understood the
top keeps its routed database: ``flow/tinsnips_rob/eco.tcl`` sets ``eco_repair 0``, and ``flow/lib/eco.tcl`` then
copies ``route.odb`` to ``eco.odb`` (80 s). The hold and slew misses stand in sign-off's pending list. Stage times
of ``make tinsnips_rob-gds`` on commit ``d97d1dc``: ECO 80 s, final 303 s (extraction, SPEF, report), GDS 54 s.
The final report reads what the ECO's extraction read in run top-17:

.. code-block:: text

   worst slack -200.1 ps
   total negative slack -58104.3 ps
   worst hold slack slow -74.1 ps
   worst hold slack fast -98.9 ps

Why the ECO's router reads so many violations
---------------------------------------------

A probe ran the router on the unchanged routed top, fillers removed as the ECO removes them, with no net changed
(``detailed_route -droute_end_iter 1`` on ``route.odb``, 6 threads, outside the flow). Its first pass, which keeps
every routed net as it is (the router's incremental passes), counted 1,776 violations at 10% of its workers, 2,602 at
20%, 7,445 at 30% and 20,178 at the end of the pass, where the routed database ended with 2,443 in all. By kind
and layer (the router's own table):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    105      0     58      0      6      0      2
   EOL                  0     66      0     86      0     51      0     27      0      3      0
   Metal Spacing    15236   2573      0    184      0     46      0     24      0      4      0
   Recheck              0     25      0     10      0      0      0      0      0      0      0
   Short                0    208     26    222      5    118      4     42      2     10      0
   eolKeepOut           0    279      0    286      0    326      0    123      0     21      0

Above M2 the table is close to the routed database's last one (run top-17: M3 spacing 184 against 217, cut
spacing equal, shorts within 10 a layer); the 15,236 M1 and about 2,470 more M2 spacing markers are new, and no
net was routed again. The probe's report after its second pass (``-droute_end_iter 1``, 80 minutes in all) lists
8,451 M1 spacing markers; 7,661 of them pair a cell's pin with a clock net and 472 two nets, and the clock nets are
the outputs of the split clock gates (``u_drain_out/g_entry[*].entry_clock_copy*``, ``u_comp_in/*_clock_copy*``,
550 to 690 markers each). Why the router reads clock nets' vias at the flops' clock pins differently once the
database is read back is not yet known; the next step is a probe of those nets' routing rules and access points. It also stopped once on
the same pin as the ECO (DRT-1231, ``u_link/g_memory[2].u_queue.entry_address[105]$_DFF_P_/SI``, whose nets all had
wires; their wires were destroyed for the probe's second try, as the ECO does). Most of the ECO run's 44,744 are
therefore the router's own reading of a routed database read back, not the ECO's edits. The remedy is not yet
chosen: repairing hold at global route with a margin large enough for extraction (FF hold read -59.7 ps at global
route and -98.9 ps extracted), or routing the ECO's nets with the rest left untouched.

``make signoff`` end to end
---------------------------

A fresh clone of commit ``d97d1dc`` with the build folder of the earlier runs linked in ran ``make signoff
THREADS=8``. Every stage of both levels kept its database, the content of its inputs hashing as before, so the run
was the two sign-off runs and the project's checks (about three hours). ``scripts/signoff.sh`` ran the floorplan
check and the gate-level simulations beside the slice's run:

.. code-block:: text

   == check-floorplan: pass (16 s)
   == gatesim: pass (1275 s)          check_scan_shift: PASS tinsnips_rob, 12 chains; check_reset_outputs: PASS
   == rob_slice: pass (2251 s)        SIGNOFF PASS rob_slice: 28 passed
   == tinsnips_rob: FAIL (8853 s)     SIGNOFF FAIL tinsnips_rob: 20 passed; failed: structure, crossings,
                                      routing, ir, drc, lvs, slack, clocks, electrical, record
   == flat-timing: FAIL (971 s)
   == check-targets: FAIL (35 s)
   == clock-report: pass (496 s)
   signoff: 4 passed, 3 failed

The top's sign-off run
----------------------

Passed: lock, size, design, equiv, bench, coverage, gatesim, rtl, mutants, placement, power (253.6 mW), parasitics,
corners, grid, exceptions, constrained, sdc, macros, levels, goals. Not applicable: frozen, antenna, rebuilt,
faults. Failed, each now a row of the pending list:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off's line
     - Cause
   * - structure
     - 3 unread inputs not listed under [[allow]]: apb_paddr[0], apb_paddr[1], apb_penable
     - configuration: mended (below)
   * - crossings
     - 85 crossings with no [[crossing]] entry
     - configuration: mended (below)
   * - routing
     - 4 of 35 items; 537 shorts; spacing, end-of-line and cut rules
     - the router's markers at the west edge, slice 2's south edge and the drain corner
   * - drc
     - 3 of 11 items; M4.S.2 102, M5.S.2 54, V4 24, M4.AUX.3 14, M4.S.1 12, M6.S.2 6, V5 6, V6 2 (337 of 1,682
       windows)
     - the same places
   * - lvs
     - 262 shorts
     - the router's shorts
   * - slack
     - setup -200.08 ps at SS (850 of 29,221 endpoints); hold -74.1 (SS), -89.8 (TT), -98.9 ps (FF)
     - the tree's u_alloc branch (run top-17); hold ECO held back
   * - electrical
     - 407 pins over 320 ps at SS, worst ``u_tag_table/wire1622`` 455 ps and ``wire6767`` 444.5 ps
     - slew ECO held back
   * - clocks
     - port skew 90.9 ps at SS (limit 55.6 ps), 68.5 at TT, 63.6 at FF; clock slew 103.4 ps at TT on 12 pins
     - the same branch of the tree
   * - ir
     - 2.166% (VDD), 2.185% (VSS) against 2%, worst over slice 1 at (215, 140) um
     - the top's grid toward the die's centre
   * - record
     - runs/signoff.csv has no row for tinsnips_rob
     - not recorded until a top layout is kept

Its setup and hold figures equal the flow's own extraction to the tenth of a ps.

Three project files mended
--------------------------

``signoff/tinsnips_rob.toml`` gained an ``[[allow]]`` for the three unread APB inputs (32-bit registers leave the byte
offset undecoded, and the slave starts on ``psel`` with a registered ``pready``) and five ``[[crossing]]`` entries:
the four level synchronizers of the APB handshake and the quiet flag, the request fields and the answer as
qualified data, and the two resets. ``signoff run signoff/tinsnips_rob.toml --only crossings,structure --out
build/signoff/top.crossings`` (run top-18b) then read:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 101 s
   PASS  crossings    7 of 7 items passed, 169 s

``scripts/flat_timing.tcl`` set sta's path divider to the SPEF's (``|``) while reading it. The SPEF reader then kept
the ``/`` inside the flat names (``u_alloc/_11633_``) as it stood, and they matched nothing in the netlist, whose
escaped names sta holds as ``u_alloc\/_11633_``: the check failed, as it must, with "117178 loaded drivers without
parasitics" in every session. With sta's own divider the reader escapes them. ``make flat-timing CHECK_JOBS=4`` on
the same sign-off folders then read (ps):

.. code-block:: text

   mode   corner    setup WNS    setup TNS     hold WNS     hold TNS   seconds
   func   slow         -200.1     -61194.4        -74.1      -2873.3       183
   shift  slow         2444.8          0.0        -74.1      -2873.3       171
   func   fast          155.7          0.0        -98.9      -9976.0       182
   shift  fast         3021.9          0.0        -98.9      -9976.0       188

Flat setup TNS is larger than sign-off's (-59.07 ns), since it counts the slices' own paths; the worst slacks are
sign-off's.

``scripts/check_targets.tcl`` aborted openroad (status -6, "corrupted size vs. prev_size") on the routed top. A probe
found the abort in ``odb::dbWirePathItr`` on the ninth wire, ``_08_``, the first that ends in a patch rectangle
(``RECT`` in the DEF). The keep-out's wires are now read with ``odb::dbWireDecoder``: each segment with half its
layer's width, each via 0.1 um and each patch 0.2 um around its point (the decoder's patch offsets are not reachable
from Tcl). ``make check-targets`` then read 10 of 10, among them on the routed top: keep-out 0 objects, pins on
their edges, SLVT 8.4% (6,793 of 81,340 cells), the IR sum 2.69% (0.51 slice + 2.18 top) against 3%, and the drain
latency of 7 cycles. ``make check-targets-bad`` still fails every target on the damaged placed levels, the keep-out
with "cell ...; supply wire of VDD; wire of comp_data[0]".

Clock report of the routed top
------------------------------

``make clock-report`` (part of the run above), insertion delay in ps at the port registers and all registers of
``clk``, min, mean, max and spread:

.. code-block:: text

   SS     clk    port registers                 1117    450.2    547.1    591.5    141.3
   TT     clk    port registers                 1117    356.7    431.7    479.4    122.7
   FF     clk    port registers                 1117    305.1    366.7    423.6    118.5
   SS     clk    rob_slice + min tree path         4    542.6    555.2    570.8     28.2
   TT     clk    rob_slice + min tree path         4    420.1    435.6    453.7     33.6
   FF     clk    rob_slice + min tree path         4    345.4    362.7    382.6     37.2

The slices' registers (their pin plus their own tree from the views) sit within the top registers' spread at
each corner. The spread of 119 to 141 ps at the port registers is the same fault as the skew that sign-off's
clocks check fails.
