Runs top-9 and top-10: the output queue in one corner, channels free of logic
=============================================================================

Global routing of run top-8 did not finish in two hours. Its overflow lay where ``rob_drain_out`` was split between
the east column and the south band, with nets across slice 3, and its worst path ran from ``drain_ready`` into the
output queue's clock gates (``runs/top_second_floorplan.rst``). This pass changes one RTL line and the top's
floorplan, and takes the top from synthesis on again. The slice is unchanged (run slice-4).

Changes
-------

* RTL (``rtl/rob_drain_out.sv``). The entries' clock gates are enabled by ``return_valid`` and the write pointer
  in place of the push, which depends on ``drain_ready``. A beat that goes straight to the port is also written
  into the entry under the write pointer, and since the pointer and count do not move, the next push writes that
  entry again. The reason is the clock-tree report of run top-8, whose worst path (-214.2 ps) ran from
  ``drain_ready`` into these enables.
* Floorplan (``flow/tinsnips_rob/floorplan.tcl``), run top-9. Every register and clock gate of ``rob_drain_out``
  (4,717 cells) is held to the south-east region, where before only the port registers were; its logic is free.
  The three channels between slices get soft placement blockages, so global placement puts no logic there.
* Run top-10, after what top-9's tree showed (below). All of ``rob_drain_out`` (8,872 cells) is held to the
  region except the OR of the four return buses (522 cells, found as the fan-in of the return register), and
  before each legalization a logic cell that a stage has added inside a region joins the region's group
  (``adopt_region_cells`` in ``flow/tinsnips_rob/setup.tcl``).

Where top-8 had put the cells
-----------------------------

A script over top-8's ``cts.odb`` counted the cells by the part of the die they stood in. The channels held 5,023
cells, most of them the rows' edge cells, repeaters and tree buffers, but also 429 cells of ``rob_drain_out``
in the channel west of slice 3, 158 of them entry registers, whose nets to the drain port cross slice 3. Nothing
at the top runs east-west over a slice, since the slice blocks M1 to M6 and M7 is vertical. In the congestion
report of top-8's probe, 11,709 of 17,411 overflowing tracks were in cells of capacity zero, inside the slices.

Bench and function checks
-------------------------

``signoff run signoff/tinsnips_rob.toml --only lock,design,bench,coverage,mutants -j 4`` on the changed RTL:
lock, design, bench (12 of 12), coverage (3 of 3) and mutants (2 of 2) pass, 1,668 s. The one survivor in
control logic is in ``rob_link`` (``append_long``), as before the change. The drain rate stays 460.8 Gb/s.

Run top-9: placement
--------------------

``make tinsnips_rob-repair THREADS=8``: synthesis 160 s, floorplan 14 s, placement 192 s, detailed placement
357 s, setup repair 790 s.

.. code-block:: text

   floorplan: 4717 registers and clock gates of the drain port held to the south-east corner
   floorplan: 3 channels between slices kept free of logic

.. list-table::
   :header-rows: 1

   * - After setup repair
     - top-8
     - top-9
   * - WNS (ps)
     - -4.5
     - -31.0
   * - TNS (ps)
     - -9.5
     - -527.3
   * - Cells
     - 65,876
     - 65,611

A probe on the stitched placement, with the bus taps placed as the tree stage places them, ran the router's first
pattern without repair rounds (``global_route -congestion_iterations 0 -allow_congestion``):

.. list-table::
   :header-rows: 1

   * - Overflowing tracks
     - top-8
     - top-9
   * - Total
     - 43,562
     - 3,549
   * - M2
     - 
     - 2,569
   * - M4
     - 
     - 441

Of the 3,549 left, 2,394 are in cells of capacity zero, straight rows over the slices that a repair round moves
around them, and 521 in the 20 um next to the drain pins (x 560 to 580 um, y 40 to 60 um).

Run top-9: clock tree
---------------------

``make tinsnips_rob-gds THREADS=8`` went on into the tree stage (3,484 s).

.. code-block:: text

   cts: 4188 bus taps placed beside the slices' pins
   cts: 12 clock gates split, 300 copies added
   cts: 377 gate trees collapsed, 1438 buffers removed
   cts: 338 leaf nets from 369.0 to 768.6 ps, target 564.0 ps, 286 padded with 2032 buffers
   cts: after padding 338 leaf nets from 547.6 to 745.2 ps
   cts: registers on clk at 655.1 ps mean, slice insertion delay 239.3 ps
   [INFO RSZ-0032] Inserted 6823 hold buffers.

.. list-table::
   :header-rows: 1

   * - After the tree
     - top-8
     - top-9
   * - WNS before repair (ps)
     - -214.2
     - -129.4
   * - TNS before repair (ns)
     - -63.05
     - -32.86
   * - Hold buffers
     - 6,098
     - 6,823
   * - WNS after legalization (ps)
     - -213.0
     - -243.1
   * - TNS after legalization (ns)
     - -65.61
     - -63.31
   * - Hold after legalization, SS and FF (ps)
     - -11.4, -49.2
     - -107.6, -119.7
   * - Cells
     - 80,110
     - 81,167

``drain_ready`` no longer leads. The registers behind the output queue's gates now arrive late, since the whole
queue stands in the corner farthest from the clock pin and each gate drives its cluster as a leaf: entries at
741.8 ps mean, the port data register at 744.4 ps and the return register at 735.3 ps, against 655.1 ps for all
registers. The worst path after legalization runs from ``credit_return`` in that corner (clock at 780.8 ps) to the
link queues' counts (542.0 ps), with a 149 ps wire up to the arbiter in the north band.

The cause was the region itself. A script over ``cts.odb`` found the 4,717 held cells inside the region and every
cell that the tree stage had added for them outside it: the 300 copies of the split clock gates stood on the
region's east edge (x = 568.89 um) or its north edge (y = 130 to 131 um), not at their clusters, and so did the
delay chains and hold buffers. The detailed placer keeps every cell that is not in a region's group out of the
region, so each legalization pushed them to its edge. The worst hold path after legalization, -119.7 ps at FF, ran
between two entry registers whose clusters' gates had been pushed apart (405.3 and 642.3 ps at FF). The probe's
first pattern on this tree overflowed by 7,081 tracks, 2,966 of them in the 20 um beside the drain pins, where the
queue's free read logic, 530 hold buffers and 519 output buffers stood in the 10 um strip east of the region.

Run top-9's global route was left running beside run top-10 (below), as a fallback.

Run top-10: placement
---------------------

``make tinsnips_rob-groute THREADS=8`` in a second checkout of the same commit plus the two changes above, from
synthesis on (synthesis 177 s, placement 209 s, detailed placement 208 s, setup repair 623 s).

.. code-block:: text

   floorplan: 8872 cells of the drain port held to the south-east corner, 522 cells of the return OR left free
   regions: 143 added cells joined the group of the region that they stand in

Setup repair on the legal placement ended at WNS -0.3 ps and TNS -0.6 ps (top-9: -31.0 ps, -527.3 ps), with
65,338 cells. The same probe as for top-9, with the bus taps placed, overflowed by 4,306 tracks: 3,640 of them in
cells of capacity zero over the slices, on ten nets of the tag table's write port that a repair round moves
around, 329 in other horizontal cells and 337 vertical. The hot spot beside the drain pins is gone.

Run top-10: clock tree
----------------------

The tree stage took 2,805 s.

.. code-block:: text

   cts: 4188 bus taps placed beside the slices' pins
   cts: 12 clock gates split, 300 copies added
   cts: 377 gate trees collapsed, 1435 buffers removed
   cts: 336 leaf nets from 347.0 to 657.2 ps, target 539.0 ps, 249 padded with 1083 buffers
   cts: after padding 336 leaf nets from 523.4 to 657.2 ps
   cts: registers on clk at 592.9 ps mean, slice insertion delay 239.3 ps
   [INFO RSZ-0032] Inserted 6410 hold buffers.
   regions: 2441 added cells joined the group of the region that they stand in

The slices' clock pins arrived at 354.5 to 358.8 ps against a target of 353.6 ps, the link memories at 591.9 to
647.7 ps and the tag table at 612.3 to 618.1 ps against 592.9 ps. The output queue's entries arrived at 642.0 ps
mean (566.5 to 674.1 ps), 49 ps after the mean of all registers, against 87 ps in top-9.

.. list-table::
   :header-rows: 1

   * - After the tree
     - top-9
     - top-10
   * - WNS before repair (ps)
     - -129.4
     - -95.9
   * - TNS before repair (ns)
     - -32.86
     - -16.23
   * - Hold buffers
     - 6,823
     - 6,410
   * - WNS after legalization (ps)
     - -243.1
     - -120.0
   * - TNS after legalization (ns)
     - -63.31
     - -19.19
   * - Hold after legalization, SS and FF (ps)
     - -107.6, -119.7
     - -66.6, -108.3
   * - Cells
     - 81,167
     - 79,452

Hold after legalization still misses. A probe on ``cts.odb`` with placement parasitics at FF gives the worst hold
path between two entries of the output queue on the scan path, from ``g_entry[4]`` (clock at 356.5 ps) to
``g_entry[0]`` (552.1 ps less 29.6 ps of common path). The later cluster's gate copy, ``u_icg_copy9``, drives its
20 registers with a slew of 130 ps, so its registers stand far from it or from each other. The region is not
crowded: its 11,465 cells cover 26% of the east box (1,721 of 6,632 um2) and 10% of the south box (709 of 6,895
um2) on average. A script over ``cts.odb`` found ``u_icg_copy9``'s 20 registers spread from y = 37.3 to 129.3 um,
and the same registers in ``repair.odb`` within x = 496.9 to 501.3 um and y = 80.7 to 91.3 um, as the tree
stage's split of the gate had clustered them (the same split on ``repair.odb`` gives 26 clusters of at most
21 x 17 um for ``g_entry[0]``'s gate). So the clusters were compact when split, and the stage's legalization then
moved registers by up to 47 um. The tree picture (``tinsnips_rob_cts.png``) shows cells in an X around the output
queue, which looks like the detailed placer's diamond search away from a full spot. The stage added 6,410 hold
buffers and 1,083 delay-chain buffers, and 2,441 added cells joined the region's group, so that they had to fit
inside it; where they stood before legalization was not checked. Lower placement density in the region, or fewer
hold buffers from better balanced gate clusters, are the next step; neither was tried in this pass.

Run top-10: global route
------------------------

The groute stage finished pin access in 8.9 minutes (16:23). Its global route with 50 repair rounds then ran to
17:45 without printing a line and was stopped, so run top-10 has no ``groute.odb`` either. A probe with the same
rounds and ``-verbose``, run beside it for about six minutes, had logged two extra iterations and was stopped to
free cores for CI. Run top-9's groute stage had run from 14:14 to 16:23 without finishing and was stopped as well.
Whether the router was closing on a result or circling is not known; the next pass gives the stage a bounded
number of rounds with ``-allow_congestion``, so that it ends with an overflow figure and a congestion report.
