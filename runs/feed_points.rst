M9 straps for the package feed points
=====================================

The package feeds the block at points on its M9 straps, 40 um apart for each
net, with VDD and VSS 20 um apart. With both nets every 10 um on M9, a VSS
point 20 um from a VDD point falls on a VDD strap. A pitch of 8 um for each
net (VDD and VSS 4 um apart) puts every point on a strap of its own net.

Two grids were tried:

.. list-table::
   :header-rows: 1

   * - Figure
     - M8 and M9 at 8 um
     - M8 at 10 um, M9 at 8 um
   * - global route overflow
     - 1,293
     - 523
   * - routed setup WNS, flow (ps)
     - 59.6
     - 46.1
   * - routed hold WNS, flow (ps)
     - 9.2
     - 10.4
   * - VDD drop, flow's estimate at SS
     - 3.18%
     - 1.54%
   * - VSS drop, flow's estimate at SS
     - 1.81%
     - 3.94%

A denser M8 adds a via stack from M5 to M8 at each crossing, which takes M6
and M7 tracks and tripled the overflow. The grid keeps M8 at 10 um and M9 at
8 um. Detailed routing left no violation in either.

The flow's drop estimate is fed from every M9 strap at the slow corner. Its
worst point in both grids is the top row of a bank channel, next to a macro's
pin edge, where the address and write-data flops of two macros sit 6 to 8 um
from the nearest M8 strap of the net (VSS worst at 103.9, 183.1 um; VDD worst
at 140.0, 182.8 um). The average drop was under 0.8 mV. Sign-off's
drop check, at the typical corner with the package's feed points, was not
run, and decides whether the channels need more strap.

On this grid the M9 straps of VSS stand at x = 4.16 + 8k um and those of VDD
at x = 8.16 + 8k um, so the feed points are VDD at x = 8.16 + 40i, y = 10 + 40j
and VSS at x = 28.16 + 40i, y = 30 + 40j.

Sign-off's timing group on this layout passed every item:

.. code-block:: text

   figures: period_ns=1.25 setup_slack_ns=0.054599 hold_slack_ns=0.010313

Clock latency was 348 ps at SS, skew 26.4 ps, port-register skew 10.5 ps and
clock slew 27.8 ps. The flow gives the same layout, byte for byte, from a
clean build.
