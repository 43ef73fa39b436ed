First synthesis and slice placement
===================================

Both levels were synthesized at full size with the project's flow (``make rob_slice-synth``, ``make
rob_slice-depth2`` and ``make tinsnips_rob-synth``, 8 threads), and then taken through floorplan, power grid,
scan swap, global placement, electrical repair, detailed placement and chain stitching (``make
rob_slice-chains`` and ``make tinsnips_rob-chains``). The counts are the flow's own, from the synthesized netlist
(``synth_cells.txt``). Logic cells leave out buffers and ties, as the sign-off size check does.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells
     - Flops
     - SLVT
     - Plan
     - Sign-off ceiling
   * - ``rob_slice``, ``STAGING_DEPTH`` 3
     - 11,963
     - 11,461
     - 3,386
     - 4.2%
     - 23,000
     - 69,000
   * - ``rob_slice``, ``STAGING_DEPTH`` 2
     - 11,528
     - 10,993
     - 2,799
     - 4.2%
     - 23,000
     - 69,000
   * - ``tinsnips_rob``, first RTL
     - 78,710
     - 69,238
     - 15,609
     - 8.2%
     - 18,000
     - 54,000
   * - ``tinsnips_rob``, RTL of run top-v5
     - 59,953
     - 52,709
     - 13,260
     - 8.8%
     - 18,000
     - 54,000

The slice comes to about half of the plan's 23,000. Its size is set by the five SRAMs' data path (encode, staging,
read data, decode), and each staging entry adds about 590 flops. We keep ``STAGING_DEPTH`` at 3, the largest
allowed value and the one nearest the plan, because a deeper queue also lets more consecutive same-slice conflicts
pass without a drain stall.

The top came out far above its estimate. The first RTL gave 69,238 logic cells, over the ceiling of 1.5 times the
``cells`` setting of 36,000. The ordering core then took the tag as the slot index in every slice, which removed
four 256-bit free-slot bitmaps and their find-first logic (about 10,000 cells), and later timing fixes kept the
count level. The top now sits at 52,709, 2.4% under the ceiling, with ABC still mapping for a 1111 ps target. A
trial with ABC's default area mapping on the RTL of that hour gave 53,760 logic cells against 53,658 with the
delay target, so mapping alone buys nothing here. The plan's estimate of 18,000 counted about 9,600 flops. The design has 13,260, mostly in the output
queue (8 entries of 518 bits), the completion pipeline (four 523-bit stages), the received flags (1,024), the
ready flags (1,024), the link write queues (4 x 16 entries) and the per-tenant head and tail registers.

Slice placement
---------------

.. code-block:: text

   Design area 8329 um^2 48% utilization.                  (floorplan, 100 x 180 um core)
   place:  worst slack 52.4 ps   total negative slack 0.0 ps   worst hold slack -6.4 ps
   resize: worst slack 52.4 ps   total negative slack 0.0 ps   worst hold slack 11.7 ps
   detail: worst slack 47.6 ps   total negative slack 0.0 ps   worst hold slack 12.0 ps
   chains: worst slack 32.3 ps   total negative slack 0.0 ps   worst hold slack 12.0 ps

The slice meets 1111 ps at placement. Its worst path runs from the read data register through the syndrome, the
column compare and the OR over all eight words into ``ret_corrected`` and ``ret_poison``. Stitching the two
chains of 1,693 flops cost 15 ps. The utilization of 48% is cell and macro area over the core before the clock
tree. The 52% target applies to the routed slice and fixes the outline at RTL freeze.

Top placement
-------------

With the same RTL as run top-v5 but no setup repair, the top reached ``chains`` at -708.0 ps and -489 ns TNS.
The worst paths at that point were all inside the ordering core and the register port; the record `Top level
placed timing <top_placed_timing.rst>`__ follows them and adds setup repair. Timing-driven global placement is off
at the top, because its first repair pass had buffered only 17,000 of 56,000 nets after 13 minutes. Repair
buffers dropped over the slices make detailed placement move cells up to 78 um.

Not checked
-----------

No clock tree, routing, power or IR figure exists yet. The drain output ports missed their 500 ps budget by up to
126 ps at ``chains`` before setup repair.
