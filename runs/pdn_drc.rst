Via stacks from M5 to M8 within the deck's rules
================================================

The whole sign-off run on the feed-point layout passed every check but drc:

.. code-block:: text

   fail rule/M6.W.2: 552 of 'Max. vertical width of M6 : 640nm' at (139.32, 69.66),
        (143.64, 69.66), (141.48, 74.66) and 549 more; stock blocks have none
   fail rule/V7.M7.EN.1: 73 of 'Min. enclosure of V7 by M7 on at least two opposite
        sides : 11nm' at (109.08, 38.88), (117.72, 38.88), (113.40, 38.88) and 70 more;
        stock blocks have none

Cause
-----

The grid steps from the M5 straps (0.12 um) to the M8 straps (1.6 um) by vias
alone. Each crossing took as many cuts as fit in 1.6 um: 20 rows of V5 and V6
and 21 of V7 at a pitch of 0.078 um.

- M6 is a horizontal layer, and its pad in each stack was 1.536 um tall, over
  the deck's 0.64 um (M6.W.2).
- The via rule from M7 to M8 gives M7 no enclosure, so the M7 pad of the V7
  array ends flush with its end cuts. The V7 array, one row longer than the
  V6 array, stood 28 nm past the M7 pad that the V6 array brings, which does
  enclose its cuts by 11 nm. Every marker is an end cut, 32 nm square, at the
  edge of an M8 strap: (109.08, 38.88) is the lowest cut of the stack on the
  strap from 38.86 to 40.46 um. The deck flags such a cut only where the
  window that it checks cuts off the other end of the array, so the count
  follows the windows drawn, not the layout.

Fix
---

Both M5 to M8 connections in the grid, the core's and the SRAMs', take at most
eight rows of cuts (``-max_rows 8``, cut pitch unchanged). Eight rows are the
most that keep the M6 pad within 0.64 um (0.600 um; nine would give 0.678).
V5, V6 and V7 then have the same eight rows in every stack, so the M7 pad of
the V6 array encloses each V7 end cut by 11 nm. Shorter crossings, at macro
and core edges, keep the rows that fit, and those are equal on V6 and V7 too
(4, 5 or 8).

The straps are unchanged: M1 and M2 rails, M5 straps at 4.32 um and over the
macros at 1.92 um, M8 at 10 um, and the 60 M9 straps where they were (VDD at
x = 8.16 + 8k um, VSS at x = 4.16 + 8k um, 1.6 um wide). M6 and M7 carry only
the stacks' pads. The 2,803 stacks now hold 22,398 cuts on each of V6 and V7,
against 55,402 on V6 and 58,170 on V7 before.

Results
-------

Drc on the new layout, on the same 95 of 475 windows:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 289 s
         note: 48565 markers lie in 13 rules that stock blocks break too, and are not judged

Across the whole die, the two rules and V6.M6.EN.1 read on the GDS in KLayout
left no marker, and every M6 pad is at most 0.600 um tall.

.. list-table::
   :header-rows: 1

   * - Figure
     - 20 and 21 rows
     - 8 rows
   * - drc items failed
     - 2 (625 markers)
     - 0
   * - global route overflow
     - 523
     - 233
   * - detailed route violations
     - 0
     - 0
   * - clock latency (ps)
     - 361.8 to 375.4
     - 407.4 to 418.1
   * - setup WNS after the tree (ps)
     - 68.2
     - 61.0
   * - routed setup WNS, flow (ps)
     - 46.1
     - 55.6
   * - routed hold WNS, flow (ps)
     - 10.4
     - 10.2
   * - cells after routing
     - 48,909
     - 49,316
   * - VDD drop, flow's estimate at SS
     - 1.54%
     - 1.65%
   * - VSS drop, flow's estimate at SS
     - 3.94%
     - 4.10%
   * - sign-off drop (ir_drop_pct, VSS)
     - 2.436%
     - 2.593%
   * - sign-off drop, VDD
     - 1.19%
     - 1.38%
   * - sign-off setup slack, SS (ns)
     - 0.054599
     - 0.07402
   * - sign-off hold slack, FF (ns)
     - 0.010313
     - 0.010236

Sign-off's ir, grid, routing and slack groups passed on the new layout:

.. code-block:: text

   drop/VDD pass 1.3824 % (at most 3), 9.68 mV at u_imem.u_sram2.u_macro (64.964, 23.328)
   drop/VSS pass 2.593 % (at most 3), 18.2 mV at clkbuf_7_5__f_clk (152.874, 183.6)
   figures: wire_length_um=6.2199e+05 period_ns=1.25 setup_slack_ns=0.07402 hold_slack_ns=0.010236

Fewer cuts raised the drop by 0.16 points on VSS, whose worst point is still
the top row of the core, far from an M8 strap. Shorter stacks freed M6 and M7
tracks, and overflow fell by more than half.
