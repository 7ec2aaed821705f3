Doha-VPE compact PE
===================

``doha_vpe_compact`` is the 16-lane PE in a slot of at most 80% of the block's
die area, 36,465 um2 against 45,581 um2, for a chip that carries four PEs.
Its function is that of the newest 16-lane database, the 1 GHz grade with the
metal-only change: the rounding write-back (``WB_CTRL`` bit 8, as in *Doha-VPE
interface*, section Write-back rounding) and ``WB_STATUS`` (section Write-back
status) are both in. It runs at the block's clock of 800 MHz, with the
block's modes, ports, port budgets, cycle figures and targets. Every unit is
at full size: 16 lanes, the any-to-any crossbar, the bridge, the 15 SRAM
macros and both ports.

The block's specification fixes a starting utilization of 46%, and the
block's outline follows from it. The compact PE departs from that on
purpose: its outline is fixed by the slot, not derived from a synthesis, and
it starts at about 58%. This page is the compact PE's specification. What it
does not name is exactly as *Doha-VPE interface* and *Doha-VPE design*
give it for the block.

Differences from the block
--------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Block
     - Compact PE
   * - top module and abstract
     - ``doha_vpe``
     - ``doha_vpe_compact``
   * - function
     - truncating write-back, rounding by the late change
     - rounding write-back and ``WB_STATUS``, as the metal-only database
   * - core
     - 241.056 x 181.44 um
     - 214.704 x 162.0 um (497 columns, 75 rows)
   * - die
     - 245.376 x 185.76 um, 45,581 um2
     - 219.024 x 166.32 um, 36,428 um2 (79.9%)
   * - starting utilization
     - 46%, derived from the first synthesis
     - 57.7%, held under a ceiling of 66%
   * - bank row
     - centred on the north edge
     - flush with the west edge of the core, 20.46 um free at the east end
   * - small macros
     - one south row, instruction macros west of the scalar core and data
       and pattern macros east of it
     - two south corner groups: the four instruction macros in the
       south-west, the pattern macro and the two data macros in the
       south-east
   * - inbound and outbound pin spans
     - the top 94 um of the west and east edges, beside the bank row
     - 46.32 to 78.0 um on both edges, below the bank row
   * - power grid
     - M8 and M9 straps of 1.6 um
     - the grade's grid, straps of 2 um and half the via stacks over the
       bank macros' upper halves
   * - package feed points
     - VDD rows from 10 um, VSS rows from 30 um, 40 um apart
     - chosen for this die, see Power
   * - spare cells
     - none
     - the 8-lane derivative's plan, every standard cell within 20 um of a
       cluster
   * - cell limit
     - 100,000
     - 96,000
   * - die area
     - 45,580 to 45,582 um2
     - at most 36,465 um2

Floorplan
---------

The macros take 13,704 um2. The first synthesis gave 6,849 um2 of standard
cells with every register counted as a scan flop, so the core of 34,782 um2
starts at 59.1%. The two patches that take area out of the lanes bring it
to 6,376 um2 and 57.7%. The floorplan check holds the starting utilization
under 66%, which leaves room for about 1,100 um2 of spares, clock tree and
repair.

The eight bank macros keep the block's facing pairs along the north edge,
low halves west and high halves east: 8 x 16.72 + 4 x 15.12 = 194.24 um of
the core's 214.704 um. Centred, the row would leave about 10 um at each
end, under the 14 um that a row of cells needs for its taps, so the row
stands flush with the west edge and leaves 20.46 um at the east end. Below
the row, 78 um of height remain, against 97 um in the block.

The seven small macros are 42 um high (the pattern macro 21.6 um) with all
their pins on one long edge, so they go in facing pairs into the two south
corners. The four instruction macros form two facing pairs in the
south-west corner, 63.68 um wide. In the south-east corner the pattern
macro stands back to back with data macro 0, whose pins face data macro 1
across a channel, 48.56 um in all. The pattern macro's pins face the lanes.
Between the groups the lane band keeps its full 78 um over 102.46 um of
width. Above each group a strip of 36 um remains.

Every T and A bus wire has a pin in all 16 lanes, so the buses cross every
north-south cut of the lane band. The lanes and their crossbar selects take
the band between the groups and the bank pin channels, and the strips above
the groups are meant for the scalar core and the inbound logic in the
south-west and the outbound FIFO in the south-east. The placer is left free
all the same. A trial that fenced those units into the strips raised the
track count at every cut below (``runs/compact.rst``), so the layout has no
placement regions. The placer puts the scalar core in the band's south
middle, between its instruction macros and its data macros, the inbound
logic by the inbound pins, the outbound FIFO in the bank pin channels of
the east half, and some lanes in the corner strips.

The floorplan generator counts the east-west tracks at north-south cuts
every 10 um from the west edge. M4 counts below the bank row and above the
corner groups, where no macro blocks it. M6 counts over the whole height,
over the macros too, but for about four tracks under each M8 strap whose
via stacks remain (every row of each net, but every other row in the bus
rows and over the bank macros' upper halves). The global route keeps 25% of
M4 and 10% of M6 free. The nets that cross each cut on a placement, by the
places of their pins, must need at most 50% of the usable tracks at every
cut. No arrangement that was tried met this, while every global route had
no overflow (``runs/compact.rst``), and the miss is listed in
``signoff/pending``.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span
     - Layer
   * - ``in_valid``, ``in_last``, ``in_ready``, ``in_data``
     - west
     - 46.32 to 78.0 um, 131 pins 0.242 um apart
     - M4
   * - ``out_valid``, ``out_last``, ``out_ready``, ``out_data``
     - east
     - 46.32 to 78.0 um, 131 pins 0.242 um apart
     - M4
   * - ``clk``
     - south
     - centre
     - M5
   * - ``rst_n``, ``scan_en``, ``cp_*``
     - south
     - within 7 um of the centre
     - M5
   * - ``scan_in``, ``scan_out``
     - south
     - 8 to 27 um each side of the centre, each chain's pair together
     - M5

The ports keep the block's order along each edge. Both spans lie at the same
height, so the outbound span of one compact PE faces the inbound span of the
next when they abut.

Power
-----

The grid is the grade's: M1 and M2 rails, M5 straps every 4.32 um, M8 straps
of 2 um every 10 um for each net and M9 straps of 2 um every 8 um for each
net, with every other row of via stacks taken off the bank macros' upper
halves and off the bus rows. The package feeds the compact PE at points on
its M9 straps, 40 um apart for each net, with VDD and VSS 20 um apart. On
this grid the VDD straps stand at x = 8.16 + 8k um and the VSS straps at
x = 4.16 + 8k um. The bank row draws 48 of the 62 mW of macro power within
84 um of the north edge, so each net needs a row of feed points near the
north edge and one near the south edge. With rows 40 um apart on a 166 um
die, one net can have rows 4 and 164 um from the south edge, and the other
net then lies 20 um inside both. The candidate row sets were judged by the
sign-off drop check on a trial layout (``runs/compact.rst``). The chosen
set gives VDD five rows at y = 4, 44, 84, 124 and 164 um and VSS four rows
at y = 24, 64, 104 and 144 um, and the sign-off configuration names it.

The limits are the block's: drop at most 3% a rail, idle power at most 15%
of full load and SLVT at most 35% of cells, all at SS.

Clocks, scan and spares
-----------------------

The root clock gates, their enables one cycle ahead and the idle and stall
states are the block's (*Doha-VPE interface*, section Clock gating and macro
enables). Scan has 16 chains of equal length at 100 MHz, each starting and
ending on a free-running-clock flop within 70 um of its scan pin. The
block's rule is 60 um, but only 32 free-running-clock flops stand within
60 um of the compact PE's scan pins, one for each chain end, and placement
moves some of them after the chains are stitched. The control interface and the clock gates' enable flops
gather by the south pins, and the chains start and end on free-running
flops there.

The spares follow the 8-lane derivative's plan (*Doha-VPE 8-lane derivative*
and *Doha-VPE design*, section Spare cells): the grade's kinds and tie-off,
the ``spare_`` prefix, spare flops kept off the chains, a small cluster
about every 25 um along each macro pin channel, a staggered grid of
40 x 20 um, and small clusters wherever the row area is still farther than
19 um from a cluster, so that every standard cell lies within 20 um of one.
