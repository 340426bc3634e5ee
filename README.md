# Penwortham-BIN primitive binner

The binner takes triangles from one geometry front end of a tile GPU, tests each against the
64x64-pixel bins of a 2048x2048-pixel region, and writes one record per touched bin and batch to a
ring buffer in memory over AXI4. It is built in the ASAP7 PDK for 1.06 GHz at the slow corner as a
top level (`binner`) with one setup partition, four bin partitions and 20 SRAM macros, in a base
revision and a strip revision that cedes 6.804 um of its east edge.

![The base top after routing: the setup partition at the west edge, four bin partitions in two rows, the staging memories in the south strip](runs/binner-base-routed.png)

Release 1.3 lays the strip's stepping out a second time from release 1.2's RTL, before it is taped
out: the setup packet is buffered by plan (612 buffers against 2,326), C1 is wider and 77.1% full
after repair against 96.7%, the broadcast register and the record queues have feeds of their own,
the clock's mean stands within 12 ps of the base's, and islands of spare cells stand beside the top's registers
(run 45, runs/release-1.3-strip.rst). The base stepping is release 1.2's `binner_eco-base` (run 43),
rebuilt byte for byte. One `make signoff` from a clean checkout of commit `1d50cc8` gives `SIGNOFF
PASS` for the bin partition, both revisions of the setup partition, both tops and the base's ECO
top, and every own check passes, in 1 h 18 min of wall time on 15 cores, and `signoff run
--release` then passes on the five configurations that release 1.3 ships (runs/release-1.3.rst,
runs/make-signoff.txt, runs/signoff-full.txt). Design review R11 stays open for the strip: C1 has 2
gcells over the global route's adjusted capacity, all with free tracks, and the layout routes clean
(below).

## Targets and results

Figures are from the `make signoff` of commit `1d50cc8` (release 1.3), which rebuilt the base's
layouts of commit `2058c21` byte for byte, on the runs named in the last column: run 41 is the base
top, run 45 the strip top of release 1.3, and the partitions are the layouts of runs 22f and 22g.
runs/runs.rst holds the table of every run, runs/top-sixth-pass.rst the record of run 41,
runs/release-1.3-strip.rst that of run 45, and runs/signoff-full.txt the check lines of the whole
sign-off runs.

| Target | Specification | Base | Strip | Run |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps | 0.943 ns | sign-off: bin partition +11 ps, setup partition +5 ps, top +21.7 ps | setup partition +7 ps, top +45.7 ps | 22f, 22g, 41, 45 |
| Hold at FF | met | sign-off: bin partition +9 ps, setup partition +11 ps, top +11.8 ps | setup partition +9 ps, top +12.8 ps | 22f, 22g, 41, 45 |
| Flat timing across the levels' pins | met | setup +7.0 ps, hold +9.7 ps, both modes | setup +16.4 ps, hold +8.9 ps, both modes | flat timing of 41, 45 |
| Throughput | at least 1,000 triangles per 1,000 cycles | 1000 (batches of 64 and of 16) | same RTL with `cull_front` | bench `workload` |
| Bin partition utilization at placement | 56% within 0.5 points | 56.2% (59.3% routed, not judged) | same partition | 22f |
| Setup partition utilization at placement | 51% base, 56% strip, within 0.5 points | 50.9% (55.5% routed) | 56.0% (61.3% routed) | 22g |
| Top channels | at most 10 um | C1 9.99, C2 9.666, middle 8.076, south strip 9.984 um | C1 9.126, C2 7.506 um | floorplan check |
| Outline | about 2:1 | 338.634 x 172.53 um (1.96:1) | 331.83 x 172.53 um (1.92:1) | floorplan |
| Strip pins | west, south and north identical, east in order | | identical, east in order, and every pin as in release 1.2 | pin comparison, `make pin-record-strip` |
| SLVT share | at most 25% per level | bin 12.0%, setup 7.6%, top 7.5% | setup 9.1%, top 6.2% | `make DESIGN-targets` |
| Cells | bin 24,000 x 4, setup 20,000, top 10,000 (estimates; ceilings twice that) | 24,636 x 4, 13,138, top 17,226 (synthesis) | top 17,126 (patched RTL) | synthesis |
| Scan | 23 chains, full scan | 4 + 4 + 3 chains per level; all 23 pin pairs flushed through the hierarchy | the same, with the 14 spare flops in the top's chains | `make scan-flush` |
| Static IR | 2.5% per rail (1.0% partition, 1.5% top) | bin 0.30% / 0.23%, setup 0.35% / 0.41%, top 1.14% / 0.92% | setup 0.38% / 0.46%, top 0.98% / 1.05% | 22f, 22g, 41, 45 |
| Coverage | 90% of lines and branches | binner 99.5% / 99.6%, setup 100% / 100%, bin 98.5% / 98.5% | patched binner 99.5% / 99.6% | sign-off |
| Layers | partitions M1-M6, top M1-M7, M8-M9 power | partitions route M6 only over their memories; held by the floorplan check | same | floorplan check |

The targets of the strip's second layout (release 1.3), with the run that gives each:

| Target | Aim | Run 45 | Stability run 45s | Run 42 |
|---|---|---|---|---|
| 1. Top at sign-off | `SIGNOFF PASS`, setup at least +15 ps, hold at least +8 ps | `SIGNOFF PASS`, +45.7 ps, +12.8 ps | slack +33.7 ps, +12.1 ps | +25.2 ps, +3.2 ps |
| 2. Flat timing | +5 ps, both modes | setup +16.4 ps, hold +8.9 ps | not run | +9.9 ps, +3.9 ps |
| 3. Stability | both layouts pass slack, routed hold repair reaches 15 ps | +15.2 ps, no unable-to-repair line | +15.0 ps, no unable-to-repair line | run 42s missed hold by 3.6 ps |
| 4. Global route, C1 and C2 (design review R11) | free in both layouts | not met: C1 2 gcells, C2 none (679 in the top) | not met: C1 2, C2 none (606) | C1 20, C2 none (599) |
| 5. Rows after repair | no channel over 85%; packet buffers half of 2,326 | C1 77.1%, middle channel 84.5%; 612 packet buffers | middle channel 86.4%; 647 | C1 96.7%; 2,326 |
| 6. Clock mean at SS | within 20 ps of run 43's 482.0 ps | 470.0 ps, spread 170.2 ps (run 43: 51.1 ps) | 481.3 ps, spread 234.9 ps | 509.7 ps, spread 103.9 ps |
| 7. Static IR, top | 1.5% each rail | 0.98% / 1.05% | not run | 0.99% / 1.05% |
| 8. Spare cells | islands within reach of every unit, about 1% of the cells | 14 islands, 210 cells, 0.87% of the top's cells | 14 islands | none |

The base's ECO top of release 1.2 (run 43, runs/release-1.2-eco.rst) is judged by
`signoff/binner_eco.toml` with the same locked limits, a `[frozen]` table whose start is the frozen
top's final layout, and the ECO's own targets:

| Target | Specification | Base, run 43 | Check |
|---|---|---|---|
| Core clock, setup at SS | 0.943 ns | sign-off +20.9 ps (run 41: +21.7) | sign-off |
| Hold at FF | met | sign-off +10.9 ps (run 41: +11.8) | sign-off |
| Flat timing | met | setup +7.0 ps, hold +9.7 ps | `make flat-timing-binner-base-eco` |
| Static IR, top | 1.5% | 1.14% / 0.92% | sign-off |
| Frozen: ports, pins, pin order, outline, placement | unchanged | 0 changes | sign-off `frozen` |
| Cells moved, removed | 0 (ECO target) | 0, 0 | sign-off `frozen` |
| Cells added | at most 60 (ECO target, `make eco-difference`) | 26 | sign-off `frozen` |
| Nets routed again | at most 115 (ECO target) | 54 | sign-off `frozen` |
| Pins against the frozen top | every edge identical | 507 of 507 | `make pin-comparison-binner-base-eco` |
| Scan | one chain one register longer | chain 20, 3,411 flops; 23 pin pairs flushed | `make scan-flush-eco` |
| Function | testbench, 90% coverage, mutants | 12 runs (3 with a new test), 1,073 of 1,078 lines, mutants 29 of 30 and 20 of 20 | sign-off |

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
level's netlist and SPEF, the pin comparison of the revisions, the strip's pins against release 1.2's
pin order, the spare cells' listing, the hand-off's completeness and the clock arrival at the port
registers; each is seen to fail on a bad input. Reports: the census of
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

Release 1.3 is closed for the strip's stepping but for target 4, design review R11 in C1
(runs/release-1.3-strip.rst):
the cause of run 42's packet buffers and C1's fill from its census (the strip's floorplan note,
section Plan), the plan's review (design review M4, findings T13 to T18, each answered), the second
layout from the patched RTL with its own checks, its stability run, spare cells listed by query
(`make spare-cells-strip`), and the strip's pins held to release 1.2's pin order (`make
pin-record-strip`). The survivor of the `--seed 3` mutant draw changes no output, which a proof of
the record coder against the mutated copy shows (verification document, Survivor of the third draw).

Open, none of them a failed check of the released layouts:

- Design review R11 is not closed for the strip: C1 holds 2 gcells over the global route's adjusted
  capacity in run 45 and in its stability run 45s, each by one track with free tracks, on header
  nets 72 um up C1. Three attempts (runs 45k, 45l and 45) left none, 18 and 2 in one layout of the
  pair and none, none and 2 in the other, so the count follows changes that touch no channel. Every
  layout routes with no violation. In the base, run 41 leaves 148 gcells in C1 and 119 in C2.
- The strip's middle channel is 84.5% full after repair in run 45 and 86.4% in run 45s, against the
  aim of 85%.
- The strip's record queue feeds are judged on placement estimates: in run 45 one queue's
  registers came 64 ps after the register mean, and the spread is 170 ps against the base's 51 ps.
  The mean matches the base's within 12 ps.
- The base's setup packet keeps its repair buffers (about 2,200), since the base is not laid out
  again.
- The header's bank read grew by about a fifth in cells (design review M1, T2), and its held or
  stepped read still takes the packer's take in its row sum (T1); neither limits the routed tops.
- `report_enable` into the AXI master and `cp_ready` into the credit return still cross the top
  within a cycle through one gate each (design review M2, T7), with 154 ps and 444 ps of slack in
  the base.
- Release 1.2: the release 1.1 testbench, unchanged, misses on the patched RTL at one expectation
  of the ring run (CONTROL read as 0 after a write of 0xFFFF_FFF8), because bit 3 is now
  `cull_front`; it stays a listed miss of `make eco-bench-frozen`, and the ECO's testbench expects
  0x8 there. No mutant draw so far fell on the refusal of bits 1 and 3 or on `front_cw ^ cull_front`,
  whose catching tests are argued in the verification document. The reset of `u_bin1`'s packet
  register, a survivor of the second and third draws, is not answered yet. The value that a
  triangle offered while a write is in flight takes is left open by the interface and not checked,
  and no write is tested while packets wait for credits.
- The ECO stage holds other nets near the touched ones while it routes, by a 5 um margin around
  the touched nets' pins; a net farther out could still be moved. Run 43's `clk` arrivals stand
  1.6 ps later than run 41's, from the new wires' coupling to a trunk net.
- Two pairs of six to twelve similar lines remain (a script's closing lines, and the library reads of
  the hand-off and timing scripts), below what a shared file would save. A third pair, the final
  timing reports of the ECO stage and of the frozen final stage, stays because the frozen stage's
  script may not change, and so does a fourth, the free-site search of the spare cells, which
  repeats that of release 1.2's ECO stage (17 lines). The spare listing and the census share their
  command-line closing lines.

## Release

Release 1.3 is commit `1d50cc8` and supersedes release 1.2's strip. On one clean checkout of it,
`make signoff` rebuilt the base's layouts and its ECO top byte for byte those of release 1.2, built
the strip's new top, gave `SIGNOFF PASS` for all six configurations and passed all 22 own checks in
1 h 18 min, and `signoff run --release` then passed on the five configurations that the release
ships (the three partitions, `binner_eco-base` and `binner-strip`) in 48 min, one at a time
(runs/release-1.3.rst, runs/make-signoff.txt). The commits after it change only records and
documents, and the spare listing's status of a flop whose chain passes a buffer. The integrator
takes `binner-base-eco` (run 43, release 1.2's base, rebuilt byte for byte) for the first stepping
and `binner-strip` (run 45) for the next one; `make handoff-eco handoff-binner-strip` builds their
views into `build/handoff/`. Changed since release 1.2, in the strip alone: the layout of its top
(the setup partition 0.432 um off the west edge, C1 9.126 um, the packet buffered by plan, the
broadcast register and record queues on feeds of their own, delay buffers at the clock root, 14
islands of spare cells), the patched RTL in its netlist from synthesis instead of an ECO, and its
scan chains (20 and 21 of 3,418 and 3,417 flops, with the spare flops). Its outline, every signal
pin, its M9 supply straps, the partitions and the port budgets are those of release 1.2 (integration
notes, section Release 1.3). Release 1.2's strip top (`binner_eco-strip`, run 44) leaves `make
signoff`; it is rebuilt from a checkout of commit `dcec294` by `make eco-binner-strip` and judged
by `signoff run signoff/binner_eco.toml -D variant=strip`. Open at the release: the items above.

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
| `make eco-binner-base` | the ECO stage on the frozen routed base top, into `build/binner-base-eco/` |
| `make eco-bench`, `make eco-bench-frozen`, `make eco-four-state`, `make eco-checks` | the ECO's testbench, the release 1.1 testbench on the patched RTL with its listed miss, the four-state run of the patched top, and every own check of the base's ECO top |
| `make signoff` | every level of both revisions and the base's ECO top to GDS, the whole sign-off of the six configurations (`binner-strip` with `-D rtl=binner_eco`), and every own check, with a summary in `build/signoff/summary.txt` |
| `make pin-record-strip`, `make spare-cells-strip` | the strip's pins against release 1.2's pin order, and the list of its spare cells by query |
| `M7_STRAP_SHIFT=0.128 make binner-strip-final` | a stability run, in a checkout of its own: the top's M7 straps two tracks east |
| `make handoff`, `make handoff-eco` | GDS, LEF, Liberty per corner and mode, netlist, SPEF and SDC of each revision of the top, or of the base's ECO top, in `build/handoff/`, and their check (integration notes, Hand-off views) |
| `make repair-census`, `make pin-order`, `make floorplan-notes` | the census of each top's added cells by net class and channel (in `build/notes/`), and the pin orders, floorplan notes and routed pictures, from the final layouts |
| `DIRTY_ROUTE=1 make binner-base-final` | the top to GDS past router violations |

On commit `2410222`, `make ci` passed its 34 steps in 18 minutes from a clean checkout with an
empty environment, on 8 cores.

`make signoff` first builds every level of both revisions to GDS on the cores in `CPUS`, the strip's
top from the patched RTL's netlist, and then the base's ECO top. It runs the whole sign-off in three
waves. The three partitions run side by side on four cores each, while the own checks (scan flush,
four-state run, flat timing and port clocks of both tops, the targets of every level, the pin
comparison, the strip's pins against release 1.2 and its spare cells) take the other three. The two
tops follow on seven cores each, because a top's sign-off reads its partitions' reports, and then
the base's ECO top (`binner_eco-base`) on fourteen. The ECO top's own checks take the fifteenth core
from the end of the first checks. Every part runs even when another fails, and the target fails if
any part does. `build/signoff/summary.txt` gives the verdict line of each configuration, the result
of each own check and the wall time of every part and of the whole run. `SIGNOFF_REBUILD=0` leaves
out the layout builds and judges the layouts as they stand, and the `SIGNOFF_CPUS_` variables set
the cores of each part.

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
| eco/ | release 1.2's patches to the RTL, testbench and model, which the strip's top of release 1.3 is built from, and the ECO's make rules |
| tools/ | everything that names the team's tools |
| runs/ | run table, run records, pictures, sign-off figures |
