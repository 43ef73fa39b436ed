Runs
====

Each row is one run of the project's flow that decided something. Timing is setup at the SS corner with
placement parasitics and ideal clocks, 33 ps of uncertainty and 5% derates, read by the flow's own report after
the stage named. Figures of the top rest on the slice's abstract and on SRAM views that exist at the typical corner
only, so they are estimates. No run has reached global routing yet, so there is no overflow or DRC figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - slice-1
     - ``rob_slice``
     - chains (placed, stitched)
     - +32.3
     - 0
     - +12.0
     - not routed
     - not run
     - 11,963 synthesized, 13,581 placed
     - `First synthesis and slice placement <first_synthesis.rst>`__
   * - top-1
     - ``tinsnips_rob``
     - chains, no setup repair
     - -708.0
     - -489,159
     - +12.2
     - not routed
     - not run
     - 59,953 synthesized, 64,630 placed
     - `First synthesis and slice placement <first_synthesis.rst>`__
   * - top-base
     - ``tinsnips_rob``
     - setup repair after resize
     - -132.8
     - -101,371
     - +11.1
     - not routed
     - not run
     - 52,589 logic, 65,134 placed
     - `Top level placed timing <top_placed_timing.rst>`__
   * - top-v3
     - ``tinsnips_rob``
     - setup repair after resize
     - -38.5
     - -10,519
     - +11.1
     - not routed
     - not run
     - 52,725 logic, 64,001 placed
     - `Top level placed timing <top_placed_timing.rst>`__
   * - top-v5
     - ``tinsnips_rob``
     - setup repair after resize
     - -27.0
     - -8,435
     - +11.0
     - not routed
     - not run
     - 52,709 logic, 64,904 placed
     - `Top level placed timing <top_placed_timing.rst>`__
   * - top-2
     - ``tinsnips_rob``
     - chains, with the flow's repair stage
     - -148.6
     - -19,304
     - +12.2
     - not routed
     - not run
     - 52,709 logic, 64,907 placed
     - `Top level placed timing <top_placed_timing.rst>`__

Pictures: ``rob_slice_placed.png`` is the slice of run slice-1, and ``tinsnips_rob_placed.png`` the top of run
top-2. Macros are hatched, the keep-out and blockages grey, and standard cells are coloured by unit. Both are drawn
by ``scripts/dump_boxes.tcl`` and ``scripts/layout_picture.py`` from the placed database.
