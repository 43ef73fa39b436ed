# Tinsnips-ROB

Tinsnips-ROB is the read-completion reorder buffer of a 400G SmartNIC. The DMA engine allocates a tag and one to
four 64-byte slots before it issues a host read. PCIe completions come back out of order, are written into their
slots with SEC-DED protection, and are released to the transmit engine in request order for each of 16 tenants,
at one 512-bit beat per cycle. Each tenant keeps a reserve of slots and borrows from a shared region up to a cap.
The block runs at 900 MHz in ASAP7 and is built as a top level, `tinsnips_rob`, around four copies of a hardened
data slice, `rob_slice`, with 26 SRAMs.

![Routed data slice, cells coloured by unit, SRAMs hatched](runs/rob_slice_routed.png)

![Routed top level with the router's last markers in red, slices and SRAMs hatched](runs/tinsnips_rob_routed_markers.png)

The design is **not signed off**. The RTL is frozen at commit `01dc191`, with two later changes inside
`rob_drain_out`, each for a report: the output queue's entry gates no longer see `drain_ready`, and the OR of the
four return buses runs one slice at a time along the slices (`rob_or_join`). The data slice `rob_slice` is routed
on its second floorplan, and its full sign-off run ends SIGNOFF PASS with 28 checks passed (runs slice-4 and
slice-7). The top level `tinsnips_rob` is placed on a 580 x 290 um die with the output queue held in its south-east
corner, a clock tree of three trunks from a root buffer at the port, and useful skew after the tree and at global
route.

Only the base revision is built. The change order revision (drain pins on the east half of the south edge,
completion input budget 590 ps, drain output budget 555 ps) has its locked limits in
`signoff/tinsnips_rob_eco.limits.toml`, but no ECO script, sign-off configuration, layout, views or pin order yet,
because it is to be made from a signed-off base. It stands in `signoff/pending` as `tinsnips_rob_eco`.

Runs slice-7 and top-22 (`runs/top_rebuild.rst`) rebuilt both levels from an empty build folder with `make`.
Run top-23 (`runs/top_pin_order_eco_tries.rst`) wrote the hand-off views again with the pin order mended, tried a
clock and setup ECO on run top-22's routed top twice and stopped both tries in their router's first two passes, and ran
the sign-off of both levels again, in parts, on run top-22's layout, which the flow up to its ECO builds once more
(run top-24). On the ECO's layout the top misses
setup by 59.4 ps (149 endpoints, inside `u_alloc`), the data slew limit on 3 pins (332.1 ps at most), the port
register skew limit (91.6 ps at SS against 55.6 ps) and the clock slew limit on 87 pins, and its routing check
counted 18 markers (5 shorts), 16 of them at the drain corner, where DRC found 2 M4 spacing markers and LVS 4
shorts; the project's metal spacing check (`make check-spacing`) found 5 gaps under the kit's 18 nm on M1 to M3
there, which sign-off's DRC deck does not report. The repair stage after the ECO (`flow/lib/clean.tcl`, run top-25,
`runs/top_spacing_repair.rst`) routes the nets of the router's last markers again: one round routed 456 nets, and
on its layout, which `make` now builds, the metal spacing check finds no gap on either level and sign-off's
routing check, its DRC (with the default draw of windows and with `--seed 1`, whose windows cover the drain
corner) and its LVS pass, so their pending rows are gone. On that layout sign-off's slack, electrical, parasitics and corners checks
read what they read on the ECO's (setup -59.4 ps, 149 endpoints; the same 3 slew pins); its other checks have not
run on it, and its cells and all but those 456 nets' wires are the ECO's. On the
ECO's layout every other check passes, among them IR drop (1.52%), power
(249.1 mW), the bench, equivalence, the gate-level simulations, and the sign-off record, which holds the top's
figures. Each miss is a row of `signoff/pending` with its figure.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), made on the commits that add them.
Sign-off figures of the slice come from `signoff run signoff/rob_slice.toml -j 4` (run slice-4, repeated to the
figure by runs slice-5, slice-7 and top-23), and of the top from the four sign-off parts of run top-22, except
where a row names run top-21 or run top-25 (routing, DRC and LVS on the repair stage's layout). Run top-23's sign-off, in parts on the same layout, repeated every one of the top's
figures, and its own checks repeated theirs. Other top timing figures are the flow's own estimates (ideal clocks up to placement, the built
tree from the tree stage on, global-route parasitics at global route), on the slice's views and on SRAM views that
exist at the typical corner only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Drain rate, steady state | 460 Gb/s | 460.8 Gb/s | testbench `test=workload`, run top-22, sign-off |
| Head beat to `drain_valid` | 7 cycles (13 pin to pin) | 13 cycles pin to pin | testbench `test=backpressure` |
| Setup, `rob_slice` | met at SS, 1111 ps | +38.8 ps at SS, every mode and corner | run slice-7, sign-off |
| Hold, `rob_slice` | met at SS, TT and FF | +0.9 ps | run slice-7, sign-off |
| Setup at SS, `tinsnips_rob` placed | WNS no worse than -55 ps at placement | +16.7 ps after repair with a 40 ps margin, legal and stitched | run top-22 (`make tinsnips_rob-repair`), flow estimate |
| Setup and hold, `tinsnips_rob` after its tree | met at SS, TT and FF | setup -43.9 ps, TNS -0.21 ns after useful skew; hold +10.7 ps (SS), +5.0 ps (FF) | run top-22, flow estimate |
| Setup and hold, `tinsnips_rob` at global route | met at SS, TT and FF | setup -58.3 ps, TNS -2.31 ns; hold -7.4 ps (SS), -16.7 ps (FF), left to the ECO; no overflow | run top-22, flow estimate |
| Setup and hold, `tinsnips_rob` routed | met at SS, TT and FF | setup -59.4 ps, TNS -1.89 ns (149 of 29,220 endpoints); hold met at every corner; 3 slew misses at SS (332.1 ps at most) | run top-22, sign-off |
| Flat timing, both levels | met at SS and FF, both modes | setup -59.4 ps (func, SS, TNS -2.21 ns); hold +14.3 ps (SS), 0.0 ps (FF), both modes | run top-22, `make flat-timing` |
| Clock skew at the top's port registers | 55.6 ps (sign-off's limit) | 91.6 ps at SS (21 of 1,117 registers over), 69.9 ps at TT, 57.2 ps at FF (1 over); clock slew 153.4 ps at TT against 60 ps on 87 pins | run top-22, sign-off |
| Cells, `rob_slice` | about 23,000 (synthesis may reach 69,000) | 11,963 synthesized (11,461 without buffers and ties), 19,026 routed with 2,159 taps | `make rob_slice-synth`, run slice-4 |
| Cells, `tinsnips_rob` | about 18,000 (synthesis may reach 54,000) | 60,952 synthesized (53,775 without buffers and ties), 74,392 at global route | run top-22 |
| SLVT share | at most 32% of cells | 1.3% slice (212 of 16,862), 12.1% top (9,061 of 75,113) | run top-22, `make check-targets` |
| Slice utilization | 52% at RTL freeze | 52.45% at the freeze (run slice-3), 51.66% on the second floorplan (cell and macro area over the 17,374 um2 core) | runs slice-3 and slice-7, sign-off |
| Outline | 2:1, channels at most 12 um | 580 x 290 um die, 100 x 180 um slices, 10 um channels | floorplan scripts, `make check-floorplan` in run top-22 |
| Keep-out | 30 x 30 um south-west, no cells, no M1 to M7 routing | blockages in place, no cell in it | `make check-floorplan` in run top-22 |
| Static IR drop | 1% slice, 2% top | 0.51% slice; top 1.52% with the M7 straps at 5.4 um | run slice-7, run top-22, sign-off |
| Power | | 43.5 mW slice, 249.1 mW top | run slice-7, run top-22, sign-off |
| DRC, LVS, routing | sign-off | slice: DRC, LVS and routing pass; top after the repair stage: routing, DRC (default draw and `--seed 1`) and LVS pass; on the ECO's layout (run top-22): routing 18 markers in 9 rules (5 shorts), 16 at the drain corner, DRC 2 markers (M4 spacing) and LVS 4 shorts, all at the drain corner | run slice-7, sign-off; run top-25, sign-off; run top-22, sign-off |
| Metal gaps under 18 nm, M1 to M3, whole GDS | none (the kit's minimum spacing) | slice: none; top after the repair stage: none; on the ECO's layout: 5 (M1 17 nm, M2 8 nm, M3 14, 15 and 3 nm) | run slice-8, run top-25, run top-24, `make check-spacing` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | built for both levels; each of the 12 SDCs times the port paths as its level's own SDC does, within 0.1 ps; the pin order has one block per edge, numbered from 1 along it (top: 557 west, 520 east, 111 north) | runs top-22 and top-23, `make handoff` |
| Change order revision | both revisions pass sign-off | not built | |

## What is closed and what is open

Closed:

* The RTL of every unit, with all 26 SRAMs behind wrappers, passes the eight runs of the self-checking testbench,
  with coverage of 1,054 of 1,054 lines and 291 of 293 branches at the top. The top's mutation check catches 30
  of 30 and 19 of 20 in control logic, and the slice's 30 of 30 and 18 of 20 with its SRAM read-fault run.
  Coverage runs in CI at both levels.
* Both levels go through the flow to GDS from an empty build folder with `make` (run top-22): synthesis, floorplan,
  grid, scan flops and stitched chains, placement and repair, clock tree, useful skew and hold repair, global and
  detailed route, an ECO on the level's own extraction, at the top a repair of the router's last markers (run
  top-25), fill and GDS. At a fixed thread count the flow repeats
  itself: run top-22 matched run top-21 at every stage up to routing.
* The slice's full sign-off ends SIGNOFF PASS (runs slice-4 and slice-7).
* The top's clock tree is designed rather than stock: large clock gates split per register cluster, a root buffer
  at the port feeding three trunks (north of the slices, west column, east column) that each get a tree inside
  their group and are brought to one arrival, delay chains that halve the leaves' spread, and the slices and SRAMs
  hung at the arrivals that balance them.
* The hand-off views of both levels (`make handoff`, runs top-22 and top-23): LEF, Liberty per corner, SDC per mode
  and corner with the budgets counted from the clock pins, and the pin order, one block per edge.
* The project's own checks run and have been seen to fail on bad inputs: the floorplan and scan check, scan shift
  through every chain, the four-state reset simulation of the top, flat timing, the targets that `signoff` does not
  judge, the clock report, the hand-off SDC check and the metal spacing check.

Open:

* The top's setup: -59.4 ps at SS inside `u_alloc`, from `tag_room` to `tag_room` (1,041 ps of logic with two
  buffers of fanout ten, and a launch clock that the skew step delayed by 42 ps for another path). The global route
  and ECO stages have no setup repair, because `repair_timing -max_iterations` bounds only the first of its phases.
  On the ECO's own extraction, swapping the cells of the paths under 20 ps to their SLVT twins (same layout and
  pins) took setup from -59.4 to +9.1 ps with 1,482 cells, but both ECO tries that carried it (run top-23) were
  stopped in their router's first two passes, its count at five times run top-22's after the first, and the flow
  keeps run top-22's ECO. What
  drove the count is not known; a probe puts two thirds of the added global-route wire on the wider slew margin
  that the tries also carried.
* The top's clocks: port register skew at all three corners (worst the early `u_drain_out/read_select[6]`), and
  clock slew on 87 pins, the worst on a leaf that runs from the west edge to x 174 um because the tree stage's
  trunk split puts the north-west corner's port registers on the north trunk. The ECO tries' clock edits (run
  top-23) brought the clock's port registers to within 40 ps of the mean and, with the clock gates copied, left one
  clock pin over 70 ps at SS on the ECO's extraction before routing, but were stopped with the rest of the tries.
* The top's data slew: 3 pins in `u_comp_in` over 320 ps at SS. The ECO's 3% margin did not remove them: the
  worst is on a net that the ECO read under its margin, an `SDFHx1` output driving an inverter 83 um away.
* The top's routing, DRC and LVS: on the ECO's layout, 18 routing markers (5 shorts), 16 of them among
  `u_drain_out`'s nets at the drain corner with the 2 DRC markers, 4 LVS shorts and 3 of the 5 metal gaps under
  18 nm, and the other two at the output queue's return inputs and in `u_drain_arb` (runs top-22 and top-24). The
  repair stage after the ECO (`flow/lib/clean.tcl`) routes the nets of the router's checker's markers again; on its
  layout (run top-25) the routing check, DRC (both draws) and LVS pass and the spacing check finds no gap, so
  this item is closed for that layout. The stage reads
  the checker's markers along its own tile edges as false and leaves them, so the GDS check and sign-off, not the
  stage, judge its result. The ECO's router ends with its hold buffers in the completion input's pin strip (180 of
  its 905 markers), so hold there is to be mended before routing.
* `make signoff` as one command last ran end to end in run top-21. The sign-off of runs top-22 and top-23 ran in
  parts, by hand, to fit the time: one `make signoff` runs the slice's sign-off and then the top's whole run one
  after the other. In run top-22, run side by side, LVS and one routing tile were killed for memory, and both
  finished when run again.
* The change order revision: not built, since it starts from a signed-off base.
* The top's size: 53,775 logic cells (60,952 with buffers and ties) against a ceiling of 54,000 (1.5 times the
  `cells` setting of 36,000). The sign-off size check passes.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command; only its SIGNOFF PASS signs a level off), `yosys`
with `read_slang`, `openroad`, `sta`, `verilator` 5, `klayout` (GDS, layout pictures and the metal spacing check)
and GNU make. The flow reads the ASAP7 platform in `$FLOW_HOME/platforms/asap7` where it lies. The protocol models
need the Debian package `rumur` and gcc (`make model`, outside CI).

Where `signoff` cannot judge the design, a row of `signoff/pending` whose reason starts with `tool:` keeps the item
open and names the project's check that stands in. One such row: sign-off's drc runs a deck that misses some metal
gaps under 18 nm at short edges (via pads, line ends), and on the top it reads a sample of the die's windows, so
`make check-spacing` (`scripts/check_spacing`) measures every gap under 18 nm on M1 to M3, at any edge length, over
each level's whole GDS. It measures only that floor, not the kit's larger spacings for short edges, and no other
layer or rule.

## Test command

    make ci

`.ci/run` calls it. It runs the sign-off command's lock, design, bench and coverage checks on both levels, the
mutant check on the top (on one core: 2,233 s alone with `-j 1`, 37 minutes for all of `.ci/run`; since one CI run at six cores stopped when a bench run
failed to start with "Text file busy"), the flow through global placement of `rob_slice`, `signoff run --early` on
the placed slice and on the top's synthesized netlist, and the floorplan and scan check on the placed slice, which
must also fail on a damaged copy, and the metal spacing check on a written layout with one gap under 18 nm on each
of M1 to M3 (`make check-spacing-bad`). It ends with a line `ci: N passed, N failed`.

## Building

| Command | Result |
|---|---|
| `make rob_slice-chains` | slice synthesized, floorplanned, grid, scan flops, placed, chains stitched (`build/rob_slice/`) |
| `make rob_slice-gds` | slice through repair, clock tree, global and detailed route, ECO, final database and GDS |
| `make rob_slice-abstract` | slice LEF and one Liberty view per corner from the routed slice, each in its own session |
| `make rob_slice-abstract-cts` | the same views from the slice after its clock tree, which the top is built against |
| `make tinsnips_rob-repair` | the top on the slice's views, placed, stitched and repaired |
| `make tinsnips_rob-gds` | the top's clock tree, routing, ECO, repair of the router's last markers (`flow/lib/clean.tcl`), final database and GDS, on the routed slice's views; `TOP_FINAL_SOURCE=eco` leaves the repair out |
| `make` | both levels to GDS and their hand-off views (`make handoff`) |
| `make tinsnips_rob-handoff` | hand-off views of the base revision from the final top, in `build/tinsnips_rob/handoff/`: the LEF, one Liberty view per corner (written without a driving cell, so the arcs carry the insertion delay from the clock pins), one self-contained SDC per mode and corner with the port budgets counted from the clock pins (read back and checked against the level's own SDC), and the pin order; the GDS, DEF, netlist and SPEF are the final stage's (`build/tinsnips_rob/final.*`) |
| `make rob_slice-handoff` | the same views of the slice |
| `make signoff` | both levels' full sign-off runs and the project's own checks (`OWN_CHECKS`: floorplan check, scan shift on the routed netlists, reset simulation on the synthesized ones, hand-off views with their SDC check, metal spacing, flat timing, target checks, clock report), the slice's sign-off beside the top's stages (`SLICE_JOBS`, 4 jobs), the first three checks beside the top's sign-off and the last three after it; a sign-off run counts as passed only on SIGNOFF PASS |
| `make check-spacing` | metal gaps under 18 nm on M1 to M3 at any edge length, over each level's whole final GDS (`check-spacing-bad` for its bad inputs) |
| `make clock-report` | insertion delay and skew at the port registers of each routed level, per corner, one session a corner (`clock-report-bad` for its bad inputs) |
| `make gatesim-scan gatesim-reset` | scan shift and four-state reset simulations, with `gatesim-bad` for their bad inputs |
| `make check-floorplan` | the floorplan and scan targets on both placed levels |
| `make model` | the two Murphi protocol models |

Each stage writes a database under `build/LEVEL/` and is redone only when the content of one of its inputs
changes. `THREADS` (default 8) pins the thread count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the kit SRAMs and register file |
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | Murphi models of the protocol and of the pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library (`lib/`) and the settings and floorplan of each level |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `scripts/` | the floorplan and scan check, layout pictures, CI driver |
| `doc/` | plan (the specification), interface specification, design review table, integration notes |
| `runs/` | runs table, run records and layout pictures |
| `tests/cases/` | inputs written for the project's own checks |
