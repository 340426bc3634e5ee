# Penwortham-BIN primitive binner

The binner takes triangles from one geometry front end of a tile GPU, tests each against the
64x64-pixel bins of a 2048x2048-pixel region, and writes one record per touched bin and batch to a
ring buffer in memory over AXI4. It is built in the ASAP7 PDK for 1.06 GHz at the slow corner as a
top level (`binner`) with one setup partition, four bin partitions and 20 SRAM macros, in a base
revision and a strip revision that cedes 6.804 um of its east edge.

![A bin partition after placement: tester to the west, banks at the north and south edges, coders and record merge to the east](runs/bin_partition-placed.png)

The base revision passes the sign-off at every level: the bin partition, the setup partition and
the top (run 36) each pass a whole run of it (`SIGNOFF PASS`). Two targets that the sign-off does
not measure are still missed, the partitions' routed utilization (59.3% and 55.5% against 56% and
51%). The strip revision's setup partition passes too. Its top routes to a GDS with no router
violation, and its first whole sign-off (run 36's flow) misses setup by 99 ps, hold by 17 ps, the
static drop, a few slew limits and 4 M5 spacing markers (signoff/pending).

## Targets and results

Figures are from commit `7e445c1`, whose flow builds run 36's top, on the runs named in the last
column; runs/runs.rst holds the table of every run, and runs/signoff-full.txt the check lines of
the whole sign-off runs.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps | 0.943 ns | sign-off: bin partition +11 ps, setup partition +5 ps (strip +7 ps), top +13 ps | 22f, 22g, 36 |
| Hold at FF | met | sign-off: bin partition +9 ps, setup partition +11 ps (strip +9 ps), top +10 ps; flat timing across the levels' pins +14 ps | 22f, 22g, 36, flat timing of 35 |
| Throughput | at least 1,000 triangles per 1,000 cycles | 1000 (batches of 64 and of 16) | bench `workload` |
| Bin partition utilization | 56% | 56.2% placed, 59.3% routed (clock and hold buffers) | 22f, `make bin_partition-targets` |
| Setup partition utilization | 51% base, 56% strip | 50.9% and 56.0% placed, 55.5% and 61.3% routed | 22g |
| Top channels | at most 10 um | C1 9.99, C2 9.666, middle 8.076, south strip 9.984 um (strip C1 7.83, C2 7.938 um) | floorplan check |
| Strip channels | C1 and C2 free of overflow | none over at global route on commit `1e932fd` (run 33); 20 gcells in C1 and 3 in C2, one or two tracks over, with run 35's flow; both route with no violation | 33, 35 |
| Outline | about 2:1 | 338.634 x 172.53 um (1.96:1), strip 331.83 x 172.53 um (1.92:1) | floorplan |
| Strip pins | west, south and north identical, east in order | identical, east in order | floorplan check, run 35 |
| SLVT share | at most 25% per level | bin 12.0%, setup 7.6% (strip 9.1%), top 7.1% (final layouts) | `make DESIGN-targets` |
| Cells | bin 24,000 x 4, setup 20,000, top 10,000 | 24,636 x 4, 13,138, 16,065 (synthesis) | synthesis |
| Scan | 23 chains, full scan | 4 + 4 + 3 chains per level; all 23 pin pairs flushed through the hierarchy | `make scan-flush` |
| Static IR | 2.5% per rail (1.0% partition, 1.5% top) | bin and setup partitions pass the sign-off's IR check; top 0.98% of VDD and 0.88% of VSS from its M9 straps | 22f, 22g, 36 |
| Coverage | 90% of lines and branches | binner 99.5% / 99.6%, setup 100% / 100%, bin 98.5% / 98.5% | CI |
| Layers | partitions M1-M6, top M1-M7, M8-M9 power | partitions route M6 only over their memories; held by the floorplan check | floorplan check |

SRAM figures rest on the project's own views, which are scaled from the PDK's typical-only
abstract, so every timing and power figure that involves a macro is an estimate.

## What is closed and what is open

Closed: the specification (doc/), the reference model and its cases, the RTL of every level, the
testbench (11 runs in Verilator and in the four-state simulator, 99.5% of the top's lines covered),
mutants on every level (binner 28 of 30 and 20 of 20 in control logic, against bars of 26 and 14,
with the survivors argued in doc/verification.rst), constraints of both modes, synthesis,
floorplan, power grid, scan, placement of every level and both revisions, and the partitions to
GDS: the bin partition and both revisions of the setup partition pass a whole sign-off with their
M6 kept over their memories (runs/runs.rst, runs 22f and 22g). The top's clock tree feeds each
partition and the staging memories from beside the tree's buffers and balances them by hold at FF
(runs/top-second-pass.rst). The top (run 36) routes with no violation and passes its whole
sign-off: setup +13 ps, hold +10 ps, routing, LVS, DRC, slew and a static drop of 0.98%
(runs/top-third-pass.rst). Flat timing across every level's pins (run 35, the same netlist and
wires) passes setup (+128 ps) and hold (+14 ps) in both modes. Own
checks: utilization, SLVT share, channel widths and clock-path slew of each final layout
(`make DESIGN-targets`), a four-state run of the top after reset, a scan flush of every chain on
every level and of all 23 pin pairs through the hierarchy, and flat timing of a top over every
level's netlist and SPEF; each is seen to fail on a bad input.

RTL freeze is declared at commit `7b19970`, the RTL of every layout here. From here on an RTL
change needs a reason from a report, a review or a failing test. The outlines are fixed with it:
bin partition 141.966 x 77.22 um, setup partition 33.642 x 162.54 um (strip 30.618 x 162.54 um),
top 338.634 x 172.53 um (strip 331.83 x 172.53 um).

Open:

- **Top timing margin.** The record merge's compare is the top's longest path, and its slack after
  routing moved by some 240 ps between runs that differ in nothing that touches timing (runs 34 and
  31r). Run 36 meets it by 13 ps, and any change ahead of the route may undo that.
- **Strip top.** It routes to a GDS with no router violation, and its whole sign-off fails slack
  (-99 ps setup, -17 ps hold), slew at 2 pins, clock slew at TT at 8 pins, static drop (1.88% and
  2.29%) and DRC (4 M5.S.2 markers below the bin partitions' south pins, which may stand in the
  base top's unread windows too). With run 35's flow its global route leaves 20 gcells in C1 and 3
  in C2 one or two tracks over, where the flow of commit `1e932fd` left none (run 33, repeated on a
  clone of that commit).
- **Flat timing inside the top.** Two input paths from `axi_wready` miss setup by 18 ps at SS in
  flat timing, whose port budget refers to a register inside `u_bin3` that it reads 509 ps into
  the tree; the top's sign-off, on the partitions' timing views, meets them.
- Routed utilization is over target in both partitions, listed in signoff/pending.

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

On commit `333289f`, `make ci` passed its 26 steps in 14 minutes from a clean checkout with an empty
environment, on 8 cores.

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
