# Doha-VPE

Doha-VPE is a 16-lane, 16-bit SIMD vector processing element for the baseband
of a multi-standard handset modem. A small RV32I core issues vector
operations to 16 lanes, each with a 16x16 multiplier, a 40-bit accumulator
and a 16-bit ALU, which read four vector memory banks through a shuffle
crossbar. Samples and programs arrive on a 128-bit valid/ready port on the
west edge and results leave on the east edge. The block is built flat in
ASAP7 at 800 MHz around 15 SRAM macros. Release 3.1 hands over six
databases: the signed-off block, the same block with the late change
(write-back rounding, `WB_CTRL` bit 8) taken as an ECO, the 1 GHz grade,
which carries the late change in its RTL, fits the same slots and has spare
cells in its base layers, the grade's first change after masks, made on
those spares in metal only (`WB_STATUS`, a sticky flag of saturated
write-backs), the 8-lane derivative `doha_vpe_8lane`, a smaller PE of its
own with half the lanes and vector memory, 11 macros and spare cells, at
800 MHz (`doc/derivative.rst`), and from this release the compact PE
`doha_vpe_compact`, the 16-lane PE with the metal-only database's function
at 800 MHz in 79.9% of the block's die area (`doc/compact.rst`).

After release 3.1 a pattern-load packet taken at full rate while the core
was halted pulled `in_ready` low for a cycle. Every configuration now
requests the operand clock from the pattern-load header, and every database
was laid out again from that RTL and signed off (`runs/pattern_clock.rst`).

After release 3.1 the quad cluster `doha_vpe_quad` holds four copies of the
released compact PE as hardened partitions, `u_pe0` (west) to `u_pe3`
(east), each PE's outbound port feeding the next, with the cluster's own
registers, clock tree, scan, grid and pins (`doc/quad.rst`). It is meant for
release 4.0, which is not yet named: its sign-off is open (see Status).

![Routed layout: bank macros along the north edge, lanes and crossbar in the middle band, scalar core, instruction, data and pattern macros on the south edge](doc/images/layout.png)

![Routed layout of the 8-lane derivative: banks and stacked instruction macros in one north row, data macros south-west, pattern macro south-east](doc/images/layout_8lane.png)

![Routed layout of the compact PE: bank row flush west along the north edge, instruction macros south-west, pattern and data macros south-east, lanes between and in the bank channels, scalar core in the south middle](doc/images/layout_compact.png)

![Routed layout of the quad cluster: four compact PEs in one row, u_pe0 west to u_pe3 east, above the cluster's strip of cells along the south edge](doc/images/layout_quad.png)

## Targets and results

The figures of the table come from the sign-off runs with `--record` of the
databases laid out again with the operand-clock request
(`runs/pattern_clock.rst`, `runs/signoff.csv`): `make signoff
SIGNOFF_FLAGS=--record` at commit `6ec2ec3`, with the ECO database's run
repeated at `2a93dff`, and the own checks of those runs. Timing, power and
drop are at SS, 0.63 V and 100 C, and hold also at FF. Release 3.1's figures,
on its own layouts, are in `runs/release_3_1.rst`.

| Target (specification) | Limit | Signed-off block | ECO database | 1 GHz grade with spares | Metal-only database | 8-lane derivative | Compact PE |
|---|---|---|---|---|---|---|---|
| Setup with 5% OCV, both modes | slack >= 0 | +61.6 ps at 800 MHz | +62.5 ps at 800 MHz | +42.6 ps at 1 GHz | +38.4 ps at 1 GHz | +62.5 ps at 800 MHz | +71.9 ps at 800 MHz |
| Hold at SS, TT and FF, both modes | slack >= 0 | +11.9 ps (FF) | +15.8 ps (FF) | +13.8 ps (FF) | +13.8 ps (FF) | +13.8 ps (FF) | +13.7 ps (FF) |
| SLVT share of cells | at most 35% | 0% | 0% | 0% | 0% | 0% | 0% |
| Static IR drop per rail, package feed points | at most 3% | 2.60% (VSS), 2.13% (VDD) | 2.61% (VSS), 2.13% (VDD) | 2.59% (VSS), 2.31% (VDD) | 2.59% (VSS), 2.31% (VDD) | 2.86% (VSS), 2.50% (VDD) | 2.53% (VDD), 1.96% (VSS) |
| Idle standard-cell power against full load | at most 15% | 6.53% | 6.46% | 6.42% | 6.57% | 9.48% | 6.60% |
| Shuffle-and-add (`shuffle_add_cycles`) | 1 cycle | 1 | 1 | 1 | 1 | 1 | 1 |
| Vector load to accumulator (`load_acc_cycles`) | at most 7 cycles | 6 | 6 | 6 | 6 | 6 | 6 |
| 16 outputs of a 256-tap correlation (`corr_cycles`) | at most 270 cycles | 261 | 261, rounding on and off | 261, rounding on and off | 261, rounding on and off | 522 in two blocks of 8, limit 540 | 261, rounding on and off |
| Die area of the frozen outline | 45,581 um2 | 45,581 um2 | 45,581 um2 | 45,581 um2 | 45,581 um2 | 28,236 um2, its own outline | 36,428 um2, goal at most 36,465 um2 |
| Outline and pins against the start | unchanged | | unchanged, macros too (frozen check) | unchanged against release 1.1 (frozen check) | base layers, outline and pins unchanged against the grade (frozen check) | outline frozen from the first synthesis | outline fixed by the slot before the first layout |
| DRC (kit deck), LVS, routing | none | none | none | none | none | none | none |
| Global-route overflow before detailed routing | none | none | none (both incremental routes) | none | none (incremental route) | none | none |
| Cells added by the layout (plan, review finding R8) | 3,000 to 6,000 | 5,515 | | 6,947 (over the plan's range), and 1,220 spares | none added, removed, moved or resized; 98 spares used | 2,751 (the range is the 16-lane plan's), and 890 spares | 4,458, and 960 spares |
| Power at full load (of it, SRAM macros) | | 112.8 mW (96.3 mW) | 113.2 mW (96.3 mW) | 141.7 mW (120.0 mW) | 141.7 mW (120.0 mW) | 72.8 mW (63.2 mW) | 112.4 mW (96.3 mW) |

The ECO adds 4,094 cells on the block's layout, removes, moves and resizes
none of its cells, and reroutes 7,140 nets. Since the layout of the
operand-clock change, it spreads its new cells by an incremental global
placement around the locked block before legalizing them. The grade is laid
out afresh in the released outline, with its pins, pin order, M9 strap
centres and package feed points as released, and its M8 and M9 straps
widened from 1.6 to 2 um. Its bench, power workload and idle window run at
1 GHz, and its SRAM power estimates are scaled to 1 GHz. The metal-only
change reroutes 207 nets and changes the masks of V1 to M7 alone
(`make meco-masks`; `runs/meco_1ghz_change.rst` has release 2.1's run).

Timing through the SRAMs, power and IR drop rest on the macros'
typical-only views and the specification's SRAM power estimates, so they are
estimates.

The TT figures (`make power-tt` and the others) were not run again on these
layouts. On release 3.1's layouts, at TT, 0.70 V and 25 C, the block drew
117.2 mW, dropped 2.13% on its worst rail and idled at 5.50% of full load,
and the other databases' figures are in `runs/release_1_1.rst`,
`runs/spares_1ghz.rst`, `runs/meco_1ghz.rst`, `runs/lane8.rst` and
`runs/compact.rst`.

The quad cluster's figures come from its sign-off run with `--record` at
commit `2a93dff` (`runs/pattern_clock.rst`), on its layout run again with the
compact PE's new views, and from its own checks on that layout. Each PE's
timing, power and drop inside it are those of the compact PE's own run.

| Target | Limit | Quad cluster |
|---|---|---|
| Setup with 5% OCV, both modes (sign-off, the PEs as timing views) | slack >= 0 | +94.7 ps at 800 MHz |
| Hold at SS, TT and FF (sign-off) | slack >= 0 | +17.1 ps (FF) |
| Flat timing, both levels linked (`make quad-flat-timing`) | slack >= 0 | setup +68.0 ps (SS), hold +10.5 ps (FF) |
| Crossings against the PE's own port budgets (flat) | within 560, 500, 440 and 2500 ps | missed: inbound port 563.1 ps, `out_ready` 501.2 ps late and 0.0 ps early, scan inputs up to 2536.2 ps; the rest within |
| PE clock pins' spread at SS (flat) | at most 10 ps | 6.8 ps |
| Combined drop per rail: the cluster's at each PE plus the PE's own (`make quad-combined-drop`) | at most 3% | 2.55% (VDD), 1.99% (VSS) |
| Sign-off power and drop checks | | not run at this level (`tool:` rows) |
| `corr_cycles`, from the cluster's `cp_event` ports | at most 270 cycles | 264 |
| Die area | at most 170,000 um2 | 167,091 um2 (943.38 x 177.12 um) |
| DRC (kit deck), LVS, routing, on the merged GDS | none | none |
| Cells of the cluster's own (locked at most 1,000) | | 785, of them 621 added by the layout; 170,364 at all levels |
| Power at SS | | about 449.9 mW: 4 x 112.4 mW (the PEs' own runs) and the strip's 0.23 mW of release 3.1's run, not run again |

## Status

Every configuration carries the operand-clock request for pattern loads, and
every database was laid out again from it (`runs/pattern_clock.rst`). The
six PE databases end SIGNOFF PASS (30 checks for the block, the ECO
database, the grade and the metal-only database, 29 for the derivative and
the compact PE), and their own checks pass. The bench's pattern test failed
on the RTL before the change and passes on every configuration. Two project
checks changed with the new layouts: the ECO spreads its new cells by an
incremental global placement, because its incremental route overflowed on
one gcell edge otherwise, and the compact PE's floorplan and scan check
allows chain ends 70 um from their scan pins, since seven chains end 60.2
to 64.9 um away. The grade's layout adds 6,947 cells, over the plan's 3,000
to 6,000. No release has been named from these layouts.

The quad cluster, meant for release 4.0, is laid out and run through
sign-off, and is not signed off: `make quad-signoff` ends SIGNOFF OPEN with
27 checks passed and three open on rows of `signoff/pending` whose reasons
start with `tool:`. The power and drop checks stop on the locked SRAM powers,
whose SRAMs lie inside the PEs and are no macros at this level; the port
buffer rule fails on the 262 streaming ports, which the plan keeps as bare
wires to the end PEs. The project's own stand-ins pass: `make quad-drop`
with `make quad-combined-drop`, and `make quad-stream-buffers`. Two rows of
the project's own stand open too: `quad_flat_budgets` (three crossing
classes past the PE's budgets by up to 36.2 ps, with every flat slack
positive) and `quad_straight_links` (18 of the 393 links between the PEs
jog through M5 and M6 in their gap, where the plan has them straight on M4;
the floorplan check fails on them, and the wires lie a few nanometres off
their pins' height). Release 4.0 is therefore not named.

`make signoff` ran on a clean clone of `d2a45ad` with an empty HOME and an
empty build folder, limited to 8 CPUs and 24 GiB of memory
(`runs/clean_checkout_signoff.txt`). It built all seven layouts, views and
sign-off runs from committed files in 148 minutes, with at most 17.7 GiB of
memory in use and no process killed. The six PE databases ended SIGNOFF
PASS and the quad cluster SIGNOFF OPEN, and the excerpt that
`scripts/signoff_excerpt.py` wrote from the seven reports is line for line
`runs/pattern_clock_signoff.txt`'s, but for a folder's path. The ECO's and
the metal-only change's scripts and patches (`eco/`, `meco/`,
`flow/eco.tcl`, `flow/meco.tcl`, `scripts/meco_plan.py`) ran unchanged at `d2a45ad` in that run.
The block chain ended with exit 0. The PE chain ended with exit 2, from the
quad cluster's floorplan check (18 jogged links) and flat timing (17
crossing misses, the figures above), so `make signoff` exits with 2 while
the cluster is open. `.ci/run` passed on a clean clone of `d2a45ad` in 14
minutes, beside that run. Each configuration's
floorplan check reads its own settings, the compact patches' proofs are
make targets (`make compact-proofs`), and the cut count runs on the block's
placement (`make block-cuts`: 7 of 24 cuts over 50%, worst 56.3%), so the
`cut_count` row says that the bound is not calibrated.

Release 3.1 is the commit that adds `runs/release_3_1.rst`. It adds the
compact PE to the five databases of release 3.0, which stay as released:
`make release` in a clean clone of `a895416` rebuilt them to GDS, gave
SIGNOFF PASS on their five configurations and ran every own check on each,
and their final DEFs were byte for byte those of release 3.0. The compact
PE's part of `make release` (its flow to GDS, views, the sign-off command
under the release bars and its own checks) ran in a clean clone of
`eb10e26` and gave SIGNOFF PASS with every own check passing. The commits
between `a895416` and `eb10e26` change only the compact PE's files, the
`Makefile`'s compact and CI targets, `signoff/pending`, documents and run
records, and no input of the five released databases.

The compact PE, `doha_vpe_compact`, has its own specification
(`doc/compact.rst`): the metal-only database's function at 16 lanes and
800 MHz in a core of 214.704 x 162.0 um and a die of 219.024 x 166.32 um
(36,428 um2, 79.9% of the block's), fixed by the slot before the first
layout and starting at 57.7% utilization. The bank row stands flush with
the west edge, the small macros in two south corner groups, and both port
spans below the bank row. Its RTL, bench and constraints are patches in
`compact/` on the metal-only database's sources, two of which take 4,172
cells (8.9%) out of the synthesized netlist, all in the lanes. Its layout, trials, feed points, spares and
sign-off are in `runs/compact.rst`.

One item stands in `signoff/pending`, a check of the project's own
(`cut_count`): the compact PE's track count at north-south cuts, which the
plan holds to 50% of the usable M4 and M6 tracks, is over that at 10 of 21
cuts (worst 69.1%) on the current layout, and no arrangement of three met it. The global route of
every trial had no overflow, and the die area goal is met.

Release 3.0 (the commit that added `runs/release_3_0.rst`, with the design
inputs of `654de60`) added the 8-lane derivative, `doha_vpe_8lane`, with
its own specification (`doc/derivative.rst`): the metal-only database's
function at 8 lanes in 11 macros, its RTL, bench and constraints as patches
in `lane8/`, its cases in `tests/cases/lane8`, and its outline (core
187.92 x 142.56 um) derived from its first synthesis at 46% and frozen before
closure (`runs/lane8.rst`).

Release 2.1 (the commit that added `runs/release_2_1.rst`, with the design
inputs of `e58a521`) added the grade with spare cells and the metal-only
database. From release 2.1 the grade carries 1,220 spare cells in 61
clusters on a staggered grid (`doc/design.rst`, section Spare cells), keeps
each lane's write-back saturate select as a net of its own, and was laid out
and signed off again (`runs/spares_1ghz.rst`). Its first change after masks,
`WB_STATUS` (`doc/interface.rst`, section Write-back status), was made on 94
of those spares in metal only and signed off as `doha_vpe_1ghz_meco`
(`runs/meco_1ghz.rst`). The change's RTL and bench are patches in `meco/`.

Release 2.0 (commit `7571b6c`) handed over the block, the ECO and the grade
without spares.

The 800 MHz block and its ECO are those of release 1.1 (commit `08980f3`),
which followed release 1.0 (commit `ca02f70`, `runs/release_1_0.rst`).
Release 1.1's placer keeps none of its own timing repair, which took the
cells that the layout adds from 6,039 to 5,389 and setup slack from +44.9 to
+56.5 ps (`runs/release_1_1.rst`). Releases 2.0 to 3.0 rebuild both byte
for byte: their flow changes take effect only under the grade's and the
derivative's settings.

The grade is the late change's RTL with one structural change, a
parallel-prefix adder in each lane's accumulate, which its first sign-off
timing called for (`grade_1ghz/README.rst`). Its trials and the slack of each
path group from the first placement to sign-off are in
`runs/grade_1ghz.rst`, and those of the grade with spares in
`runs/spares_1ghz.rst`.

The RTL of the 800 MHz block has been frozen since its first sign-off; the
late change is kept as patches in `eco/`, the grade's own changes as patches
in `grade_1ghz/`, the metal-only change's as patches in `meco/`, and the
derivative's as patches in `lane8/` and the compact PE's in `compact/`. The
frozen outline is a core of 241.056 x 181.44 um (43,737 um2) in a die of
245.376 x 185.76 um (45,581 um2).

Open, and left as they are:

* The pattern test shares the `packets` run (`+patterns`), since the
  sign-off takes at most 12 runs. It loads patterns only with the core
  halted and at one beat a cycle: loads while a program reads patterns in
  VA, random pacing, and an unknown packet with data beats behind a pattern
  packet are not in it.
* The compact PE's chain ends may lie 70 um from their scan pins, against
  the block's 60 um, since seven of its chains end 60.2 to 64.9 um away on
  the current layout.
* The grade's layout adds 6,947 cells, over the plan's 3,000 to 6,000
  (review finding R8), most of them rebuffering by setup repair at 1 GHz.
* The quad cluster: the three `tool:` rows and the two project rows above
  (`runs/quad.rst`). Two of the bench's 30 drawn mutants survive: a scan
  link into PE 3 stuck at 1 and bit 3 of `halt_q`'s reset value. By
  reasoning (not proved), neither shows at the RTL's ports: the PE's RTL
  leaves `scan_in` unread, and `halt_q`'s reset value reaches PE 3 only
  while its reset flop holds it in reset (`runs/quad.rst`, section
  Sign-off). The cluster's drop stand-in takes each PE as one load node
  on one strap, so each PE's own drop comes from its own run and is added,
  not solved together. The bench does not judge `scan_out`, and the plan's margin of
  eight cycles on the chain's links has no test of its own.

* The global route has no overflow with 10% of M6 and M7 kept back for the
  detailed router; at the router's stock 25% a fresh route of the release
  1.1 netlist overflows on 36 gcell edges, and one of a closure trial's
  netlist did on 21 (`runs/closure_routing.rst`). The grade and the
  derivative use the same reserve. With spares, the grade's final global
  route runs in a session of its own: in the repair's session it left two or
  three M7 edges over at via stacks in the bus rows (`runs/spares_1ghz.rst`).
* The grade's spare plan asks for every standard cell within about 20 um of
  a cluster and for no cluster in the macro channels. Both cannot hold:
  81.4% of the grade's cells are within 20 um, and 9,663 of the 11,823 cells
  in its channels are farther, up to 104 um. The derivative's plan puts
  coverage first, and every one of its cells is within 20 um.
* The derivative needs 890 spares in 68 clusters for that coverage, against
  the plan's estimate of about 700 in 35, because a grid clipped by the
  macros leaves the core's edges and the strips beside the macros thin
  (`runs/lane8.rst`).
* The derivative's placement does not follow the plan's drawing: the scalar
  core sits in the south-west quarter and the eight lanes in the band's
  centre and east half, two of them in macro channels. It meets every
  target, so no fence was added.
* The derivative's stacked instruction macros stand 0.096 um apart rather
  than abutting, an exception to the plan's rule for macro gaps, because an
  abutting pair breaks the kit's M4 spacing at the upper macro's first pin.
* The derivative's floorplan and scan check lets chain ends lie up to 110 um
  from their scan pins, where the 16-lane block's holds 60 um, since only 18
  free-running-clock flops stand within 60 um of its scan pins.
* The derivative's worst drop is 2.86% on VSS, with 0.14% to spare.
* The compact PE's track count at north-south cuts exceeds the plan's 50%
  of the usable M4 and M6 tracks at 10 of 21 cuts, worst 69.1% at the
  band's middle, on the signed-off placement (11 of 21 and 68.6% on release
  3.1's), and at 8 and 12 cuts on two other arrangements. It stands in `signoff/pending` under `cut_count`.
  Every trial's global route had no overflow and detailed routing ended
  clean, so the count is kept as a forecast that the routes did not bear
  out (`runs/compact.rst`).
* The compact PE's placement does not follow the plan's drawing: the scalar
  core sits in the lane band's south middle, between the instruction macros
  in the south-west and the data macros in the south-east, and seven lanes
  lie in the corner strips. Fences that held the core, the inbound logic
  and the outbound FIFO in the corner strips raised the track count at
  every cut, so they were dropped.
* The compact PE's feed-point candidates were judged on the routed trial,
  not on a placed one, since the sign-off drop check needs routed nets for
  its extraction.
* The metal-only change loads each lane's saturate select with a capture
  gate, which on release 2.1's layout took about 21 ps off the write-back
  paths (`runs/meco_1ghz_change.rst`). Its paths were not reported again on
  the current layout, whose worst setup slack at sign-off is +38.4 ps.
* The lane clock gate whose reset term is inverted is caught only by the
  second bench, which binds a watch into the gate cell; no port shows it.
  At a release only the design's bench counts, and it catches 29 of 30
  mutants on each configuration, the compact PE's included.
* Power, drop and timing through the SRAMs rest on typical-only macro views
  and the specification's power estimates.
* The sign-off DRC check passes, but lists markers in rules that it does not
  judge because the kit's stock blocks break them too; on the 800 MHz block
  there are 113,049, most of them via-width rules under the widened M5 power
  straps (`runs/closure_routing.rst`).

## Using the repository

The tools are the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Verilator and the synthesis,
layout, simulation and equivalence tools that `tools/README.rst` lists with
their versions and steps.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and script tests, the function sign-off (bench, coverage, mutants), the flow through global placement with its checks, equivalence, early sign-off, the floorplan and scan check, the reset and scan simulations, the patched copies of the late change, of the 1 GHz grade and of the metal-only change with their lock, design and bench checks, the 8-lane derivative's lock, design and bench checks, flow through global placement, floorplan and scan check, equivalence and early sign-off, and the same for the compact PE with its track count at the cuts, and the quad cluster's lock, design and bench checks, its model's cases, placement, placed design and floorplan checks, equivalence and early sign-off |
| `make final` | synthesis to GDS of the signed-off block; each stage redoes itself when its inputs' content changes |
| `make eco` | the late change: patched copy, synthesis and the ECO on the routed database |
| `make grade-final` | the 1 GHz grade: patched copy, synthesis to GDS in `build/grade` |
| `make grade-groups` | setup slack of the grade by path group, at placement or (with `GROUPS_SPEF`) on the routed layout |
| `make grade-spares`, `make select-search` | the grade's spare cells, by kind and place, with their coverage; the search of its netlist for each lane's saturate select |
| `make meco` | the metal-only change: patched copy, reference synthesis, plan on the grade's spares, pin moves and incremental routing on the grade's routed database |
| `make meco-equivalence`, `make meco-masks`, `make meco-paths`, `make meco-record` | the change's netlist against the patched RTL, its masks against the grade's, the slack of its new paths, and its record in `runs/` |
| `make views`, `make eco-views`, `make grade-views`, `make meco-views` | hand-off views of each database in `build/views/base`, `build/views/eco`, `build/views/grade` and `build/views/meco` |
| `make signoff` | the six databases and the quad cluster to GDS, their views, the sign-off command on the seven configurations and the own checks on each, in two chains run one after the other, so that no two layout or sign-off steps run at once; each chain goes on past a failed step, and `make signoff` fails if any step failed, as two of the quad cluster's own checks do while it is open. From an empty build folder it needs 8 cores and 18 GiB of memory in use at most, and takes about two and a half hours (148 minutes, peak 17.7 GiB, in `runs/clean_checkout_signoff.txt`), so a machine of 8 cores and 24 GB serves |
| `make release` | `make signoff` under the release bars |
| `make lane8-final`, `make lane8-views` | the 8-lane derivative: patched copy, synthesis to GDS in `build/lane8`, and its views in `build/views/lane8` |
| `make lane8-groups`, `make lane8-crossing`, `make lane8-spares` | the derivative's setup slack by path group at placement, the nets across its lane band's middle against the tracks, and its spare record with every cell's distance to a cluster |
| `make lane8-signoff`, `make lane8-own-checks`, `make lane8-final-equivalence` | the derivative's sign-off, own checks, and its final netlist against its patched RTL |
| `make compact-final`, `make compact-views` | the compact PE: patched copy, synthesis to GDS in `build/compact`, and its views in `build/views/compact` |
| `make compact-groups`, `make compact-cuts`, `make compact-centroids`, `make compact-spares` | the compact PE's setup slack by path group at placement, the nets across its cuts against the tracks, its units' places, and its spare record |
| `make compact-signoff`, `make compact-own-checks`, `make compact-final-equivalence` | the compact PE's sign-off, own checks, and its final netlist against its patched RTL |
| `make quad-final`, `make quad-views`, `make quad-picture` | the quad cluster: synthesis to GDS in `build/quad` with the compact PE's committed views, its views in `build/views/quad`, and its picture |
| `make quad-signoff`, `make quad-own-checks` | the cluster's sign-off (after `make compact-signoff`) and its own checks: stream ports, floorplan, clock balance, flat timing, drop, reset and scan simulations, final equivalence |
| `make quad-flat-timing`, `make quad-clock-balance`, `make quad-drop`, `make quad-combined-drop` | the cluster's flat timing with its crossing table, the tree's balance, the strip's drop and the combined drop |
| `make compact-proofs` | the proofs behind the compact PE's patches 0004 and 0005 |
| `make power-tt`, `make eco-power-tt`, `make grade-power-tt`, `make lane8-power-tt`, `make compact-power-tt` | power, drop and idle share of each database at TT, for the run records |

Make `build/` a link to a folder outside the checkout before a long run.
Every target runs one step at a time, whatever `-j` is given, since each
layout and sign-off step takes its own cores; the stock flow's stages always
run serially.

## Documents

- `doc/design.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, packets, registers, instructions and latencies
- `doc/units.rst`: the RTL units and the signals between them
- `doc/derivative.rst`: the 8-lane derivative's specification, every difference from the 16-lane PE
- `doc/compact.rst`: the compact PE's specification, its outline, floorplan, pins and feed points
- `doc/quad.rst`: the quad cluster's specification: levels, ports, registers, chain protocol, floorplan and budgets
- `doc/integration.rst`: notes for chip integration, for the six databases and the quad cluster
- `doc/verification.rst`: the reference model, the bench and the checks
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `eco/README.rst`: the late change's patches
- `grade_1ghz/README.rst`: the 1 GHz grade's patches
- `meco/README.rst`: the metal-only change's patches
- `lane8/README.rst`: the 8-lane derivative's patches
- `compact/README.rst`: the compact PE's patches, with their area table
- `runs/`: the table of runs and a record of each run that decided something
