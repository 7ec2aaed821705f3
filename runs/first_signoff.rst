First whole sign-off run
========================

The routed layout of the feed-point grid (runs ``feed_points``) went through
a whole sign-off run in both modes at the slow, typical and fast corners, with
the bench, coverage, mutants, gate-level simulation, equivalence, timing,
layout, power, drop, DRC and LVS. It passed every check but two:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 896 s
           fail rule/M6.W.2: 552 of 'Max. vertical width of M6 : 640nm' at (139.32, 69.66) ...
           fail rule/V7.M7.EN.1: 73 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (109.08, 38.88) ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for doha_vpe: run once with --record, and commit it
   SIGNOFF FAIL doha_vpe (not signed off): 27 passed; failed: drc, record

The DRC markers sit on the power via stacks that join the M5 straps to the
M8 mesh. The stacks leave M6 pads as tall as the 1.6 um M8 strap, above the
deck's 0.64 um limit for M6. The record check needs a committed row of
figures, which is written by the run that is kept.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +54.6 ps
   * - hold slack, worst mode and corner
     - +10.3 ps
   * - clock latency, skew, port-register skew
     - 348 ps, 26.4 ps, 10.5 ps
   * - static drop, worst rail, typical corner
     - 2.44% (17.1 mV)
   * - power on the correlation window, typical corner
     - 117.2 mW, of which 96.3 mW in the SRAM macros
   * - cells in the synthesized netlist
     - 41,154
   * - standard-cell area, utilization of the core
     - 7,008 um2, 47.9%
   * - mutants caught
     - 27 of 30, 20 of 20 in control logic

Timing through the SRAMs rests on their typical-only views and is an
estimate. The mutants that survive are listed with their reasons in the
verification plan.
