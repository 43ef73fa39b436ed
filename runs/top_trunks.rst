Run top-19: the ECO's router mended, and the top placed and clocked again
=========================================================================

Run top-18 left the top's ECO held back and four causes of its sign-off misses open: the router's flood of
violations on a routed database read back, the tree's branch across slice 1, the crowded squares at the west edge,
slice 2's south edge and the drain corner, and the static drop over the slices. Run top-19 takes each in turn. Its
probes (top-19a and top-19b) read run top-17's routed top; its flow runs (top-19c to top-19g) place and clock the
top again with the changes below, and stop at global route.

Run top-19a: the clock nets' non-default rules
----------------------------------------------

Run top-18's probe ran the router on the unchanged routed top and counted 20,178 violations after its first pass,
15,236 of them M1 spacing between flops' pins and the split clock gates' nets. Those nets carry the tree builder's
non-default rule (``CTS_NDR_*``: M1 to M3 width 18 nm and spacing 36 nm, twice the default spacing). A check of the
routed database by the router's own checker (``drt::check_drc -box``, x 0 to 20 um, y 40 to 100 um) found 1,125
markers and no M1 spacing, with the rules and without them: the routed shapes keep the rule, and the flood comes
from the router's workers re-reading the rule's nets.

The probe was repeated with every net's rule taken off (``setNonDefaultRule NULL`` on 389 nets) before
``detailed_route -droute_end_iter 1``, 6 threads. Its first pass:

.. code-block:: text

   Completing 10% with 240 violations      (1,776 with the rules)
   Completing 50% with 970 violations      (9,524 with the rules)
   Number of violations = 2325             (20,178 with the rules; 2,443 on the routed database)

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Metal Spacing        1     45      0    129      0     33      0     21      0      2      0
   Short                0    207     26    220      5    118      4     42      2     10      0

The ECO now takes the rules off every net before it reads anything (``flow/tinsnips_rob/eco.tcl``), and runs again
at the top (``eco_repair`` is no longer set to 0). The clock wires keep the spacing that they were routed with; a
wire that the ECO routes anew may come to the default spacing beside them.

Run top-19b: the ECO on run top-17's routed top
-----------------------------------------------

``flow/lib/eco.tcl`` with the top's settings of this commit, in a scratch build folder holding a copy of run
top-17's ``route.odb`` (6 threads), outside make. Its log:

.. code-block:: text

   eco: non-default rules taken off 389 nets
   eco: setup -200.1 ps, hold -98.9 ps, 418 slew misses
   [INFO RSZ-0038] Inserted 327 buffers in 292 nets.
   [INFO RSZ-0032] Inserted 592 hold buffers.          (1,039 in run top-17's ECO, before the delay cells)
   eco: 81329 unchanged cells locked, 15600 free
   eco: 85455 nets, 2571 changed and routed again

The router stopped once on the pin that had stopped it before (DRT-1231 on
``u_link/g_memory[2].u_queue.entry_address[105]$_DFF_P_/SI``); the ECO destroyed that cell's nets' wires and
started again, as it is written to. The first pass then counted 20,467 violations, against 44,744 in run top-17's
ECO with the rules in place:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    497      0    536      0    101      0    112      0
   EOL                  0    394      0    334      0    278      0    120      0     72      0     23
   Metal Spacing        4    481      0    553      0    195      0    118      0     90      0     28
   Recheck              0    194      0    350      0    624      0    447      0    118      0     27
   Short                0   2311     85   2175     36   1737     88   1278     23    729     29    163
   eolKeepOut           0   1863      0   1307      0   1608      0    826      0    435      0     78

M1 spacing is gone; what is left lies on the 2,571 rerouted nets, whose incremental global route overflowed
(657 edges in run top-17's ECO run). The next passes:

.. code-block:: text

   pass 0   20,467 violations
   pass 1    7,311
   pass 2    7,054 at 60% of its workers, when the probe was stopped to free the machine for run top-19f

The ECO's router is bounded at four passes (``eco_end_iterations``); whether they bring the top back to the
route stage's 2,443 is for the ECO stage's own run to show.

Changes to the placement and the tree
-------------------------------------

Counts on run top-17's routed top named the cells in the three crowded squares:

.. code-block:: text

   west edge (x 0-20, y 40-100 um):   hold 3190, u_comp_in flops 592, logic 558, input buffers 515
   slice 2's south edge (x 300-360, y 35-50 um):   u_drain_out logic 500 (the return OR), bus taps 398, repeaters 278
   drain corner (x 480-540, y 60-100 um):   u_drain_out logic 2473, flops 2436, hold 1198

Of the top's 7,910 hold buffers, 2,080 stood four to a completion data input between its pin and its input buffer,
and 4,116 on scan shift paths (a flop's output to the next flop's scan input). Hence:

* Hold repair at the top may use the kit's delay cells ``HB1xp67`` to ``HB4xp67``, which the platform's list of
  cells not to use bars with the other ``xp`` sizes (``flow/tinsnips_rob/setup.tcl``, openroad stages only;
  synthesis keeps the list). The tree stage's hold repair then used ``HB4xp67_ASAP7_75t_R`` alone. From run
  top-19g on they are freed for hold repair alone (run top-19f below).
* Global placement was routability-driven in runs top-19c to top-19e (a wrapper in ``flow/tinsnips_rob/setup.tcl``
  that added ``-routability_driven``). The placer inflated cells by 36.4% where its estimate of routing demand
  exceeded supply, and stopped at a weighted congestion of 2.11 against its target (``could not reach target``,
  GPL-0089); the stage took 406 s against 143. It was taken out again for run top-19f (below).
* The tree has three trunks. Registers on ``clk`` stand north of the slices (5,303 sinks after the gates are
  split), in the west column (626) and in the east column (286). A root buffer at the clock port drives three
  chains of BUFx12f repeaters, 80 um apart, along the north band and down the column beside the slices, to a trunk
  buffer at each group's centre; the tree builder builds one tree below each trunk (``-clk_nets``), inside its
  group, and pclk's. Before, one tree over the whole die put a level-5 buffer south of the slices whose leaves stood
  north of them (``wire6768`` to ``wire6767`` across slice 1, a 191.8 ps stage). The trunks are brought to one
  arrival by BUFx4 delay buffers ahead of the earlier ones, each trunk's first buffer measuring what one adds.
* The clock tree's own cells (a cell that drives a clock net) are no longer moved off the slices' band before
  legalization (``flow/tinsnips_rob/legalize.tcl``).
* The M7 straps are twice as dense (pitch 5.4 um): each slice's M6 supply pin meets a VDD and a VSS strap every
  5.4 um. M7 carried 1.23% of the top's global routing demand in run top-16.

Runs top-19c and top-19d stopped in the tree stage
--------------------------------------------------

Run top-19c (``make tinsnips_rob-groute THREADS=8``) rebuilt the top from synthesis, its setup having changed. Its
tree stage was stopped after the slices were hung:

.. code-block:: text

   cts: trunk east at (519.1, 78.2) um with 286 sinks
   cts: trunk west at (8.8, 110.3) um with 626 sinks
   cts: trunk north at (256.7, 263.1) um with 5303 sinks
   cts: trunk clktrunk_north at 678.4 ps against 581.8, 9 delay buffers
   cts: 350 leaf nets from 518.4 to 730.4 ps, target 686.3 ps, 130 padded with 480 buffers

The trunks' delay buffers had been counted at 16 ps each and took 26: the north trunk ended 97 ps late. After
the first buffer measured what one adds, the stage (run top-19d, same placement) ended at a worst setup
of -183.4 ps, and a full clock path of the worst one showed two more faults: the clock port's net, driven by a
BUFx2 in the constraints, took 139 to 162 ps with a 327 ps slew to the chains' first repeaters, and the west
trunk and its last two repeaters had been moved from the west column to the north band by the step that lifts
cells off wires over the slices, after the trunks had been balanced (its registers 60 ps earlier than measured).
Both are mended (the root buffer and the clock cells' exemption above).

Run top-19e: the tree and global route, with routability-driven placement
-------------------------------------------------------------------------

The tree stage took 917 s:

.. code-block:: text

   cts: trunk clktrunk_east from 473.8 to 473.8 ps against 473.8, 0 delay buffers
   cts: trunk clktrunk_west from 453.2 to 481.0 ps against 473.8, 1 delay buffers
   cts: trunk clktrunk_north from 332.9 to 466.9 ps against 473.8, 5 delay buffers
   cts: 350 leaf nets from 406.2 to 528.5 ps, target 479.9 ps, 131 padded with 191 buffers
   cts: after padding 350 leaf nets from 458.6 to 527.1 ps
   cts: registers on clk at 492.9 ps mean, slice insertion delay 239.3 ps
   [INFO RSZ-0032] Inserted 1644 hold buffers.

   worst slack -167.4 ps, total negative slack -16757.4 ps, worst hold slack 3.2 ps (FF)

The mean register arrival fell from 604.2 to 492.9 ps with the root buffer. The worst paths run from
``u_comp_in/check_valid`` (north band, clock at 517.4 ps) to ``u_comp_in/received[*]`` (west column, 445.8 ps)
through three repeaters of a long wire. The slices' own tree, fed at the port, now reaches the slices at 277.6 ps
against a target of 253.6 ps.

Global route then overflowed on 16 edges (3 horizontal, 1 vertical at most on one edge), against 83 in run top-16,
but its first timing report, before any repair, read:

.. code-block:: text

   worst slack -676.7 ps, total negative slack -64504.8 ps, worst hold slack -52.5 ps (FF)
   -676.7  u_drain_out/queue_count[1] to u_drain_out/drain_data[341]
   -589.6  u_drain_out/read_select[2] to u_drain_out/drain_data[245]

Every one of the worst paths is the output queue's read side. Its cells had been spread over the whole drain
region, the strip south of slice 3 included: the read mux's ``_10447_`` stood at (473.0, 47.0) um against
(495.4, 81.0) in run top-17, and ``_09419_`` at (557.3, 35.9) against (540.8, 76.1). The region holds the drain
port's cells through placement, and the placer's inflation spread them to its edges; the AO32x1 on the worst
path drives 38.6 fF with a 626 ps slew. The stage was stopped during its repairs, and routability-driven placement
was taken out.

Run top-19f: the same without routability-driven placement, stopped in global route
-----------------------------------------------------------------------------------

From synthesis again (the setup file changed), placement as in run top-17. The tree stage (952 s):

.. code-block:: text

   cts: trunk east at (517.7, 83.0) um with 286 sinks
   cts: trunk west at (9.0, 96.3) um with 618 sinks
   cts: trunk north at (248.1, 260.8) um with 5311 sinks
   cts: trunk clktrunk_east from 459.9 to 487.4 ps against 504.6, 1 delay buffers
   cts: trunk clktrunk_west from 504.6 to 504.6 ps against 504.6, 0 delay buffers
   cts: trunk clktrunk_north from 356.8 to 486.0 ps against 504.6, 5 delay buffers
   cts: 339 leaf nets from 432.9 to 565.1 ps, target 503.5 ps, 219 padded with 272 buffers
   cts: after padding 339 leaf nets from 485.5 to 548.9 ps
   [INFO RSZ-0032] Inserted 2092 hold buffers.

   worst slack -161.5 ps, total negative slack -15338.0 ps, worst hold slack 4.7 ps (FF)

Sixteen of the 20 worst paths run from ``drain_ready`` to the enables of the drain port's clock gate and its
copies, and the port's input buffer was an HB3xp67 (156 ps, 282 ps slew). With the delay cells freed for every
command, ``buffer_ports`` had made every port buffer one of them (570 inputs and 588 outputs in HB3xp67), and
``repair_design`` used HB1xp67 for 7 load buffers. The cells are now freed only for the length of each
``repair_timing -hold`` (a wrapper in ``flow/tinsnips_rob/setup.tcl``; a stub run showed the list barring
HB4xp67 before, during setup repair and after, and freeing it during hold repair only). The stage was stopped in
global route.

Run top-19g: delay cells for hold repair alone
----------------------------------------------

From synthesis again, placement as in run top-19f (and run top-17). The port buffers are BUFx2 again. The tree
stage (1,011 s):

.. code-block:: text

   cts: trunk clktrunk_east from 460.0 to 487.5 ps against 506.8, 1 delay buffers
   cts: trunk clktrunk_west from 506.8 to 506.8 ps against 506.8, 0 delay buffers
   cts: trunk clktrunk_north from 355.7 to 485.0 ps against 506.8, 5 delay buffers
   cts: 341 leaf nets from 433.1 to 565.1 ps, target 504.0 ps, 247 padded with 310 buffers
   cts: after padding 341 leaf nets from 486.2 to 548.9 ps
   cts: registers on clk at 515.9 ps mean, slice insertion delay 239.3 ps
   cts: u_slice0/clk at 277.6 ps against 276.6, 1 delay buffers        (slices 1 to 3: 273.3 to 277.3 ps)
   [INFO RSZ-0032] Inserted 2401 hold buffers.                           (6,713 in run top-12)

   worst slack -129.7 ps, total negative slack -11453.4 ps, worst hold slack 15.2 ps (SS), 4.7 ps (FF)

against -97.2 ps and -21.7 ns after run top-12's tree. The 17 worst paths run from the link queues' entry
registers (``u_link/g_memory[3].u_queue.entry_address[117]``, clock at 622.9 ps) to ``u_drain_arb/lookup_group[*]``
(447.7 ps); their logic takes 1,063 ps, so the 175 ps between the two clocks is the miss. The tree stage's arrival
report (``cts_arrivals.txt``) puts the 1,088 gated queue registers of ``u_link`` at 604 to 632 ps and the drain
port's 3,626 gated entry registers at 500 to 580 ps, around a leaf target of 504 ps: a gate's registers arrive a
gate's delay after the leaf that clocks it, and the leaves are balanced on their sinks' mean.

Global route (2,682 s in all) first read, before any repair:

.. code-block:: text

   worst slack -138.9 ps, total negative slack -33657.3 ps, worst hold slack 7.4 ps (SS), -8.0 ps (FF)

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2960950        703026           23.74%             1 /  0 /  1
   M3             3576728        664130           18.57%             0 /  3 / 89
   M4             2810041        567248           20.19%             1 /  0 /  3
   M5             2723724        193970            7.12%             0 /  2 / 58
   M7             1582793         19284            1.22%             0 /  1 / 16
   Total         15579621       2390636           15.34%             2 /  6 / 167

Every one of the congestion report's 107 markers lies in x 300 to 360 um, y 40 to 60 um: slice 2's south edge,
where the OR of the four slices' return buses and the return bus's taps stand. The west edge and the drain corner,
where run top-17's router left most of its markers, have none. M7's capacity is 13% lower with the denser straps
(1,582,793 against 1,810,118), and 16 of the overflow stand on it. The stage's repairs then added 590 slew
buffers (327 nets) and 19 hold buffers, and its last report read:

.. code-block:: text

   worst slack -138.9 ps, total negative slack -33570.7 ps, worst hold slack 7.4 ps (SS), -8.0 ps (FF)
   Total overflow 190 (M3 104, M5 60, M7 19, M4 4, M2 2, M6 1); 75,232 cells

against run top-16's -120.4 ps, -36.3 ns, -15.9 ps (SS) and -59.7 ps (FF) with 83 of overflow. The worst paths
are those of the tree stage: ``u_link/g_memory[3].u_queue.entry_address[117]`` (clock at 640.9 ps) to
``u_drain_arb/lookup_group[2]`` (463.3 ps), -138.9 ps. The picture
``tinsnips_rob_groute.png`` is this global route's placement. The top is not detailed-routed on it yet: with
a setup miss of 139 ps and overflow at slice 2's south edge, the next changes belong at global route still
(the gated registers' clocks and the return OR's place).

Run top-19h: gates moved up the tree, not kept
----------------------------------------------

A trial in a second build folder on run top-19g's repaired placement: after the leaves were padded, each clock
gate whose registers arrived more than 15 ps after the target was moved to the tree net within 80 um whose
arrival, plus 0.5 ps a um, came nearest to the arrival that would bring them to it. The tree stage (922 s):

.. code-block:: text

   cts: 194 of 376 clock gates moved up the tree, target 504.0 ps
   [INFO RSZ-0032] Inserted 3553 hold buffers.
   worst slack -142.2 ps, total negative slack -10428.0 ps, worst hold slack 5.0 ps (FF)

The link queues' gated registers came to 530 to 589 ps, but the extra loads on the nets above them delayed other
branches: the completion port's data registers went from 498 to 582 ps to 511 to 630 ps and ``slice_wr_flip``
from 651.6 to 701.6 ps, the worst path moved into ``u_comp_in`` (-142.2 ps), and hold repair needed 1,152 more
buffers. The change is not kept; the gated registers' lateness stays open.


Run top-19i: the gated leaves' own registers delayed, not kept
--------------------------------------------------------------

A second trial in a second build folder on the same repaired placement: on each leaf that clocks both registers
and clock gates, a chain of BUFx4 (one for each 20 ps of the gap) ahead of the leaf's own registers brought them
to its gated registers' mean, before the leaves were balanced. The tree stage (1,107 s):

.. code-block:: text

   cts: 42 leaves with clock gates, their own registers delayed by 88 buffers
   cts: 383 leaf nets from 433.1 to 600.3 ps, target 544.6 ps, 324 padded with 1062 buffers
   cts: after padding 383 leaf nets from 490.9 to 601.8 ps
   cts: registers on clk at 559.0 ps mean, slice insertion delay 239.3 ps
   [INFO RSZ-0032] Inserted 2837 hold buffers.
   worst slack -88.6 ps, total negative slack -20370.5 ps, worst hold slack 0.3 ps (FF)

The worst path improved (-88.6 ps against -129.7, ``u_link/g_memory[2].u_queue.search_address[2]`` to
``u_drain_arb/lookup_group[4]``), but the total grew from -11.5 to -20.4 ns, the leaves spread wider (490.9 to
601.8 ps against 486.2 to 548.9), and the tree took 752 more delay buffers and hold repair 436 more buffers. The
change is not kept; its result says the gated clusters need balancing in the tree builder's clustering rather
than chains after it.

Not done
--------

* Detailed routing, the ECO, the final database, GDS and the top's sign-off on this placement and tree: the route
  stage took 2.8 hours in run top-17 and does not fit this run.
* The static drop with the denser M7 is not measured: sign-off's ir check reads the final database.
