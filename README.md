# Doha-VPE

Doha-VPE is a 16-lane, 16-bit SIMD vector processing element for the baseband
of a multi-standard handset modem. A small RV32I core issues vector
operations to 16 lanes, each with a 16x16 multiplier, a 40-bit accumulator
and a 16-bit ALU, which read four vector memory banks through a shuffle
crossbar. Samples and programs arrive on a 128-bit valid/ready port on the
west edge and results leave on the east edge. The block is built flat in
ASAP7 at 800 MHz around 15 SRAM macros. Release 1.0 hands over two
databases: the signed-off block, and the same block with the late change
(write-back rounding, `WB_CTRL` bit 8) taken as an ECO.

![Routed layout: bank macros along the north edge, lanes and crossbar in the middle band, scalar core, instruction, data and pattern macros on the south edge](doc/images/layout.png)

## Targets and results

Figures come from one `make signoff` run from a clean checkout of commit
`e4442d7` (`runs/release_1_0.rst`), which rebuilt both databases to GDS. The
sign-off command gave SIGNOFF PASS on `signoff/doha_vpe.toml` and SIGNOFF PASS on
`signoff/doha_vpe_eco.toml`, and every own check passed on both databases.
Timing, power and drop are at SS, 0.63 V and 100 C, and hold also at FF.

| Target (specification) | Limit | Signed-off block | ECO database |
|---|---|---|---|
| Setup at 800 MHz with 5% OCV, both modes | slack >= 0 | +44.9 ps | +60.6 ps |
| Hold at SS, TT and FF, both modes | slack >= 0 | +14.2 ps (FF) | +15.3 ps (FF) |
| SLVT share of cells | at most 35% | 0% | 0% |
| Static IR drop per rail, package feed points | at most 3% | 2.57% (VSS), 2.13% (VDD) | 2.57% (VSS), 2.13% (VDD) |
| Idle standard-cell power against full load | at most 15% | 6.53% | 6.46% |
| Shuffle-and-add (`shuffle_add_cycles`) | 1 cycle | 1 | 1 |
| Vector load to accumulator (`load_acc_cycles`) | at most 7 cycles | 6 | 6 |
| 16 outputs of a 256-tap correlation (`corr_cycles`) | at most 270 cycles | 261 | 261, rounding on and off |
| Die area of the frozen outline | 45,581 um2 | 45,581 um2 | 45,581 um2 |
| Outline, pins and macros of the ECO | unchanged | | unchanged (frozen check) |
| DRC (kit deck), LVS, routing | none | none | none |
| Global-route overflow before detailed routing | none | none | none (both incremental routes; ECO rerun, `runs/eco_change.rst`) |
| Power at full load (of it, SRAM macros) | | 113.0 mW (96.3 mW) | 113.4 mW (96.3 mW) |

The ECO adds 3,760 cells and removes 9, moves none of the
signed-off layout's cells, and reroutes 6,432 nets.

Timing through the SRAMs, power and IR drop rest on the macros'
typical-only views and the specification's SRAM power estimates, so they are
estimates.

## Status

Release 1.0 is commit `ca02f70`. `make release` ran on it from a clean
checkout and gave SIGNOFF PASS on both configurations under the release bars
(31 checks each, the record check included), and every own check passed on
both databases. Later commits change documents and records, drop a
placement option that the placer reads as its default, and add an overflow
check to the ECO's incremental routes; reruns of the layout and of the ECO
with those scripts wrote DEFs byte-identical to the release's
(`runs/runs.csv`: placement_option_check, eco_overflow_check). Both
databases are signed off: the block at the specification's targets, and the
late change as an ECO on its routed database with outline, pins and macros
unchanged. Nothing stands in `signoff/pending`.

The RTL has been frozen since the first sign-off; the late change is kept as
patches in `eco/`. The frozen outline is a core of 241.056 x 181.44 um
(43,737 um2) in a die of 245.376 x 185.76 um (45,581 um2).

Open, and left as they are:

* The layout adds 6,039 cells to synthesis, most of them buffers of timing
  repair during placement, against the plan's 3,000 to 6,000 (review finding
  R8 in `doc/design_review.rst`).
* The global route has no overflow with 10% of M6 and M7 kept back for the
  detailed router; at the router's stock 25% a fresh route of a trial
  netlist overflowed on 21 gcell edges (`runs/closure_routing.rst`).
* The lane clock gate whose reset term is inverted is caught only by the
  second bench, which binds a watch into the gate cell. At a release only the
  design's bench counts, and it catches 29 of 30 mutants.
* Power, drop and timing through the SRAMs rest on typical-only macro views
  and the specification's power estimates.

## Using the repository

The tools are the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Verilator and the synthesis,
layout, simulation and equivalence tools that `tools/README.rst` lists with
their versions and steps.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and script tests, the function sign-off (bench, coverage, mutants), the flow through global placement with its checks, equivalence, early sign-off, the floorplan and scan check, the reset and scan simulations, and the late change's patched copy with its lock, design and bench checks |
| `make final` | synthesis to GDS of the signed-off block; each stage redoes itself when its inputs' content changes |
| `make eco` | the late change: patched copy, synthesis and the ECO on the routed database |
| `make views`, `make eco-views` | hand-off views of each database in `build/views/base` and `build/views/eco` |
| `make signoff` | both databases to GDS, their views, the sign-off command on both configurations and the own checks on both |
| `make release` | `make signoff` under the release bars |

Make `build/` a link to a folder outside the checkout before a long run.

## Documents

- `doc/design.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, packets, registers, instructions and latencies
- `doc/units.rst`: the RTL units and the signals between them
- `doc/integration.rst`: notes for chip integration, for both databases
- `doc/verification.rst`: the reference model, the bench and the checks
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `eco/README.rst`: the late change's patches
- `runs/`: the table of runs and a record of each run that decided something
