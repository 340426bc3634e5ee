# Penwortham-BIN primitive binner

The binner takes triangles from one geometry front end of a tile GPU, tests each against the
64x64-pixel bins of a 2048x2048-pixel region, and writes one record per touched bin and batch to a
ring buffer in memory over AXI4. It is built in the ASAP7 PDK for 1.06 GHz at the slow corner as a
top level (`binner`) with one setup partition, four bin partitions and 20 SRAM macros, in a base
revision and a strip revision that cedes 6.804 um of its east edge.

![The base top after routing: the setup partition at the west edge, four bin partitions in two rows, the staging memories in the south strip](runs/binner-base-routed.png)

Both revisions pass the sign-off at every level, and release 1.2 is made of them. Release 1.2 adds
front-face culling (`CONTROL.cull_front`) to both as an ECO on the routed tops of release 1.1: 26
new cells in the south strip of each, with no start cell moved, resized or removed, and every pin as
before (runs 43 and 44, runs/release-1.2-eco.rst). One `make signoff` from a clean checkout of
commit `dcec294` gives `SIGNOFF PASS` for the bin partition, both revisions of the setup partition,
both revisions of the top and both ECO tops, and every own check passes, in 1 h 39 min of wall time
on 15 cores, and `signoff run --release` then passes on the five configurations that release 1.2
ships (runs/release-1.2.rst, runs/make-signoff.txt, runs/signoff-full.txt). Design review R11 is open
again: the strip top's channel C1 has 20 gcells over the global route's adjusted capacity, all with
free tracks, and the layout routes clean (below).

## Targets and results

Figures are from the `make signoff` of commit `dcec294`, which rebuilt the layouts of commit
`2058c21` byte for byte, on the runs named in the last column: run 41 is the base top and run 42 the
strip top, and the partitions are the layouts of runs 22f and 22g. runs/runs.rst holds the table of every run, runs/top-sixth-pass.rst the record of
runs 41 and 42, and runs/signoff-full.txt the check lines of the whole sign-off runs.

| Target | Specification | Base | Strip | Run |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps | 0.943 ns | sign-off: bin partition +11 ps, setup partition +5 ps, top +21.7 ps | setup partition +7 ps, top +25.2 ps | 22f, 22g, 41, 42 |
| Hold at FF | met | sign-off: bin partition +9 ps, setup partition +11 ps, top +11.8 ps | setup partition +9 ps, top +3.2 ps | 22f, 22g, 41, 42 |
| Flat timing across the levels' pins | met | setup +7.0 ps, hold +9.7 ps, both modes | setup +9.9 ps, hold +3.9 ps, both modes | flat timing of 41, 42 |
| Throughput | at least 1,000 triangles per 1,000 cycles | 1000 (batches of 64 and of 16) | same RTL | bench `workload` |
| Bin partition utilization at placement | 56% within 0.5 points | 56.2% (59.3% routed, not judged) | same partition | 22f |
| Setup partition utilization at placement | 51% base, 56% strip, within 0.5 points | 50.9% (55.5% routed) | 56.0% (61.3% routed) | 22g |
| Top channels | at most 10 um | C1 9.99, C2 9.666, middle 8.076, south strip 9.984 um | C1 8.262, C2 7.506 um | floorplan check |
| Strip channels | C1 and C2 free of global-route overflow (design review R11) | | not met: 20 gcells in C1, none in C2 (599 in the whole top, none short of free tracks) | 42 |
| Outline | about 2:1 | 338.634 x 172.53 um (1.96:1) | 331.83 x 172.53 um (1.92:1) | floorplan |
| Strip pins | west, south and north identical, east in order | | identical, east in order | pin comparison, 41 and 42 |
| SLVT share | at most 25% per level | bin 12.0%, setup 7.6%, top 7.5% | setup 9.1%, top 7.7% | `make DESIGN-targets` |
| Cells | bin 24,000 x 4, setup 20,000, top 10,000 (estimates; ceilings twice that) | 24,636 x 4, 13,138, top 17,226 (synthesis) | same netlists | synthesis |
| Scan | 23 chains, full scan | 4 + 4 + 3 chains per level; all 23 pin pairs flushed through the hierarchy | same | `make scan-flush` |
| Static IR | 2.5% per rail (1.0% partition, 1.5% top) | bin 0.30% / 0.23%, setup 0.35% / 0.41%, top 1.14% / 0.92% | setup 0.38% / 0.46%, top 0.99% / 1.05% | 22f, 22g, 41, 42 |
| Coverage | 90% of lines and branches | binner 99.5% / 99.6%, setup 100% / 100%, bin 98.5% / 98.5% | same RTL | sign-off |
| Layers | partitions M1-M6, top M1-M7, M8-M9 power | partitions route M6 only over their memories; held by the floorplan check | same | floorplan check |

The ECO tops of release 1.2 (runs 43 and 44, runs/release-1.2-eco.rst) are judged by
`signoff/binner_eco.toml` with the same locked limits, a `[frozen]` table whose start is the frozen
top's final layout, and the ECO's own targets. Every other figure of the table above stands for them
unchanged.

| Target | Specification | Base, run 43 | Strip, run 44 | Check |
|---|---|---|---|---|
| Core clock, setup at SS | 0.943 ns | sign-off +20.9 ps (run 41: +21.7) | +25.2 ps (run 42: +25.2) | sign-off |
| Hold at FF | met | sign-off +10.9 ps (run 41: +11.8) | +3.2 ps (run 42: +3.2) | sign-off |
| Flat timing | met | setup +7.0 ps, hold +9.7 ps | setup +9.9 ps, hold +3.9 ps | `make flat-timing-binner-base-eco` |
| Static IR, top | 1.5% | 1.14% / 0.92% | 0.99% / 1.05% | sign-off |
| Frozen: ports, pins, pin order, outline, placement | unchanged | 0 changes | 0 changes | sign-off `frozen` |
| Cells moved, removed | 0 (ECO target) | 0, 0 | 0, 0 | sign-off `frozen` |
| Cells added | at most 60 (ECO target, `make eco-difference`) | 26 | 26 | sign-off `frozen` |
| Nets routed again | at most 115 (ECO target) | 54 | 55 | sign-off `frozen` |
| Pins against the frozen top | every edge identical | 507 of 507 | 507 of 507 | `make pin-comparison-binner-base-eco` |
| Scan | one chain one register longer | chain 20, 3,411 flops; 23 pin pairs flushed | same | `make scan-flush-eco` |
| Function | testbench, 90% coverage, mutants | 12 runs (3 with a new test), 1,073 of 1,078 lines, mutants 29 of 30 and 20 of 20 | same RTL | sign-off |

SRAM figures rest on the project's own views, which are scaled from the PDK's typical-only
abstract, so every timing and power figure that involves a macro is an estimate.

## What is closed and what is open

Closed: the specification (doc/), the reference model and its cases, the RTL of every level, the
testbench (12 runs in Verilator and in the four-state simulator, with a checker of the record
merge's stages bound in), mutants on every level (binner 29 of 30 and 20 of 20 in control logic,
against bars of 26 and 14, with the survivors argued in
doc/verification.rst), constraints of both modes, synthesis, floorplan, power grid, scan, and every
level of both revisions to GDS. The record merge selects its word a register stage after its
compare, and the header reads both next windows side by side (design review M1). Each top unit now
takes its own copy of the core reset beside its logic, and the header's bank read has no reset term
(design review M2), so no reset path is among the tops' worst. The top's hold cells fell from about
7,000 to 2,400 a revision, because the tree stage now pads hold by 10 ps and leaves the rest to the
routed repair of the ECO stage, which keeps 15 ps. The strip's tree has a BUFx12 trunk with its root
at the pin, and its C1 and C2 VDD columns are placed after the tree, which took its drop from 1.49%
to 0.99% (runs/top-sixth-pass.rst). The ECO stage stops with an error that names a missing layout
tool hook, instead of a repair that did not see the extracted wires.
Own checks: utilization at placement, SLVT share, channel widths and clock-path slew
(`make DESIGN-targets`), a four-state run of the top after reset, a scan flush of every chain on
every level and of all 23 pin pairs through the hierarchy, flat timing of both tops over every
level's netlist and SPEF, the pin comparison of the revisions, the hand-off's completeness and the
clock arrival at the port registers; each is seen to fail on a bad input. Reports: the census of
the cells that the flow added to a top, by net class and channel (`make repair-census`). Hand-off
views of both revisions (`make handoff`), pin orders (doc/pins-base.rst, doc/pins-strip.rst),
floorplan notes of one page each (doc/floorplan-base.rst, doc/floorplan-strip.rst) and integration
notes (doc/integration.rst).

Release 1.2 is closed as an ECO (runs/release-1.2-eco.rst): the RTL patch and the interface's new
text on `cull_front`, the refused write and when cull bits take effect (measured on the RTL of
release 1.1), the design review of the patch (M3, whose findings T10 and T11 changed the interface's
Resets text and the integration notes), new tests from that text in three of the twelve runs, the
ECO stage with its own targets, both ECO tops through the whole sign-off, and every own check on
them. `rtl/`, `constraints/` and `tb/` stay as in commit `2058c21`, held by the lock.

The RTL was frozen at commit `7b19970`; the changes to the merge and the header (commit `74327ff`,
design review M1) and to the top's reset (commit `74068af`, design review M2) were called for by the
routed timing reports. The outlines are fixed: bin partition 141.966 x 77.22 um, setup partition
33.642 x 162.54 um (strip 30.618 x 162.54 um), top 338.634 x 172.53 um (strip 331.83 x 172.53 um).

Open, none of them a failed check of runs 41 to 44:

- The top's global route stops once no gcell edge is short of real tracks, so its overflow against
  the adjusted capacity swings between layouts that differ in no timing: run 41 leaves 148 gcells
  in C1 and 119 in C2, run 42 20 and none, and their stability runs 83 and 72, and 56 and 55. Every
  one routes with no violation. Design review R11 is open again.
- The strip's hold is thin: +3.2 ps at sign-off in run 42, and its stability run (M7 straps two
  tracks east) misses by 3.6 ps on the setup partition's packet into `u_broadcast`, because C1's
  rows (96.7% full) leave the ECO stage no room for hold cells there. The base's worst paths moved by
  9 ps and 0.4 ps between its pair. The strip's worst data slew is 0.310 ns against the limit of
  0.32 ns, in the header.
- The strip's mean clock arrival at SS is 476 ps against 448 ps for the base, 28 ps apart (95 ps in
  runs 39 and 40), against an aim of 20 ps: the chip's tree must be balanced to the revision that it
  takes (integration notes, section Differences between the revisions).
- The setup packet's repair buffers (about 2,200 a top, half of the added area in C1) were counted
  but not cut.
- The header's bank read grew by about a fifth in cells (design review M1, T2), and its held or
  stepped read still takes the packer's take in its row sum (T1); neither limits the routed tops.
- `report_enable` into the AXI master and `cp_ready` into the credit return still cross the top
  within a cycle through one gate each (design review M2, T7), with 154 ps and 444 ps of slack.
- Release 1.2: the release 1.1 testbench, unchanged, misses on the patched RTL at one expectation
  of the ring run (CONTROL read as 0 after a write of 0xFFFF_FFF8), because bit 3 is now
  `cull_front`; it stays a listed miss of `make eco-bench-frozen`, and the ECO's testbench expects
  0x8 there. No mutant draw so far fell on the refusal of bits 1 and 3 or on `front_cw ^ cull_front`,
  whose catching tests are argued in the verification document, and a draw with `--seed 3` leaves
  a survivor outside the change (a case item of `bin_record_coder` stuck at 1) with no test yet.
  The value that a triangle offered while a write is in flight takes is left open by the interface
  and not checked, and no write is tested while packets wait for credits.
- The ECO stage holds other nets near the touched ones while it routes, by a 5 um margin around
  the touched nets' pins; a net farther out could still be moved. Run 43's `clk` arrivals stand
  1.6 ps later than run 41's, from the new wires' coupling to a trunk net.
- Two pairs of six to twelve similar lines remain (a script's closing lines, and the library reads of
  the hand-off and timing scripts), below what a shared file would save. A third pair, the final
  timing reports of the ECO stage and of the frozen final stage, stays because the frozen stage's
  script may not change.

## Release

Release 1.2 is commit `dcec294` and supersedes release 1.1: front-face culling (`CONTROL.cull_front`, binner interface,
sections Culling and Registers) in both revisions, as an ECO on the routed tops of release 1.1. On one
clean checkout of it, `make signoff` rebuilt release 1.1's five layouts byte for byte and both ECO
tops, gave `SIGNOFF PASS` for all seven configurations and passed all 22 own checks in 1 h 39 min,
and `signoff run --release` then passed on the five configurations that the release ships (the
three partitions and both ECO tops) in 51 min, one at a time (runs/release-1.2.rst, runs/make-signoff.txt). The
integrator takes `binner-base-eco` (run 43) for the first stepping and `binner-strip-eco` (run 44)
for the next one; `make handoff-eco` builds their views into `build/handoff/binner-REV-eco/`.
Changed since release 1.1, in both revisions: CONTROL bit 3 and the refused write of bits 1 and 3,
26 cells in the south strip, and chain 20 one flop longer (3,411, so it inverts). Pins, outline,
partitions, supply straps and port budgets are unchanged (integration notes, section Release 1.2).
The commits after it change only records and documents, and one make recipe of tools/ that serves
both four-state runs. Open at the release: the items above.

Release 1.1 is commit `2058c21`, both revisions, and supersedes release 1.0 (commit `5520b5f`,
runs 37 and 38). On one clean checkout of it, `make signoff` gave `SIGNOFF PASS` for all five
configurations and passed every own check in 1 h 4 min, and `signoff run --release` then passed on
each of the five in 49 min, one at a time (runs/release-1.1.rst, runs/make-signoff.txt). The commits after it
change only records and documents. The integrator takes `binner-base` of release 1.1 for the first
stepping and `binner-strip` of release 1.1 for the next one; `make handoff` builds their views into
`build/handoff/REVISION/`, and pin orders, floorplan notes and integration notes are in doc/.

Changed since release 1.0, in both revisions: the top's reset copies and the header's bank read
without reset terms (design review M2); the tree stage's setup repair priced for speed, with
scan_en's setup left out of its hold pass with the case lifted, and its hold padding at 10 ps; and
the `9_eco` stage, which hands far clock pins to a nearer leaf and repairs setup, hold and slew on
the routed, extracted layout. So the base's layout changed too (run 41 against run 37). In the strip
(run 42 against run 38) also: C1 one 432 nm step wider than C2 (8.262 and 7.506 um), the BUFx12
trunk with its root at the pin, and the C1 and C2 VDD columns placed after the tree. Pins, outline,
partitions and the M9 supply straps are unchanged. Open at the release: the items above. Timing and
power that involve the SRAM macros are estimates.

## Using the repository

The test command is `make ci` (what `.ci/run` calls). It needs the installed `signoff` command,
which is the project's sign-off, the team's synthesis, layout, simulation and equivalence tools
(see tools/README.rst), OpenROAD and OpenSTA, Verilator, KLayout (the `klayout` program and its
Python module) and Python 3.

| Command | Does |
|---|---|
| `make ci` | lock, model tests, SRAM view check, testbench, coverage and mutants on every level, the ECO configuration's function on the patched copies, four-state run, bin partition flow, equivalence and scan flush, early sign-off of every level, and every own check against a bad input |
| `make bench`, `make bench-four-state`, `make four-state`, `make axi-restart` | the testbench runs in Verilator and in the four-state simulator, the four-state run of the top, and the AXI master's restart test |
| `make DESIGN`, `make DESIGN-final` | synthesis through placement, picture and floorplan check, or through routing to GDS, of `bin_partition`, `setup_partition-base`, `setup_partition-strip`, `binner-base` or `binner-strip` |
| `make DESIGN-targets`, `make scan-flush`, `make flat-timing-binner-base`, `make port-clocks-binner-base` | the own checks of a final layout, every scan flush, flat timing of a top, and the clock arrival at a top's port registers (integration notes) |
| `make eco-sources`, `make eco-synth`, `make eco-difference` | release 1.2: the patches of eco/ applied to copies of the RTL, testbench, model and cases under `build/eco/`, the patched RTL synthesized by the same script, and the ECO's bounds drawn from both netlists |
| `make eco-binner-base`, `make eco-binner-strip` | the ECO stage on a frozen routed top, into `build/binner-REV-eco/` |
| `make eco-bench`, `make eco-bench-frozen`, `make eco-four-state`, `make eco-checks` | the ECO's testbench, the release 1.1 testbench on the patched RTL with its listed miss, the four-state run of the patched top, and every own check of both ECO tops |
| `make signoff` | every level of both revisions and both ECO tops to GDS, the whole sign-off of the seven configurations, and every own check of release 1.1's layouts and of the ECO tops, with a summary in `build/signoff/summary.txt` |
| `make handoff`, `make handoff-eco` | GDS, LEF, Liberty per corner and mode, netlist, SPEF and SDC of each revision of the top, or of each ECO top, in `build/handoff/`, and their check (integration notes, Hand-off views) |
| `make repair-census`, `make pin-order`, `make floorplan-notes` | the census of each top's added cells by net class and channel (in `build/notes/`), and the pin orders, floorplan notes and routed pictures, from the final layouts |
| `DIRTY_ROUTE=1 make binner-base-final` | the top to GDS past router violations |

On commit `bd85e2f`, `make ci` passed its 34 steps in 16 minutes from a clean checkout with an
empty environment, on 8 cores.

`make signoff` first builds every level of both revisions to GDS on the cores in `CPUS`, and then
both ECO tops with the patched RTL's netlist. It runs the whole sign-off in three waves. The three
partitions run side by side on four cores each, while the own checks of release 1.1's layouts (scan
flush, four-state run, flat timing and port clocks of both tops, the targets of every level and the
pin comparison) take the other three. The two frozen tops follow on seven cores each, because a
top's sign-off reads its partitions' reports, and then the two ECO tops (`binner_eco-base`,
`binner_eco-strip`). The ECO tops' own checks take the fifteenth core from the end of the first
checks. Every part runs even when another fails, and the target fails if any part does.
`build/signoff/summary.txt` gives the verdict line of each configuration, the result of each own
check and the wall time of every part and of the whole run. `SIGNOFF_REBUILD=0` leaves out the
layout builds and judges the layouts as they stand, and the `SIGNOFF_CPUS_` variables set the cores
of each part.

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
| eco/ | release 1.2's patches to the RTL, testbench and model, and the ECO's make rules |
| tools/ | everything that names the team's tools |
| runs/ | run table, run records, pictures, sign-off figures |
