1 GHz grade: from the first placement to sign-off
=================================================

The 1 GHz grade is the 800 MHz block's RTL with the late change's three
patches and the grade's own patches in ``grade_1ghz/``, laid out afresh in the
released outline under ``flow/config_1ghz.mk`` (*Doha-VPE design*, section
1 GHz grade). Five trial layouts led to it. Each was judged at placement
before it was routed, and the last one was signed off.

How a placement is judged
-------------------------

The placer keeps none of its own timing repair (review finding R8), so a
placed database still has the synthesized cell sizes and no buffers on long
or heavily loaded nets. Its raw slack measures that missing repair more than
the structure: the first placement read -189 ps at the outbound data flops,
on a path whose OA332 and OA331 gates took 162 and 183 ps each behind a
fan-out of 22. ``make grade-groups`` therefore repairs setup in a session of
its own, as the flow does once the tree stands, with placement parasitics and
ideal clocks, and reports the worst slack of each group of endpoints without
writing anything back (``flow/report_groups.tcl``). The rule is the one set for
the grade: every endpoint at +50 ps or more, and both handshake inputs within
their budgets. On release 1.1's own placement at 1.25 ns the same judge reads
+76.6 ps, and its sign-off read +56.5 ps.

The groups are those of review finding G1, plus the write-back registers and
the inbound port.

=====================  =========================================================
Group                  Endpoints
=====================  =========================================================
``acc_loop``           ``acc_q`` of every lane
``scalar_core``        every register of ``u_core`` and ``u_imem``, and the
                       instruction macros' enable and address pins
``vx_into_t``          ``t_q`` of every lane
``outbound``           every register of ``u_outbound``
``vm1_csa``            ``sum_q`` and ``carry_q`` of every lane
``bank_gates``         the bank macros' input pins, the enable flops of the
                       root clock gates and ``opnd_on``
``write_back``         ``wb_data``
``inbound``            every register of ``u_inbound``
=====================  =========================================================

Trials
------

Worst setup slack in ps of each group at placement, judged as above. The
handshake rows give the worst path from each input pin.

=================  =======  =======  =======  =======  =======  ==============
Group              t1       t2       t3       t4       t5       t5 routed
=================  =======  =======  =======  =======  =======  ==============
``acc_loop``       +49.2    +54.7    +103.3   +120.9   +139.0   +65.6
``scalar_core``    +59.2    +55.3    +46.9    +73.5    +51.1    +51.3
``vx_into_t``      +58.2    +64.2    +58.8    +74.7    +66.7    +52.6
``outbound``       +63.2    +82.3    +85.6    +94.1    +78.1    +62.3
``vm1_csa``        +69.1    +66.6    +66.0    +83.8    +80.3    +48.3
``bank_gates``     +119.1   +129.5   +146.7   +164.4   +145.8   +113.0
``write_back``     +49.6    +81.7    +84.1    +84.3    +75.3    +52.8
``inbound``        +101.0   +69.3    +74.5    +86.3    +82.7    +57.0
other endpoints    > +50    > +50    > +50    > +50    > +50    +41.3
``out_ready`` in   +63.2    +82.3    +85.6    +94.1    +78.1    +62.3
``in_valid`` in    +101.0   +66.4    +74.5    +86.3    +82.7    +41.3
Worst              +49.2    +54.7    +46.9    +73.5    +51.1    +41.3
Sign-off setup     +23.0    +42.2    not run  +47.9    +40.2
=================  =======  =======  =======  =======  =======  ==============

The last column is the same report on the routed t5 layout with the
parasitics that its sign-off run extracted at SS and the clocks propagated
through the built tree. Its worst path, ``in_valid`` into ``in_ready``
(+41.3 ps), is the one that the sign-off command reports at +40.2 ps.

t1, the late change's RTL at 1.0 ns. Synthesis at the shorter period gave
44,983 cells, against 43,451 for the ECO's RTL at 1.25 ns, and the released
outline holds them at 46.6% utilization. Without the in-session repair the
placement read -189.3 ps at the outbound data flops, -169.3 ps at the
instruction macros' enable, -164.4 ps at the inbound bank register, -124.4 ps
into T, -104.9 ps into ``wb_data``, -58.9 ps into the carry-save registers and
-9.9 ps at ACC. With it, ACC and write-back came within a picosecond of the
rule, and the layout was routed to see where sign-off binds. Its sign-off
timing (run ``g_base_timing``) passed at +23.0 ps, with the ACC loop worst::

   setup/func/SS 0.02298 ns (at least 0), u_vec.gen_lane[2].u_lane.acc_clear$_DFF_P_/QN
     to u_vec.gen_lane[2].u_lane.acc_q[16]$_DFFE_PP_/D

In ``timing/func/SS/setup.rpt`` that path passes the 40-bit accumulate as a
chain of eight full adders and two majority gates, carry to carry, six of the
full adders RVT.
The drop failed (run ``g_base_power``)::

   drop/VDD 2.6546 % (at most 3), 16.7 mV at u_vec.u_pat.u_macro (207.512, 12.96)
   drop/VSS 3.2308 % (at most 3), 20.4 mV at u_vec.u_bank0.u_sram_hi.u_macro (130.968, 141.504)

t2 adds ``grade_1ghz/0002-rtl-acc-prefix-adder.patch``: each lane's
accumulate goes through a 40-bit Kogge-Stone adder of six levels. Synthesis
gave 48,197 cells. The ACC group left the sign-off path list, and sign-off
timing (run ``t2_timing``) passed at +42.2 ps with hold at +15.7 ps.

The drop came next. Straps of 3.6 um on M8 stopped the grid
(``PDN-0107 ... greater than maximum width (2.0000 um)``), so t3 widened the M8
and M9 straps from 1.6 to 2 um, the most the technology allows, and its
final global route overflowed on two gcell edges, one in the lane band at
(147.6, 69.0) and one at the foot of bank 1 at (90.1, 103.7). The flow stopped
before detailed routing. t3 had been routed without being judged; judged
afterwards on a rebuild from the same inputs, it misses the rule at the
scalar core (+46.9 ps).

The worst VSS point of t1 lies at the foot of bank 0's upper half, where the
grid had no via stacks between M5 and M8 over the upper half of each bank
macro but its top 10 um (review finding R9). t4 keeps the stacks of every
other M8 row of each net there, as the bus rows of the lane band already do.
Its global route had no overflow, and its sign-off timing, power and drop
(run ``t4_pir``) passed: setup +47.9 ps, hold +14.4 ps, 141.6 mW, drop 2.32%
on VDD and 2.53% on VSS.

Comparing t4's abstract with the released one showed every M8 and M9 strap
0.2 um west or south of its released place. The grid's offset places a
strap's centre, not its edge, and the widening had moved it. t5 keeps the
released offsets, so the strap centres, and the package feed points on them,
are where release 1.1 has them. Only the via stacks move with them.

Sign-off of t5
--------------

t5 is the grade of commit ``ac2e16b``. Its sign-off run (``signoff run
signoff/doha_vpe_1ghz.toml``) passed every check but ``record``, which needs
the grade's row in ``runs/signoff.csv``::

   PASS  slack        36 of 36 items passed, 212 s
   PASS  ir           2 of 2 items passed, 726 s
   PASS  mutants      2 of 2 items passed, 212 s
   PASS  frozen       4 of 4 items passed, 249 s
   figures: ... synth_cells=48182 ... power_mw=141.62 period_ns=1 setup_slack_ns=0.040244 hold_slack_ns=0.015177
   setup/func/SS 0.040244 ns (at least 0), in_valid to in_ready$_SDFF_PP0_/D
   hold/func/FF 0.015177 ns (at least 0), in_data[56] to u_inbound.entry_data[1][56]$_DFFE_PP_/D
   power period/clk the workload test=workload runs clk at 1 ns, and the mode func signs it off at 1 ns

``doc/images/layout_1ghz.png`` is the picture of t5's GDS that ``make
grade-picture`` draws. The bench catches 30 of 30 mutants, 29 of them by the design's own bench
alone. The frozen check finds the ports, pins, pin order and outline of
release 1.1's routed block unchanged.

Recorded run
------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
``ac2e16b`` with ``build/`` linked to an empty folder. It rebuilt the three
databases to GDS, wrote their views, and ran the sign-off command and the own
checks on each. The block's and the ECO's final DEFs were byte-identical to
release 1.1's, and the grade's to t5's, so the flow changes for the grade
move none of release 1.1's figures. The command gave::

   SIGNOFF PASS doha_vpe: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS doha_vpe_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS doha_vpe_1ghz: 30 passed; not applicable: antenna, levels, faults, record

Every own check passed on the three databases. On the grade: the four-state
reset check on its RTL and final netlist, scan shift through 16 chains, 0%
SLVT, idle at 6.07%, every root gate enable (the tightest at +428.9 ps), the
floorplan and scan check (16 chains of 410 to 411 flops, 47.3% placed
utilization) and 5,978 cells added, each of a known kind. ``--record`` wrote
the grade's figures to ``runs/signoff.csv`` beside those of the other two,
which did not change.

Release run
-----------

The clone of the recorded run was then brought to commit ``7571b6c`` and
``make release`` ran in it. Only the grade's synthesis redid itself, because
the adder patch's comment had changed, and it wrote the same netlist byte for
byte, so no later stage ran again. The command gave ``SIGNOFF PASS`` under the
release bars on the three configurations, with 31 checks passed on each (the
record check included), and every own check passed again.

Drop, idle and threshold voltage
--------------------------------

=========================  =============================  =====================
Figure at SS               t1, released grid              t5
=========================  =============================  =====================
Drop, VDD                  2.65% at the pattern macro     2.32% at the pattern
                                                          macro
Drop, VSS                  3.23% at bank 0's upper half   2.58% at instruction
                                                          macro 1
Power at full load         141.2 mW                       141.6 mW
Idle share                 6.37%                          6.07%
=========================  =============================  =====================

The idle share is the idle window's standard-cell power against the full
workload's (``make idle-ratio``): 1.351 mW against 21.221 mW for t1, and
1.314 mW against 21.664 mW for t5.

The flow sizes and swaps cells between LVT and RVT by slack in its timing
repair, and offers no SLVT cell. t2 finished with 10,267 LVT and 43,355 RVT
cells, t5 with 8,920 LVT and 44,720 RVT (0% SLVT, of 53,640 cells). No path
needed SLVT, so the grade keeps the 800 MHz block's cell set.

The layout adds 5,978 cells to t5's synthesized netlist: 712 hold buffers,
510 clock-tree buffers, 1,935 rebuffering and 333 rebuilt-logic cells of the
timing repair, 1,858 design-repair buffers at placement, 309 port buffers
and 321 tie cells (``make grade-cell-breakdown``).

At TT, 0.70 V and 25 C (``make grade-power-tt`` on t5), the grade draws
147.1 mW, drops 1.89% on VDD and 2.14% on VSS, and idles at 5.05% of full
load.

Not run
-------

t3's sign-off, and the power and drop of t2, were not run.
