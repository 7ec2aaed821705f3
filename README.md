# Doha-VPE

Doha-VPE is a 16-lane, 16-bit SIMD vector processing element for the baseband
of a multi-standard handset modem. A small RV32I core issues vector
operations to 16 lanes, each with a 16x16 multiplier, a 40-bit accumulator
and a 16-bit ALU, which read four vector memory banks through a shuffle
crossbar. Samples and programs arrive on a 128-bit valid/ready port on the
west edge and results leave on the east edge. The block is built flat in
ASAP7 at 800 MHz around 15 SRAM macros.

![Routed layout: bank macros along the north edge, pattern macro in the centre, instruction and data macros on the south edge](doc/images/layout.png)

## Targets and results

Figures come from `make signoff` run from a clean checkout of commit
`be7849f` (`runs/release_signoff.rst`), which ended in SIGNOFF PASS with every
own check passing. Timing through the SRAMs, power and IR drop rest on the macros'
typical-only views and the specification's SRAM power estimates, so they are
estimates.

| Target (specification) | Limit | Measured | Status |
|---|---|---|---|
| Setup at 800 MHz, SS 0.63 V 100 C with 5% OCV, both modes | slack >= 0 | +20.6 ps | met |
| Hold at SS, TT and FF, both modes | slack >= 0 | +9.4 ps | met |
| SLVT share of cells | at most 35% | 0% | met |
| Static IR drop per rail (typical corner, package feed points) | at most 3% | 2.48% | met |
| Idle standard-cell power against full load | at most 15% | 5.65% | met |
| Shuffle-and-add (`shuffle_add_cycles`) | 1 cycle | 1 | met |
| Vector load to accumulator (`load_acc_cycles`) | at most 7 cycles | 6 | met |
| 16 outputs of a 256-tap correlation (`corr_cycles`) | at most 270 cycles | 261 | met |
| Cells (synthesis) | at most 100,000 planned | 40,962 | met |
| DRC (kit deck), LVS, routing | no marker | none | met |
| Room for the late change: WB paths, bank channel density | under 60% | 56.9%, 33.6% | met |
| ECO at the same limits | | not started | open |

`LANES` is 16. The setup slack binds on a 750 ps bound that the constraints
put on the paths into the write-back registers, to keep room for the late
change.

## Status

The RTL is frozen. The frozen outline is a core of 241.056 x 181.44 um
(43,737 um2) in a die of 245.376 x 185.76 um (45,581 um2), which the 40,977
synthesized cells fill to 45.7% at the start and 47.9% after routing. From
now on an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

The block is signed off at commit `be7849f`: one `make signoff` run from a
clean checkout rebuilt it to GDS and ended in SIGNOFF PASS, and the own
checks (scan shift, four-state reset, SLVT share, idle ratio, room for the
late change, clock-gate enables) passed. Nothing stands in `signoff/pending`.

What is open: the late change (rounding and saturation of the write-back
value) is not started. Three plan details are not built into the flow: the
root clock gates are placed by the placer rather than held next to the clock
pin, the power via stacks are not kept out of the bus rows, and the flops that
drive macro pins are not tied to their macro's leaf clock net. Sign-off
passes without them.

## Using the repository

The tools are the `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`,
KLayout, Verilator and the synthesis, layout, simulation and equivalence
tools that `tools/README.rst` lists with their versions.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and script tests, the function sign-off (bench, coverage, mutants), the flow through global placement with its checks, equivalence, early sign-off, the floorplan and scan check, the reset and scan simulations |
| `make final` | synthesis to GDS; each stage redoes itself when its inputs' content changes |
| `make views` | the hand-off views in `build/views` |
| `make signoff` | rebuild to GDS, run the whole sign-off and the own checks |

Make `build/` a link to a folder outside the checkout before a long run.

## Documents

- `doc/design.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, packets, registers, instructions and latencies
- `doc/units.rst`: the RTL units and the signals between them
- `doc/integration.rst`: notes for chip integration
- `doc/verification.rst`: the reference model, the bench and the checks
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `runs/`: the table of runs and a record of each run that decided something
