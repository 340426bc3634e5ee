# Penwortham-BIN primitive binner

The binner takes triangles from one geometry front end of a tile GPU, tests each against the
64x64-pixel bins of a 2048x2048-pixel region, and writes one record per touched bin and batch to a
ring buffer in memory over AXI4. It is built in the ASAP7 PDK for 1.06 GHz at the slow corner as a
top level (`binner`) with one setup partition, four bin partitions and 20 SRAM macros, in a base
revision and a strip revision that cedes 6.804 um of its east edge.

![The base top after routing: the setup partition at the west edge, four bin partitions in two rows, the staging memories in the south strip](runs/binner-base-routed.png)

Release 1.5 mends the AXI master's power-up once more: from a random power-up state it still handed
the fabric beats of no burst during the reset in about one power-up in 20,000, because the 16-flop
run register that decides whether the master is live could power up full or fill before the reset
arrived. The register is now a 64-flop pattern of mixed ones and zeros that the master shifts in a
bit a cycle, which a random power-up state reaches before the reset with a chance of about 2^-57
(binner interface, section Resets). Both tops are laid out again from the mended RTL: `binner-base`
(run 48) and `binner-strip` (run 49), with the partitions of release 1.3. One `make signoff` from a
clean checkout of commit `62ed889` gives `SIGNOFF PASS` for the bin partition, both revisions of the
setup partition and both tops, and every own check passes, in 2 h 8 min of wall time on 15 cores,
and the release bars then pass on all five in 1 h 43 min (runs/release-1.5.rst,
runs/make-signoff.txt, runs/signoff-full.txt). One requirement is missed: one triangle a cycle holds
for one-row boxes only up to 57 record words in a batch of 64, and its floor, at 64 record words in
every batch, is 899.0 triangles per 1,000 cycles (below, and signoff/pending).

## Targets and results

Figures are from the `make signoff` of commit `62ed889` (release 1.5), on the runs named in the
last column: run 48 is the base top, run 49 the strip top, and the partitions are the layouts of
runs 22f and 22g. runs/runs.rst holds the table of every run, runs/release-1.5.rst the record of
runs 48 and 49, and runs/signoff-full.txt the check lines of the whole sign-off runs.

| Target | Specification | Base | Strip | Run |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps | 0.943 ns | sign-off: bin partition +11 ps, setup partition +5 ps, top +34.6 ps | setup partition +7 ps, top +24.0 ps | 22f, 22g, 48, 49 |
| Hold at FF | met | sign-off: bin partition +9 ps, setup partition +11 ps, top +6.9 ps | setup partition +9 ps, top +8.4 ps | 22f, 22g, 48, 49 |
| Flat timing across the levels' pins | met | setup +10.5 ps, hold +9.7 ps, both modes | setup +16.4 ps, hold +8.9 ps, both modes | flat timing of 48, 49 |
| Throughput, one triangle a cycle for one-row boxes of up to four bins a share | at least 1,000 triangles per 1,000 cycles | 1000 in the sustained workload (boxes within eight columns); **missed** with one-row boxes at 64 record words a batch: 899.0, the floor | same RTL | bench `workload`, `make throughput-rows` |
| Bin partition utilization at placement | 56% within 0.5 points | 56.2% (59.3% routed, not judged) | same partition | 22f |
| Setup partition utilization at placement | 51% base, 56% strip, within 0.5 points | 50.9% (55.5% routed) | 56.0% (61.3% routed) | 22g |
| Top channels | at most 10 um | C1 9.99, C2 9.666, middle 8.076, south strip 9.984 um | C1 9.126, C2 7.506 um | floorplan check |
| Outline | about 2:1 | 338.634 x 172.53 um (1.96:1) | 331.83 x 172.53 um (1.92:1) | floorplan |
| Pins | strip: west, south and north identical, east in order | every signal pin as in release 1.2 | identical, east in order, and every pin as in release 1.2 | pin comparison, `make pin-record-base pin-record-strip` |
| SLVT share | at most 25% per level | bin 12.0%, setup 7.6%, top 10.5% | setup 9.1%, top 6.4% | `make DESIGN-targets` |
| Cells | bin 24,000 x 4, setup 20,000, top 10,000 (estimates; ceilings twice that) | 24,636 x 4, 13,138, top 17,453 (synthesis of the mended RTL) | the same top netlist | synthesis |
| Scan | 23 chains, full scan | 4 + 4 + 3 chains per level; all 23 pin pairs flushed through the hierarchy | the same, with the 14 spare flops in the top's chains | `make scan-flush` |
| Static IR | 2.5% per rail (1.0% partition, 1.5% top) | bin 0.30% / 0.23%, setup 0.35% / 0.41%, top 0.98% / 0.97% | setup 0.38% / 0.46%, top 1.04% / 1.21% | 22f, 22g, 48, 49 |
| Coverage | 90% of lines and branches | setup 100% / 100%, bin 98.5% / 98.5%, top (mended RTL) 99.5% / 99.6% | same RTL | sign-off |
| Layers | partitions M1-M6, top M1-M7, M8-M9 power | partitions route M6 only over their memories; held by the floorplan check | same | floorplan check |

The items of release 1.5, with the run or test that gives each:

| Item | Aim | Result |
|---|---|---|
| Power-up with the run register full, or with its low bits full and the reset stages idle | no address and no beat before `rst_n` rises, exact traffic after | `make power-up-forced`, seeds 11, 12 and 21 in each state: fails on release 1.4's RTL (1 to 235 beats), passes on release 1.5's |
| Power-up from random register values | the same | test `power_up` on four seeds before `directed_cw`, `fullscreen`, `errors` and `reset_ring` |
| One-row throughput, listed miss at its floor | the floor over the missing part of the envelope, with its workload | `make throughput-rows`: 899.0 at 64 record words in every batch of 64; six such arrangements give 899.0 |
| Both tops at sign-off | `SIGNOFF PASS` | base +34.6 ps / +6.9 ps, strip +24.0 ps / +8.4 ps (setup / hold) |
| Global route, C1 and C2 (design review R11) | free in both layouts | base run 48: C1 39 gcells, C2 1; strip run 49: C1 57, C2 none (not met) |
| Pins of both steppings | as released | 505 signal pins of each top as in release 1.2's pin orders |

SRAM figures rest on the project's own views, which are scaled from the PDK's typical-only
abstract, so every timing and power figure that involves a macro is an estimate.

## What is closed and what is open

Closed: the specification (doc/), the reference model and its cases, the RTL of every level, the
testbench (12 runs in Verilator and in the four-state simulator, with a checker of the record
merge's stages bound in), mutants on every level (binner 29 of 30 and 20 of 20 in control logic on
the mended RTL, against bars of 26 and 14, with the survivors argued in doc/verification.rst),
constraints of both modes, synthesis, floorplan, power grid, scan, and every level of both
revisions to GDS. The record merge selects its word a register stage after its compare, and the
header reads both next windows side by side (design review M1). Each top unit takes its own copy
of the core reset beside its logic, and the header's bank read has no reset term (design review
M2). The tree stage pads hold by 10 ps and leaves the rest to the routed repair of the ECO stage,
which keeps 15 ps of hold and, since release 1.4, 20 ps of setup on exact extraction. Since
release 1.5 a hold patch stage follows it, which changes the threshold flavor of clock cells on the
endpoints that the repair leaves under 10 ps, where the rows have no room for a hold cell.
Own checks: utilization at placement, SLVT share, channel widths and clock-path slew
(`make DESIGN-targets`), a four-state run of the top after reset, a scan flush of every chain on
every level and of all 23 pin pairs through the hierarchy, flat timing of both tops over every
level's netlist and SPEF, the pin comparison of the revisions, both tops' pins against release
1.2's pin orders, the spare cells' listing, the hand-off's completeness and the clock arrival at
the port registers; each is seen to fail on a bad input. Reports: the census of the cells that the
flow added to a top, by net class and channel (`make repair-census`). Hand-off views of both
revisions (`make handoff`), pin orders (doc/pins-base.rst, doc/pins-strip.rst), floorplan notes of
one page each (doc/floorplan-base.rst, doc/floorplan-strip.rst) and integration notes
(doc/integration.rst).

Release 1.5 is closed but for the throughput of one-row boxes (below): the mend of the run register
in the patch of the top's RTL, the forced power-up test in the testbench's patch that fails on
release 1.4's RTL and passes on the mended one, the listed throughput miss measured at its floor, the
interface's Resets and Throughput sections, the integration notes' Resets, the specification and the
microarchitecture, both tops laid out from the mended RTL, the whole sign-off of every configuration
that the release ships, every own check and the release bars (runs/release-1.5.rst). `rtl/`,
`constraints/` and `tb/` stay as in commit `2058c21`, held by the lock, and every change since is a
patch in eco/.

Earlier releases: release 1.2 added `CONTROL.cull_front` as an ECO on the routed tops of release
1.1 (runs/release-1.2-eco.rst, design review M3), release 1.3 laid the strip out again with
its packet buffered by plan, feeds of its own for the broadcast register and record queues, and
spare cells (runs/release-1.3-strip.rst, design review M4), and release 1.4 mended the AXI master's
drain, its ring change and its power-up (runs/release-1.4.rst). The RTL was frozen at commit
`7b19970`; the changes to the merge and the header (commit `74327ff`, design review M1) and to the
top's reset (commit `74068af`, design review M2) were called for by the routed timing reports. The
outlines are fixed: bin partition 141.966 x 77.22 um, setup partition 33.642 x 162.54 um (strip
30.618 x 162.54 um), top 338.634 x 172.53 um (strip 331.83 x 172.53 um).

Release 1.2's ECO stage (`flow/functional_eco.tcl`, `eco/stage.mk`, `eco/checks.mk`,
`scripts/eco_difference.py`, `scripts/scan_chains.py` and `signoff/binner_eco.toml`) is no longer
part of the build or CI, since both tops are laid out from the patched RTL. It runs at commit
`1d50cc8`, where `make eco-binner-base eco-checks` rebuilds and checks release 1.2's base top.

Open, none of them a failed check of the released layouts:

- **Missed requirement**: one triangle a cycle for one-row boxes of up to four bins a share holds
  only up to 57 record words in a batch of 64, because the packer takes one record word a cycle.
  One-row boxes with 64 record words in every batch of 64 (16 columns at columns 0 and 16 in turn)
  give the floor, 899.0 triangles per 1,000 cycles (`make throughput-rows`, a listed miss;
  signoff/pending `requirement.binner.throughput`). The sustained workload, whose boxes stay within
  eight columns, gives 1,000, and the interface's Throughput section states the condition, which
  includes batches of 64 triangles: a batch that ends early takes about 7 cycles besides its record
  words, so short batches fall below the floor (16 triangles with 64 record words gave 233.5 in a
  case made for this and not kept).
- Design review R11 is not closed: the base's run 48 holds 39 gcells over the global route's
  adjusted capacity in C1 and 1 in C2, and the strip's run 49 holds 57 in C1 and none in C2, where
  release 1.4's run 47 held none (signoff/pending `review.binner.channels`). Every layout routes
  with no violation. Neither top of release 1.5 has a stability run.
- The steppings' mean `clk` arrivals at SS differ by 22.8 ps (420.7 ps in the base, 443.5 ps in
  the strip, `make port-clocks-*`), where release 1.3 held them within 12 ps: the strip's root delay
  buffers still aim at release 1.2's base mean. The chip's tree must take each stepping's own
  insertion delay (integration notes, section Release 1.5).
- The tops' sign-off hold is +6.9 ps (base) and +8.4 ps (strip), where the layout stages aim at
  10 to 15 ps. In the base the routed repair stopped at -6.5 ps in the record queues' full rows,
  and the hold patch stage reached +9.9 ps on its own extraction by flavor changes of 49 clock
  cells; its acceptance rule (shortfall under 10 ps falls, worst hold does not, setup keeps 20 ps)
  is a heuristic, and a layout with no room and no clock cell to change would stay short.
- From power-up, the master's 64-flop run pattern is reached by chance before the reset with a
  chance of about 2^-57, and the master then drains on its random state (binner interface, section
  Resets). No run starts from a state a few shifts short of the pattern. `make power-up-forced`
  writes the run register and the reset stages by their RTL names, so a rename stops its build.
  A hand-made mutant that lets a master that is not live drain like a live one survives the tests,
  since its only effect is `axi_bready` high during a power-up reset, which no rule covers.
- A reset finds up to 33 beats owed, not 32, because the master counts a beat as sent once it is
  on the channel; the drain still ends by the 239th edge in the testbench's worst case.
- The ring controller of the testbench of release 1.1 (`tb/`, locked) looks for answers 1 ps after
  a ring edge, which can fall on a `clk` edge and let the simulator show one gated flop another's
  new value; the patched testbench looks after the edge instead.
- `make axi-restart` still checks release 1.1's master (a burst address presented before a ring
  write keeps its old line), which the mended master no longer needs, and it is not run on the
  mended master.
- `make eco-bench-frozen`, release 1.1's testbench on the patched RTL, passes 10 runs and misses
  exactly its two listed runs: `ring` reads CONTROL bit 3 (`cull_front`), and `short_batches` moves
  the ring with lines out and gets VALUE. It runs outside CI.
- The strip's middle channel and record queue feeds, judged on release 1.3's layout (84.5% full
  after repair, one queue 64 ps after the register mean), are not judged again on runs 47 or 49.
- The header's bank read grew by about a fifth in cells (design review M1, T2), and its held or
  stepped read still takes the packer's take in its row sum (T1); neither limits the routed tops.
- `report_enable` into the AXI master and `cp_ready` into the credit return still cross the top
  within a cycle through one gate each (design review M2, T7).
- Release 1.2: no mutant draw so far fell on the refusal of bits 1 and 3 or on
  `front_cw ^ cull_front`, whose catching tests are argued in the verification document. The reset
  of `u_bin1`'s packet register, a survivor of the second and third draws, is not answered yet. The
  value that a triangle offered while a write is in flight takes is left open by the interface and
  not checked, and no write is tested while packets wait for credits.
- Two pairs of six to twelve similar lines remain (a script's closing lines, and the library reads of
  the hand-off and timing scripts), below what a shared file would save. The spare listing and the
  census share their command-line closing lines.

## Release

Release 1.5 is commit `62ed889` and supersedes release 1.4 in both steppings: the AXI master's
run register, mended in the top's RTL, and both tops laid out again from it. On one clean checkout
of it, `make signoff SIGNOFF_RECORD=1` rebuilt every level of both revisions, gave `SIGNOFF PASS`
for all five configurations and passed all 15 own checks in 2 h 8 min, and `signoff run
--release` then passed on each of the five, one at a time on 15 cores, in 1 h 43 min
(runs/release-1.5.rst, runs/make-signoff.txt). The commits after it change only records,
documents, comments and the run names that the notes' generator prints. The integrator takes `binner-base` (run 48) for the first stepping and `binner-strip`
(run 49) for the next one; `make handoff` builds their views into `build/handoff/`. Changed since
release 1.4, in both steppings: the AXI master's run register (binner interface, section Resets),
the first address no earlier than 64 cycles after a reset, the layout of each top, its scan chains
and its clock arrivals (integration notes, section Release 1.5). The outlines, every signal pin, the
M9 supply straps, the partitions and the port budgets are those of release 1.4. Release 1.4's tops
(runs 46 and 47) are rebuilt from a checkout of commit `024b024`. Open at the release: the items
above.

Release 1.4 is commit `024b024` and superseded release 1.3 in both steppings with the AXI master's
drain, its outputs from power-up and the refusal of a ring write with lines out, mended in the
top's RTL (runs 46 and 47). Its `make signoff` gave `SIGNOFF PASS` for all five configurations and
passed 15 own checks in 1 h 53 min; its release bars were not run (runs/release-1.4.rst).

Release 1.3 is commit `1d50cc8` and superseded release 1.2's strip with a second layout of it from
release 1.2's RTL (run 45); the base stayed release 1.2's `binner-base-eco` (run 43). Its `make
signoff` gave `SIGNOFF PASS` for six configurations and passed 22 own checks in 1 h 18 min, and
`signoff run --release` then passed on the five that it shipped in 48 min (runs/release-1.3.rst).

Release 1.2 is commit `dcec294` and superseded release 1.1: front-face culling
(`CONTROL.cull_front`) in both revisions, as an ECO on the routed tops of release 1.1 (runs 43 and
44). Its `make signoff` gave `SIGNOFF PASS` for seven configurations and passed 22 own checks in
1 h 39 min, and `signoff run --release` then passed on the five that it shipped in 51 min
(runs/release-1.2.rst).

Release 1.1 is commit `2058c21`, both revisions (runs 41 and 42), and superseded release 1.0
(commit `5520b5f`, runs 37 and 38). Its `make signoff` gave `SIGNOFF PASS` for all five
configurations and passed every own check in 1 h 4 min, and `signoff run --release` then passed on
each of the five in 49 min (runs/release-1.1.rst). Timing and power that involve the SRAM macros
are estimates.

## Using the repository

The test command is `make ci` (what `.ci/run` calls). It needs the installed `signoff` command,
which is the project's sign-off, the team's synthesis, layout, simulation and equivalence tools
(see tools/README.rst), OpenROAD and OpenSTA, Verilator, KLayout (the `klayout` program and its
Python module) and Python 3.

| Command | Does |
|---|---|
| `make ci` | lock, model tests, SRAM view check, testbench, coverage and mutants on every level (the top on its patched RTL), four-state run, forced power-up run, bin partition flow, equivalence and scan flush, early sign-off of every level, and every own check against a bad input |
| `make bench`, `make bench-four-state`, `make four-state`, `make axi-restart` | release 1.1's testbench runs in Verilator and in the four-state simulator, the four-state run of its top, and its AXI master's restart test |
| `make eco-sources`, `make eco-synth` | the patches of eco/ applied to copies of the RTL, testbench, model and cases under `build/eco/`, and the patched RTL synthesized by the same script; both tops are laid out from this netlist |
| `make eco-bench`, `make eco-four-state`, `make throughput-rows`, `make eco-bench-frozen`, `make power-up-forced` | the patched testbench, the four-state run of the patched top, the one-row throughput run with its listed miss, release 1.1's testbench on the patched RTL with its listed misses, and power-up with the AXI master's run register forced full or nearly full |
| `make DESIGN`, `make DESIGN-final` | synthesis through placement, picture and floorplan check, or through routing to GDS, of `bin_partition`, `setup_partition-base`, `setup_partition-strip`, `binner-base` or `binner-strip` |
| `make DESIGN-targets`, `make scan-flush`, `make flat-timing-binner-base`, `make port-clocks-binner-base` | the own checks of a final layout, every scan flush, flat timing of a top, and the clock arrival at a top's port registers (integration notes) |
| `make signoff` | every level of both revisions to GDS, the whole sign-off of the five configurations (each top with `-D rtl=binner_eco`), and every own check, with a summary in `build/signoff/summary.txt` |
| `make pin-record-base`, `make pin-record-strip`, `make spare-cells-strip` | each top's pins against release 1.2's pin order, and the list of the strip's spare cells by query |
| `M7_STRAP_SHIFT=0.128 make binner-strip-final` | a stability run, in a checkout of its own: the top's M7 straps two tracks east |
| `make handoff` | GDS, LEF, Liberty per corner and mode, netlist, SPEF and SDC of each revision of the top in `build/handoff/`, and their check (integration notes, Hand-off views) |
| `make repair-census`, `make pin-order`, `make floorplan-notes` | the census of each top's added cells by net class and channel (in `build/notes/`), and the pin orders, floorplan notes and routed pictures, from the final layouts |
| `DIRTY_ROUTE=1 make binner-base-final` | the top to GDS past router violations |

On commit `f6688d8`, `make ci` passed its 31 steps from a clean checkout with an empty environment in 64 minutes, on 15 cores at low priority beside a `make signoff` on the same cores.

`make signoff` first builds every level of both revisions to GDS on the cores in `CPUS`, both tops
from the patched RTL's netlist. It runs the whole sign-off in two waves. The three partitions run
side by side on four cores each, while the own checks (scan flush, the patched top's four-state
run, flat timing and port clocks of both tops, the targets of every level, the pin comparison, both
tops' pins against release 1.2 and the strip's spare cells) take the other three. The two tops
follow on seven cores each, because a top's sign-off reads its partitions' reports. Every part
runs even when another fails, and the target fails if any part does. `build/signoff/summary.txt`
gives the verdict line of each configuration, the result of each own check and the wall time of
every part and of the whole run. `SIGNOFF_REBUILD=0` leaves out the layout builds and judges the
layouts as they stand, and the `SIGNOFF_CPUS_` variables set the cores of each part.
`SIGNOFF_RECORD=1` writes each configuration's figures to runs/signoff.csv, and `SIGNOFF_RELEASE=1`
applies the release bars, which compare the figures with that record, so it runs after a recording
run and not with it.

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
| eco/ | the patches of releases 1.2, 1.4 and 1.5 to the locked RTL, testbench and model, from which both tops are built, their make rules, and release 1.2's ECO stage rules, which the build no longer includes |
| tools/ | everything that names the team's tools |
| runs/ | run table, run records, pictures, sign-off figures |
