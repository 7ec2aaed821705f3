Metal-only change: WB_STATUS on the grade's spares
==================================================

The metal-only database, ``doha_vpe_1ghz_meco``, is the grade with spares
(``runs/spares_1ghz.rst``) with ``WB_STATUS`` added in metal only: no cell
was added, removed, moved, resized or swapped, and only pin connections,
wires and vias changed. *Doha-VPE interface*, section Write-back status,
specifies the register, and ``meco/`` holds the RTL and bench patches. The
full list of spares, pins, nets and masks is in ``runs/meco_1ghz_change.rst``.

How the change is made
----------------------

``make meco`` runs three steps.

1. The patched RTL is synthesized as the change's reference, with the nets
   that the change taps kept under their RTL names (``make meco-synth``).
2. ``scripts/meco_plan.py`` simulates the grade's final netlist and the
   reference together over 4,096 register states and finds, for each tap,
   the net of the grade that carries it: the 16 saturate selects, each lane's
   ``wb_from_acc``, the VM2 valid, store and output flops, the reset flop,
   the old configuration read bit 0, and the widest decodes of the inbound
   head and the read address that the grade already holds. It then picks the
   nearest spare of each kind for each new gate, puts the 17 new flops on the
   nearest leaf of the free-running clock and in front of a chain flop on
   that clock, and checks the changed netlist against the reference at every
   register input, clock gate enable, macro pin and output.
3. ``flow/meco.tcl`` makes the pin moves on the grade's routed database,
   routes the changed nets incrementally, stops on any global-route overflow,
   routes in detail, and fails if any cell differs from the start in master,
   place, orientation or status. The flow's finish steps then write the GDS.

Trials
------

The change was laid onto a trial build of the grade (t8, byte-identical to
the signed-off grade) until sign-off passed, then onto ``build/grade``.

======  =================================================================  ================================
Run     Result                                                             Fix in the next run
======  =================================================================  ================================
1       hold -10.6 ps at FF from a new flop's scan output into a lane       insert each new flop in front of
        flop behind a clock gate, whose clock came 37 ps later              a chain flop on the free clock
2       setup -75.8 ps at SS into ``SAT``: the inbound head's decode        join the head's decode last,
        arrived at 0.86 ns and passed four AND2 and three more gates        through one AOI22
3       slew 0.38 ns (limit 0.32) on ``head_valid``, tapped by a spare      a spare buffer beside the
        58 um from its driver                                               driver of any net tapped from
                                                                           over 25 um away
4       equivalence: ``SAT`` found no partner, then differed once the       give each new net a name of its
        flops were named as the RTL's registers. Two tap buffers drove      own; the plan fails on a net
        one new net; the plan's simulation had kept the later driver.       with two drivers
5       frozen, equivalence, slack and electrical pass, 0 cells added       none
======  =================================================================  ================================

In run 4 the plan's own check had passed a netlist with two drivers on one
net, and a reference whose clear read bit 1 of the data. It now fails both:
the first as a net with two drivers, the second at ``SAT``'s input, with
directed states for the configuration write to 0x03, the load of 0x03 and
clear capture flops, and states biased so that the 16-input OR takes both
values. ``make meco-equivalence`` proved the final netlist equal to the
patched RTL, as the sign-off ``equiv`` check did.

Sign-off
--------

``make meco-signoff`` on the build of commit c37fcda passed 30 checks. The
``record`` check failed because no run had been recorded for this
configuration yet; the recorded run is in ``runs/signoff.csv``. Every own
check passed (``make meco-own-checks``).

==============================  ===================  =======================
Figure (SS unless named)        Grade with spares    Metal-only database
==============================  ===================  =======================
Setup slack                     +41.2 ps             +24.2 ps
Hold slack at FF (TT)           +14.8 (+24.6) ps     +15.6 (+22.8) ps
Drop VDD / VSS                  2.31% / 2.58%        2.31% / 2.58%
Power, workload at 1 GHz        141.6 mW             141.7 mW
Idle share                      5.92%                6.06%
SLVT share                      0%                   0%
Cells added, removed, moved     5,718 by the layout  0, 0, 0 (none resized)
Nets rerouted                                        201
Wire length                     586.1 mm             589.8 mm
Scan chains                     16 x 410 to 411      16 x 411 to 413
==============================  ===================  =======================

The worst setup path is now lane 15's ``acc_q[39]`` into ``wb_data[243]``
(+24.2 ps). Its lane's saturate select now also drives the capture gate, and
the write-back group's worst slack fell from +37.0 to +15.7 ps on the same
parasitics in the flow's timer (``flow/report_groups.tcl``). The new paths
themselves have more room: the worst setup path through the change's nets is
+111.3 ps (lane 13's ACC into its capture flop) and the worst hold path +27.0
ps at FF (a new flop's scan output into the next chain flop). The 17 new
flops clock in idle too, so the idle share rose by 0.14 points.

Masks
-----

``make meco-masks`` compares the flattened GDS with the grade's, layer by
layer. Twelve layers differ, V1 to M7 (drawing), and no other: M1, the
device layers and the cells' own layers are unchanged, and the frozen check
found no change to the base layers, ports, pins, pin order or outline. The
comparison was seen to fail when M7 was left out of the layers allowed to
change.

=====  ===============  ===============
Layer  Shapes removed   Shapes added
=====  ===============  ===============
V1     530              633
M2     408              662
V2     650              985
M3     372              693
V3     310              570
M4     203              456
V4     173              407
M5     77               316
V5     26               254
M6     16               240
V6     8                254
M7     5                119
=====  ===============  ===============

Spares used
-----------

The change uses 94 of the 1,220 spares: 17 SDFHx1, 23 AND2x2, 21 NOR2, 12
NAND2, 16 BUFx2, 4 OR2x2 and 1 AOI22x1. The plan moved existing pins 18
times: the one load of the old configuration read bit, and the scan inputs
of 13 chain flops, four of them twice where two new flops stand in front of
one chain flop. Of the 16 buffers, four carry the write-back qualifier to
the lanes and twelve tap grade nets whose spares stood more than 25 um from
their drivers. The plan's estimate of about 45 spares left out these
buffers, the per-lane gate that joins ``wb_from_acc`` with the qualifier,
and the decodes that the grade did not already hold.

Own checks
----------

The reset check passed on the patched RTL and the netlist, the scan shift
moved 6,589 flops through 16 chains of 411 to 413 (the check allows three
flops between chains, since each chain took at most two new flops), SLVT is
0%, the root gate enables meet their clock, the floorplan and scan check
counted 17 spare flops on the chains and 105 off them, and the spare record
found 94 spares used and 1,126 unused.

Typical corner
--------------

Release 2.1 left the metal-only database unrun at TT. ``make power-tt
SIGNOFF_CONFIG=signoff/doha_vpe_1ghz_meco.toml`` on its database, rebuilt
from release 2.1's inputs in a clean clone of commit f8172df
(``runs/release_3_0.rst``), gave 147.2 mW at 1 GHz (119.9 mW of it the SRAM
macros), 1.88% drop on VDD and 2.14% on VSS, and an idle share of 5.19%,
against 147.2 mW, 1.88%, 2.14% and 5.05% for the grade with spares.

Not checked
-----------

The plan's simulation compares 4,096 states, so it is a screen, and the
proofs are the sign-off ``equiv`` check and ``make meco-equivalence``. The
new flops take their clocks from leaves up to 43 um away, which the sign-off
timing covers, but no own check bounds that wire.
