Doha-VPE quad cluster
=====================

``doha_vpe_quad`` is the subsystem that the baseband carries beside its
control processor: four compact PEs in one row, each one's outbound port
feeding the next one's inbound port, with the cluster's own clock tree,
registers, scan, power grid and pins. The PEs are the released compact PE
(*Doha-VPE compact PE*), used as it was signed off, layout included. This
page is the cluster's specification. What it does not name is as *Doha-VPE
interface* gives it for one PE.

The cluster runs at the PE's clock of 800 MHz (``func``, 1.25 ns) and shifts
scan at 100 MHz (``shift``, 10 ns), with 8 ps of hold and 38 ps of setup
uncertainty and 5% derates, as the PE does.

Levels and instances
--------------------

The cluster has two levels. The PE (``doha_vpe_compact``) is the partition's
level, signed off in its own run at its own locked limits. The cluster
(``doha_vpe_quad``) is the top, signed off in a run of its own, whose levels
check needs the PE's pass on the same GDS and RTL.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Position
   * - ``u_pe0``
     - ``doha_vpe_compact``
     - west end, its inbound port is the cluster's
   * - ``u_pe1``, ``u_pe2``
     - ``doha_vpe_compact``
     - middle, in that order from west to east
   * - ``u_pe3``
     - ``doha_vpe_compact``
     - east end, its outbound port is the cluster's

PE k's ``out_valid``, ``out_last`` and ``out_data`` drive PE k+1's
``in_valid``, ``in_last`` and ``in_data``, and PE k+1's ``in_ready`` drives
PE k's ``out_ready``, wire for wire. Nothing in a PE changes.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
     - Budget in ``func``
   * - ``in_valid``, ``in_last``, ``in_data``
     - in
     - 1, 1, 128
     - west
     - inbound port of ``u_pe0``
     - 560 ps
   * - ``in_ready``
     - out
     - 1
     - west
     - from ``u_pe0``
     - 560 ps
   * - ``out_valid``, ``out_last``, ``out_data``
     - out
     - 1, 1, 128
     - east
     - outbound port of ``u_pe3``
     - 500 ps
   * - ``out_ready``
     - in
     - 1
     - east
     - to ``u_pe3``
     - 500 ps
   * - ``cp_start``, ``cp_halt``
     - in
     - 4 each
     - south
     - bit k to PE k, one cycle late
     - 440 ps
   * - ``cp_event``, ``cp_busy``, ``cp_error``
     - out
     - 4 each
     - south
     - bit k from PE k, one cycle late
     - 440 ps
   * - ``cp_event_code``
     - out
     - 32
     - south
     - PE k's code in bits 8k+7 to 8k, one cycle late
     - 440 ps
   * - ``clk``
     - in
     - 1
     - south
     - clock of the cluster and of every PE
     -
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low, one cycle late at each PE
     - 440 ps
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable of every PE and of the cluster's flops, 0 in
       ``func``. High, it opens every root clock gate of every PE
       (*Doha-VPE design*, section Scan).
     - 440 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - south
     - the 16 chains, each through the cluster's flops and PE 0 to PE 3,
       0 in the RTL
     - 440 ps

Every budget is counted from the mean clock arrival at the cluster's own
registers, which the clock tree clocks with the PEs' internal registers (see
Clock). In ``shift`` every port has 2.5 ns each way.

Cluster registers
-----------------

The cluster has registers of its own only on the control ports and the
reset, so that the port budgets count from where the PEs' registers are
clocked (review finding Q1). The streaming ports and the scan ports have no
cell between pin and PE.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Input
     - Output
     - Reset
   * - reset flop of PE k
     - 1 a PE
     - ``rst_n``
     - ``rst_n`` of PE k
     - none, it samples ``rst_n`` every cycle
   * - control inputs
     - 8
     - ``cp_start``, ``cp_halt``
     - ``cp_start``, ``cp_halt`` of each PE
     - 0 while ``rst_n`` is sampled low
   * - control outputs
     - 44
     - ``cp_event``, ``cp_event_code``, ``cp_busy``, ``cp_error`` of each PE
     - the cluster's ports
     - 0 while ``rst_n`` is sampled low

Each register adds one cycle. A request therefore reaches its PE one cycle
after the cluster's port, a PE's output reaches the cluster's port one cycle
after the PE's pin, and each PE's reset begins and ends one cycle after the
cluster's.

Reset
-----

``rst_n`` must stay low for at least three consecutive edges, as for the
PE. Call the first edge that samples it low *L* and the first edge that
samples it high again *H*. Each PE is in reset from edge *L* + 1 up to and
including edge *H*, and everything in *Doha-VPE interface*, section Reset,
holds at the PE's own pins one edge later than at the cluster's ``rst_n``.
At the cluster's ports that gives:

.. list-table::
   :header-rows: 1

   * - Port
     - In and after reset
   * - ``cp_event``, ``cp_event_code``, ``cp_busy``, ``cp_error``
     - 0 from the cycle after edge *L* to at least the third cycle after
       edge *H*, in every bit
   * - ``in_ready``, ``out_valid``
     - 0 from the second cycle after edge *L* to the first cycle after edge
       *H*. A beat that moves at edge *L* moves while the PEs are still out
       of reset. A beat that moves at edge *L* + 1 is taken as at a PE.
   * - ``in_ready``
     - 1 in the second cycle after edge *H*, so that cycle is the first in
       which the cluster takes an inbound beat
   * - ``cp_start``
     - a request in the cycle after edge *H* is taken, and one in the cycle
       that ends at edge *H* is dropped, as at a PE

After reset every PE is halted with its configuration registers at 0
(``START_PC`` 0, ``PBASE`` 0, ``WB_CTRL`` 0, ``ARG0`` 0) and its memories
unchanged. You can therefore load the cluster, reset it, and start programs
at word 0 with the rotations at pattern 0.

Control and events
------------------

The cluster adds two cycles to every path from ``cp_start`` or ``cp_halt``
to a control output, and one cycle to every path from an inbound beat to a
control output. The table gives the figures that the cluster's testbench
checks bit by bit, with the PE's own figures, which were measured in a
simulation of the PE alone.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - PE
     - Cluster
   * - ``cp_start`` in cycle *s*, the PE halted
     - first cycle with ``cp_busy`` high
     - *s* + 2
     - *s* + 4
   * - ``cp_start`` in cycle *s*, the PE halted, with ``cp_error`` set
     - first cycle with ``cp_error`` low
     - *s* + 2
     - *s* + 4
   * - ``cp_start`` in cycle *s*, a program whose third instruction stores
       to ``EVENT``
     - cycle of that event on ``cp_event``
     - *s* + 9
     - *s* + 11
   * - ``cp_halt`` in cycle *h*, a program that loops over eight stores to
       ``EVENT`` and a jump
     - first cycle with ``cp_busy`` low
     - *h* + 6, or *h* + 5 at one phase of the loop
     - *h* + 8, or *h* + 7
   * - header of an unknown type taken by PE 0 at the end of cycle *t*,
       with no earlier beat waiting in PE 0's skid buffer
     - first cycle with ``cp_error`` high
     - *t* + 2
     - *t* + 3

``cp_event_code`` keeps each PE's last code, so each byte changes only in a
cycle in which its ``cp_event`` bit is high, or in reset.

Chained packets
---------------

PEs 1 to 3 have no inbound stream but their upstream PE's outbound stream, so
the upstream PE's program writes whole packets for them with ``vout`` and
``vouta``. A vector is two beats (lanes 0 to 7, then lanes 8 to 15), and
``out_last`` is set only on a vector's second beat. Every packet on a link
therefore starts on a vector's first beat and has an even number of beats
(review finding Q4). The packets of *Doha-VPE interface*, section Inbound
packets, take this form on a link:

.. list-table::
   :header-rows: 1

   * - Packet
     - Beats
     - Vectors
   * - configuration write
     - header, data beat
     - 1
   * - pattern load of *p* patterns
     - header, *p* patterns, and one pad pattern at index first + *p* when
       *p* is even
     - (*p* + 1) / 2, rounded up
   * - instruction load of *n* beats
     - header, *n* beats of four words, and one pad beat of four words at
       word first + 4\ *n* when *n* is even
     - (*n* + 1) / 2, rounded up
   * - bank write of *m* rows
     - header, 2\ *m* beats, and a pad beat that writes lanes 0 to 7 of row
       first + *m* (modulo 256)
     - *m* + 1

A chained bank write carries its rows half a row off the vectors that send
them. Vector 0 holds the header and lanes 0 to 7 of row 0, vector *j* holds
lanes 8 to 15 of row *j* - 1 and lanes 0 to 7 of row *j*, and vector *m*
holds lanes 8 to 15 of the last row and the pad. The pad row must be free
for the packet to overwrite.

A result that is sent straight after a header vector therefore lands half a
row off: its lanes 0 to 7 in lanes 8 to 15 of row first, and its lanes 8 to
15 in lanes 0 to 7 of row first + 1. A program that wants its rows to land
aligned builds the vectors with the crossbar. It keeps the header in lanes 8
to 15 of a pair row *a* of a bank pair, its rows in pair rows *a* + 1 to
*a* + *m*, and a pad row after them, and sends the window at element
16\ *a* + 8 + 16\ *j* for vector *j*. The window at element offset 8 needs
the rotation by 8 at ``PBASE`` + 8 (*Doha-VPE interface*, section
Rotations). That costs one window read a vector and nothing more. A program
that has no spare pair rows, such as the correlation, sends its result
behind the header as it is and lets the receiver read it half a row off.

The control processor's packets on the west port need not be chained, but
the cluster's cases send chained packets there too.

Loading through the chain
-------------------------

Only PE 0 can be loaded from the cluster's ports. The load of PE k+1 (all of
its packets, in chained form) travels as the payload of chained bank writes
to PE k, one beat pair a row, and a forwarder program in PE k sends those
rows on as vectors, with ``out_last`` on the vector that ends each packet.
The load of PE k+2 is part of the payload for PE k+1, and so on, so you
write PE 0's load, which holds all four, on the west port. The payload rows
must be rows that PE k's own program does not need, and each payload bank
write's pad row must be free. A forwarder's row reads need the identity at
``PBASE``.

Load the cluster in this order:

#. Write PE 0's load on the west port. It sets PE 0's ``START_PC`` to its
   forwarder.
#. Start PE 0 at least four cycles after the last beat has been taken.
#. When PE 0 has halted (event 0x01), start PE 1 at least 8 cycles after
   ``cp_busy`` bit 0 has fallen at the cluster's port, and in the same way
   PE 2 after PE 1.
#. When PE 2 has halted, wait 8 cycles after ``cp_busy`` bit 2 has fallen,
   then reset the cluster, which puts every ``START_PC`` back to 0 and keeps
   the memories.

PE k+1 is halted while PE k forwards, so nothing contends for its banks and
its ``in_ready`` stays high. When ``cp_busy`` of PE k falls, its last
``vout`` has passed WB and at most four beats wait in its outbound FIFO. They
leave in the next four cycles, and PE k+1 writes each within four cycles of
taking it, since nothing else uses its memories while it is halted. The 8
cycles of steps 3 and 4 cover both, counted from the port, which sees
``cp_busy`` one cycle late.

Flow control
------------

A PE's ``in_ready`` falls only on bank contention, never because its program
is behind, so the chain has no back-pressure of its own. A ``vout`` that
waits for ``out_ready`` neither reads a bank nor stops the inbound writer, so
a stalled or halted PE keeps taking beats, and a packet for rows that it has
not read yet overwrites them (review finding Q3). The control processor
therefore does the flow control, by these rules:

#. A PE raises an event when it has taken a block, that is when it has read
   every row of its input block. It raises it after a ``vmvt`` or ``vmva``
   that waits for the last operation reading the block.
#. The upstream PE's next block, whose packet writes those rows, is started
   only after that event.
#. A PE is started on a block only after its upstream PE has ended it, 8
   cycles after the upstream PE's ``cp_busy`` bit has fallen (as in Loading
   through the chain), or after a notice that the upstream program sends
   behind its data, a configuration write to ``ARG0`` that the running
   program polls. Every data beat takes effect before any later beat, so
   the rows are in place when the notice is.
#. PE 0's next input block is written on the west port only after PE 0 has
   taken the last one.

With ``out_ready`` held low at the east port, PE 3's outbound FIFO fills,
its next ``vout`` waits in VA and PE 3 does not end its block, so by rule 3
it is not started again. It has taken the block, so PE 2 may end one more
block into PE 3's rows. PE 2 is then not started again until PE 3 has taken
that one (rule 2), and the stall moves upstream one block at a time without
a beat lost or overwritten.

A PE that stops with an error (an access error or an illegal instruction)
halts with ``cp_error`` and its error event. If it stopped before taking its
block, rule 2 holds its upstream PE, which in turn holds the PEs before it
and, by rule 4, the west port. The PEs downstream finish what they have. A ``cp_start`` clears ``cp_error`` and runs
the block again from its rows, which nothing has overwritten. A header of an
unknown type sets ``cp_error`` without stopping the PE, and its packet is
dropped.

Floorplan
---------

The four PEs stand in one row, unmirrored, at a pitch of 240 um, which is
six pitches of the feed-point map (review finding Q2). Below them runs a
strip of four rows of cells, the cluster's only cell area.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 943.38 x 177.12 um, 167,091 um2, against the goal of at most
       170,000 um2 and 145,712 um2 of four PE dies
   * - origin of PE k
     - (2.16 + 240\ *k*, 10.8) um
   * - gap between neighbours
     - 20.976 um, carrying the 131 links straight on M4 with no cell
   * - strip of rows
     - y = 2.16 to 10.8 um, below the PEs
   * - cells in the strip
     - the cluster's 56 flops, the clock tree and its balance, the fan-out
       of ``rst_n`` and ``scan_en``, port and hold buffers and the scan links
       between partitions. About 60 flops at synthesis and about 500 cells
       after layout, against the locked limit of 1,000.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Place
   * - ``in_*``
     - west
     - at the heights of PE 0's inbound pins, 57.216 to 88.68 um above the
       die's origin (46.416 to 77.88 um above the PE's), in the PE's order
   * - ``out_*``
     - east
     - at the heights of PE 3's outbound pins, 57.216 to 88.68 um, in the
       PE's order
   * - ``cp_*`` bits of PE k
     - south
     - below PE k's control pins
   * - ``scan_in``
     - south
     - below PE 0's scan pins
   * - ``scan_out``
     - south
     - below PE 3's scan pins
   * - ``clk``, ``rst_n``, ``scan_en``
     - south
     - at the centre of the die

Clock
-----

The cluster's ``clk`` pin at the south centre drives an H-tree in the strip,
from the centre to the middle of each pair of PEs and then to each PE's
``clk`` pin. The skew between the four PE clock pins is at most 10 ps at SS.
The tree takes each PE clock pin as a sink with the PE's insertion delay
(about 284 ps at SS) and delays the cluster's own flops to the arrival at
the PEs' internal registers, within about 25 ps at SS. The port budgets then
count from where the PEs' registers are clocked, and the streaming ports
keep the released PE's timing. If that balance cannot be built, hold chains
at every input and a reduced margin at the east outputs are the fallback,
costed in the run record. The sign-off figures count only the top's
registers, so the project's own clock script measures both figures.

Scan
----

The cluster has 16 chains at 100 MHz. Chain *i* runs from ``scan_in``\ [*i*]
through PE 0 to PE 3, then through the cluster's flops of that chain, to
``scan_out``\ [*i*]. Each PE holds 392 flops on chains 0 to 12 and 391 on
chains 13 to 15, so the cluster's 56 flops go 3 to each of chains 0 to 12
and 6, 6 and 5 to chains 13 to 15, and every chain holds 1,569 to 1,571
flops. The PEs' scan inputs stay as the RTL wires them (``scan_in`` to
PE 0, each PE's ``scan_out`` to the next PE's ``scan_in``), and only the
cluster's ``scan_out`` ports are rewired, to the chains' tails. The
cluster's flops become scan flops after the floorplan and are joined to the
chains' tails in the strip after global placement, from the east, where the
tails leave PE 3. Each link runs in the strip and meets hold in ``shift`` at
every corner, with buffers in the strip where the timing asks for them.

Power
-----

The cluster has one VDD and one VSS net, joined in metal through every PE,
so LVS sees one of each. The PE's abstract leaves its M9 straps reachable,
and the cluster's M9 straps lie on each PE's straps. The package feeds each
PE at its released feed points moved with it. At the pitch of 240 um that
gives one regular map of 40 um for each net. VDD has 24 columns at x =
10.32 + 40\ *i* um (*i* = 0 to 23) on five rows from y = 14.8 to 174.8 um,
and VSS has five columns for each PE at x = 30.32 + 240\ *k* + 40\ *i* um
(*i* = 0 to 4) on four rows from y = 34.8 to 154.8 um, 20 columns in all. The strip and the gaps take straps of their own, joined to the
PEs' grid.

The sign-off judges the cluster's own drop, with each PE drawing its own
run's power at its pins, and leaves out the drop inside each PE. The
project's own check adds each PE's signed-off worst drop to the cluster's
drop at that PE, at most 3% a rail.

Timing budgets
--------------

The sign-off times the cluster through each PE's timing view. The project's
flat run reads each level's final netlist and parasitics and lists every
crossing class with the budget that the PE's own sign-off assumed at that
pin. Each arrival must lie inside that budget, or the PE's sign-off does not
stand for the pin. The PE's constraints count every budget from the mean
clock arrival at its registers, with a latest arrival (``func``, of 1.25 ns)
and an earliest arrival of 0.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Pins
     - PE's budget at the receiving pin
     - PE's budget at the driving pin
   * - west port to PE 0
     - ``in_valid``, ``in_last``, ``in_data``
     - input delay 560 ps, 0 ps at the earliest
     - (the cluster's port, 560 ps)
   * - PE 0 to west port
     - ``in_ready``
     - (the cluster's port, 560 ps)
     - output delay 560 ps
   * - PE k to PE k+1, east
     - ``out_valid``, ``out_last``, ``out_data`` to ``in_*``
     - input delay 560 ps, 0 ps at the earliest
     - output delay 500 ps
   * - PE k+1 to PE k, west
     - ``in_ready`` to ``out_ready``
     - input delay 500 ps, 0 ps at the earliest
     - output delay 560 ps
   * - PE 3 to east port
     - ``out_valid``, ``out_last``, ``out_data``
     - (the cluster's port, 500 ps)
     - output delay 500 ps
   * - east port to PE 3
     - ``out_ready``
     - input delay 500 ps, 0 ps at the earliest
     - (the cluster's port, 500 ps)
   * - control inputs
     - cluster flop to ``cp_start``, ``cp_halt`` of each PE
     - input delay 440 ps, 0 ps at the earliest
     - (the cluster's flop)
   * - control outputs
     - ``cp_event``, ``cp_event_code``, ``cp_busy``, ``cp_error`` of each
       PE to the cluster's flop
     - (the cluster's flop)
     - output delay 440 ps
   * - reset
     - cluster flop to ``rst_n`` of each PE
     - input delay 440 ps, 0 ps at the earliest
     - (the cluster's flop)
   * - scan links in ``shift``
     - ``scan_out`` of PE k to ``scan_in`` of PE k+1, and the links to and
       from the cluster's flops
     - input delay 2.5 ns, 0 ps at the earliest
     - output delay 2.5 ns

A PE-to-PE link must arrive inside the receiving PE's 560 ps (and
``out_ready`` inside 500 ps), which is tighter than the driving PE's own
output budget. The flat run gives the arrival and slack of each class:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Latest arrival, SS
     - Earliest arrival, FF
     - Flat slack
   * - every class above
     - not measured yet
     - not measured yet
     - not measured yet

Layout figures
--------------

These figures come from the cluster's layout and its own checks. They are
filled in as the runs report them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - skew between the four PE clock pins, SS
     - at most 10 ps
     - not measured yet
   * - cluster flops against the PEs' internal register arrival, SS
     - within about 25 ps
     - not measured yet
   * - cells of the cluster after layout
     - at most 1,000
     - not measured yet
   * - combined drop, VDD and VSS
     - at most 3% a rail
     - not measured yet
   * - worst setup and hold slack, flat
     - at least 0
     - not measured yet

Verification
------------

The cluster's bench tests the cluster, not the PE again. The PE's modules are
signed off at their own level, by the compact PE's bench, coverage and
mutants, and the levels check ties them to the same RTL.

The model (``model/quad_model.py``) chains four PE models by their ports,
so that PE k's outbound beats are PE k+1's inbound beats and PE 3's are the
east port's. It runs each program to its halt when it is started, which is the
order that the cluster keeps wherever the chain protocol holds, so its
results do not depend on timing. ``model/make_quad_cases.py`` builds each
PE's programs with the assembler, the loads through the chain, the west
port's beats, and the expected east beats and events of each PE, into
``quad/tests/cases``. ``model/test_quad_model.py`` tests the chained format
and the flow-control protocol, each check seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - Make target
     - What it does
   * - ``quad-cases``
     - writes the cases again
   * - ``quad-cases-check``
     - writes them into a temporary folder and compares them with the
       committed ones
   * - ``quad-model-tests``
     - runs the model's tests
   * - ``quad-bench``
     - runs the bench through the sign-off's ``design`` and ``bench``
       checks
   * - ``quad-bench-mutants``
     - runs the sign-off's ``coverage`` and ``mutants`` checks on the bench
   * - ``quad-bench-four-state``
     - runs every bench run once in the four-state simulator

The bench (``quad/tb/doha_vpe_quad_tb.sv``) instantiates the cluster once,
as ``dut``, and sees only its ports and the PEs' macro models, which count
their clock edges and chip enables through the package of the PE's own bench.
Every run first loads all four PEs through the chain and resets the cluster,
and checks the reset at the ports as the Reset section gives. It compares
every east beat and every event of each PE with the model, checks that each
code byte changes only with its event and that ``scan_out`` stays 0, and
checks each control output's bits, its reset value and its latency.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``workload``
     - Starts all four PEs together on six blocks of the 256-tap
       correlation each while the west port writes bank 3 of PE 0 at one
       beat a cycle, then sends PEs 0 to 2's results east through the chain.
       Prints ``FIGURE corr_cycles`` and the power window.
   * - ``chain``
     - Runs six blocks through the pipeline of four PEs by the rules of
       Flow control, with every result leaving on the east port
   * - ``stall``
     - The same blocks with ``out_ready`` held low for a long stretch, with
       no beat lost or overwritten
   * - ``error``
     - Six blocks, of which the third stops PE 2 with an access error. The
       chain is held until PE 2 is started again
   * - ``reset``
     - A reset while beats move on both ports, an inbound beat in the first
       cycle that takes one, then three more blocks
   * - ``control``
     - Every latency of Control and events, for each PE alone, every
       control output in a reset of three cycles with all four PEs busy, in
       error and raising events, halts, restarts, and a start together with
       a halt. Then, with every PE idle, no macro of the 60 is clocked or
       enabled, and with ``scan_en`` high every one is clocked in every
       cycle.
   * - ``patterns``
     - Pattern-load packets for PE 0 at one beat a cycle on the west port
       with every PE halted, alone, back to back and behind other packets,
       with ``in_ready`` high in every cycle and PE 0's ``cp_error`` three
       cycles after an unknown header. Then no macro of the 60 is clocked or
       enabled, and PE 0 reads a row through every loaded pattern.

``corr_cycles`` at the cluster is taken from the ``cp_event`` ports
(review finding Q5). Each PE ends each block of 16 outputs with a store to
``EVENT``, and the figure is, for each PE, the largest number of cycles
between the events that end two successive blocks, and then the largest over
the four PEs. Against the PE's own loop (261 cycles), each block costs three
instructions more: the header ``vout``, the ``vadd`` that moves the header
to the next pair of rows, and the event's store.

The cases' programs
~~~~~~~~~~~~~~~~~~~

In the pipeline each PE takes four rows of bank 0, adds four constant rows of
bank 1, stores the sums to pair rows 1 to 4 of banks 2 and 3, raises event
0x30 (taken) after a ``vmvt``, and sends the sums as an aligned bank write to
bank 0 of the next PE (windows at element offset 8, as in Chained packets),
then ends with ``ecall``. Every east row is therefore the west row plus the
four PEs' constant rows, modulo 2\ :sup:`16`. If lane 15 of its first row
holds the marker 0x7E5A, a PE stops with an access error once and takes the
block when it is started again. The error case plants the marker where PE 2
sees it in the third block.

In the workload each PE computes six blocks of the correlation of the
PE's workload (*Doha-VPE design*, section Correlation throughput) on samples
and coefficients of its own, with ``WB_CTRL`` at 0, and sends each block's
16 results behind a header as a bank write to rows 1 + 2\ *b* of the next
PE's bank 3, half a row off. After its blocks, PE k sends a notice to
``ARG0`` of PE k+1. PEs 1 to 3 wait for the notice from upstream and then
send on the groups of bank 3 rows that hold the upstream results, so that the
results of all four PEs leave on the east port, each hop half a row further
off.

Results of the bench
~~~~~~~~~~~~~~~~~~~~

These are the figures of the sign-off's ``design``, ``bench``, ``coverage``
and ``mutants`` checks on the RTL, and of one pass of every run in the
four-state simulator, which gave the same figures. The gate-level runs and
the layout checks were not run with this bench yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock cycles
     - What it showed
   * - ``workload``
     - 7,237, of which 5,231 load the PEs
     - ``corr_cycles`` 264 in every PE and every block, full-load window
       from 6,905.625 to 8,555.625 ns, 1,539 west beats at full rate, 110
       east beats
   * - ``chain``
     - 1,942, of which 1,097 load the PEs
     - 60 east beats, every PE's events
   * - ``stall``
     - 3,392
     - ``out_ready`` low for 1,500 cycles, PE 2 held by PE 3 for 1,450
       cycles, 60 east beats as in ``chain``
   * - ``error``
     - 2,379
     - PE 2 stopped on its third block, the chain held for 400 cycles and
       PE 1 for 437, 60 east beats
   * - ``reset``
     - 1,894
     - a west and an east beat at the reset's first edge, the next west beat
       taken in the second cycle after it, three blocks after it
   * - ``control``
     - 1,155
     - the latencies of Control and events in every PE, halts after 7 or 8
       cycles, 60 macros quiet and then clocked

The six runs took 0.58 s of wall time in Verilator. Coverage of the
cluster's own RTL is 19 of 19 lines and 4 of 4 branches. The mutants check
caught 28 of 30 mutants of the cluster and 1 of 1 in control logic. Two kinds
cannot be caught at the ports. A scan link between two PEs (``scan_out`` of
PE k to ``scan_in`` of PE k+1) is unused in the RTL, whose scan outputs are
0. The clear of the registered ``cp_start`` and ``cp_halt`` while ``rst_n``
is low acts only in cycles in which every PE drops requests in its own reset,
so a mutant of that clear changes nothing that a port shows. Other draws
(``--seed 2`` and ``--seed 3``) caught 28 and 27 of 30, with the survivors of
the same two kinds.
