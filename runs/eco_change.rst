Late change: write-back rounding by ECO
=======================================

The late change makes lane write-back round to nearest even and saturate
when ``WB_CTRL`` bit 8 (``ROUND``) is set. It was specified in
*Doha-VPE interface*, section Write-back rounding, then modelled and given
its cases and bench run, and only then written as RTL. The signed-off
design's files stay as they are. ``eco/`` holds three patches: the RTL
(``vpe_cfg`` stores the bit, each lane keeps a copy beside its shift and
rounds and saturates), the bench runs with the ECO copies of the cases that
read ``WB_CTRL`` back, and the constraints. ``make eco`` applies them to a copy
in ``build/eco/src``, synthesizes the patched RTL and has the routed database
take on the new netlist.

What changed
------------

Synthesis of the patched RTL counts 43,451 cells against 40,977, that is
2,474 more, 17 of them flops (one in ``vpe_cfg`` and one in each lane). The
constraints patch drops the 750 ps bound that the block kept on the paths
into the write-back registers, because the new logic fills that room, and
those paths are timed against the full period.

The ECO stage (``flow/eco.tcl``) runs six steps and saves a database after
each:

#. The netlist update keeps every cell and wire that still serves. On the
   layout of release 1.1 it proved 4,416 nets equal, added 3,328 cells and
   removed one, the synthesized inverter of lane 15's write-back select. On
   the layout of release 1.0 it proved 4,328 nets equal and removed 9
   repair buffers of the truncating shifter's fanout and of the write-back
   data inputs, which the placer had inserted there.
#. New cells are placed with every cell of the start locked. Since the
   layout of the operand-clock change (``runs/pattern_clock.rst``) an
   incremental global placement spreads them around the locked cells before
   they are legalized.
#. The 17 new flops become scan flops and join the nearest of the shortest
   chains, so every chain stays within 411 flops.
#. Repair of slew and timing, again with the start cells locked.
#. Incremental global routing, which stops on any overflowing gcell edge,
   and detailed routing, with no violation.
#. Timing on the flow's extraction.

The flow's fill, final report and GDS merge then run on the ECO's own
results folder.

Frozen check
------------

``signoff/doha_vpe_eco.toml`` freezes ports, pins, pin order, outline and
placement against the signed-off DEF. Its goals were set before the first
run from the size of the change in synthesis.

==============  ======  ===========  ===========  ==============================================
Figure          Goal    Release 1.0  Release 1.1  Note
==============  ======  ===========  ===========  ==============================================
cells_added     5,000   3,760        3,366        twice the synthesis difference, for the ties
                                                  and inverters of the netlist update and
                                                  repair buffers
cells_moved     0       0            0            every start cell is locked while new ones
                                                  are placed
nets_rerouted   10,000  6,432        5,676        four times the synthesis difference
cells_removed           9            1            listed by name under ``except``
==============  ======  ===========  ===========  ==============================================

Ports, pins, pin order, outline and placement showed no change in either
release (``runs/release_1_0.rst``, ``runs/release_1_1.rst``).

Equivalence
-----------

``make eco-equivalence`` proved the ECO netlist equal to the patched RTL
(equivalent, exit status 0, with ``scan_en`` held at 0), and the
sign-off command's ``equiv`` and ``rtl`` checks passed in the release runs.
For release 1.1 the proof ran in the clone of the release run, on its own
ECO netlist (``runs/release_1_1.rst``).

Timing, drop and power
----------------------

All figures come from the recorded run of release 1.1
(``runs/release_1_1.rst``), at SS unless named; those of release 1.0 are in
``runs/release_1_0.rst``.

==========================  ===============  ===============
Figure                      Signed-off       ECO
==========================  ===============  ===============
Synthesized cells           40,962           43,436
Placed cells                46,351           49,716
Setup slack                 +56.5 ps         +45.0 ps
Hold slack, FF              +11.7 ps         +15.6 ps
Drop, VDD / VSS             2.12% / 2.59%    2.13% / 2.59%
Power, full load            113.1 mW         113.5 mW
Standard cells, full load   16.8 mW          17.1 mW
Idle ratio                  6.69%            6.58%
Mean clock arrival          279 ps           280 ps
==========================  ===============  ===============

The ECO's worst setup path runs in lane 4 from ACC back into ACC, whose flops
now also drive the rounding logic.

The write-back paths now carry the rounding logic and are timed against the
full period; before the change they met the 750 ps bound with 582 ps of
slack against the period (``make eco-room``). The ECO constraints keep none
of that bound, because the new logic uses its room.

Global route of the ECO
-----------------------

The incremental global routes of release 1.0 printed no overflow count. The
ECO stage now asks each of its two incremental routes for its congestion
markers, after clearing those of earlier routes, and stops before detailed
routing if any gcell edge overflows. A rerun of the ECO with that count on
the layout of release 1.0 found no overflowing edge in either route (step 5:
6,060 nets, step 6: 19 nets, under the flow's reserve of 25% of M2 to M5 and
10% of M6 and M7) and wrote a DEF byte-identical to that release's. On the
layout of release 1.1 both routes again had no overflowing edge. The check
was seen to stop on a bad input: the step 4 database read back into a new
session, where the global routes held in the database overflow on 54 gcell
edges against the reserve, made it stop with "marked 54 gcell edges as
overflowing".

What failed on the way
----------------------

* The first sign-off of the ECO configuration failed setup by 472 ps. The
  functional constraints of the patched copy sourced the flow constraints by
  a path relative to the project root, so they read the unpatched file with
  its 750 ps bound. The constraints patch now has the functional mode source
  the flow constraints beside it.
* The frozen check's ``except`` list names the cells that the netlist update
  removes, which depend on the start layout. Against the layout of be7849f
  the list held 90 cells (82 hold buffers on the write-back data inputs),
  against the layout of release 1.0 it held 9, and against that of release
  1.1 it holds one.
* The bench could not take five new runs, since the design's bench may hold
  at most 12; the two backpressure seeds share one run in the ECO bench, and
  all rounding cases play in one run, ``+test=round``.
