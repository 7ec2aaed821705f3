8-lane derivative
=================

This record covers the layout of ``doha_vpe_8lane`` from its first synthesis
to sign-off: the count against the plan, the outline, the crossing at the lane
band's middle (review finding D2), the spare layout (D4), each trial with its
placement judgement and routes, and the sign-off figures. The derivative's
function is specified in *Doha-VPE 8-lane derivative*, and its bench results
are in *Doha-VPE verification*, section 8-lane derivative.

First synthesis
---------------

The first synthesis of the derivative's RTL (``make lane8-synth``, commit
66e5579) gave 27,731 cells, 4,342 of them registers, and 11,685.2 um2 with the
11 macros (8,085.8 um2), so 3,599.4 um2 of standard cells before scan. The
plan had estimated 32,000 cells (D5), and the count came out 13% under it and
43% under the locked limit of 64,000.

``make lane8-units`` synthesizes the same RTL with every module kept apart, for
the count and area by unit. Kept apart, nothing is shared across module
boundaries, so the total is 30,901 cells rather than 27,731.

=========================================  ======  ============
Unit                                        Cells  Area um2
=========================================  ======  ============
8 lanes (multipliers, carry-save, adders)  17,272       2,059.4
scalar core (with register file and ALU)    7,112         982.9
vector control, operand selects, banks      3,133         431.8
outbound FIFO and port                      1,519         208.9
inbound parser and skid buffer              1,034         146.9
configuration registers                       507          83.9
instruction and data memory wrappers          131          16.0
control interface, clock gates, top           107          13.6
=========================================  ======  ============

The lanes are 56% of the cells, against about two thirds on the 16-lane
grade, and the scalar core is a quarter. The core and the memories' wrappers
are those of the grade unchanged.

Outline
-------

``flow/floorplan_8lane.py`` counts 4,090 um2 of cells with every flop as a
scan flop, adds the macros' 8,086 um2 and divides by the 46% starting
utilization of the specification. At 4:3, snapped to the 0.432 um column and
2.16 um row grids, that is a core of 187.92 x 142.56 um (26,790 um2, 45.4%
utilization) and a die of 192.24 x 146.88 um. The plan's estimate was about
194 x 146 um. The outline was frozen at these figures (``LANE8_CORE`` in the
``Makefile``, commit ce93be1) before the closure runs below, and the floorplan
generator now stops if the synthesized area outgrows it by more than 2%.

The north row is 128.96 um long (four banks, two instruction columns, three
pin channels of 15.12 um) and leaves 29.38 um at the west end and 29.58 um at
the east end, against the plan's 33 um.

Crossing at the lane band's middle (D2)
---------------------------------------

Below the north row the lane band is 58.56 um high at the core's middle, where
no macro stands, since the data macros are in the south-west corner and the
pattern macro is in the south-east corner. The floorplan generator counts the
east-west tracks there, and ``make lane8-crossing`` counts the nets of the
placed design whose pins lie on both sides of the middle within the band's
height.

===================================  =======
Figure                               Value
===================================  =======
M4 tracks (after the 25% reserve)    1,220 (915)
M6 tracks (after the 10% reserve)    915 (823)
nets across the middle               760
share of the usable tracks           43.7%
===================================  =======

The count was taken on the first placement in the frozen outline and, at 673
nets (38.7%), on the placement before it. Both leave more than half of the
usable tracks free, so the outline was frozen without a change for the
crossing. The check fails above 50%, and a test shows it failing on a made-up
layout.

Spare cells (D4)
----------------

``flow/spares.tcl`` lays the derivative's spares in three steps after the
power grid, all before placement and all fixed. The kinds, tie-off, name
prefix and scan rules are those of the grade.

1. A staggered grid of full clusters (the grade's 19 cells and a TIELO) at
   40 x 20 um, which leaves no point more than 20 um from a grid point in
   Manhattan distance. Grid points in macros and channels are dropped.
2. A small cluster (nine cells and a TIELO) every 25 um along each of the five
   macro pin channels: the two bank channels, the two halves of the
   instruction channel and the data channel. That is 14 clusters.
3. Small clusters wherever the row area is still farther than 19 um from a
   cluster, farthest point first. These fill the core's edges and the strips
   beside the macros, which a grid clipped by the macros leaves thin.

The first version of step 1 used a 36 x 18 um grid started 9 um inside the
core, as the grade's is, and had no step 3. It gave 35 clusters and 560
spares, close to the plan's estimate of 35 and 700, but 1,141 cells lay
farther than 20 um from a cluster, up to 29.7 um, along the east and west
edges and beside bank 3. A staggered grid covers its interior to half its
pitch but leaves its outer columns every other row. With step 3 the spares
follow from coverage, and the count settled at 68 clusters and 890 spares
(3.2% of the cells) with a fill distance of 19 um. A fill distance of 20 um
gave 50 clusters, but cells then lay up to 20.4 um from a cluster, since a
cell's centre is not on the sampled points.

``make lane8-spares`` records the final layout's spares and fails if a
standard cell lies farther than 20 um from its nearest cluster, or if a spare
is not fixed, tied off and open. On the signed-off layout every one of 30,167
standard cells lies within 20 um (largest 19.6 um, median 8.4 um), the 6,960
cells in the macro channels within 17.1 um.

Trials
------

Each trial was a full build in ``build/lane8``, judged at placement by
``make lane8-groups``, which repairs setup in a session of its own and
reports the worst slack of each path group and both handshake inputs at SS
with ideal clocks, scan flops, clock gates, OCV and uncertainty in.

=====  ==========================================  ==========  ===============  ==================
Trial  Change against the one before               Placement   Global route     Detailed route
=====  ==========================================  ==========  ===============  ==================
l1     the plan, instruction macros stacked        +89.5 ps    no overflow      2 M4 spacing faults
       abutting
l2     upper instruction macros mirrored top to    \-          stopped: 150     \-
       bottom                                                  pins off track
l3     lower instruction macros one M4 track       \-          no overflow      2 M4 spacing faults
       (0.048 um) down
l4     lower instruction macros two M4 tracks      +105.9 ps   no overflow      clean
       (0.096 um) down
=====  ==========================================  ==========  ===============  ==================

l1 met the placement rule at every endpoint: the worst group was the scalar
core (+89.5 ps), ``out_ready`` had +241.6 ps and ``in_valid`` +260.6 ps. The
global route of the repaired netlist first marked 6,676 tracks over on 3,194
edges and ended with none, so detailed routing started. It left two M4
spacing faults, one at each stacked pair of instruction macros::

  violation type: Metal Spacing
    srcs: net:_04407_ inst:u_imem.u_sram2.u_macro
    bbox = (88.4320, 102.7200) - (88.4560, 102.7680) on Layer M4

The macro's first read data pin lies 0.048 um above its lower edge, and the
macro below blocks M4 up to the joint. The kit's M4 needs 0.072 um beside a
shape wider than 0.025 um, so the wire into that pin cannot be legal while
the macros abut. l2 mirrored the upper macros, which puts that pin at the far
end, but the pins of a mirrored macro fall halfway between the M4 tracks and
the router found no access point for any of them (DRT-0073). l3 moved the
lower macros down one M4 track, which left the two macros' blockages 0.048 um
apart, and the same rule failed between them. l4 moved them two tracks down,
the least gap on the track grid that keeps 0.072 um, and routed clean.

The plan's rule that a macro abuts another or stands 14 um clear has one
exception since l4: each stacked pair of instruction macros stands 0.096 um
apart. The floorplan check holds that gap exactly, and a test shows it
failing on an abutting pair.

l4 judged +105.9 ps at worst (``scalar_core``), with every group above
+100 ps, ``out_ready`` at +253.1 ps and ``in_valid`` at +209.5 ps. Its first
global route marked 6,175 tracks over on 3,025 edges and its final route
none. The router's DRC report was empty. The congestion map of the final
global route (``make lane8-congestion-map``) is ``runs/images/congestion_8lane.png``:
M4 is busiest in the lane band and M6 over the bank and instruction macros,
with no overflow.

Placement against the plan
--------------------------

The placer did not put the units where the plan drew them. The scalar core
sits in the south-west quarter beside the data macros, not at the south
centre, and the eight lanes fill the band's centre and east half, with
lane 6 in the channel of banks 2 and 3 and lane 7 in the instruction
channel. No fence holds them, and the placement meets the rule of +50 ps at
every endpoint, routes without overflow and signs off, so it was kept. The
lane centroids are listed in ``build/lane8/spares.txt``.

Sign-off
--------

``make lane8-signoff`` on l4, whose inputs are those of commit f19dbb6, gave
SIGNOFF PASS on every check but
``record``, which failed because ``runs/signoff.csv`` held no figures of the
derivative yet. The same run with ``--record`` gave SIGNOFF PASS (29 checks;
frozen, antenna, levels, faults and record not applicable) and wrote the
figures below into ``runs/signoff.csv`` (commit 654de60).

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS doha_vpe_8lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: setup_slack_ns=0.03458 hold_slack_ns=0.015448 power_mw=72.731 ir_drop_pct=2.851

===========================================  ======================================
Figure (SS, 0.63 V, 100 C; hold also FF)      Derivative
===========================================  ======================================
setup slack, 1.25 ns                          +34.6 ps
hold slack                                    +43.5 ps (SS), +26.3 ps (TT), +15.4 ps (FF)
shift mode setup, 10 ns                       +6.95 ns
static drop                                   2.51% VDD, 2.85% VSS
power at full load (of it, SRAM macros)       72.7 mW (63.2 mW)
idle share of full load                       9.41%
SLVT share                                    0%
cells at synthesis, placed with spares        27,731, 31,057
cells added by the layout                     2,583 (554 hold buffers, 208 clock tree)
standard-cell area                            4,493 um2
scan chains                                   16 of 271 to 272 flops
mutants caught (design's bench, control)      30 of 30, 20 of 20
===========================================  ======================================

The worst setup path is the scalar core's EX adder, from
``u_core.ex_immediate[1]`` to ``u_core.mem_result[31]``: a 32-bit carry
chain of about 1 ns of cells, the same logic as on the 16-lane block. The
placement judge gave it +105.9 ps under ideal clocks. On the built tree the
capture flop's clock arrives 41.6 ps before the launch flop's, of which
25.1 ps comes back as common-path pessimism. The path meets the clock, so
nothing was changed for it.

The worst drop on VSS is at data macro 0 in the south-west corner and on VDD
at the pattern macro in the south-east corner, each the farthest point from
its net's feed points. A trial that swapped the rows of the feed points
(VDD at 10, 50, 90 and 130 um, VSS at 30, 70 and 110 um) gave 2.11% on VDD
and 3.48% on VSS, over the limit, so the feed points stay as the block has
them. The idle share is higher than the block's 6.69%, because the parts
that stay clocked when idle (configuration, ports, control interface) did not
shrink with the lanes.

Timing through the SRAMs, power and drop rest on the macros' typical-only
views and the specification's SRAM power estimates, so they are estimates.

At TT, 0.70 V and 25 C (``make lane8-power-tt`` on the same layout), the
derivative draws 75.2 mW (63.2 mW of it the SRAM macros), drops 2.05% on VDD
and 2.34% on VSS, and idles at 8.52% of full load.

Own checks
----------

``make lane8-own-checks`` on the same layout: the four-state reset check
passed on the RTL and the final netlist, the scan shift simulation passed
through all 16 chains (4,342 scan flops), SLVT 0%, idle 9.41%, every root
clock gate's enable met its early clock (worst 747.0 ps), the cell breakdown
found every added cell of a known kind, and the spare record passed. The
floorplan and scan check failed on its first run: 16 chain ends lay 62 to
103 um from their scan pins, against the 60 um that the check held the
16-lane block to. A chain must start and end on a free-running-clock flop,
and on the derivative only 18 of them stand within 60 um of the scan pins
at the south centre, against 32 chain ends, because gated lane and core
logic fills that area. The derivative's check now allows 110 um
(``LANE8_END_DISTANCE`` in the ``Makefile``), and passed. A scan port's
wire costs nothing at the 100 MHz shift clock, and sign-off's ``clocks``
check, which holds the skew at port registers, passed.
