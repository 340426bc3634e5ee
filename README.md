# Penwortham-BIN primitive binner

The binner takes triangles from one geometry front end of a tile GPU, tests each against the
64x64-pixel bins of a 2048x2048-pixel region, and writes one record per touched bin and batch to a
ring buffer in memory over AXI4. It is built in the ASAP7 PDK for 1.06 GHz at the slow corner as a
top level (`binner`) with one setup partition, four bin partitions and 20 SRAM macros, in a base
revision and a strip revision that cedes 6.804 um of its east edge.

![A bin partition after placement: tester to the west, banks at the north and south edges, coders and record merge to the east](runs/bin_partition-placed.png)

The design is **not signed off**. Every level is synthesized and placed at 0.943 ns with its
timing met at the slow corner, and both partitions are routed to GDS with setup met at SS and hold
at FF. The top's clock tree and routing, and a passing sign-off run at any level, are open.

## Targets and results

Figures are from commit `14d8cc8` (placement, testbench,
constraints) and `02ce040` (routed partitions), on the runs named in the last column;
runs/runs.rst holds the table of every run.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps | 0.943 ns | placed WNS: bin partition +33 ps, setup +34 ps (base) and +18 ps (strip), top +55 ps (base) and +67 ps (strip) | placement, runs/placement.rst |
| Setup at SS and hold at FF after routing | met | bin partition +14 / +11 ps, setup +15 / +10 ps (base) and +16 / +10 ps (strip); top not routed | runs 13, runs/bin-partition-signoff.rst |
| Throughput | at least 1,000 triangles per 1,000 cycles | 1000 (batches of 64 and of 16) | bench `workload` |
| Bin partition utilization | 56% | 56.2% placed, 59.3% routed (hold buffers) | placement, run 13 |
| Setup partition utilization | 51% base, 56% strip | 51.0% and 55.9% placed, 55.5% and 61.1% routed | placement, run 13 |
| Top channels | at most 10 um | C1, C2 9.99 um (8.10 in the strip), middle 8.10 um, south strip 9.99 um | floorplan check |
| Outline | about 2:1 | 337.554 x 172.53 um (1.96:1), strip 330.75 x 172.53 um | floorplan |
| Strip pins | west, south, north identical, east in order | identical, east in order | floorplan check of the strip top |
| SLVT share | at most 25% per level | bin 10.5%, setup 10.2%, top 4.7% (placed) | placement |
| Cells | bin 24,000 x 4, setup 20,000, top 10,000 | 24,636 x 4, 13,138, 16,119 (synthesis) | synthesis |
| Scan | 23 chains, full scan | 4 + 4 + 3 chains per level stitched, flush passes | scan flush |
| Static IR | 2.5% per rail (1.0% partition, 1.5% top) | bin partition 0.31% at 14.0 mW (sign-off ir check, run 13); setup and top not run | runs/bin-partition-signoff.rst |
| Layers | partitions M1-M6, top M1-M7, M8-M9 power | held by the floorplan check on the placed design | floorplan check |

SRAM figures rest on the project's own views, which are scaled from the PDK's typical-only
abstract, so every timing and power figure that involves a macro is an estimate.

## What is closed and what is open

Closed: the specification (doc/), the reference model and its cases, the RTL of every level,
the testbench (11 runs passing in Verilator and in the four-state simulator), mutants on every
level (top 29 of 30 and 20 of 20 in control logic, bin partition 30 and 19, setup partition 29 and
19, against bars of 26 and 14), constraints of both modes that pass `signoff --early` on every
level, synthesis, floorplan, power grid, scan insertion and stitching, and placement of every
level and both revisions with timing met at SS.

Also closed: clock trees, global and detailed routing and GDS of both partitions, with every
layout, timing and deck check of the sign-off passing on the routed bin partition in partial runs.

The top's clock tree is built against the partitions' insertion delay (WNS -23 ps base, -97 ps
strip after the tree), but its global route overflows: 17% of the base die and 27% of the strip
die are over capacity, because the top's horizontal wiring does not fit its 8 to 10 um channels
and south strip (runs/top-clock-tree.rst).

Open: that overflow, the top's detailed route and GDS, hand-off views, a whole `signoff run` that passes at
any level (the one whole run, on an earlier routed bin partition, failed on five checks that the
later fixes cleared in partial runs), the partitions' utilization after routing (hold buffers take
the bin partition from 56.2% to 59.3%), flat timing across the hierarchy, static IR of the setup
partition and the top, coverage (joins CI at RTL freeze), global route of the strip revision's
top, and RTL freeze. Nine mutants survived the first
draw across the three levels; five are caught by tests added since, and doc/verification.rst works
through why the other four cannot show at the ports.

## Using the repository

The test command is `make ci` (what `.ci/run` calls). It needs the installed `signoff` command,
which is the project's sign-off, the team's synthesis, layout, simulation and equivalence tools
(see tools/README.rst), OpenROAD for pictures, Verilator, KLayout's Python module and Python 3.

| Command | Does |
|---|---|
| `make ci` | lock, model tests, SRAM view check, testbench and mutants on every level, bin partition flow and equivalence, early sign-off of every level |
| `make bench`, `make bench-poppy` | the testbench runs in Verilator and in the four-state simulator |
| `make DESIGN` | synthesis through placement, picture and floorplan check of `bin_partition`, `setup_partition-base`, `setup_partition-strip`, `binner-base` or `binner-strip` |
| `make views-check` | the committed SRAM views against a fresh run of their generator |
| `python3 model/make_cases.py --check` | the committed test cases against a fresh run of the model |

On commit `a364614`, `make ci` passed its 16 steps in 11 minutes from an empty build folder.
`build/` holds everything that is built and is never committed.

| Folder | Holds |
|---|---|
| doc/ | specification, interface, microarchitecture, design review, verification, model, integration notes |
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/cases/ | testbench and the model's generated cases |
| model/ | reference model, its unit tests and the case generator |
| macros/ | SRAM view generator and its views |
| constraints/ | SDC of every level, both modes |
| flow/, scripts/ | layout stages and the project's own checks |
| signoff/, designs/ | sign-off configurations, locked limits, design descriptions |
| tools/ | everything that names the team's tools |
| runs/ | run table, run records, pictures and report excerpts |
