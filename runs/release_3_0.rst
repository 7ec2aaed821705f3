Release 3.0
===========

Release 3.0 adds the 8-lane derivative ``doha_vpe_8lane`` to the block, its
ECO, the 1 GHz grade with spares and the metal-only database, which stay as
release 2.1 handed them over.

Release 2.1 on this machine
---------------------------

The session's machine was new, so release 2.1's databases were first rebuilt
in a clean clone of commit f8172df, whose inputs to the four databases are
those of release 2.1 (dd371d0): it adds only the derivative's locked limits
and a verification document. ``make final views eco eco-views`` and ``make
grade-final grade-views meco meco-views`` rebuilt the four to GDS, and every
committed abstract and timing model under ``views/`` was byte-identical to
the one that the views recipe wrote. ``make release`` in that clone then
gave SIGNOFF PASS under the release bars on the four configurations (31
checks each, with the record of ``runs/signoff.csv`` compared) and every own
check passed, the mask comparison of the metal-only database included.

======================  ================================================================
Database                SHA-256 of the final DEF (first 16 digits), release 2.1 inputs
======================  ================================================================
doha_vpe                ddc59e221326252f
doha_vpe_eco            2cce0a8c27909356
doha_vpe_1ghz           affdf043a4afabc1
doha_vpe_1ghz_meco      4cb21b10433216d6
======================  ================================================================

Release run
-----------

``make release`` (``make signoff`` under the release bars) then ran in a
clean clone of commit 654de60, the commit that records the derivative's
sign-off figures. It rebuilt the five databases to GDS with their views, ran
the sign-off command on the five configurations and ran every own check on
each database. The four released databases' final DEFs were byte-identical to
those of the clone of release 2.1's inputs above. The derivative's final DEF
was byte-identical to the build that ``runs/lane8.rst`` records, and its
committed abstract and timing models to the ones that the run wrote.

======================  =======  ========  ========  =========  ======  =======
Configuration           Verdict  Setup     Hold      Power      Drop    Mutants
======================  =======  ========  ========  =========  ======  =======
doha_vpe                PASS 31  +56.5 ps  +11.7 ps  113.1 mW   2.59%   29/30
doha_vpe_eco            PASS 31  +45.0 ps  +15.6 ps  113.5 mW   2.59%   29/30
doha_vpe_1ghz           PASS 31  +41.2 ps  +14.8 ps  141.6 mW   2.58%   29/30
doha_vpe_1ghz_meco      PASS 31  +24.2 ps  +15.6 ps  141.7 mW   2.58%   29/30
doha_vpe_8lane          PASS 30  +34.6 ps  +15.4 ps  72.7 mW    2.85%   29/30
======================  =======  ========  ========  =========  ======  =======

Setup is at SS, hold the worst of SS, TT and FF (FF in every row), and drop
the worse rail. Every run compared its figures with ``runs/signoff.csv``
(the ``record`` check). Under the release bars only the design's bench
counts against the mutants, and on every configuration the one it misses is
the lane clock gate's inverted reset term, which the second bench catches.
The derivative has 30 checks where the others have 31: it is not made on an
earlier database, so it has no ``[frozen]`` table, and like the ECO, the
grade and the metal-only database it plants no ``[[fault]]``, which the
block's configuration does.

The serial run reaches the derivative last, so its part (``make lane8-final
lane8-views``, ``make lane8-signoff SIGNOFF_FLAGS=--release`` and ``make
lane8-own-checks``) also ran alongside in a second clean clone of 654de60.
Both clones gave the row above and every own check passing, and their final
DEFs of the derivative were byte-identical. ``make release`` in the first
clone ended with exit status 0.

Every own check passed on the five databases: the four-state reset check on
the RTL and the final netlist, the scan shift through every chain, the SLVT
share, the idle share, the root clock gates' enables, the room for the late
change (block), the floorplan and scan check, the cell breakdown and the
spare record (grade, derivative), the saturate select search (grade) and
the mask comparison (metal-only database).

Typical corner
--------------

Release 2.1 had left the grade with spares and the metal-only database
unrun at TT. ``make grade-power-tt`` and ``make power-tt`` with the
metal-only configuration ran in the clone of release 2.1's inputs, and
``make lane8-power-tt`` on the derivative's build.

======================  =========  ===========  ===========  ======
Database                Power      Drop VDD     Drop VSS     Idle
======================  =========  ===========  ===========  ======
doha_vpe_1ghz           147.2 mW   1.88%        2.14%        5.05%
doha_vpe_1ghz_meco      147.2 mW   1.88%        2.14%        5.19%
doha_vpe_8lane          75.2 mW    2.05%        2.34%        8.52%
======================  =========  ===========  ===========  ======

CI
--

CI (``.ci/run``) passed on a clean clone of commit afa7546 in 14m43s and on
one of ee9c5b9 in 18m00s, with an empty HOME, each while a sign-off run
shared the machine.
