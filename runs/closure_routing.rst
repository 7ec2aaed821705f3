Closure: global-route overflow, hold buffers and the clock tree
===============================================================

The signed-off layout of be7849f went into detailed routing from a global
route with 212 overflowing gcell edges, 184 of them on M6. The global router
keeps 25% of every layer's tracks for the detailed router. The trial runs
below each started from the same synthesized netlist (RTL tree 90acc61d1664)
and ran the flow through global routing in a folder of its own. The congestion
map (``make congestion-map``) draws the guides' demand on M4 and M6 over the
macros, with the overflowing gcells in magenta.

.. image:: images/congestion_before.png

Cause
-----

Three things crowded M6, which over a macro is the only free east-west layer:

* The pattern macro stood in the middle of the lane band and blocked M2 to M4
  exactly where the lanes of the two halves exchange their T and A values.
  Overflow ringed it.
* At the heads of the bank pin channels the placer packed the write-data
  multiplexers of all eight macros, whose inputs are shared between the low
  and high halves. Their outputs then crossed the middle macros at the height
  of the write-data pins: 445 M6 wires crossed the die's centre line in the
  bank row's upper half against 69 in its lower half.
* Every M5-to-M8 via stack of the grid took eight rows of cuts, a 0.6 um pad
  on M6 and M7, under every M8 strap. Over the macros the stacks stood every
  1.92 um.

Trials
------

Overflow is the router's final count at a 25% reserve unless the row says
otherwise. Hold buffers are those of the tree stage and of the global-route
stage.

==========  =========================================================  ========  =============  ==========
Run         Change                                                     Overflow  Hold buffers   Latency ps
==========  =========================================================  ========  =============  ==========
be7849f     signed-off layout                                          212       742 + 1,080    389-399
exp1        stacks of four cut rows, SRAM straps every 3.84 um         141       730 + 1,281    360-372
exp2        exp1, and the macro-pin drivers moved to their pins        188       655 + 1,732    341-354
exp4        exp1, and the pattern macro abutting the bank row          93        888 + 1,580    403-412
exp5        exp4, scan chains ordered by clock leaf, LVT tree          120       152 + 479      301-310
exp6        exp5, channel heads kept clear, upper macro stacks off     113       222 + 312      289-296
exp7        exp6, and the pattern macro on the south edge              32        221 + 428      271-284
exp9        exp7, with the upper half of each channel kept clear       32        349 + 486      305-313
exp11       exp7, with 10% reserve on M6 and M7, route after repair    3         not routed     271-284
exp15       exp11, stacks of two cut rows, alternate bus rows          0         411 + 332      271-284
exp17       exp15, with stacks kept over the macros' top 10 um         0         395 + 387      271-284
exp18       exp17, core M5 straps 0.312 um wide                        0         396 + 301      271-284
==========  =========================================================  ========  =============  ==========

Moving the macro-pin drivers (exp2) made things worse, because the shared
inputs of the multiplexers then crossed the macros instead, and it was
dropped. A partial blockage of 25% density over the channels' upper halves
(exp8) pushed the tree's buffers aside and raised its skew to 81 ps, and was
dropped too.

The last overflow sat one track over the reserve at a handful of gcells, in
rows where the via stacks of an M8 strap block part of M6. Halving the stacks
to two cut rows, taking every other strap row's stacks out of the bus rows
(review finding R9) and keeping 10% of M6 and M7 in reserve instead of 25%
cleared it. M6 and M7 hold no cell pins, and the detailed router finished
every trial with 0 violations. A fresh route of exp10's repaired netlist
overflowed on 21 edges at the stock 25% reserve, on 1 at 15% and on none at
10%.

.. image:: images/congestion_after.png

The flow now routes the repaired netlist once more at the end of the
global-route stage and stops before detailed routing on any overflow
(``flow/global_route_post.tcl``). The check stopped exp11, exp13, exp14 and
exp16 with 3, 6, 3 and 1 overflowing edges.

Drop
----

Taking the stacks off the upper half of the bank macros, and thinning them,
cost drop. The drop is the sign-off command's static analysis at SS with the
specification's macro power. Where a net's feed points start 30 um above the
south edge it has only four rows, and the macros on the south edge sit 20 um
or more from them.

=========  ===========================================================  ======  ======
Run        Grid and feed points                                         VDD     VSS
=========  ===========================================================  ======  ======
be7849f    signed-off grid; VDD rows from 10 um, VSS from 30 um         1.69%   2.88%
exp7       no stacks over the macros' upper halves, M5 straps 0.12 um   2.63%   3.92%
exp15      as exp7 with two-row stacks, macro M5 straps 0.312 um        2.02%   3.35%
exp17      stacks over the macros' top 10 um; VDD from 3, VSS from 23   3.42%   2.22%
exp18      core M5 straps 0.312 um as well; VDD from 3, VSS from 23     3.38%   2.17%
exp18      VDD rows from 10 um, VSS from 30 um                          1.93%   3.11%
exp18      VDD columns from 32 um, VSS from 12 um                       1.89%   3.34%
exp18      VSS rows from 10 um (five), VDD from 30 um (four)            2.13%   2.57%
=========  ===========================================================  ======  ======

Every failing row stood at a macro: at the middle of the bank macros' pin
edge while their upper halves had no stacks, and at the instruction and
pattern macros on the south edge for the net whose rows start at 30 um. Most
of the drop lies in the mesh and the feed points, not at the macros: with VSS
fed from 30 um up, no part of the die dropped less than 5 mV on VSS. The
layout of exp18 keeps VSS on the five rows from 10 um, which puts its rows
next to the pattern macro and the middle of the bank macros.

Markers of the kit's deck that sign-off does not judge
------------------------------------------------------

The sign-off DRC check passed on every run here, but the markers that it
lists in rules which stock blocks also break, and does not judge, rose from
39,851 (exp15) to 110,280 (exp18, the released layout). Each run read 95 of
the die's 475 windows, drawn by the command's default seed; whether the two
draws are the same windows was not checked. Counted by rule from the two runs'
``drc/violations.txt``, the rise is in three rules that ask a via to be
exactly as wide as the metal above it:

=============  ======  ======
Rule           exp15   exp18
=============  ======  ======
V2.M3.AUX.2     6,528  52,315
V4.M5.AUX.2    17,281  36,892
V6.M7.AUX.2         0   1,384
other rules    16,042  19,689
=============  ======  ======

The V2.M3 and V4.M5 markers stand in columns at the x positions of the core
M5 straps (93.96 and 96.12 um, then every 4.32 um), where the grid joins the
M2 rails to the straps by stacked vias: their M3 and M4 landing pads take the
width of the 0.312 um strap, wider than the vias. The core straps were
widened from 0.12 to 0.312 um between exp15 and exp18 to meet the drop at
SS (table above). These rules are among the 14 that sign-off leaves unjudged
for the kit's stock blocks; no change was made for them.

Hold buffers
------------

``make cell-breakdown`` traced every hold chain of the signed-off layout: of
its 1,822 hold buffers, 1,236 sat on scan shift paths, QN to the next flop's
SI, and 214 on macro inputs. The chains were stitched by place alone, so
neighbours sat on different leaves and gated branches of the tree. The flow
now reorders each chain's inner flops along the clock leaves once the tree is
built (``flow/scan_reorder.tcl``), which cut the leaf changes along the chains
from 2,146 to 428 and the hold buffers to 756, 320 of them on scan paths
(exp15). In the layout of release 1.0 (exp18) the hold buffers number 701: 331 on
scan paths, 240 on flop data inputs, most of them behind the inbound port,
and 130 on macro inputs. The macro inputs took so few that the plan's remedy
for review finding R8, flops at macro pins on their macro's leaf clock net,
would have saved little, and it is not built. The layout adds 6,039 cells to
the 40,977 of synthesis, against 7,312 before; 4,344 of them are buffers of
timing repair, 3,767 of those from placement.

Clock tree
----------

The tree of the signed-off layout had 436 RVT buffers in eight or nine
levels. Its root gates stood at levels 4 to 7, placed by the placer next to
their loads, 41 to 214 um from the clock pin, and chains of BUFx2 and BUFx4
with a fanout of one padded the shorter branches to the latest sink, a bank
macro at 414 ps. The tree is now built from LVT buffers, which cut the
builder's latency from 389-399 ps to 271-284 ps for the same netlist (exp7).
In the layout of release 1.0 sign-off reads a mean clock arrival of 291 ps at SS,
against 366 ps before, with 426 buffers. The root gates still stand where
the placer puts them, at levels 4 to 7 and 34 to 215 um from the clock pin;
their enables keep at least 639 ps of slack against the gates' clock, and
idle power at SS is 6.53% of full load, so they were not moved to the pin.

Repair during placement (after release 1.0)
-------------------------------------------

Release 1.0 still added 6,039 cells, above the plan's 3,000 to 6,000 (review
finding R8), and 3,767 of them were buffers that the placer's timing-driven
passes had inserted and kept. Those passes run at a placement overflow of
about 0.3 and 0.18, under ideal clocks, while the cells are still far from
their final places. Tracing each repair buffer of the release layout back to
the first gate that drives its tree showed 397 of the 4,344 on the tree of
``scan_en`` (6,566 loads, 440 ps port budget) and the rest spread over 2,170
nets, 1,430 of them with a single buffer. The trials below kept the release
netlist and floorplan and changed only the placer's options.

=========================  ===================================================  ========  ==============================
Run (``runs/runs.csv``)    Placer options                                       Overflow  Result
=========================  ===================================================  ========  ==============================
placement_keep_resize_0    keep none of its repair                              1         2,380 buffers at resizing, 1,490
                                                                                          after the tree; -17.9 ps after the
                                                                                          tree, +13.9 ps at global route
placement_keep_resize_02   keep its repair at an overflow of 0.2 and below     0         both passes still kept (+6.4%
                                                                                          area); no gain
placement_rc_target_09     keep none; swell crowded cells until routes need     0         5,389 cells added, sign-off
                           90% of the tracks                                              setup +56.5 ps, hold +11.7 ps
=========================  ===================================================  ========  ==============================

Without the placer's repair, about 4,000 buffers arrive after placement, at
resizing and after the clock tree, and the placer's crowding estimate does
not see them. The first trial's final global route overflowed by one track on
one M4 edge in the lane band's crossbar crowd (143, 87 um). Asking the placer
to swell cells until the routes need 90% of the tracks left room for them,
and the final route had no overflow.

The second and third trials also showed a fault in the flow's own overflow
check: their final routes marked no edge, but the router keeps the markers of
the stage's earlier routes in the database and wrote those into the final
route's report, as the router's own warning said, so the check read one
overflow and stopped the run. The check now clears the earlier markers before
the final route and counts the route's own markers. It still stops on a route
with overflow: with 70% of every layer held back on the third trial's
database the router reported 87,132 overflowing edges, and the check stopped
with "marked 20000 gcell edges as overflowing", the most markers that the
router keeps. The layout of release 1.0 rebuilt byte-identical with the
corrected check.

The flow keeps the third trial's options (``flow/config.mk``). Against
release 1.0, sign-off of the same layout read:

============================  ===============  ===============
Figure                        Release 1.0      Third trial
============================  ===============  ===============
Cells added by the layout     6,039            5,389
Placed cells                  47,001           46,351
Hold buffers                  701              595
Clock tree buffers            426              419
Repair buffers                4,344            1,353 + 2,023
Cell area, um2                6,856            6,871
Wire length, mm               592.1            569.1
Setup slack, SS               +44.9 ps         +56.5 ps
Hold slack, FF                +14.2 ps         +11.7 ps
Mean clock arrival, SS        291 ps           279 ps
Drop, VDD / VSS               2.13% / 2.57%    2.12% / 2.59%
Power at full load, SS        113.0 mW         113.1 mW
============================  ===============  ===============

The repair buffers of the third trial are 1,353 of timing repair after the
tree and 2,023 of design repair at resizing. Of its 595 hold buffers, 286 sit
on scan shift paths, 238 on flop data inputs and 71 on macro inputs. Hold at
FF fell by 2.5 ps and stays above the +9.4 ps that the closure kept as its
floor. The root gates' enables keep at least 732.3 ps of slack against the
gates' clock, and idle power at SS is 6.69% of full load. These figures come
from the recorded run of release 1.1 (``runs/release_1_1.rst``), whose layout
is byte-identical to the third trial's.

The layout still needs the 10% reserve on M6 and M7: a fresh global route of
release 1.1's repaired netlist (its global-route database) with 25% kept
back on every layer overflowed on 36 gcell edges, where the trial netlist of
exp10 had overflowed on 21.

