Release 2.1
===========

Release 2.1 adds the grade with spare cells and the metal-only database
``doha_vpe_1ghz_meco`` to the block and its ECO, which stay as released.

Recorded run
------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
c98f4ec. It rebuilt the block, the ECO and the grade with spares, gave
SIGNOFF PASS on ``signoff/doha_vpe.toml``, ``signoff/doha_vpe_eco.toml`` and
``signoff/doha_vpe_1ghz.toml`` (30 checks each), and every own check passed
on the three. The block's and the ECO's final DEFs were byte-identical to
release 2.0's, and the grade's to the build that ``runs/spares_1ghz.rst``
records.

The metal-only part of that run stopped at its plan, because the change's
patches had not landed at c98f4ec. The clone was brought to e58a521, whose
commits since c98f4ec touch only ``meco/``, ``design_meco.json``, documents,
pictures and ``flow/picture.py``, so none of the other three databases'
inputs. ``make meco meco-views``, ``make meco-signoff SIGNOFF_FLAGS=--record``
and ``make meco-own-checks`` then gave SIGNOFF PASS on
``signoff/doha_vpe_1ghz_meco.toml`` (30 checks) and every own check passed,
the mask comparison included. Its final DEF and netlist were byte-identical
to the local build of ``runs/meco_1ghz.rst``. ``runs/signoff.csv`` holds the
record of the four configurations.

Release bars
------------

``signoff run --release`` then ran on each configuration in the same clone,
on the databases of the recorded run.

======================  =======  ========  ========  =========  ======  =======
Configuration           Verdict  Setup     Hold      Power      Drop    Mutants
======================  =======  ========  ========  =========  ======  =======
doha_vpe                PASS 31  +56.5 ps  +11.7 ps  113.1 mW   2.59%   29/30
doha_vpe_eco            PASS 31  +45.0 ps  +15.6 ps  113.5 mW   2.59%   29/30
doha_vpe_1ghz           PASS 31  +41.2 ps  +14.8 ps  141.6 mW   2.58%   29/30
doha_vpe_1ghz_meco      PASS 31  +24.2 ps  +15.6 ps  141.7 mW   2.58%   29/30
======================  =======  ========  ========  =========  ======  =======

Setup is at SS, hold the worst of SS, TT and FF (FF in every row), and drop
the worse rail. The mutant at large is the lane clock gate's inverted reset
term, which only the second bench catches.

CI (``.ci/run``) passed on a clean clone of 1617baf in 6m58s.
