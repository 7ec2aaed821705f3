Release 3.1
===========

Release 3.1 adds the compact PE ``doha_vpe_compact`` to the block, its ECO,
the 1 GHz grade with spares, the metal-only database and the 8-lane
derivative, which stay as release 3.0 handed them over.

Release run
-----------

``make release`` (``make signoff`` under the release bars) ran in a clean
clone of commit a895416, the commit that brings in the compact PE's flow.
It rebuilt the five released databases to GDS with their views, ran the
sign-off command on their five configurations and ran every own check on
each, and it ended with exit status 0. Their final DEFs were
byte-identical to those of release 3.0, whose
SHA-256 ``runs/release_3_0.rst`` lists for the four of release 2.1, and
whose derivative's DEF begins with c8fd3638f2fb9030 on a clean build of
release 3.0 (commit 53e6bcd). The change to ``flow/pins.tcl``, which takes
the compact PE's port spans from its floorplan generator, leaves the other
databases' pins where they were.

The compact PE's part of ``make release`` (``make compact-final
compact-views``, ``make compact-signoff SIGNOFF_FLAGS=--release`` and ``make
compact-own-checks``) ran in a clean clone of commit eb10e26, the commit that
records its sign-off figures. Its final DEF was byte-identical to the build
that ``runs/compact.rst`` records, and its committed abstract and timing
models to the ones that the run wrote (the ``rebuilt`` check). The commits
between a895416 and eb10e26 change only the compact PE's patches, views,
configuration and records, the ``Makefile``'s compact, CI and sign-off
targets, ``signoff/pending`` and documents.

======================  =======  ========  ========  =========  ======  =======
Configuration           Verdict  Setup     Hold      Power      Drop    Mutants
======================  =======  ========  ========  =========  ======  =======
doha_vpe                PASS 31  +56.5 ps  +11.7 ps  113.1 mW   2.59%   29/30
doha_vpe_eco            PASS 31  +45.0 ps  +15.6 ps  113.5 mW   2.59%   29/30
doha_vpe_1ghz           PASS 31  +41.2 ps  +14.8 ps  141.6 mW   2.58%   29/30
doha_vpe_1ghz_meco      PASS 31  +24.2 ps  +15.6 ps  141.7 mW   2.58%   29/30
doha_vpe_8lane          PASS 30  +34.6 ps  +15.4 ps  72.7 mW    2.85%   29/30
doha_vpe_compact        PASS 30  +42.4 ps  +15.9 ps  112.2 mW   2.53%   29/30
======================  =======  ========  ========  =========  ======  =======

Setup is at SS, hold the worst of SS, TT and FF (FF in every row), and drop
the worse rail. Every run compared its figures with ``runs/signoff.csv``
(the ``record`` check). Under the release bars only the design's bench
counts against the mutants, and on every configuration the one it misses is
the lane clock gate's inverted reset term, which the second bench catches.
The compact PE and the derivative have 30 checks where the others have 31:
neither is made on an earlier database, so neither has a ``[frozen]`` table.

``signoff/pending`` held one row during the compact PE's release run,
``cut_count``, a check of the project's own (``runs/compact.rst``). The
sign-off command passed under the release bars with it, and ``make
compact-cuts`` reads it.

Every own check passed on the six databases: the four-state reset check on
the RTL and the final netlist, the scan shift through every chain, the SLVT
share, the idle share, the root clock gates' enables, the room for the late
change (block), the floorplan and scan check, the cell breakdown and the
spare record (grade, derivative, compact PE), the final netlist's
equivalence (compact PE), the saturate select search (grade) and the mask
comparison (metal-only database).

Final DEFs
----------

======================  ================================================================
Database                SHA-256 of the final DEF
======================  ================================================================
doha_vpe                ddc59e221326252f0ffaf06182ee33c32e87d0203d05506673e6dcec4755fb64
doha_vpe_eco            2cce0a8c2790935643d2be39ef6b730fa210d9040eef839b1aad7f7950ba6489
doha_vpe_1ghz           affdf043a4afabc13c4c2ffa4812c4b77f6c5a492ba1ac69e37758dc49bec5fe
doha_vpe_1ghz_meco      4cb21b10433216d63ff043cc07345deb326381136da7ecb16d6069a6e5065042
doha_vpe_8lane          c8fd3638f2fb9030cadfecf95403d3585708d389bcf1ddcc9691b1570fb95bb1
doha_vpe_compact        04b4ce7026f2a87247823162afaff3b4ca4803df40c7e51d998467c35a43e34f
======================  ================================================================

CI
--

``.ci/run`` passed with an empty HOME on a clean clone of commit 6450db0 in
35 min 3 s, while two sign-off runs shared the machine (a load of about 30
on 15 cores). The commits after 6450db0 change documents, run records,
``tools/README.rst`` and the compact PE's recorded figures, and no input of
CI. It passed again on a clean clone of commit b1288f8, with the machine
otherwise idle, in 18 min 41 s.
