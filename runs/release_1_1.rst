Release 1.1: fewer cells from the layout, both databases from a clean checkout
==============================================================================

Release 1.1 keeps the RTL, the constraints and the late change of release 1.0
(``runs/release_1_0.rst``). Its layout differs in one respect: the placer
keeps none of its own timing repair, and swells cells in crowded areas until
the routes need 90% of the tracks (``flow/config.mk``). The layout then adds
5,389 cells to synthesis instead of 6,039, within the plan's 3,000 to 6,000
(review finding R8; the trials are in ``runs/closure_routing.rst``, section
Repair during placement). The release also brings three fixes found on the
way, each in a commit of its own:

* The flow's overflow check read congestion markers that earlier routes of
  the same stage had left in the database, and stopped two trial layouts
  whose final global route had no overflow. It now clears them first and
  counts the final route's own markers; the ECO's incremental routes are
  checked the same way (``runs/eco_change.rst``).
* The ECO's own checks passed the ECO's sources to the reset check under the
  name of the block's RTL list, which the block's synthesis stamp hashes. The
  first of them therefore rebuilt the signed-off block from the patched RTL,
  ran the ECO on that, and the next check rebuilt it back. The block's
  synthesis now refuses the ECO's sources, and the reset check takes them
  under a name of its own. The Makefile of release 1.0 had the same fault:
  the stamps of its build show the block's stages last redone at the end of
  its run, so the reset check of its ECO netlist ran on an ECO taken on a
  block synthesized from the patched RTL. Its other checks ran on databases
  that the rebuild made byte-identical to the signed-off ones.
* The ECO bench did not catch a mutant that clears one bit of one lane's
  sticky OR in the rounding. ``eco_roundshift`` now breaks ties by one dropped
  bit at a time in every lane, and the mutant is caught
  (``doc/verification.rst``).

Recorded run
------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
``22865f6`` with ``build/`` linked to an empty folder. It rebuilt the block
from synthesis to GDS, wrote its views, ran the sign-off command and the own
checks, then applied the late change's patches, took the ECO on the routed
database, wrote its views and ran the command and the own checks on it.
``--record`` wrote the main figures of both configurations to
``runs/signoff.csv``. The block's final DEF was byte-identical to the trial
placement_rc_target_09, and its committed views equal the rebuilt ones.

Signed-off block
----------------

The command gave ``SIGNOFF PASS doha_vpe: 30 passed; not applicable: frozen,
antenna, levels, record``. Lines from its report::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: ... power_mw=113.08 period_ns=1.25 setup_slack_ns=0.05645 hold_slack_ns=0.011655

The own checks passed: scan shift through 16 chains of at most 410 of the
6,555 flops, the four-state reset check on the RTL and the final netlist,
0% SLVT, idle at 6.69% of full load (1.120 mW against 16.750 mW of standard
cells), the room for the late change (write-back into 53.1% of the period,
bank channels at most 23.8% dense) and every root gate enable, the tightest
with 732.3 ps of slack.

ECO database
------------

The command gave ``SIGNOFF PASS doha_vpe_eco: 30 passed; not applicable:
antenna, levels, faults, record``. Lines from its report::

   PASS  frozen       6 of 6 items passed
   PASS  goals        8 of 8 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... synth_cells=43436 ... power_mw=113.47 period_ns=1.25 setup_slack_ns=0.04496 hold_slack_ns=0.015621

The frozen check found no change of ports, pins, pin order, outline or
placement, with 3,366 cells added, one removed (the inverter named under
``except``), none moved and 5,676 nets rerouted. Both incremental global
routes of the ECO had no overflowing gcell edge. The mutants check caught 30
of 30 mutants with both benches, 29 with the design's bench alone; the one
left is the lane gate's (``doc/verification.rst``). The own checks passed on
the ECO database: scan shift through 16 chains of at most 411 of the 6,572
flops, the four-state reset check on the patched RTL and the ECO netlist,
0% SLVT, idle at 6.58% of full load (1.128 mW against 17.143 mW of standard
cells), and every root gate enable, the tightest with 731.8 ps of slack.
``make eco-equivalence`` proved the ECO netlist equal to the patched RTL
(equivalent, exit status 0, with ``scan_en`` held at 0), on the trial's ECO
netlist first and, after the release run below, on this clone's own at commit
``48667c2``, with no stage redone.

Release bars
------------

``make release`` then ran in the same clone at commit ``08980f3``, which adds
the recorded figures and the documents. No stage of the layout or of the ECO
redid itself, since none of their inputs changed. The command ran with
``--release`` on both configurations and compared the figures with
``runs/signoff.csv``::

   SIGNOFF PASS doha_vpe: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS doha_vpe_eco: 31 passed; not applicable: antenna, levels, faults

Every own check passed again on both databases, with the same figures. At
the release bars only the design's bench counts for mutants: it caught 29 of
30 on each configuration, and the survivor is the lane gate's, which only
the second bench sees (``doc/verification.rst``).

Before and after
----------------

===========================  ==============  ==============  ==============  ==============
Figure                       Release 1.0     Release 1.1     1.0 ECO         1.1 ECO
===========================  ==============  ==============  ==============  ==============
Cells added by the layout    6,039           5,389
Placed cells                 47,001          46,351          50,752          49,716
Setup slack, SS              +44.9 ps        +56.5 ps        +60.6 ps        +45.0 ps
Hold slack, FF               +14.2 ps        +11.7 ps        +15.3 ps        +15.6 ps
Power at SS (macros)         113.0 (96.3)    113.1 (96.3)    113.4 (96.3)    113.5 (96.3)
Power at TT                  117.2 mW        117.2 mW        not run         117.7 mW
Drop at SS, VDD / VSS        2.13 / 2.57%    2.12 / 2.59%    2.13 / 2.57%    2.13 / 2.59%
Drop at TT, worst rail       2.11%           2.13%           not run         2.14%
Idle ratio at SS             6.53%           6.69%           6.46%           6.58%
Idle ratio at TT             5.44%           5.50%           not run         5.39%
Mean clock arrival at SS     291 ps          279 ps          292 ps          280 ps
Wire length                  592.1 mm        569.1 mm
Cells added by the ECO                                       3,760           3,366
Nets rerouted by the ECO                                     6,432           5,676
===========================  ==============  ==============  ==============  ==============

The TT figures of release 1.0 come from a trial configuration with the
power corner set to TT, run on the same layout, which was not committed.
Those of release 1.1 were measured again by ``make power-tt`` and ``make
eco-power-tt`` at commit ``53c18a9``, on the databases of the release clone.
These targets copy the locked limits with the power corner set to TT into
``build/signoff/`` and run the sign-off command's power and drop checks on
the workload and its power check on the idle window. The block gave the
trial's figures again (117.2 mW, drop 1.73% on VDD and 2.13% on VSS, idle
5.50%). The ECO database gave 117.7 mW, a drop of 1.74% and 2.14%, and idle
5.39%.

Leakage hardly moves between the corners (2.10 mW at SS and 1.95 mW at TT,
at full load in the block), because 1.93 mW of it comes from the macros'
views, which have one typical corner. The standard cells' own leakage,
summed from the power check's instance table, is 0.161 mW at SS against
0.0148 mW at TT, 11 times as much.

The worst setup path of release 1.1 runs in lane 4 from ACC back into ACC,
+56.5 ps in the block (from ``acc_clear``) and +45.0 ps in the ECO database
(from ``acc_q[1]``), whose ACC flops also drive the rounding logic. In release
1.0 the block's worst path ended at instruction macro 1 (+44.9 ps) and the
ECO's ran through lane 9's ACC (+60.6 ps). The figures come from the sign-off
reports ``timing/func/SS/setup.rpt`` of each run.
