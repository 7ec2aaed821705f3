Quad cluster
============

The quad cluster ``doha_vpe_quad`` (*Doha-VPE quad cluster*) holds four
released compact PEs as hardened partitions, ``u_pe0`` to ``u_pe3``, with
56 flops, a clock tree, scan, grid and pins of its own. The PE is used as
released: its layout, netlist and timing views are those of release 3.1
(final DEF ``04b4ce70``), and only its abstract changed, to leave its M9
straps open (*Doha-VPE integration*, section Compact PE). The figures below
come from the cluster's flow on the commit that this record lands with (final
DEF SHA-256 beginning ``abe3944a``) and from its sign-off run
``build/signoff/doha_vpe_quad`` with ``--record``, unless a row names
another run.

Floorplan
---------

``flow/floorplan_quad.py`` places the PEs and pins and prints the outline
against the goal.

=============================  ==============================================
Item                           Figure
=============================  ==============================================
Die                            943.38 x 177.12 um, 167,091 um2 (goal at most
                               170,000 um2)
Four PE dies, edge to edge     145,712 um2; the cluster takes 14.7% more
PEs                            x = 2.16 + 240 *k* um, y = 10.8 um, R0; pitch
                               240 um, gaps 20.976 um
Strip                          32 rows from y = 2.16 to 10.8 um, 939.06 um
                               long, 8,113 um2
Pins                           in_* at x = 0 and out_* at x = 943.38 um, on
                               M4 at the PEs' heights (57.23 to 88.67 um);
                               control pins under each PE's own on M5;
                               ``clk``, ``rst_n`` and ``scan_en`` at
                               x = 471.66, 470.70 and 472.62 um
Feed points                    each PE's released set moved with it: 120 VDD
                               and 80 VSS points on M9, 40 um apart for each
                               net
=============================  ==============================================

The die is as wide as the four PEs at their pitch and two margins of
2.16 um, rounded up to whole sites, and as tall as a PE and the strip with
its lower margin. Every PE origin lies on the 0.048 um grid of the M4 and M5
tracks, so the PEs' pins lie on the cluster's tracks.

Layout trials
-------------

Each trial ran the flow from the stage that changed; the layouts were judged
at global route and by the sign-off's timing and layout checks before any
deck was run.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Trial
     - Change
     - Result
   * - 1
     - First layout: rows only in the strip, the PEs' straps run up on M9,
       the H-tree and 12 delay buffers a PE
     - Global route overflowed at the west edge: hold repair had buffered
       the ``in_data`` nets in the strip, 50 um below their pins. The
       streaming nets were made untouchable before repair.
   * - 2
     - Streaming nets untouched; 13, then 14 delay buffers
     - No overflow and 0 routing violations but 6 on M9: the straps in the
       gaps beside a PE's edge came within 1 um of the PE's M9 obstruction.
       Those six straps now stop at the strip. Cluster flops +10.2 ps from
       the PEs' registers at SS with 14 buffers (flow estimate).
   * - 3
     - Port buffers on the 86 control, reset and scan ports; the cluster's
       flops in the links before each PE
     - Sign-off failed ``equiv`` and ``rtl`` at 56 PE scan inputs, which the
       RTL wires to the previous PE: the flops moved to the chains' tails,
       after PE 3. A net kept the name ``scan_out[c]`` after its port moved
       and fought the port's driver in the netlist (``structure``): it is
       renamed.
   * - 4
     - The first whole sign-off run
     - Every check passed but the three open items; DRC on the merged GDS
       took 2,370 s on 12 cores, LVS 977 s. Flat timing on its extraction
       gave the PE clock pins 10.7 ps apart at SS, over the 10 ps of the
       plan.
   * - 5 (signed off)
     - The tree's nets at twice the width and spacing; no hold cells on the
       scan inputs to PE 0
     - PE clock pins 6.7 ps apart at SS on the sign-off extraction, every
       flat slack positive; this is the layout signed off.
   * - 6 (measured, not kept)
     - As 5 with 13 delay buffers
     - The inbound port changes 1.5 ps before PE 0's registers, and a
       control output misses hold by 5.0 ps at FF in the flat run.

Clock tree
----------

The root buffer at the south centre drives a branch buffer in the middle of
each pair of PEs, and each branch a leaf buffer under each PE's ``clk``
pin. The leaf also feeds 14 LVT buffers, and the last of them the cluster's
flops under that PE, which the tree builder then buffers once. The trunk,
branches and leaves take a routing rule of twice the width and spacing.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - PE clock pins, midpoints of early and late (flat run, ps)
     - 181.5 to 188.2
     - 144.5 to 150.8
     - 123.3 to 129.1
   * - Spread of the four PE clock pins (flat run, late arrivals)
     - 7.1 ps
     - 6.6 ps
     - 6.2 ps
   * - PEs' registers after their clock pin (flat run; PE's own run)
     - 279.6 to 279.8 ps (284.2)
     - 207.6 to 207.7 ps (210.6)
     - 167.0 to 167.1 ps (169.2)
   * - Cluster's flops, mean late arrival, against PE 0's registers
     - +6.7 ps
     - -1.0 ps
     - -8.2 ps

The project's own clock script, ``make quad-clock-balance``, judges the
skew between the PE clock pins and each cluster flop against its PE's pin
plus the PE's insertion delay at SS; its result is in `Own checks`_.

Flat timing
-----------

``make quad-flat-timing`` links the cluster's sign-off netlist with the PE's
sign-off netlist four times, reads each level's sign-off parasitics (each
PE's with ``-path``), and times both modes at each corner in a session of its
own. Worst slacks, ps:

=====  ======  =========  ========  ============  ===========  ===============
Mode   Corner  Setup all  Hold all  Setup in PEs  Hold in PEs  PE's own run
=====  ======  =========  ========  ============  ===========  ===============
func   SS      +42.1      +39.9     +42.1         +41.3        +42.4 / +41.3
func   TT      +289.2     +19.0     +391.9        +25.9        +317.3 / +25.9
func   FF      +382.9     +7.8      +522.0        +15.9        +406.5 / +15.9
shift  SS      +6868.6    +39.9     +8792.1       +41.3        +6906.8 / +41.3
shift  TT      +7039.2    +19.0     +9141.9       +25.9        +7067.3 / +25.9
shift  FF      +7132.9    +7.8      +9272.0       +15.9        +7156.5 / +15.9
=====  ======  =========  ========  ============  ===========  ===============

Hold inside the PEs equals their own run's. The crossing table
(``build/flat/real/table.txt``) gives each class's arrival at the PE pins,
measured from that PE's own registers, against the budget that the PE's own
sign-off assumed. At func SS:

=============================  ======  ===============  =======  ======  ======
Crossing                       Budget  Arrival late     Setup    Hold    Result
=============================  ======  ===============  =======  ======  ======
Inbound port to PE 0           560     560.9            +198.0   +42.5   miss
PE 0 in_ready to the port      560     194.6 (out)      +408.6   +104.9  pass
PE k to PE k+1 (data, valid)   560     359.3 to 370.8   +494.8   +222.3  pass
PE k+1 in_ready to PE k        500     182.2 to 193.7   +434.1   +206.9  pass
PE 3 to the outbound port      500     365.1 (out)      +274.7   +95.0   pass
Outbound out_ready to PE 3     500     503.0            +118.6   +39.9   miss
Control inputs                 440     146.1            +458.9   +54.3   pass
Control outputs                440     192.0 (out)      +488.3   +67.4   pass
Reset                          440     180.3            +181.3   +64.4   pass
=============================  ======  ===============  =======  ======  ======

In shift the scan inputs reach PE 0 17.0 to 34.3 ps past its 2500 ps budget
(their port buffers), and the links between the PEs and to ``scan_out``
pass with hold of at least +16.9 ps. At FF the inbound port to PE 0 holds by
+7.8 ps and arrives 1.6 ps late; ``out_ready`` arrives 2.9 ps late. Every
flat slack is positive; the budget misses stand in ``signoff/pending`` under
``quad_flat_budgets``. A PE clock pin made 300 ps late (its wire's
resistance scaled, ``make quad-flat-timing-late-pin-fails``) fails the table
at 86 points.

Three layouts were measured for the budgets:

==============================  ============  =============  ============
Layout                          Inbound       out_ready      Scan inputs
==============================  ============  =============  ============
14 delay buffers, plain tree    565.0 ps      500.8 ps       2589.3 ps
14, wide tree rule (signed off) 561.6 ps      503.0 ps       2534.3 ps
13, wide tree rule              1.5 ps early  503.9 ps       2540.3 ps
==============================  ============  =============  ============

A bare wire meets the PE's budget on both bounds only if the cluster's
reference register, whose clock arrival the locked port budgets count from,
is clocked within the wire's delay of that PE's registers, and a buffered
port never does; the 13-buffer layout also missed hold at FF.

Drop
----

The sign-off's power and drop checks stop at this level on the locked SRAM
powers, which name macros that lie inside the PEs (``signoff/pending``,
``tool:`` rows). ``make quad-drop`` stands in: the layout tool's drop analysis on the
cluster's final layout and sign-off parasitics at SS (0.63 V), fed at the
200 feed points, with the strip's cells at their computed power and the PEs
at none. The analysis takes a hardened block as one load node on one of its
straps, so with the PE's 112.2 mW there the node carries a PE's whole
current through one strap (26% of drop), which the PE's own grid spreads
over its 54 straps and its M8 rows; each PE's own drop comes from its run
instead. ``make quad-combined-drop`` adds each PE's signed-off worst drop to
the cluster's worst drop at that PE:

=====  ====  ==============  ==============  ===========
PE     Rail  Cluster         PE's own        Combined
=====  ====  ==============  ==============  ===========
u_pe0  VDD   0.093 mV        15.927 mV       2.543%
u_pe0  VSS   0.160 mV        12.323 mV       1.981%
u_pe1  VDD   0.087 mV        15.927 mV       2.542%
u_pe1  VSS   0.186 mV        12.323 mV       1.986%
u_pe2  VDD   0.086 mV        15.927 mV       2.542%
u_pe2  VSS   0.194 mV        12.323 mV       1.987%
u_pe3  VDD   0.082 mV        15.927 mV       2.541%
u_pe3  VSS   0.142 mV        12.323 mV       1.979%
=====  ====  ==============  ==============  ===========

The strip's own worst drop is 1.00 mV (0.16%) on VDD and 1.92 mV (0.30%)
on VSS. The check fails over 3% on made-up drops in its tests.

Cells, area and power
---------------------

=============================  =============================================
Item                           Figure
=============================  =============================================
Synthesis                      164 cells, 56 of them registers
Cluster cells after layout     773: the 164 of synthesis (56 flops) and
                               609 added, of them 11 tree buffers, 56 delay
                               buffers, 86 port buffers and 456 hold and
                               repair buffers; 79.5 um2 (locked at most
                               1,000 cells)
All levels                     170,216 cells
Wire, signal nets              38,239 um, of it 20,157 um on M4
Power at SS                    4 x 112.2 mW for the PEs (their own runs) and
                               0.23 mW for the strip (vectorless, the layout
                               tool's default activity), about 449.2 mW
=============================  =============================================

Among the 456 hold and repair buffers are 193 slew and load buffers and
186 rebuffers, on the strip's long nets (the reset, the scan enable and the
scan chains' tails, which run from PE 3 to the flops under each PE), and 77
hold buffers (``scripts/cell_breakdown.py`` on the final DEF).

Sign-off
--------

``make quad-signoff SIGNOFF_FLAGS=--record`` (signoff 1.6d) on the final
layout, after the compact PE's own sign-off run on its rebuilt database
(SIGNOFF PASS, 30 checks, final DEF ``04b4ce70`` as released), both on a
new machine on which ``make`` rebuilt the cluster's final DEF byte for byte
(``abe3944a``), at commit ``647b9af``. The check lines are in
``runs/quad_signoff.txt``.

=============================  ==============================================
Item                           Figure
=============================  ==============================================
Verdict                        SIGNOFF OPEN: 27 checks passed; ``power``,
                               ``ir`` and ``electrical`` open on their
                               ``tool:`` rows in ``signoff/pending``
Setup, worst (func, SS)        +106.6 ps at 1.25 ns
Hold, worst (func, FF)         +4.0 ps
Clock skew, own registers      12.2 ps; port skew 6.6 ps; clock slew 24.7 ps
``corr_cycles`` (bench)        264, limit 270
Coverage                       lines 100%, branches 100%
Mutants                        28 of 30, and control mutants 1 of 1
DRC and LVS                    pass on the merged GDS, 0 violations; the
                               run took 939 s for DRC and 465 s for LVS
Cells at every level           170,216
=============================  ==============================================

``power`` and ``ir`` stop on the locked SRAM powers, which name macros
that lie inside the PEs; ``electrical`` fails the port buffer rule on the
262 streaming ports, which the plan keeps as bare wires to the end PEs, where
the PE's own port buffer meets them. Each stays open with its stand-in
(``quad-drop`` with ``quad-combined-drop``, ``quad-stream-buffers``). The
The two mutants that survive the bench are listed. By reasoning, not by a
proof, neither can show at the RTL's ports: the PE's RTL leaves
``scan_in`` unread and ties ``scan_out`` low until the chains are stitched
after placement, so the scan link into PE 3's ``scan_in`` bit 28 stuck at 1
changes nothing there (on the netlist, ``make quad-scan-sim`` flushes every
link); and ``halt_q``'s reset value reaches PE 3 only in cycles in which the
reset flop ``pe_rst_n[3]`` holds PE 3 in reset, since both load at the same
edges, so bit 3 inverted changes nothing either. No bench test was added,
since none can tell them from the design at the RTL; the sign-off run did
not prove them equivalent. The
same three items were open, with the same texts, on the earlier machine's
run of the same DEF, where DRC took 2,463 s and LVS 1,022 s.

Own checks
----------

==================================  ==========================================
Check                               Result on the signed-off layout (run of
                                    ``make quad-own-checks`` at ``1b247aa``)
==================================  ==========================================
``quad-stream-buffers``             PASS: 262 streaming ports, each a bare
                                    wire to its end PE, where one buffer
                                    inside the PE meets it
``quad-check-floorplan``            FAIL: 21 of 393 links cross their gap
                                    through M5 and M6 (``quad_straight_links`` in pending);
                                    all else passes
``quad-clock-balance``              PASS at SS: PE clock pins 6.7 ps apart
                                    (at most 10), worst cluster flop 5.6 ps
                                    from its PE's registers (at most 25); TT
                                    and FF reported, worst 7.2 and 12.8 ps
``quad-flat-timing``                FAIL: every slack positive, three budget
                                    classes past the PE's budgets
``quad-flat-timing-late-pin-fails`` PASS: the late pin fails the table
``quad-combined-drop``              PASS: 2.543% VDD and 1.987% VSS at worst
``quad-xcheck``                     PASS on the RTL and the final netlists
``quad-scan-sim``                   PASS: 16 chains of 1,569 to 1,571 flops,
                                    25,132 in all
``quad-final-equivalence``          EQUIVALENT, the PEs as boxes
==================================  ==========================================
