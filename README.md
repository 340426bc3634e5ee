# Penwortham-BIN primitive binner

The binner takes triangles from one geometry front end of a tile GPU, tests each against the
64x64-pixel bins of a 2048x2048-pixel region, and writes one record per touched bin and batch to a
ring buffer in memory over AXI4. It is built in the ASAP7 PDK for 1.06 GHz at the slow corner as a
top level (`binner`) with one setup partition, four bin partitions and 20 SRAM macros, in a base
revision and a strip revision that cedes 6.804 um of its east edge.

![A bin partition after placement: tester to the west, banks at the north and south edges, coders and record merge to the east](runs/bin_partition-placed.png)

The design is **not signed off**. The bin partition and both revisions of the setup partition
pass a whole run of the sign-off (`SIGNOFF PASS`). The top now routes over the partitions on M6,
which the partitions keep only over their memories, and reaches a GDS whose whole sign-off runs
every check and passes 23 of them. Its detailed route still leaves 3,450 violations, nearly all at
the partitions' pin edges, so routing, LVS and DRC stay open, and inside the top its timing misses
setup by 149 ps and hold by 36 ps.

## Targets and results

Figures are from commit `51d9bfc`, whose flow builds run 27's top again, on the runs named in
the last column; runs/runs.rst holds the table of every run, and runs/signoff-full.txt the check
lines of the whole sign-off runs.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps | 0.943 ns | sign-off: bin partition +11 ps, setup partition +5 ps (strip +7 ps); top -149 ps, in the top's merge (no repair after its global route, which overflows) | 22f, 22g, 27 |
| Hold at FF | met | sign-off: bin partition +9 ps, setup partition +11 ps (strip +9 ps); top -36 ps on scan-in paths of the record queues; flat timing across the levels' pins +21 ps | 22f, 22g, 27 |
| Throughput | at least 1,000 triangles per 1,000 cycles | 1000 (batches of 64 and of 16) | bench `workload` |
| Bin partition utilization | 56% | 56.2% placed, 59.3% routed (clock and hold buffers) | 22f, `make bin_partition-targets` |
| Setup partition utilization | 51% base, 56% strip | 50.9% and 56.0% placed, 55.5% and 61.3% routed | 22g |
| Top channels | at most 10 um | C1 9.99, C2 9.666, middle 8.076, south strip 9.984 um (strip C1 7.83, C2 7.938 um) | floorplan check |
| Outline | about 2:1 | 338.634 x 172.53 um (1.96:1), strip 331.83 x 172.53 um (1.92:1) | floorplan |
| Strip pins | west, south and north identical, east in order | identical, east in order | floorplan check, run 28 |
| SLVT share | at most 25% per level | bin 12.0%, setup 7.6% (strip 9.1%), top 3.5% (final layouts) | `make DESIGN-targets` |
| Cells | bin 24,000 x 4, setup 20,000, top 10,000 | 24,636 x 4, 13,138, 16,065 (synthesis) | synthesis |
| Scan | 23 chains, full scan | 4 + 4 + 3 chains per level; all 23 pin pairs flushed through the hierarchy | `make scan-flush` |
| Static IR | 2.5% per rail (1.0% partition, 1.5% top) | bin and setup partitions pass the sign-off's IR check; top VDD 1.53%, VSS 1.72% at clock buffers in C1 | 22f, 22g, 27 |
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
(runs/top-second-pass.rst); flat timing across every level's pins now passes setup and hold. Own
checks: utilization, SLVT share, channel widths and clock-path slew of each final layout
(`make DESIGN-targets`), a four-state run of the top after reset, a scan flush of every chain on
every level and of all 23 pin pairs through the hierarchy, and flat timing of a top over every
level's netlist and SPEF; each is seen to fail on a bad input.

RTL freeze is declared at commit `7b19970`, the RTL of every layout here. The top's remaining
misses are of its layout: with the partitions' M6 open to it, its global route is under 1% over
capacity with the same logic, and its router violations lie at the partitions' pin edges. From here
on an RTL change needs a reason from a report, a review or a failing test. The outlines are fixed
with it: bin partition 141.966 x 77.22 um, setup partition 33.642 x 162.54 um (strip 30.618 x
162.54 um), top 338.634 x 172.53 um (strip 331.83 x 172.53 um).

Open:

- **Top routing.** The top's global route after its clock tree leaves 1,228 overflowing
  gcells (under 1% of the die) and its detailed route 3,450 violations, about nine in ten of them
  M4 spacing and M5 shorts at the partitions' densely pinned edges (a pin every 0.27 um), against
  the abstracts' blockages. With the blockages taken 0.3 um in from the partitions' edges the same
  flow left 159, but the partitions' own wires near their edges were not kept out of that band, and
  a first band in the partitions broke their own pin access (runs/top-second-pass.rst). Until the
  top routes, its repair after global routing does not run, and its sign-off fails routing, LVS,
  DRC, slack, slew and IR drop (signoff/pending).
- The strip top stops at global route (run 28), with 4,456 overflowing gcells; 216 of the congestion
  markers lie in C1 and 545 in C2, where design review R11 wants none.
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
| `make DESIGN-targets`, `make scan-flush`, `make flat-timing-binner-base` | the own checks of a final layout, every scan flush, and flat timing of a top |
| `make signoff` | the whole sign-off of each level, one at a time, then the own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and constraints of every level in `build/handoff/` |
| `DIRTY_ROUTE=1 make binner-base-final` | the top to GDS past its overflow and router violations |

On commit `51d9bfc`, `make ci` passed its 26 steps in 13 minutes from a clean checkout with an empty
environment, on 7 cores.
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
