Compact PE
==========

This record covers the layout of ``doha_vpe_compact`` from its first
synthesis to sign-off: the count against the plan, the outline, the track
count at the cuts (review finding C1), the feed points (C2), each trial with
its placement judgement and routes, the proofs of the area patches and the
sign-off figures. The compact
PE is specified in *Doha-VPE compact PE*, and its patches and area table are
in ``compact/README.rst``.

First synthesis
---------------

The first synthesis of the compact PE's RTL (patches 0001 to 0003, the
metal-only database's RTL under its new name at 1.25 ns) gave 46,752 cells,
6,589 of them registers, and 19,784.6 um2 with the 15 macros (13,703.7 um2),
so 6,080.9 um2 of standard cells before scan and 6,849 um2 with every flop
counted as a scan flop. The plan had estimated 48,000 cells and 7,700 um2
after scan, and the locked limit is 96,000.

Two patches then took area out of the lanes, with the bench passing in full
(``compact/README.rst``). The flow's synthesis counted:

=====================================  =======  =========  ==============  ==========
RTL                                    Cells    Registers  Area with       Cells with
                                                           macros (um2)    scan (um2)
=====================================  =======  =========  ==============  ==========
0001 to 0003 (first synthesis)         46,752   6,589      19,784.6        6,849
with 0004, the plain accumulate sum    43,678   6,589      19,491.7
with 0005, no constant product flops   42,580   6,269      19,334.9        6,376
=====================================  =======  =========  ==============  ==========

By unit, from the synthesis that keeps the hierarchy (``make compact-units``,
where nothing is shared across module boundaries, so the totals are higher),
the 16 lanes went from 35,552 cells (4,253.1 um2) to 32,688 (3,889.4 um2).
The lanes are 66% of the cells, the scalar core 14% and the vector control,
operand selects and banks 11%.

Outline
-------

The outline was fixed before the first layout, from the slot rather than
from a synthesis (commit 25da632): a core of 214.704 x 162.0 um (497 columns
of 0.432 um, 75 rows of 2.16 um) and a die of 219.024 x 166.32 um,
36,428 um2 against the goal of 36,465 um2. ``flow/floorplan_compact.py``
prints it and stops if the cells with scan fill the core beyond 66%:

.. code-block:: text

   floorplan: 42565 standard cells, cell area 6376 um2 with scan, macro area 13704 um2
   floorplan: core 214.704 x 162.0 um, die 219.024 x 166.320 um (36428 um2), utilization 0.577
   floorplan: bank row 194.24 um from the west edge, 20.46 um free east
   floorplan: corner groups 63.68 and 48.56 um wide, lane band 102.46 um wide at its full 78.00 um, 36.00 um over the corners
   floorplan: inbound and outbound spans from 46.32 to 78.00 um

Track count at the cuts (C1)
----------------------------

The generator counts the east-west tracks at 21 north-south cuts, every
10 um from x = 12.16 um: 562 usable M4 tracks above a corner group and 1,218
in the band between the groups, and 2,162 to 2,184 usable M6 tracks over the
whole height. ``make compact-cuts`` counts the nets of the placed design
whose pins lie on both sides of each cut. The plan allows at most 50% of the
usable tracks at any cut. Three arrangements were counted:

=====  ====================================================  ==============  ===============
Trial  Arrangement                                           Cuts over 50%   Worst cut
=====  ====================================================  ==============  ===============
t1     first RTL, placement free                             8 of 21         63.7% at 122.16
t2     RTL with 0004, core, inbound and outbound FIFO        12 of 21        80.4% at 62.16
       fenced into the corner strips
t3     final RTL, placement free                             11 of 21        68.6% at 122.16
=====  ====================================================  ==============  ===============

No arrangement met the count. In t1 the placer put the scalar core in the
band's south middle, between the instruction macros in the south-west and
the data macros in the south-east, and four lanes in each corner strip. At
the worst cut 2,164 nets crossed, 493 of them wholly in the bank row's
height over M6. t2 held the plan's drawing with exclusive regions: the core's
and the ports' registers, and the gates between them that fed nothing else,
were fenced into the strips above the corner groups (770 um2 in 2,292 um2
in the west, 237 um2 in 3,467 um2 in the east), so that the lanes kept the
band. The count rose at every cut, to 80.4%, since the fenced core packed
its own nets into 36 um of height, and its memory buses then crossed the
whole band to the data macros. The regions were dropped, and the script
that made them was not kept. On t3, 2,328 nets cross the worst cut: 604 of
them span less than 10 um and 794 more than 50 um.

The count is a forecast, and the routes did not bear it out. Every trial's
global route had no overflow under the block's reserves (25% of M2 to M5 and
10% of M6 and M7), and detailed routing of t1 and t3 ended with no
violation. The die area goal is therefore kept, and the count's miss stands
in ``signoff/pending`` under ``cut_count``, which ``make compact-cuts`` reads.

The same count on the 800 MHz block's signed-off placement shows how far the
bound is from what routes (``make block-cuts``, run on the placed DEF of the
release 3.1 build). The block's floorplan generator writes no cuts file, so
``scripts/cut_tracks.py`` counts the tracks of the block's floorplan with
the compact PE's generator code (its M8 rows, via stacks, pitches and
reserves), with no via stacks on the bank macros' upper halves, as the
block's grid has it. On the compact PE's floorplan the script gives the
generator's ``cuts.txt`` byte for byte. The block's final global route had no
overflow, and its sign-off counted no router or DRC violation.

=======================  ====  ========  ======================  ============  =============
Layout                   Cuts  Over 50%  Worst cut               Nets at the   Usable tracks
                                                                 worst cut     there
=======================  ====  ========  ======================  ============  =============
block, release 3.1       24    10        60.8% at x = 142.16 um  2,409         3,961
compact PE, t3           21    11        68.6% at x = 122.16 um  2,328         3,395
=======================  ====  ========  ======================  ============  =============

Both worst cuts lie in the pin channel between the high halves of banks 0
and 1, where about the same number of nets cross. The compact PE has 14%
fewer usable tracks there, since its band is 78 um high against the block's
97 um. The block routed clean with its worst cut 10.8 points over the bound,
and the compact PE's t3 routed clean at 68.6%, so the 50% bound is stricter
than what routes. ``signoff/pending`` says so in the ``cut_count`` row.

Unit places
-----------

``make compact-centroids`` gives the mean place of each unit's named cells
(synthesis names registers and a few gates by their unit) on the signed-off
placement, t3:

==================  =====  =============  ===========================================
Unit                Cells  Centroid (um)  Plan
==================  =====  =============  ===========================================
u_core              1,382  137.9, 19.8    strip above the south-west group
u_inbound           276    25.0, 62.0     strip above the south-west group
u_outbound          650    132.8, 87.8    strip above the south-east group
u_cfg               152    159.2, 34.6    corner strips, by the south pins
u_cpif              14     109.8, 6.3     by the south pins
u_clock_gates       23     109.7, 37.4    by the south pins
lanes 0 to 7        174    38.7 to 90.5   band, west half
lanes 8 to 15       174    118.9 to 193.2 band, east half
==================  =====  =============  ===========================================

The inbound logic and the lanes keep the plan's halves, and lanes 6, 14 and
15 stand in bank pin channels, where the plan allows them. Lanes 4, 5 and 7
lie above the south-west group and lanes 9 to 12 above the south-east group,
and the scalar core sits in the band's south middle, between the instruction
and the data macros, as on t1. The outbound FIFO sits in the bank pin
channels of the east half, which its read data comes from.

The congestion map of t3's final global route (``make
compact-congestion-map``, ``runs/images/congestion_compact.png``, M4 on the
left and M6 on the right) shows where the demand lies. M4 is busiest in the
lane band below the bank row and M6 over the middle bank pairs, where the
bank interface crosses the row.

.. code-block:: text

   congestion_map: M4 mean demand 26.4% of tracks, busiest 1% of bins 138.0%
   congestion_map: M6 mean demand 30.7% of tracks, busiest 1% of bins 127.2%

.. image:: images/congestion_compact.png

Feed points (C2)
----------------

The sign-off drop check needs a routed layout for its extraction: on the
placed trial it stopped with "extraction found no routed net". The two row
sets were therefore judged on the routed t3 layout, with the grade's grid
and the straps at 2 um:

====================================================  ==========  ==========  ================
Row set                                               VDD drop    VSS drop    Worst point
====================================================  ==========  ==========  ================
VDD at y = 4 to 164 um (five rows), VSS at 24 to      2.53%       1.96%       VDD at
144 um (four rows), 30 and 20 points                                          instruction
                                                                              macro 1
VSS at y = 4 to 164 um, VDD at 24 to 144 um, 25 and   3.04%       1.80%       VDD at the
24 points                                                                     pattern macro
====================================================  ==========  ==========  ================

.. code-block:: text

   fail drop/VDD: 3.0383 % (at most 3), 19.1 mV at u_vec.u_pat.u_macro (176.664, 12.96)

The first set has VDD rows 4 um from both edges and keeps both rails under
3%. With the rows swapped, VDD has no row within 24 um of the south edge,
where the instruction, data and pattern macros draw their current, and the
drop rises over the limit. The sign-off configuration names the first set.
Both rails' worst points lie at the south corner macros, not at the bank
row.

Proofs of the area patches
--------------------------

``make compact-proofs`` runs two proofs by the equivalence checker against
the metal-only database's sources, on the copies that ``make meco-src`` and
``make compact-src`` make. The checker reads word-level cells only in the
golden design, so the candidate is lowered to generic gates by Yosys first.

================================  ==========================================  ==========  =================
Target                            Proved                                      Checker     Result
================================  ==========================================  ==========  =================
``make compact-proof-mul``        the metal-only database's multiplier        0.2-0.4 s   EQUIVALENT
                                  equals the compact PE's with only the 60
                                  registered bits kept and the constant bits
                                  put back (``compact/proofs``)
``make compact-proof-lane``       the compact PE's lane (0004 and 0005) acts  0.9-1.2 s   EQUIVALENT
                                  as the metal-only database's lane, with
                                  its prefix adder, over any input sequence
================================  ==========================================  ==========  =================

The first proof shows that sum bits 39 to 32 are ones and carry bits 39 to
33, 5 and 3 to 0 are zeros for every pair of operands. The second runs with
the registers free, since 0005 drops 20 flops of each lane, and claims that
every power-up of the compact PE's lane acts as one of the metal-only lane's,
not the reverse. It names both clocks (``clk`` and ``clk_cfg``), so glitches
on them are not looked for. The checker's times are those of three runs of
each on a loaded machine, and ``make compact-proofs`` took 6.1 s in all with
fresh copies of the sources.

``PROOF_WRONG=1`` runs each on a copy with one wrong edit. Both failed, the
checker with exit status 1 and make with an error:

.. code-block:: text

   make compact-proof-mul PROOF_WRONG=1     (sum bits 39 to 32 put back as 8'h7f)
   Found difference for PO: sum[39] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)
   make compact-proof-lane PROOF_WRONG=1    (acc_q <= merge_sum - merge_carry)
   Found difference for PO: acc_low[21] (index 0)
   diagnosis: points that differ, with registers paired by name or behaviour (80): acc_low[10], acc_low[11],
     acc_low[12], acc_low[13] and 76 more
   Verdict: NOT-EQUIVALENT (exit 1)

Sign-off
--------

``make compact-signoff SIGNOFF_FLAGS=--record`` on the t3 layout (inputs of
commit 6450db0) gave SIGNOFF PASS on 29 checks, with frozen, antenna, levels,
faults and record not applicable. Its figures are the record in
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS doha_vpe_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

=====================================  =============================
Figure                                 Value
=====================================  =============================
setup slack, SS, ``func``              +42.4 ps
hold slack, FF                         +15.9 ps
clock latency, SS, and skew            284.2 ps, 23.0 ps
port-register skew                     14.9 ps
static drop, SS                        2.53% VDD, 1.96% VSS
power at full load, SS                 112.2 mW, 96.3 mW of it SRAM
die area                               36,428 um2
utilization (sign-off's count)         59.8%
wire length                            534,386 um
cells after layout                     46,963, 42,565 synthesized
DRC, LVS, router violations            none
=====================================  =============================

``make compact-own-checks`` passed every check on the same layout: the
four-state reset check on the RTL and on the final netlist, the scan shift
through all 16 chains (391 or 392 flops), SLVT 0% (6,091 LVT and 40,872 RVT
cells), an idle share of 6.84% at SS, every root clock gate's enable with at
least 737.0 ps to spare, the floorplan and scan check, the cells added by the
layout (3,490 added and 52 synthesized buffers and ties removed: 1,971 for
design repair, 842 hold buffers, 367 in the clock tree and 309 port
buffers), the spare record, and the final netlist's equivalence with the
patched RTL (EQUIVALENT).

Spares
------

``flow/spares.tcl`` under the compact PE's settings laid 22 small clusters
in the 7 macro pin channels, 19 on the 40 x 20 um grid and 36 fill clusters
where the row area was still farther than 19 um from a cluster: 77 clusters
and 960 spares, against the plan's estimate of about 1,000. On the signed-off
layout every one of 46,003 standard cells lies within 20 um of a cluster
(largest 18.7 um, median 8.4 um), the 8,956 cells in the macro channels
within 17.2 um (``make compact-spares``). The 96 spare flops stand off the
scan chains.

Against the block
-----------------

The block's figures are those of its recorded run (release 1.1, rebuilt byte
for byte since), the metal-only database's those of its recorded run
(release 2.1), whose function the compact PE has at 1 GHz, and the compact
PE's those of the run above.

=============================  =================  ====================  =================
Figure                         Block              Metal-only database   Compact PE
=============================  =================  ====================  =================
clock                          800 MHz            1 GHz                 800 MHz
die                            45,581 um2         45,581 um2            36,428 um2
utilization (sign-off count)   47.5%              49.4%                 59.8%
wire length                    569,095 um         589,831 um            534,386 um
cells synthesized              40,962             48,135                42,565
cells after layout             46,351             54,806 with spares    46,963 with spares
power at full load, SS         113.1 mW           141.7 mW              112.2 mW
static drop, SS                2.59% VSS,         2.58% VSS,            2.53% VDD,
                               2.12% VDD          2.31% VDD             1.96% VSS
idle share, SS                 6.69%              6.06%                 6.84%
worst setup slack              +56.5 ps           +24.2 ps              +42.4 ps
worst hold slack, FF           +11.7 ps           +15.6 ps              +15.9 ps
=============================  =================  ====================  =================

The compact PE takes 79.9% of the block's die with 6% less wire, because
the same nets run over a smaller outline. It draws about the same power as
the block, and its drop is lower on 50 feed points against the block's 54,
since its straps are 2 um wide rather than 1.6 um and each net has a row
near both the north and the south edges. The drop figures rest on the SRAM
power estimates.

Typical corner
--------------

At TT, 0.70 V and 25 C (``make compact-power-tt`` on the signed-off
layout), the compact PE draws 116.2 mW at full load, drops 2.08% on VDD and
1.60% on VSS, both at the instruction macros in the south-west corner, and
idles at 5.74% of full load.
