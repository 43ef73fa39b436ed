# Tinsnips-ROB

Tinsnips-ROB is the read-completion reorder buffer of a 400G SmartNIC. The DMA engine allocates a tag and one to
four 64-byte slots before it issues a host read. PCIe completions come back out of order, are written into their
slots with SEC-DED protection, and are released to the transmit engine in request order for each of 16 tenants,
at one 512-bit beat per cycle. Each tenant keeps a reserve of slots and borrows from a shared region up to a cap.
The block runs at 900 MHz in ASAP7 and is built as a top level, `tinsnips_rob`, around four copies of a hardened
data slice, `rob_slice`, with 26 SRAMs.

![Placed top level, cells coloured by unit, SRAMs and slices hatched](runs/tinsnips_rob_placed.png)

The design is **not signed off**. Both levels are synthesized at full size and placed on their designed floorplans.
Clock trees, routing, GDS and the full `signoff` run are the next step.

## Targets and results

Figures come from the runs named in the last column, on the commit that adds this README or the one before it.
Timing figures are placement estimates with ideal clocks, and they rest on the slice's abstract and on SRAM views
that exist at the typical corner only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Drain rate, steady state | 460 Gb/s | 460.8 Gb/s | testbench `test=workload` |
| Head beat to `drain_valid` | 7 cycles (13 pin to pin) | 13 cycles pin to pin | testbench `test=backpressure` |
| Setup at SS, `rob_slice` placed | WNS no worse than -55 ps at placement | +32.3 ps, TNS 0 | run slice-1 (`make rob_slice-chains`) |
| Setup at SS, `tinsnips_rob` placed | WNS no worse than -55 ps at placement | -27.0 ps after setup repair, -148.6 ps (TNS -19.3 ns) after detailed placement and chains | runs top-v5 and top-2 (`make tinsnips_rob-chains`) |
| Cells, `rob_slice` | about 23,000 (synthesis may reach 69,000) | 11,963 (11,461 without buffers and ties) | `make rob_slice-synth` |
| Cells, `tinsnips_rob` | about 18,000 (synthesis may reach 54,000) | 59,953 (52,709 without buffers and ties) | `make tinsnips_rob-synth` |
| SLVT share | at most 32% of cells | 1.4% slice, 10.9% top, placed | runs slice-1 and top-v5 |
| Slice utilization | 52% at RTL freeze | 48% at floorplan, before the clock tree | `make rob_slice-floorplan` |
| Outline | 2:1, channels at most 12 um | 510 x 255 um die, 100 x 180 um slices, 10 um channels | floorplan scripts |
| Keep-out | 30 x 30 um south-west, no cells, no M1 to M7 routing | blockages in place | `make check-floorplan` |
| Static IR drop | 1% slice, 2% top | not run yet | |
| Hold at FF, DRC, LVS, antennas, power | sign-off | not run yet | |

## What is closed and what is open

Closed for this stage:

* The RTL of every unit, with all 26 SRAMs behind wrappers, passes the eight runs of the self-checking testbench
  (`signoff run --only lock,design,bench`), and the mutation check passes with two survivors that no port can show
  (`runs/mutants.rst`).
* Both levels are synthesized at full size and placed on their floorplans, with scan flops and stitched chains.
  The slice meets 1111 ps at placement.
* `signoff run --early` passes its groups on both levels, and the floorplan and scan check passes on both placed
  levels and fails on a damaged copy of each.

Open:

* The top's placed timing. After setup repair it is 27 ps short, within the 55 ps allowed at this stage, but
  detailed placement moves repair buffers off the slices by up to 123 um and leaves it 148.6 ps short at its legal,
  stitched placement (`runs/top_placed_timing.rst`).
* Clock trees, routing, antennas, fill and GDS, the slice abstract from a routed slice, and the full `signoff` run
  at both levels and in both modes. Until then nothing is signed off.
* The top's size: 52,709 cells against a ceiling of 54,000 (1.5 times the `cells` setting of 36,000), because the
  plan's estimate of 18,000 did not include the second review's fixes. Any growth needs a reason in the review
  table (`doc/design_review.rst`).
* The project's own checks of the targets that `signoff` does not measure (flat timing, scan shift
  simulation, four-state reset simulation, IR split, 7-cycle latency at the netlist) are not written yet.
* Coverage joins CI at RTL freeze, which has not been declared.
* The slice's error injection reaches only data bits 0 and 1 of word 0, so the decoder's other positions are
  reached by no test through the ports.

The figures above come from the runs recorded in `runs/`, on the RTL of the commit that adds this README.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command; only its SIGNOFF PASS signs a level off), `yosys`
with `read_slang`, `openroad`, `sta`, `verilator` 5, `klayout` (layout pictures) and GNU make. The flow reads the
ASAP7 platform in `$FLOW_HOME/platforms/asap7` where it lies. The protocol models need the Debian package `rumur`
and gcc (`make model`, outside CI).

## Test command

    make ci

`.ci/run` calls it. It runs the sign-off command's lock, design, bench and mutant checks on the top, its lock,
design and bench checks on the slice, the flow through global placement of `rob_slice`, `signoff run --early` on
the placed slice and on the top's synthesized netlist, and the floorplan and scan check on the placed slice, which
must also fail on a damaged copy. It ends with a line `ci: N passed, N failed`.

## Building

| Command | Result |
|---|---|
| `make rob_slice-chains` | slice synthesized, floorplanned, grid, scan flops, placed, chains stitched (`build/rob_slice/`) |
| `make rob_slice-abstract` | slice LEF and one Liberty view per corner, each written in its own session |
| `make tinsnips_rob-chains` | the top on the slice abstract, to placement with chains |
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
