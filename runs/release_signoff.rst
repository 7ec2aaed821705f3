Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of commit ``be7849f``, with an empty
build folder. It synthesized the RTL, laid the block out to GDS, wrote the
hand-off views, ran the whole sign-off and then the own checks. The final DEF
was byte for byte the one of the working tree, and the figures matched the
recorded ones.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 222 s
   PASS  lvs          7 of 7 items passed, 307 s
   PASS  gatesim      24 of 24 items passed, 411 s
   PASS  routing      6 of 6 items passed, 473 s
   PASS  power        3 of 3 items passed, 528 s
   PASS  drc          3 of 3 items passed, 583 s
   PASS  ir           2 of 2 items passed, 664 s
   PASS  faults       1 of 1 items passed, 3 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS doha_vpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The checks that were not applicable: nothing is frozen before an ECO, ASAP7
has no antenna rules, no committed view is compared with a rebuilt one, and
the block has no hardened partition.

.. code-block:: text

   PASS scan_check: every scan flop is on one of the balanced chains
   PASS slvt_share: 0.00% SLVT, limit 35.0%
   PASS idle_ratio: idle is 5.65% of full load, limit 15.0%
   PASS eco_room: write-back paths and bank channels keep the room for the late change
   PASS clock_report: every root clock gate enable meets its clock

The four-state reset check passed on the RTL and on the final netlist. The
scan check shifted through 6,555 flops in 16 chains of 409 and 410. The
whole run took about 25 minutes.
