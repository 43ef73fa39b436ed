Slice routed and signed off, first pass
=======================================

Run slice-2 took ``rob_slice`` from synthesis to GDS with the flow of commit ``ec837e8``
(``make rob_slice-gds THREADS=8``), and then through ``signoff run signoff/rob_slice.toml -j 6``. It was the first
run past placement. The flow repaired setup and hold at the SS corner only.

Clock tree and routing
----------------------

Setup repair on the legal placement gave +32.1 ps. After the clock tree, hold read -72.4 ps, mostly at the SRAM
inputs, whose views ask for 50 ps of hold. Hold repair brought it to +6.1 ps with 1,580 buffers. A variant that
took the SRAM clock pins off the tree and hung them on register leaves needed 2,735 buffers, because the SRAMs
then landed behind a clock gate or at the end of a long wire, so the SRAMs stay on the tree as sinks.

The first global route overflowed where the write bus left the north edge. The pins then ran from 2 to 48 um,
over the west SRAM stack, which reaches within 4 um of the edge, so the wires had no room to turn. With the pins
moved over the central column and a flat layer adjustment of 0.15 (in place of 0.30, with 0.5 on M2 and 0.35 on
M3), global routing had no overflow:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Cells
   * - repair
     - +32.1
     - not repaired
     - 
   * - clock tree
     - 
     - +6.1
     - 
   * - global route
     - +5.8
     - +10.0
     - 15,397
   * - final, extracted, SS
     - +37.4
     - -0.9
     - 15,397

Detailed routing ended with no violations after 22 iterations and 7,194 s, of which the first iteration took
6,739 s, at a peak of 11 GB. The GDS is 39 MB.

Sign-off
--------

The full run took about 37 minutes and ended SIGNOFF FAIL, with 24 checks passed: lock, size, structure, design,
placement, crossings, lvs, grid, electrical, parasitics, corners, equiv, coverage, bench, routing, rtl,
exceptions, clocks, constrained, sdc, drc, macros, power and ir. Its main figures:

.. code-block:: text

   setup slack       +37.4 ps      hold slack        -18.5 ps
   utilisation       51.34 %       placed cells     15,397
   IR drop            0.51 %       power            43.85 mW
   clock skew         64.9 ps      clock latency    301.8 ps
   router violations  0            cell area       2,536.9 um2

Four checks failed:

* slack, 30 of 36 items. Hold failed in both modes at SS, TT and FF, worst -18.5 ps. The flow repaired hold at SS
  only, and with 10 ps of margin that the route used up.
* gatesim, none of 14 runs passed, on the synthesized and the final netlist. The cause was not found in this run.
* mutants, one of its two draws.
* record, since ``runs/signoff.csv`` did not exist yet.

The write pins of this run reach 62 um, east of the middle of the north edge, which the floorplan check refuses.

What changed for the next run
-----------------------------

The write pins are packed into 18 to 50 um. From the clock tree on, the flow loads the FF corner beside SS, so
that hold is repaired at both. A timing ECO stage after detailed routing repairs what is left on extracted
parasitics and routes only the changed nets again. Inputs of the slice now arrive no earlier than 40 ps after the
mean clock arrival, a budget that the top's register and wire meet and that its hold repair keeps.

The logs and reports of this run were not kept. The figures above are the ones read off them at the time.

Run slice-3
===========

Run slice-3 took the slice from synthesis to GDS again with the changes above (``make rob_slice-gds
rob_slice-abstract THREADS=8``, flow of commit ``7e24d51``), and then through ``signoff run
signoff/rob_slice.toml -j 8 --record``.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps), SS / FF
     - Cells
   * - repair
     - +28.7
     - +12.3 (SS only)
     - 13,601
   * - clock tree, before repair
     - -4.0
     - -63.5 / -49.9
     - 13,892
   * - clock tree, after repair
     - -2.7
     - +10.4 / +8.1
     - 17,923
   * - global route
     - +0.6
     - +10.0 / +7.6
     - 17,994
   * - routed, extracted
     - +19.7
     - +9.4 / +4.5
     - 17,994 and fill

Hold repair at both corners took 4,031 buffers after the tree and 71 more at global route, against 1,580 at SS
alone in slice-2. Global routing wrote no congestion report. Detailed routing took 2,170 s and ended with no
violations.

The ECO stage found setup and hold met on its own extraction and 44 pins over the slew limit. Two ECOs were tried
and dropped. Hold to the 10 ps margin with slew changed 611 nets and left 196 routing violations after 64 router
passes, and slew alone changed 18 nets and left 105, both in the write pins' corner of the north edge. In both, a
scan flop's pin lost its access point after legalization (DRT-1231) until the nets on that flop were routed again.
The slice therefore keeps its clean route, and the slew misses are on the pending list.

A first sign-off run of this layout, made while the ECO stage still saved its database after extraction, found
corner spacing, end-of-line and via enclosure errors all over the slice, because extraction drops the router's
patches. The ECO now extracts in a session of its own.

The sign-off run took 2,118 s and ended SIGNOFF OPEN: 25 checks passed, and the two that failed are on the
pending list. slack passed all 36 items, gatesim all 14 runs, and lvs, routing and drc passed.

.. code-block:: text

   setup slack      +19.7 ps       hold slack        +4.3 ps
   utilisation      52.45 %        placed cells      17,994
   IR drop           0.51 %        power             43.66 mW
   clock skew        79.0 ps       clock latency    316.9 ps
   router violations 0             drc violations    0

Open: ``electrical`` (7 of 13 items, slew) and ``mutants`` (one of two draws, 24 of 30 caught).

Second sign-off run of slice-3
------------------------------

The layout of run slice-3 was signed off again after the SRAM models got their read fault map and the slice bench
its ``test=sram_faults`` run (``signoff run signoff/rob_slice.toml -j 6 --record``, 2,481 s on a shared machine).
It ended SIGNOFF OPEN with 26 checks passed. The mutation check now passes, 30 of 30 over all modules and 18 of 20
in control logic, and gatesim passes 16 of 16 with the new run on both netlists. The only failure is the pending
``electrical`` item (slew, as above). The layout figures are those of the first run: setup +19.7 ps, hold +4.3 ps,
52.45% of the 17,374 um2 core, 43.66 mW.
