Doha-VPE integration
====================

Doha-VPE is delivered as one flat hard block with a single clock. The modem
baseband places four of them beside the control processor. Each block takes
samples and programs from the modem interconnect on its west edge, passes
results to the next PE on its east edge, and talks to the control processor on
its south edge. This page tells you what you receive and what the block
expects of the chip around it. The pins and their behaviour are specified in
*Doha-VPE interface*, and the block's own design in *Doha-VPE design*.

Hand-off views
--------------

``make views`` builds every view from the final database. The ECO database
will be handed off with the same set of views and a record of the change.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - The full layout of the block
   * - LEF abstract
     - Outline, pins with their layers, and obstructions
   * - Liberty
     - One timing model for each corner (SS, TT and FF) in ``func`` mode
   * - Netlist
     - The routed Verilog netlist, with scan stitched and the macros as
       instances
   * - SPEF
     - Parasitics extracted from the routed layout
   * - SDC
     - One constraint file for each mode, ``func`` (800 MHz) and ``shift``
       (100 MHz)

The outline was frozen at RTL freeze and does not change with the ECO. The
die is 245.376 x 185.76 um with a core of 241.056 x 181.44 um, and the LEF
abstract gives the same size. The views are written to ``build/views``. The
Liberty models are written from the constraints of ``func`` mode without the
port drivers, so that no arc includes a driving cell of the slow library.

Ports and budgets
-----------------

Every output leaves a flop next to its pin, and every input except
``in_valid`` and ``out_ready`` enters a flop next to its pin. Those two drive
enables inside the block in the cycle they arrive, and their budget covers
that path. Each budget is the part of the 1,250 ps period that belongs to the
chip outside the block, counted from the mean clock arrival at the block's
registers.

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
   * - ``clk``
     - south, centre
     -
     -

The minimum external delay is 0 on every port. Setup uncertainty is 38 ps and
hold uncertainty 8 ps. Each port is timed with a ``BUFx2_ASAP7_75t_R``
driver and a 4 fF load.

Neighbours
----------

The west budget is the largest because the modem interconnect is far from the
block. The east budget assumes that the next PE abuts the east edge, with its
inbound port facing this block's outbound port. Both PEs drive every output
from a flop, so every path across that boundary starts at a flop. Two of
them end beyond the first flop of the receiving PE. Here ``out_ready`` drives
the load enable of the outbound output flops and the FIFO read, and in the
next PE ``in_valid`` drives the write of its skid buffer. Each block is
timed alone against a 500 ps outside share, but either side may use up to 712 ps inside. Time the abutted paths
at chip level with both blocks' views.

The south pins face the control processor, which runs on ``clk``, since the
block has no other clock domain. ``cp_event`` is a one-cycle pulse, so the
control processor must sample it in every cycle.

Power
-----

The block has one supply pair, VDD and VSS. Signals use M1 to M7. M8 and M9
carry the block's power mesh and nothing else, and the M8 and M9 straps are
the connection points for the chip grid. The block's IR analysis feeds each
net at points on its M9 straps every 40 um in both directions, with the VDD and
VSS points offset by 20 um. Feed the block at those points.

The specification's static IR limit is used entirely inside the block,
measured from ideal sources at those points. Any drop in the chip grid above
adds to it, so the chip's own budget must be kept apart from the block's.

Clock and reset
---------------

``clk`` enters at the south centre and drives the block's own tree through
eleven root clock gates. The placer decides where the gates sit, and the
flow does not yet hold them next to the pin. There is no other clock and no
asynchronous input.

``rst_n`` is synchronous and active low. Do the following to start a PE:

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
