Doha-VPE integration
====================

Doha-VPE is delivered as one flat hard block with a single clock. The modem
baseband places four of them beside the control processor. Each block takes
samples and programs from the modem interconnect on its west edge, passes
results to the next PE on its east edge, and talks to the control processor on
its south edge. The pins and their behaviour are specified in *Doha-VPE
interface*, and the block's own design in *Doha-VPE design*.

The block is handed off as two databases at 800 MHz, and a third at 1 GHz
for the same slots (`1 GHz grade`_). The 8-lane derivative is a smaller
block of its own (`8-lane derivative`_). The signed-off database comes
first. The ECO database follows with the late change, which adds rounding and
saturation to the lane write-back under a new configuration bit, and a record
of the change. Both have the same outline, pins and macros, so a chip
floorplan made with the first takes the second unchanged.

Hand-off views
--------------

``make views`` writes the views of the signed-off database into
``build/views/base``. ``make eco-views`` writes those of the ECO database into
``build/views/eco``, after ``make eco`` has built it. Both targets run the
same recipe on their own database and their own constraints, and every run
writes every view again.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File
     - Contents
   * - GDS
     - ``doha_vpe.gds``
     - The full layout of the block
   * - LEF abstract
     - ``doha_vpe.lef``
     - Outline, pins with their layers, and obstructions
   * - Liberty
     - ``doha_vpe_ss.lib``, ``doha_vpe_tt.lib``, ``doha_vpe_ff.lib``
     - One timing model for each corner, in ``func`` mode
   * - Netlist
     - ``doha_vpe.v``
     - The routed Verilog netlist, with scan stitched and the macros as
       instances
   * - SPEF
     - ``doha_vpe.spef``
     - Parasitics extracted from the routed layout
   * - SDC
     - ``doha_vpe_func.sdc``, ``doha_vpe_shift.sdc``
     - The constraints of each mode, ``func`` (800 MHz) and ``shift``
       (100 MHz)

The abstract and the three timing models of the signed-off block are also
committed under ``views/base``, and sign-off checks that they equal the ones
that ``make views`` writes. After a new layout, ``make update-views`` copies
the new ones there. The GDS, netlist and SPEF are never committed.

The outline was frozen at RTL freeze. The die is 245.376 x 185.76 um with a
core of 241.056 x 181.44 um, and the LEF abstract gives the same size.

Pins
----

Every signal pin is a rectangle of 0.024 x 0.084 um on the die edge. The
heights of the east pins equal those of the west pins, so two PEs abutted
east to west meet pin for pin (``out_data[i]`` facing ``in_data[i]``). The
positions below are read from the abstract, which remains the reference.

.. list-table::
   :header-rows: 1
   :widths: 42 10 8 40

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``in_valid``, ``in_last``, ``in_ready``
     - west
     - M4
     - y = 87.936, 88.656 and 89.376
   * - ``in_data[127:0]``
     - west
     - M4
     - y = 90.096 (bit 0) to 181.248 (bit 127)
   * - ``out_valid``, ``out_last``, ``out_ready``
     - east
     - M4
     - y = 87.936, 88.656 and 89.376
   * - ``out_data[127:0]``
     - east
     - M4
     - y = 90.096 (bit 0) to 181.248 (bit 127)
   * - ``rst_n``, ``scan_en``, ``cp_start``, ``cp_halt``, ``cp_busy``,
       ``cp_error``, ``clk``, ``cp_event``, ``cp_event_code[7:0]``
     - south
     - M5
     - x = 116.208 to 129.312 in this order, ``clk`` at 122.688
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5
     - x = 96.288 to 114.096, each ``scan_in[i]`` beside ``scan_out[i]``
   * - ``scan_in[15:8]``, ``scan_out[15:8]``
     - south
     - M5
     - x = 131.280 to 149.088, in the same way
   * - ``VDD``
     - top
     - M9
     - 30 straps 1.6 um wide at x = 7.36 + 8k (k = 0 to 29), from y = 2.151
       to 183.609
   * - ``VSS``
     - top
     - M9
     - 30 straps 1.6 um wide at x = 3.36 + 8k, over the same height and range

The abstract blocks M1 to M9 over the whole outline apart from the pins, so
the chip routes no signal across the block.

Ports and budgets
-----------------

Every output leaves a flop next to its pin, and every input except
``in_valid`` and ``out_ready`` enters a flop next to its pin. Those two drive
enables inside the block in the cycle they arrive, and their budget covers
that path. Each budget is the part of the 1,250 ps period that belongs to the
chip outside the block, counted from the mean clock arrival at the block's
registers. The budgets are set in the flow constraints
(``constraints/doha_vpe_flow.sdc``), and the chip must meet them.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Edge
     - ``func`` budget each way
     - ``shift`` budget each way
   * - ``in_valid``, ``in_last``, ``in_data``, ``in_ready``
     - west
     - 560 ps
     - 2.5 ns
   * - ``out_valid``, ``out_last``, ``out_data``, ``out_ready``
     - east
     - 500 ps
     - 2.5 ns
   * - ``cp_start``, ``cp_halt``, ``cp_event``, ``cp_event_code``,
       ``cp_busy``, ``cp_error``
     - south
     - 440 ps
     - 2.5 ns
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 440 ps
     - 2.5 ns

The minimum external delay is 0 on every port. Setup uncertainty is 38 ps and
hold uncertainty 8 ps. Each port is timed with a ``BUFx2_ASAP7_75t_R``
driver and a 4 fF load.

The project's constraints find the register nearest the mean clock arrival
with procedures of the sign-off tool, which you do not have. The hand-off SDC
needs none of them. Each port delay in it names that register with
``-reference_pin``, and its header gives the mean arrival at the slow and fast
corners. A plain delay per port could not stand in for the reference, because
the arrival differs by corner. ``make views`` reads each written file back on
its own and stops unless the worst setup and hold slack, overall, from the
inputs and to the outputs, equal those of the project's constraints at both
corners.

Timing model
------------

Each Liberty file holds one cell, ``doha_vpe``, with the port arcs of the
routed block at one corner. Each corner's model is written in a session of its
own, so that no corner's clock-to-output reaches another's.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - File
     - Corner
     - Libraries
   * - ``doha_vpe_ss.lib``
     - SS, 0.63 V, 100 C
     - ASAP7 LVT and RVT, SS
   * - ``doha_vpe_tt.lib``
     - TT, 0.70 V, 25 C
     - ASAP7 LVT and RVT, TT
   * - ``doha_vpe_ff.lib``
     - FF, 0.77 V, 0 C
     - ASAP7 LVT and RVT, FF

The models contain setup and hold checks at every input but ``scan_en``,
clock-to-output arcs at every output, the clock pin's insertion delay,
minimum period and pulse width, and pin capacitances and limits. Each
clock-to-output arc appears twice, and the group with an ``sdf_cond`` holds
the early times. The models include the 5% on-chip variation of the
constraints and the 10% derate of the SRAMs.

The models leave out the following:

* The port drivers. The models are written from ``func`` constraints without
  ``set_driving_cell``, so you add the delay of your own driver.
* ``shift`` mode. ``scan_en`` is held at 0 and has no arc. Time scan shift
  with the netlist, the SPEF and ``doha_vpe_shift.sdc``.
* Paths between registers inside the block, which sign-off covers.
* Power. The models carry no leakage or switching power, so use the figures
  under `Power`_.

The ``area`` of the cell is that of its logic cells and macros, not of the
outline. Take the size from the abstract. Timing through the SRAMs rests
on their typical-only views, so all three models are estimates there.

Neighbours
----------

The west budget is the largest because the modem interconnect is far from the
block. The east budget assumes that the next PE abuts the east edge, with its
inbound port facing this block's outbound port. Both PEs drive every output
from a flop, so every path across that boundary starts at a flop. Two of them
end beyond the first flop of the receiving PE. Here ``out_ready`` drives the
load enable of the outbound output flops and the FIFO read, and in the next PE
``in_valid`` drives the write of its skid buffer. Each block is timed alone
against a 500 ps outside share, but either side may use up to 712 ps inside.
Time the abutted paths at chip level with both blocks' views.

The south pins face the control processor, which runs on ``clk``, since the
block has no other clock domain. ``cp_event`` is a one-cycle pulse, so the
control processor must sample it in every cycle.

Power
-----

The block has one supply pair, VDD and VSS. Signals use M1 to M7, and M8 and
M9 carry the block's power mesh and nothing else. The pins of both nets are
the M9 straps. The block's IR analysis feeds each net at points on those
straps every 40 um in both directions, with the VDD and VSS points offset by
20 um:

* VSS at x = 28.16 + 40i um and y = 10 + 40j um, for i = 0 to 5 and j = 0 to 4
  (30 points)
* VDD at x = 8.16 + 40i um and y = 30 + 40j um, for i = 0 to 5 and j = 0 to 3
  (24 points)

The specification's static IR limit is used entirely inside the block,
measured from ideal sources at those points. Any drop in the chip grid above
adds to it, so the chip's own budget must be kept apart from the block's.

Power is measured by sign-off at SS, 0.63 V and 100 C, in ``func`` mode at
800 MHz on the testbench's workload. The activity comes from a simulation
without cell delays, so glitch power is left out. The SRAM figures rest on
the macros' views and the specification's estimates, so every total is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure at SS
     - Signed-off database
     - ECO database
   * - Total power, full load
     - 113.1 mW
     - 113.5 mW
   * - Standard cells, full load
     - 16.8 mW
     - 17.1 mW
   * - Clock tree, part of the standard cells
     - 3.1 mW
     - 3.1 mW
   * - SRAM macros, full load
     - 96.3 mW
     - 96.3 mW
   * - Leakage, part of the total
     - 2.1 mW
     - 2.1 mW
   * - Standard cells, idle
     - 1.12 mW (6.69% of full load)
     - 1.13 mW (6.58% of full load)
   * - Static IR drop, VDD and VSS
     - 2.12% and 2.59%
     - 2.13% and 2.59%

The figures come from the release run of both databases
(``runs/release_1_1.rst``).

Clock and reset
---------------

``clk`` enters at the south centre and drives the block's own tree through
eleven root clock gates, which sit next to their loads. There is no other
clock and no
asynchronous input. The timing models give the insertion delay of the tree at
each corner, which the chip's clock tree must balance against its own
registers.

``rst_n`` is synchronous and active low, and the chip must deliver it as a
south port within its 440 ps budget. Do the following to start a PE:

1. Run ``clk`` and hold ``rst_n`` low for at least three cycles.
2. Release ``rst_n``. ``in_ready`` rises in the cycle after the first edge
   that samples it high.
3. Send an instruction-load packet with the program, pattern-load packets with
   the shuffle patterns, and configuration writes for the registers that the
   program needs. The memories hold no defined contents after power-up, and
   a reset leaves them unchanged.
4. At least four cycles after the last of those beats is taken, raise
   ``cp_start`` for one cycle. ``cp_busy`` rises two cycles after the cycle
   in which ``cp_start`` is high.
5. Wait for ``cp_event`` with code 0x01, or for ``cp_busy`` to fall.

A reset ends any packet in flight on the block's ports. The inbound parser
then waits for a header and the outbound FIFO is empty, so the rest of a cut
packet is never sent or taken. The chip's reset scheme must bring the sender
and the receiver back to a packet boundary.

Write-back rounding
-------------------

The ECO database adds ``ROUND``, bit 8 of ``WB_CTRL`` (configuration register
0x02). With the bit set, lane write-back rounds to nearest even and saturates
to 16 bits instead of truncating. Its reset value is 0, so software that
never sets it sees the results of the signed-off database bit for bit. In the
signed-off database the bit is not stored and reads as 0, which lets a
program tell the two databases apart. *Doha-VPE interface* gives the rule and
when a write of the bit takes effect (Write-back rounding).

The ports, their timing budgets and the packet formats are the same in both
databases.

1 GHz grade
-----------

The 1 GHz grade, ``doha_vpe_1ghz``, is a third database for the same slots.
It takes the place of the 800 MHz block in the chip floorplan unchanged, and
you integrate it as described above, with these differences.

=========================  ============================  ============================
Item                       800 MHz block and its ECO     1 GHz grade
=========================  ============================  ============================
``func`` period            1.25 ns                       1.0 ns
Time left inside after     652, 712 and 772 ps           402, 462 and 522 ps
the west, east and south
budgets
``ROUND`` (``WB_CTRL``     not stored in the block,      stored, reset value 0
bit 8)                     stored in the ECO database
Power at full load, SS     113.1 and 113.5 mW            141.6 mW
SRAM power estimate        6 and 2 mW a macro            7.5 and 2.5 mW a macro
Static drop, SS            2.59% (VSS)                   2.58% (VSS)
M8 and M9 straps           1.6 um                        2 um, same centres
=========================  ============================  ============================

The outline, the pins and their order, the budgets outside the block in ps,
the M9 strap centres, the package feed points, the packet formats and the
register map are those of release 1.1. Rounding is part of the grade's
function, so the grade behaves as the ECO database, and software that never
sets ``ROUND`` sees the 800 MHz block's results bit for bit. The chip must
supply ``clk`` at 1 GHz in operation, and the grade's timing models give its
insertion delay and port arcs at that period.

``make grade-views`` writes the grade's views into ``build/views/grade``
after ``make grade-final`` has built it, by the same recipe as the other two
databases. Its abstract and timing models are committed under
``views/grade``.

Spare cells and the metal-only database
---------------------------------------

From release 2.1 the grade's base layers carry 1,220 spare cells in 61
clusters, named ``spare_``, all tied off with their outputs open, so that a
change after masks needs only metal masks. The spares change nothing that
you see at the pins, and the grade's views, budgets and figures above still
hold.

The metal-only database, ``doha_vpe_1ghz_meco``, is the grade with spares
plus ``WB_STATUS`` (configuration address 0x03, bit 0 ``SAT``), made on
those spares in metal only. *Doha-VPE interface*, section Write-back status,
describes the register and when a load sees it. For integration:

* The outline, the pins and their order, the ports and their budgets, the
  package feed points and every other register are those of the grade.
* The base layers (every layer through M1 and the cells on them) are those
  of the grade with spares. The masks of V1 to M7 change, and no other.
* ``SAT`` and its 16 capture flops run on ``clk`` ahead of every clock gate,
  so a clear written while the core is halted lands.
* Scan keeps 16 chains on the same pins, now of 411 to 413 flops, since the
  17 new flops are stitched into them. The netlist gives the new order.
* At SS the database draws 141.7 mW, drops 2.58% on VSS and idles at 6.06%
  of full load. Its worst setup slack at 1 GHz is +24.2 ps and its worst
  hold slack +15.6 ps at FF.

``make meco-views`` writes its views into ``build/views/meco``, and its
abstract and timing models are committed under ``views/meco``. The abstract
equals the grade's.

8-lane derivative
-----------------

``doha_vpe_8lane`` is a block of its own, with its own outline, and does not
fit the 16-lane PE's slot. It has the 16-lane PE's pins, widths, edges and
port budgets, its clock, modes and configuration registers, and the
function of the metal-only database at 8 lanes (*Doha-VPE 8-lane
derivative*). Software and the modem interconnect see these differences.

=========================  ============================  ============================
Item                       16-lane PE                    8-lane derivative
=========================  ============================  ============================
Die                        245.376 x 185.76 um           192.24 x 146.88 um
Core                       241.056 x 181.44 um           187.92 x 142.56 um
SRAM macros                15                            11
Vector                     256 bits, two outbound        128 bits, one outbound beat
                           beats
Bank-write packet          two beats a row               one beat a row
Vector memory              32 KB                         16 KB
Element address            14 bits                       13 bits
``func`` period            1.25 ns (block, ECO)          1.25 ns
Power at full load, SS     113.1 mW (block)              72.7 mW
SRAM power estimate        62 mW                         38 mW
Static drop, SS            2.59% (VSS)                   2.85% (VSS), 2.51% (VDD)
Spare cells                none (block), 1,220 (grade)   890 in 68 clusters
=========================  ============================  ============================

The pins keep their edges and order: the inbound port on the west edge
between y = 48.72 and 142.72 um, the outbound port on the east edge over the
same span, and clock, reset, control and scan on the south edge about the
centre, with ``clk`` at x = 96.12 um. The macros are
the bank macros (``u_vec.u_bankN.u_sram.u_macro``) and the instruction
macros in one row along the north edge, the data macros in the south-west
corner and the pattern macro in the south-east corner. The LEF abstract
gives them as obstructions on M1 to M4. The power grid is the block's (M8
and M9 straps of 1.6 um at the block's pitch), and the package feed points
follow the block's rule on the smaller die: VDD at x = 8.16 + 40 *i* um and
y = 30, 70 and 110 um, VSS at x = 28.16 + 40 *i* um and y = 10, 50, 90 and
130 um, 15 and 20 points.

Scan has 16 chains of 271 or 272 flops on the same pins. The idle share is
9.41% of full load, against 6.69% for the 16-lane block, because the
configuration registers and the port and control interfaces stay clocked
and do not shrink with the lanes.

``make lane8-views`` writes the derivative's views into
``build/views/lane8`` after ``make lane8-final``: ``doha_vpe_8lane.gds``,
``.v``, ``.spef``, ``.lef``, ``_func.sdc``, ``_shift.sdc`` and the timing
models ``doha_vpe_8lane_ss.lib``, ``_tt.lib`` and ``_ff.lib``. The abstract
and timing models are committed under ``views/lane8``.

Compact PE
----------

``doha_vpe_compact`` is the 16-lane PE for a slot of at most 36,465 um2. It
has the block's pins, widths, edges and port budgets, its clock, modes and
configuration registers, and the function of the metal-only database
(*Doha-VPE compact PE*), so software sees the metal-only database. The
chip sees these differences.

=========================  ============================  ============================
Item                       Block                         Compact PE
=========================  ============================  ============================
Die                        245.376 x 185.76 um           219.024 x 166.32 um
Core                       241.056 x 181.44 um           214.704 x 162.0 um
Die area                   45,581 um2                    36,428 um2
Inbound and outbound pins  y = 87.936 to 181.248 um      y = 46.43 to 77.87 um
``clk`` on the south edge  x = 122.688 um                x = 109.5 um
Power at full load, SS     113.1 mW                      112.2 mW
Static drop, SS            2.59% (VSS)                   2.53% (VDD), 1.96% (VSS)
Package feed points        VDD 30, VSS 20                VDD 30, VSS 20
Spare cells                none                          960 in 77 clusters
Scan chains                16 of 404 or 405 flops        16 of 391 or 392 flops
=========================  ============================  ============================

The pins keep their edges and order. The inbound port is on the west edge
and the outbound port on the east edge, both spread over y = 46.32 to 78.0 um
on M4, 131 pins 0.242 um apart, so the outbound span of one compact PE faces
the inbound span of the next when they abut. Clock, reset, control and scan
are on the south edge about the centre. The bank macros stand in one row
along the north edge from the west edge, the instruction macros in the
south-west corner, and the pattern and data macros in the south-east
corner. The LEF abstract gives them as obstructions on M1 to M4. It
obstructs M1 to M8 over the whole PE, and M9 only beyond the outer supply
straps (x < 2.16 um and x > 218.16 um), so that a parent's M9 straps can lie
on the PE's own straps, which are its supply pins (``scripts/abstract_straps.py``,
run by ``make compact-views``).

The power grid is the grade's, with M8 and M9 straps of 2 um. The package
feeds the compact PE at VDD x = 8.16 + 40 *i* um (*i* = 0 to 5) and y = 4,
44, 84, 124 and 164 um, and at VSS x = 28.16 + 40 *i* um (*i* = 0 to 4) and
y = 24, 64, 104 and 144 um, 30 and 20 points. The SRAM power and drop are
estimates, as for the block.

``make compact-views`` writes the compact PE's views into
``build/views/compact`` after ``make compact-final``:
``doha_vpe_compact.gds``, ``.v``, ``.spef``, ``.lef``, ``_func.sdc``,
``_shift.sdc`` and the timing models ``doha_vpe_compact_ss.lib``,
``_tt.lib`` and ``_ff.lib``. The abstract and timing models are committed
under ``views/compact``.

Quad cluster
------------

``doha_vpe_quad`` holds four compact PEs, ``u_pe0`` (west) to ``u_pe3``
(east), as hardened partitions in one row, with registers, clock tree, scan,
grid and pins of its own (*Doha-VPE quad cluster*). Each PE's outbound port
drives the next PE's inbound port wire for wire; the control processor sees
every control bit and each PE's reset one cycle later than at a PE's own
pins.

=========================  ===========================================
Item                       Quad cluster
=========================  ===========================================
Die                        943.38 x 177.12 um, 167,091 um2
PE places                  x = 2.16 + 240 *k* um, y = 10.8 um, unmirrored
Gaps between PEs           20.976 um, 131 links on M4 (21 of the 393 jog
                           on M5 and M6), no cell
Cell rows                  y = 2.16 to 10.8 um, under the PEs (32 rows)
Inbound and outbound pins  y = 57.23 to 88.67 um, M4, level with the PEs' pins
Clock, reset, scan enable  south edge, x = 471.66, 470.70 and 472.62 um
Control pins               south edge, under each PE's own control pins
``scan_in``, ``scan_out``  south edge, under u_pe0's and u_pe3's scan pins
=========================  ===========================================

The inbound and outbound ports are bare wires from the die edge to the end
PEs' pins, so they keep the PE's own budgets (560 ps in, 500 ps out), which
count from the PEs' registers: the cluster's tree clocks its own flops with
the PEs' internal registers. The control, reset and scan ports have a buffer
each in the strip, and 440 ps budgets. The package feeds each PE at its
released feed points, moved with it: VDD at x = 10.32 + 40 *n* um and
y = 14.8, 54.8, 94.8, 134.8 and 174.8 um, VSS at x = 30.32 + 40 *n* um (the
PEs' columns only) and y = 34.8, 74.8, 114.8 and 154.8 um, 120 and 80 points
on the M9 straps, which lie on the PEs' straps. The 16 scan chains run
through PE 0 to PE 3 in order and end on the cluster's flops.

``make quad-views`` writes the cluster's views into ``build/views/quad``:
``doha_vpe_quad.gds`` (the PEs' layouts merged), ``.v``, ``.spef``,
``.lef``, ``_func.sdc``, ``_shift.sdc`` and the timing models
``doha_vpe_quad_ss.lib``, ``_tt.lib`` and ``_ff.lib``. The abstract and
timing models are committed under ``views/quad``. The timing models take
the PEs through their own views, so paths inside a PE are not in them: the
cluster's flat timing (``make quad-flat-timing``) times them together.

Idle
----

A PE is idle when its core is halted and its ports are quiet. The clock keeps
running, and you need not stop it. The block then closes its root clock gates,
and only the reset and enable flops, the configuration registers and the port
and control processor interfaces stay clocked. The idle standard-cell power
is held to the share of full load that *Doha-VPE design* gives under
Targets. An idle PE keeps its memory contents and configuration, so a later
``cp_start`` needs no new load unless the program changes.

Scan
----

The block has full scan in 16 chains. ``scan_in[15:0]``, ``scan_out[15:0]``
and ``scan_en`` are on the south edge. Connect them to the chip's test
controller.

* ``scan_en`` = 1 shifts every chain and opens every clock gate in the block.
  Hold it at 0 in functional operation.
* Shift at 100 MHz (the ``shift`` mode constraints).
* Each chain starts and ends on an ungated flop next to its pin. The netlist
  gives the order and length of each chain.
* In the RTL, ``scan_out`` is tied to 0. Only the netlist has the chains.

What you supply
---------------

The chip must provide the following for each PE:

* VDD and VSS at the feed points listed under `Power`_, from a grid whose own
  drop is budgeted apart from the block's
* ``clk`` at 800 MHz in operation and 100 MHz in shift, balanced against the
  block's insertion delay
* every input within its budget under `Ports and budgets`_, and every output
  taken within its budget, counted from the mean clock arrival at the block's
  registers
* ``rst_n`` low for at least three cycles, synchronous to ``clk``
* ``scan_en`` held at 0 outside test, and the 16 scan chains connected to the
  test controller
