1 GHz grade with spare cells
============================

The grade's base layers now carry 1,220 spare cells in 61 clusters, laid out
by ``flow/spares.tcl`` under the plan of *Doha-VPE design*, section Spare
cells. The grade was laid out again with them and signed off on
``signoff/doha_vpe_1ghz.toml``. This record covers the trials, the search for
the saturate select (review finding E4), the figures that moved against
release 2.0, and the checks that count spare flops apart (E5).

Trials
------

Each trial is a full build in its own folder (``make GRADE=build/trials/tN``),
judged at placement by ``make grade-groups`` before it was routed.

=====  ===========================================  ============  ==============================
Trial  Change against the one before                Placement     Global route
=====  ===========================================  ============  ==============================
t6     spares on a 27 x 13.5 um grid, release        +52.3 ps      3 edges over (M7), stopped
       2.0's settings otherwise
t7     the saturate select kept as a net in each     +48.2 ps      3 edges over (M7), stopped
       lane (E4)                                     (``vm1_csa``
                                                     lane 4)
t8     routes at 85% of the tracks in placement,     +56.6 ps      none, in a session of its own
       the final global route in a session of its
       own
=====  ===========================================  ============  ==============================

A 30 x 15 um grid came first and gave 46 clusters, under the plan's 50, so
the grid was tightened to 27 x 13.5 um before t6. t7 missed the +50 ps rule
by 1.8 ps on a multiplier path of lane 4 (an INVx6 driving 27 loads, then an
AO33 driving 16, then five full adders), and t6 and t7 both stopped before
detailed routing. Their overflowing edges were vertical M7 edges at
(147.6, 69.0) and (149.9, 74.1) um in the bus rows, where an M5 strap meets
an M8 row that keeps its via stacks. The same spot at (147.6, 69.0) stopped
trial t3 of the grade (``runs/grade_1ghz.rst``). Two changes went into t8:

* The placer swells cells until the routes need 85% of the tracks rather than
  90%, since the spares stand fixed among the lanes.
* The final global route of the repaired netlist runs in a session of its
  own. On t8 the route in the repair's session still marked two edges, and a
  second route in that session three, while the same command on the same
  database in a new session marked none. Detailed routing starts from the
  new session's route (``flow/global_route_fresh.tcl``), which still stops
  on any overflow. The 800 MHz block and its ECO keep the route of the
  repair's session, so their databases do not change.

t8 judged +56.6 ps at worst (``scalar_core``), with ``out_ready`` at +72.0 ps
and ``in_valid`` at +103.4 ps. Its sign-off timing gave +41.2 ps setup and
+14.8 ps hold at FF. ``build/grade`` rebuilt from the committed settings gave
a final DEF and netlist byte-identical to t8.

Saturate select (E4)
--------------------

``scripts/find_select.py`` simulates each lane's write-back cone over 5,214
register states (1,118 directed, 4,096 random) and lists every net that
carries the RTL's saturate select or its complement.

==========================================  ================================
Netlist                                     Lanes with the select as a net
==========================================  ================================
release 2.0 grade, final                    0, 3, 4, 5, 7, 9, 10, 11, 13, 15
release 2.0 grade, synthesized              the same ten
grade with spares, synthesized and final    all 16, on
                                            ``u_vec.gen_lane[i].u_lane.saturate``
==========================================  ================================

In lanes 1, 2, 6, 8, 12 and 14 synthesis had spread the select over the
multiplexers: lane 1 kept the out-of-range term and the rounding term
apart, lane 2 only the out-of-range term, and lane 14 neither. Synthesis
therefore keeps ``saturate`` as a net of its own in every lane (dont_touch on
the net, ``SYNTH_KEEP_NETS``), which adds 330 cells to the grade's 48,182
and changes no function; the grade's equivalence and ``rtl`` checks pass.
On the final netlist ``make select-search`` with the kept name passes in all
16 lanes (``build/grade/select_search.txt``).

Sign-off
--------

``make grade-signoff`` on the grade with spares at commit 29b2e51 gave every
check but ``rebuilt``, which had read the views while ``make grade-views``
rewrote them. After the committed timing models were updated from that
build, ``--only rebuilt`` passed. Every own check passed
(``make grade-own-checks``).

======================================  ===============  ===================
Figure (SS unless named)                Release 2.0      With spares
======================================  ===============  ===================
Setup slack                             +40.2 ps         +41.2 ps
Hold slack at FF (TT)                   +15.2 (+24.4) ps +14.8 (+24.6) ps
Drop VDD / VSS                          2.32% / 2.58%    2.31% / 2.58%
Power, workload at 1 GHz                141.6 mW         141.6 mW
Idle share                              6.07%            5.92%
SLVT share                              0%               0%
Utilization (sign-off)                  49.07%           49.38%
Starting utilization (floorplan)        47.3%            47.7%
Synthesized cells                       48,182           48,512
Cells added by the layout               5,978            5,718
Spare cells                             none             1,220 (153.0 um2)
Wire length                             575.2 mm         586.1 mm
======================================  ===============  ===================

The worst setup path moved from ``in_valid`` into ``in_ready`` (+40.2 ps) to
lane 14's multiplier into ``sum_q[16]`` (+41.2 ps), and the worst hold path
at FF is ``in_data[63]`` into the skid buffer (+14.8 ps). The layout is new,
so these are placement differences, not an effect of the spares on a path.
The spares add 0.3 points of utilization and draw only leakage, so power
and drop stay within 0.1 mW and 0.01 points. The layout added 504 clock-tree cells, 650 hold buffers, 1,938
rebuffering and 1,641 design-repair buffers, 355 rebuilt gates, 309 port
buffers and 321 tie cells.

Spares by kind: AND2x2 122, AOI22x1 61, BUFx2 122, INVx1 122, INVx2 61,
NAND2x1 61, NAND2x2 61, NOR2x1 61, NOR2x2 61, OAI22x1 61, OR2x2 122,
SDFHx1 122, TIELOx1 61, XOR2x1 61, XOR2x2 61. Every spare is FIXED, every
input is on its cluster's tie net and every output is open
(``make grade-spares``, which fails otherwise; ``build/grade/spares.txt``).

Coverage
--------

Of the 53,586 other standard cells, 81.4% lie within 20 um (Manhattan) of a
cluster and 85.1% within 25 um. Outside the eight macro channels 293 of
41,763 cells are farther than 20 um, and none farther than 28.8 um. Inside
the channels, where the plan allows no cluster, 9,663 of 11,823 cells are
farther than 20 um, up to 104.4 um at the heads of the bank channels (the
clock cells of a bank's root gate). The two rules of the plan cannot both hold there,
so a change that needs the channel heads must reach them by wire. Each lane's
cells have a cluster within 2 to 27 um of their centroid. Lanes 5, 6 and 14
have their centroids in bank channels, 24 to 27 um from the nearest cluster.

Spare flops in the checks (E5)
------------------------------

Scan stitching and chain reordering skip the ``spare_`` flops, so the 16
chains keep 410 to 411 flops (6,572 in all). The scan shift simulation
shifted 6,572 flops and ``scripts/scan_check.py`` counted the 122 spare flops
apart. The floorplan check traced the same chains and counted 122 spare
flops off them. Both checks were seen to fail on a flop that is not a spare:

* ``check_floorplan.py`` on the grade's placed DEF with
  ``u_vec.gen_lane[5].u_lane.acc_q[20]`` cut out of its chain: "FAIL 1 scan
  flops are on no chain".
* The scan shift of the final netlist with the same flop cut out: "FAIL
  6571 flops shifted through, 6572 scan flops in the netlist".

The tests in ``tests/test_scan_check.py`` and ``tests/test_check_floorplan.py``
show the same on small cases, and that a tied-off spare flop passes.

Typical corner
--------------

Release 2.1 left the grade with spares unrun at TT. ``make grade-power-tt``
on its database, rebuilt from release 2.1's inputs in a clean clone of
commit f8172df (``runs/release_3_0.rst``), gave 147.2 mW at 1 GHz (119.9 mW
of it the SRAM macros), 1.88% drop on VDD and 2.14% on VSS, and an idle
share of 5.05%. Release 2.0's grade without spares gave 147.1 mW, 1.89%,
2.14% and 5.05% (``runs/grade_1ghz.rst``).

Not checked
-----------

The cluster places follow the grid and the floorplan alone, and no check
measures how far a future change's logic is from them beyond the coverage
above. The trial folders are not kept.
