# Penwortham-BIN primitive binner

The binner takes triangles from one geometry front end of a tile GPU, tests each against the
64x64-pixel bins of a 2048x2048-pixel region, and writes one record per touched bin and batch to a
ring buffer in memory over AXI4. It is built in the ASAP7 PDK for 1.06 GHz at the slow corner as a
top level (`binner`) with one setup partition, four bin partitions and 20 SRAM macros, in a base
revision and a strip revision that cedes 6.804 um of its east edge.

![The base top after routing: the setup partition at the west edge, four bin partitions in two rows, the staging memories in the south strip](runs/binner-base-routed.png)

Both revisions pass the sign-off at every level: one `make signoff` from a clean checkout of commit
`b3fcac5` gives `SIGNOFF PASS` for the bin partition, both revisions of the setup partition and both
revisions of the top, and every own check passes, in 58 min of wall time on 15 cores
(runs/make-signoff.txt, runs/signoff-full.txt). No design review item is open: the strip top's
channels C1 and C2 are now free of global-route overflow (design review R11). Release 1.0 was made
from commit `5520b5f`, before that change (below).

## Targets and results

Figures are from commit `b3fcac5`, on the runs named in the last column: run 39 is the base
top and run 40 the strip top, and the partitions are the layouts of runs 22f and 22g, judged again
on that commit. runs/runs.rst holds the table of every run, runs/top-fifth-pass.rst the record of
runs 39 and 40, and runs/signoff-full.txt the check lines of the whole sign-off runs.

| Target | Specification | Base | Strip | Run |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps | 0.943 ns | sign-off: bin partition +11 ps, setup partition +5 ps, top +14 ps | setup partition +7 ps, top +15 ps | 22f, 22g, 39, 40 |
| Hold at FF | met | sign-off: bin partition +9 ps, setup partition +11 ps, top +16 ps | setup partition +9 ps, top +8 ps | 22f, 22g, 39, 40 |
| Flat timing across the levels' pins | met | setup +6.7 ps, hold +9.7 ps, both modes | setup +7.6 ps, hold +7.1 ps, both modes | flat timing of 39, 40 |
| Throughput | at least 1,000 triangles per 1,000 cycles | 1000 (batches of 64 and of 16) | same RTL | bench `workload` |
| Bin partition utilization at placement | 56% within 0.5 points | 56.2% (59.3% routed, not judged) | same partition | 22f |
| Setup partition utilization at placement | 51% base, 56% strip, within 0.5 points | 50.9% (55.5% routed) | 56.0% (61.3% routed) | 22g |
| Top channels | at most 10 um | C1 9.99, C2 9.666, middle 8.076, south strip 9.984 um | C1 8.262, C2 7.506 um | floorplan check |
| Strip channels | C1 and C2 free of global-route overflow | | none in C1 or C2 (27 tracks over in the whole top, none short of free tracks) | 40 |
| Outline | about 2:1 | 338.634 x 172.53 um (1.96:1) | 331.83 x 172.53 um (1.92:1) | floorplan |
| Strip pins | west, south and north identical, east in order | | identical, east in order | pin comparison, 39 and 40 |
| SLVT share | at most 25% per level | bin 12.0%, setup 7.6%, top 4.7% | setup 9.1%, top 8.3% | `make DESIGN-targets` |
| Cells | bin 24,000 x 4, setup 20,000, top 10,000 (estimates; ceilings twice that) | 24,636 x 4, 13,138, top 17,254 (synthesis) | same netlists | synthesis |
| Scan | 23 chains, full scan | 4 + 4 + 3 chains per level; all 23 pin pairs flushed through the hierarchy | same | `make scan-flush` |
| Static IR | 2.5% per rail (1.0% partition, 1.5% top) | bin 0.30% / 0.23%, setup 0.35% / 0.41%, top 1.04% / 1.15% | setup 0.38% / 0.46%, top 1.49% / 0.78% | 22f, 22g, 39, 40 |
| Coverage | 90% of lines and branches | binner 99.5% / 99.6%, setup 100% / 100%, bin 98.5% / 98.5% | same RTL | sign-off |
| Layers | partitions M1-M6, top M1-M7, M8-M9 power | partitions route M6 only over their memories; held by the floorplan check | same | floorplan check |

SRAM figures rest on the project's own views, which are scaled from the PDK's typical-only
abstract, so every timing and power figure that involves a macro is an estimate.

## What is closed and what is open

Closed: the specification (doc/), the reference model and its cases, the RTL of every level, the
testbench (12 runs in Verilator and in the four-state simulator, with a checker of the record
merge's stages bound in), mutants on every level (binner 29 of 30 and 20 of 20 in control logic,
against bars of 26 and 14, with the survivors argued in doc/verification.rst), constraints of both
modes, synthesis, floorplan, power grid, scan, and every level of both revisions to GDS. The record
merge selects its word a register stage after its compare, and the header reads both next windows
side by side (design review M1), so the merge's word path no longer needs useful skew and the two
paths moved by tens of picoseconds between runs that differ only in the grid (runs 37 and 37l).
The strip's C1 is one 432 nm step wider than its C2, which cleared both of global-route overflow
and took the strip top from -163 ps to +45 ps at placement (runs/top-fifth-pass.rst). Timing misses
left by routing, and registers that legalization moved far from their leaf buffer, are mended on
the routed database by a stage of the flow (`9_eco`).
Own checks: utilization at placement, SLVT share, channel widths and clock-path slew
(`make DESIGN-targets`), a four-state run of the top after reset, a scan flush of every chain on
every level and of all 23 pin pairs through the hierarchy, flat timing of both tops over every
level's netlist and SPEF, the pin comparison of the revisions, the hand-off's completeness and the
clock arrival at the port registers; each is seen to fail on a bad input. Hand-off views of both
revisions (`make handoff`), pin orders (doc/pins-base.rst, doc/pins-strip.rst), floorplan notes
(doc/floorplan-base.rst, doc/floorplan-strip.rst) and integration notes (doc/integration.rst).

The RTL was frozen at commit `7b19970`; the change to the merge and the header (commit `74327ff`)
was called for by the routed timing reports and reviewed as design review M1. The outlines are
fixed: bin partition 141.966 x 77.22 um, setup partition 33.642 x 162.54 um (strip 30.618 x
162.54 um), top 338.634 x 172.53 um (strip 331.83 x 172.53 um).

Open, none of them a failed check:

- The top's global-route overflow swings widely with small changes of placement (27 against 4,619
  tracks between runs 39g and 39i, which differ only in how one repair was legalized). C1 and C2 of
  run 40 are free of overflow, but not by a margin that such a change is sure to keep.
- The strip top's VDD drop is 1.49% against its share of 1.5% (run 40).
- The strip's clock tree is deeper than run 38's: its mean insertion delay at SS is 525 ps against
  430 ps for the base, so the two revisions no longer take the same place in the chip's tree
  (integration notes, section Differences between the revisions).
- The release bars (`signoff run --release`) were not run on runs 39 and 40, and the ECO stage's
  branch for a flow without the layout tool's hooks runs but does not see the extracted wires.
- The header's bank read grew by about a fifth in cells (design review M1, T2), and its held or
  stepped read still takes the packer's take in its row sum (T1); neither limits the routed tops.

## Release

Release 1.0 is commit `5520b5f`, both revisions. On one clean checkout of it, `make signoff`
gave `SIGNOFF PASS` for all five configurations and passed every own check in 1 h 2 min, and
`signoff run --release` then passed on each of the five in 50 min (runs/release-1.0.rst,
runs/release-1.0-signoff.txt). `make handoff` builds the integrator's views of each revision into
`build/handoff/REVISION/`; pin orders, floorplan notes and integration notes are in doc/. Still
open at the release: the strip's channel overflow at global route (design review R11), which does
not stop it routing clean. Timing and power that involve the SRAM macros are estimates. Main has
moved on since: the strip's channels are closed (runs 39 and 40, commit `b3fcac5`), which has not
been released.

## Using the repository

The test command is `make ci` (what `.ci/run` calls). It needs the installed `signoff` command,
which is the project's sign-off, the team's synthesis, layout, simulation and equivalence tools
(see tools/README.rst), OpenROAD and OpenSTA, Verilator, KLayout's Python module and Python 3.

| Command | Does |
|---|---|
| `make ci` | lock, model tests, SRAM view check, testbench, coverage and mutants on every level, four-state run, bin partition flow, equivalence and scan flush, early sign-off of every level, and every own check against a bad input |
| `make bench`, `make bench-four-state`, `make four-state`, `make axi-restart` | the testbench runs in Verilator and in the four-state simulator, the four-state run of the top, and the AXI master's restart test |
| `make DESIGN`, `make DESIGN-final` | synthesis through placement, picture and floorplan check, or through routing to GDS, of `bin_partition`, `setup_partition-base`, `setup_partition-strip`, `binner-base` or `binner-strip` |
| `make DESIGN-targets`, `make scan-flush`, `make flat-timing-binner-base`, `make port-clocks-binner-base` | the own checks of a final layout, every scan flush, flat timing of a top, and the clock arrival at a top's port registers (integration notes) |
| `make signoff` | every level of both revisions to GDS, the whole sign-off of the five configurations, scan flush, four-state run, flat timing of both tops, the targets of every level and the pin comparison, with a summary in `build/signoff/summary.txt` |
| `make handoff` | GDS, LEF, Liberty per corner and mode, netlist, SPEF and SDC of each revision of the top in `build/handoff/`, and their check (integration notes, Hand-off views) |
| `DIRTY_ROUTE=1 make binner-base-final` | the top to GDS past router violations |

On commit `6cb2377`, `make ci` passed its 29 steps in 15 minutes from a clean checkout with an
empty environment, on 8 cores.

`make signoff` first builds every level of both revisions to GDS on the cores in `CPUS`. It then
runs the whole sign-off of the bin partition, of the setup partition and of the top, each of the
last two in both revisions. The three partitions run side by side on four cores each, while the own
checks (scan flush, four-state run, flat timing of both tops, the targets of every level and the pin
comparison) take the other three. The two tops follow on seven cores each, because a top's sign-off
reads its partitions' reports. Every part runs even when another fails, and the target fails if any
part does. `build/signoff/summary.txt` gives the verdict line of each configuration, the result of
each own check and the wall time of every part and of the whole run. `SIGNOFF_REBUILD=0` leaves out
the layout builds and judges the layouts as they stand, and the `SIGNOFF_CPUS_` variables set the
cores of each part.

`build/` holds everything that is built and is never committed.

| Folder | Holds |
|---|---|
| doc/ | specification, interface, microarchitecture, design review, verification, model, integration notes |
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/cases/ | testbench, the model's generated cases and the own checks' bad inputs |
| model/ | reference model, its unit tests and the case generator |
| macros/ | SRAM view generator and its views |
| constraints/ | SDC of every level, both modes |
| flow/, scripts/ | layout stages and the project's own checks |
| signoff/, designs/ | sign-off configurations, locked limits, pending items, design descriptions |
| tools/ | everything that names the team's tools |
| runs/ | run table, run records, pictures, sign-off figures |
