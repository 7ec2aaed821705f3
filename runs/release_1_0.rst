Release 1.0: both databases from a clean checkout
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
``e4442d7`` with ``build/`` linked to an empty folder. It rebuilt the
signed-off block from synthesis to GDS, wrote its views, ran the sign-off
command and the own checks, then applied the late change's patches, took the
ECO on the routed database, wrote its views and ran the command and the own
checks on it. ``--record`` wrote the main figures of both configurations to
``runs/signoff.csv``, so the record check was not applicable in this run.
The rebuilt block was byte-identical to the closure trial exp18
(``runs/closure_routing.rst``): its final DEF had the same checksum.

Signed-off block
----------------

The command gave ``SIGNOFF PASS doha_vpe: 30 passed; not applicable: frozen,
antenna, levels, record``. Lines from its report::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: ... power_mw=113.01 period_ns=1.25 setup_slack_ns=0.044867 hold_slack_ns=0.014157

The own checks passed: scan shift through 16 chains of at most 410 of the
6,555 flops, the four-state reset check on the RTL and the final netlist,
0% SLVT, idle at 6.53% of full load, the room for the late change (write-back
into 53.4% of the period, bank channels at most 20.4% dense) and every root
gate enable, the tightest with 639.2 ps of slack.

ECO database
------------

The command gave ``SIGNOFF PASS doha_vpe_eco: 30 passed; not applicable:
antenna, levels, faults, record``. Lines from its report::

   PASS  frozen       6 of 6 items passed
   PASS  goals        8 of 8 items passed
   figures: ... synth_cells=43436 ... power_mw=113.43 period_ns=1.25 setup_slack_ns=0.060634 hold_slack_ns=0.015285

The frozen check found no change of ports, pins, pin order, outline or
placement, with 3,760 cells added, 9 removed, none moved or resized and
6,432 nets rerouted. The own checks passed on the ECO database: scan shift
through 16 chains of at most 411 of the 6,572 flops, the four-state reset
check on the patched RTL and the ECO netlist, 0% SLVT, idle at 6.46% of full
load, and every root gate enable, the tightest with 638.8 ps of slack.

Release bars
------------

``make release`` then ran in the same clone at commit ``ca02f70``, which adds
the recorded figures and the documents. No stage of the layout redid itself,
since none of its inputs changed. The command ran with ``--release`` on both
configurations and compared the figures with ``runs/signoff.csv``::

   SIGNOFF PASS doha_vpe: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS doha_vpe_eco: 31 passed; not applicable: antenna, levels, faults

Every own check passed again on both databases.

Before and after
----------------

===========================  ==============  ==============  ==============
Figure                       be7849f         Release block   Release ECO
===========================  ==============  ==============  ==============
Setup slack, SS              +20.6 ps        +44.9 ps        +60.6 ps
Hold slack, FF               +9.4 ps         +14.2 ps        +15.3 ps
Power at SS (macros)         113.0 (96.3)    113.0 (96.3)    113.4 (96.3)
Power at TT                  117.3 mW        117.2 mW            not run
Drop at SS, VDD / VSS        1.69 / 2.88%    2.13 / 2.57%    2.13 / 2.57%
Drop at TT, worst rail       2.48%           2.11%           not run
Idle ratio at SS             6.64%           6.53%           6.46%
Idle ratio at TT             5.65%           5.44%            not run
Clock latency at SS          366 ps          291 ps          292 ps
Placed cells                 48,274          47,001          50,752
Global-route overflow        212             0               not reported
===========================  ==============  ==============  ==============

The be7849f figures at SS come from a power and drop run of the sign-off
command on that database under the new lock; those at TT from its recorded
sign-off. The TT figures of the release block come from a trial
configuration with the power corner set to TT, which was not committed.
