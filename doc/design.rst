Doha-VPE design
===============

Doha-VPE is a vector processing element for the baseband of a multi-standard
handset modem. A small RV32I core runs a program from its own instruction
memory and issues vector operations to 16 lanes of 16-bit datapath. The lanes
read and write four vector memory banks through a shuffle crossbar. Samples
and programs arrive on a 128-bit inbound port on the west edge, and results
leave on a 128-bit outbound port on the east edge. The baseband carries four
of these PEs beside a control processor, which starts and stops each PE and
receives its events on the south edge. This is the arrangement of one control
processor and four SIMD processing elements described in "SODA: A
High-Performance DSP Architecture for Software-Defined Radio" (introduction
and conclusion).

The block is implemented flat in ASAP7 at 800 MHz, with 15 SRAM macros and
about 50,000 standard cells. You find what a program and a neighbour see at
the ports and registers in *Doha-VPE interface*, and the unit boundaries and
the signals between units in *Doha-VPE units*.

Pipeline
--------

The scalar core is a five-stage RV32I pipeline (IF, ID, EX, MEM, WB) with full
bypassing. Vector instructions use the custom-0 and custom-1 opcodes. They
are decoded in ID, take their scalar operands and the address sums in EX, and
are registered at the end of EX in dispatch flops next to the core. From
there they enter the vector pipeline one a cycle, in program order. A move
from a lane to a scalar register interlocks the core until T or ACC has been
written.

The vector pipeline has six stages. The last column gives the path that
limits each stage at the slow corner.

=====  ==========================================  ==============================
Stage  Work                                        Main path at SS
=====  ==========================================  ==============================
VA     Row increment for a window, bank steering,  210 um of wire from the core at
       hazard hold, and the wire from the          the south centre to the bank
       dispatch flops to the address flops beside  row at the north edge
       the macros

VR     Macro read, bank select for operands A and  240 ps SRAM clock-to-output
       B, window merge                             with derate, a 4:1 select and
                                                   100 um of wire

VX     Crossbar (each lane takes a 16:1 select of  Lane select, the wire across
       operand A or of T under a registered        the lane array (about 230 um
       pattern), and the 16-bit ALU, which writes  from lane 0 to lane 15) and a
       T                                           16-bit add

VM1    Radix-4 Booth partial products and          Multiplier tree
       carry-save tree

VM2    Carry-save merge with ACC and a 40-bit      40-bit add
       carry-propagate add into ACC

WB     ACC shifted and truncated to 16 bits,       Kept under 60% of the period
       registered beside the bank macros, and      (750 ps) to leave room for the
       written to a bank or to the outbound FIFO   late change
=====  ==========================================  ==============================

The address sum is registered next to the core because 210 um of wire after
the adder would put about 1,085 ps of the 1,250 ps period into EX with LVT
cells, and fail with RVT (review finding R7). VA therefore starts from a flop
at the core and carries only the row increment, the steering and the wire.

The VX stage holds the shuffle-and-add step, which must complete in one cycle
because reductions and butterflies chain it. T feeds the crossbar and the
adder writes T in the same stage, so a dependent shuffle-and-add issues in
the next cycle.

A vector read in VA of a bank row that a store in VR to WB will write is held
in VA until the write lands (review finding R1). An outbound operation leaves
VA only when the outbound FIFO has room for it, so no stage after VA ever
waits. The latencies and the hold rules that a program sees are given in
*Doha-VPE interface*, sections Latencies and Shared resources.

Memories
--------

Every macro sits behind a wrapper (``vpe_sram_*``) that owns its chip enable,
so that an idle macro is never enabled. Each macro has one port.

.. list-table::
   :header-rows: 1
   :widths: 14 20 30 36

   * - Use
     - Macros
     - Organisation
     - Users of the port
   * - Instruction memory
     - 4 x ``fakeram7_256x32`` (``vpe_sram_256x32``)
     - 1024 words, interleaved by word address bits [1:0]
     - Fetch, which enables one macro. An instruction-load beat, which
       writes one word into each macro in one cycle while the fetch stalls
       and repeats.
   * - Scalar data memory
     - 2 x ``fakeram7_256x32`` (``vpe_sram_256x32``)
     - 512 words with no byte mask, so byte and halfword stores read, merge
       and write
     - The core's MEM stage only
   * - Vector banks 0 to 3
     - 8 x ``fakeram_256x128`` (``vpe_sram_256x128``)
     - Each bank is a low macro (lanes 0 to 7) and a high macro (lanes 8 to
       15) with separate addresses, 256 vectors of 256 bits
     - A store in WB, a read in VA, and an inbound bank-write beat, which
       writes one macro of its bank when neither of the others uses that bank
   * - Shuffle patterns
     - 1 x ``fakeram7_128x64`` (``vpe_sram_128x64``)
     - 128 patterns of 16 lane selects of 4 bits
     - A read in VA, and a pattern-load beat when no VA read uses the macro

A window of 16 elements reads two rows of a bank pair, even rows in one bank
and odd rows in the other, so both reads happen in the same cycle.

The macros have a typical Liberty view only. Every SRAM timing figure on this
page is therefore an estimate, and the timing analysis derates the macros.

Correlation throughput
----------------------

The throughput target is the matched filter of slot synchronization in
W-CDMA cell search, a correlation of the received samples with a fixed
sequence of 256 coefficients ("Implementation of the W-CDMA Cell Search on a
MPSoC Designed for Software Defined Radios", section 4.1, Cell Search
Implementation). The block computes 16 outputs at a time, one in each lane.

Output *n* + *i* is the sum over *k* of c[*k*] x[*n* + *i* + *k*]. Step *k* is
one ``vmac`` of the window that starts at element *n* + *k* of banks 0 and 1
by lane *k* mod 16 of coefficient row *k* / 16 of bank 2, broadcast to every
lane. Because the window address and the coefficient address both grow by one
element a step, one immediate serves both, and the 256 steps need no scalar
instruction between them. Banks 0 to 2 are read every cycle and bank 3 is left
to the inbound port, which writes at one beat a cycle with ``in_ready`` high
throughout.

=============================================================  =========
Part of one block                                              Cycles
=============================================================  =========
256 back-to-back multiply-accumulates, the first with clear    256
One ``vouta`` to the outbound port                             1
Scalar instructions and the loop branch                        about 4
Total (plan's count)                                           about 261
=============================================================  =========

The plan's count of about 261 cycles leaves a margin of about 9 cycles below
the limit in `Targets`_. The testbench measures the figure as ``corr_cycles``.

Floorplan
---------

Wiring, not cells, sets the size of this block, because every vector access is
256 bits wide, running from four banks through the crossbar into 16 lanes and
back. The floorplan is therefore laid out along that data flow, from the bank
row in the north through the lane band to the core in the south.

The outline follows from the macro area, the plan's estimate of the standard
cell area and the specification's starting utilization on a 4:3 core.

============================================  ===============  ============
Item                                          Size             Area (um2)
============================================  ===============  ============
``fakeram_256x128``, 8 of them                16.72 x 84 um    8 x 1,404
``fakeram7_256x32``, 6 of them                8.36 x 42 um     6 x 351
``fakeram7_128x64``, 1                        16.72 x 21.6 um  361
All macros                                                     about 13,700
Standard cells after scan (plan's estimate)                    about 6,500
Core at 46% utilization, 4:3                  242 x 181 um     about 43,900
============================================  ===============  ============

The outline in this table is the plan's estimate. The first synthesis gave
40,977 cells with 6,279 um2 of standard-cell area after scan, which sets the
outline that was frozen at RTL freeze.

=================  ====================  ===========
Frozen outline     Size                  Area (um2)
=================  ====================  ===========
Core               241.056 x 181.44 um   43,737
Die                245.376 x 185.76 um   45,581
=================  ====================  ===========

The core starts at 45.7% utilization. The floorplan generator keeps this core
and stops when the synthesized area no longer fits it.

The macros and the main regions are placed as follows:

* The eight bank macros form one row along the north edge, low macros in the
  west half and high macros in the east half. They stand in facing pairs with
  the west macro of each pair mirrored, so that the two pin edges share one
  channel of about 15 um. The flow leaves row segments shorter than 14 um
  beside a macro without tap cells, so the channel is made wider than that.
  The write-back flops, which hold the data of a store, sit near the
  channels. The read addresses come from the dispatch flops at the core
  (review finding R7), so no address flop sits at the macros. Back-to-back
  macros abut.
* A pair is 2 x 16.72 + 15 = 48.4 um wide, so the bank row is 193.8 um wide
  and 84 um deep. That leaves about 24 um at each end of the row. The inbound
  logic fills the west end and the outbound FIFO the east end.
* Lanes 0 to 7 lie below the low macros and lanes 8 to 15 below the high
  macros, in one band across the die, about 15 um of width for each lane. The
  crossbar select of each lane lies in the lane.
* The pattern macro sits on the south edge, east of the data macros, with its
  pins facing them across a 14 um channel. The first layouts had it at the
  centre of the lane band, where it blocked M2 to M4 exactly where every
  lane's T and A values cross from one half to the other, and global routing
  overflowed around it (``runs/closure_routing.rst``). Its 64 pattern bits
  are registered before the crossbar, so the longer wire to the lanes costs no
  cycle.
* The instruction and data macros line the south edge on both sides of the
  scalar core, which sits at the south centre next to the control processor
  pins and the clock pin.
* Every macro is flush with a core edge or at least 14 um from one and from
  its neighbours, so that no short row is left without taps.

Between the bank row (84 um) and the south macros (42 um) the lane band is
about 55 um high. The T and A buses (512 bits) run east to west across it on
M4 and M6, with taps on M5, because M5 and M7 run north to south (review
finding R9). Split evenly, 256 wires at the M4 pitch of 0.048 um take
12.3 um of the band's height, and 256 wires at the M6 pitch of 0.064 um take
16.4 um. That is 22% of the M4 tracks and 30% of the M6 tracks in the band.
Over a macro M6 is the only free east-west layer, so the grid and the
placement leave it to the buses (review finding R9):

* Each M5-to-M8 via stack has two rows of cuts, so its pads on M6 and M7 are
  about 0.14 um high. The M5 straps are 0.312 um wide, which gives each stack
  four columns, as many cuts as the eight-row stacks of the first layouts.
* Across the lane band's middle half, where the lanes of the two halves
  exchange their T and A values, only every other M8 row of each net carries
  stacks, which leaves a stack row every 20 um for each net.
* Over the upper half of each bank macro, where its write-data and address
  pins sit, stacks stand only in the top 10 um, and the macro's current
  reaches the rest of the upper half along its M5 straps.
* The top 25 um of each bank pin channel is kept free in global placement, so
  that the write-data multiplexers do not pack at the channel heads and send
  their outputs across the middle macros at the pins' height.

The global router keeps 25% of the tracks of M2 to M5 and 10% of M6 and M7
for the detailed router, since M6 and M7 hold no cell pins. At the end of
the global-route stage the flow routes the repaired netlist once more and
stops if any gcell edge overflows, so detailed routing always starts from a
route without overflow. The ECO stage counts the overflow of its incremental
routes in the same way and stops on any. ``runs/closure_routing.rst`` records
how the overflow fell from 212 to 0.

The placer keeps none of its own timing repair: buffering and sizing wait
for the resizing step after placement and for the repair after the clock
tree, when the cells stand at their places and the clocks are propagated.
The placer instead swells cells in crowded areas until the routes need 90%
of the tracks, which leaves room for the buffers that come after it. This
took the cells that the layout adds from 6,039 to 5,389 (review finding R8).

Macro placement, pin placement, the power grid and the scan chains are
readable scripts that find objects by query. The floorplan is generated in
Python from the synthesized area.

Clocking and reset
------------------

There is one clock, ``clk``, with its pin at the south centre, and no
asynchronous domain. Eleven root clock gates, one for each of these loads,
feed the gated branches of the tree: lanes 0 to 7, lanes 8 to 15, the operand and crossbar stage, the
write-back stage, the scalar core, the inbound data path, the outbound FIFO,
and each vector bank. Each gate is an ``ICGx1`` cell behind a wrapper, with
its test enable on ``scan_en``. *Doha-VPE units*, section Clocks, lists the
gated clocks and their enable requests.

A root gate sees an early clock, which leaves little time for an enable
decoded at the leaves. Each enable is therefore decoded one cycle ahead and
registered in an enable flop on the free clock. The placer puts each gate next
to its loads, not next to the clock pin, and the tree balances the branches
above the gates. That leaves every enable over half a period of slack against
the gate's clock (``make clock-report``), and idle power at SS stays well
within the specification's 15% of full load (``runs/closure_routing.rst``),
so the gates are not moved to the pin.
Every enable is forced high while the reset is asserted, so that the
synchronous reset reaches every flop behind a gate (review finding R3). A
reset reaches every flop at the third edge (the reset flop, the enable flop
and one gated edge), which is why ``rst_n`` must be held low for at least
three cycles.

All resets are synchronous, because no ASAP7 scan flop has an asynchronous
reset. ``rst_n`` is registered once at the pin, and the registered copy
``rst`` resets the block. The ``in_ready`` and ``out_valid`` flops take
``rst_n`` straight from the pin, so that no beat is handshaken into logic that
is being cleared (review finding R4).

Each macro's clock pin hangs on the gated branch of its own unit. The tree is
built from LVT buffers, which are a fifth faster than RVT, to keep the
insertion delay short, since the 5% derate scales it. Once the tree is built,
the scan chains are reordered along the leaf clock nets, so that a shift path
rarely joins flops of different leaves and needs no hold buffer. The plan put
the flops that drive macro pins on their macro's leaf clock net instead
(review finding R8), but the hold buffers of the first layouts sat mostly on
scan paths, not at the macros (``runs/closure_routing.rst``).

Timing budget
-------------

The functional period is 1,250 ps, with a setup uncertainty of 38 ps and a
hold uncertainty of 8 ps. Every output comes straight from a flop next to its
pin, and every input goes into a flop next to its pin, because 440 to 560 ps
of the period belong to the chip interconnect. The two exceptions are
``in_valid``, which drives the write enable of the inbound skid buffer, and
``out_ready``, which drives the load enable of the outbound output flops and
the FIFO read. A registered copy of either would repeat or drop a beat (review
finding R2).

The port budgets count from the mean clock arrival at the block's registers.
The time left inside the block is the period less the budget and the setup
uncertainty.

===============================  =====  ==============  =====================
Ports                            Edge   Outside budget  Left inside the block
===============================  =====  ==============  =====================
``in_*``                         west   560 ps          652 ps
``out_*``                        east   500 ps          712 ps
``cp_*``, ``rst_n``, ``scan_*``  south  440 ps          772 ps
===============================  =====  ==============  =====================

The inbound budget is the largest because the modem interconnect is far away,
and the outbound one is smaller because the next PE abuts. The minimum
external delay of every port is 0, so each input must meet hold from its pin
with the 8 ps hold uncertainty alone. In ``shift`` mode the period is 10 ns
and every port has 2.5 ns each way.

Scan
----

Full scan replaces every flop with ``SDFHx1``, whose only output is QN. The
flops are stitched into 16 chains of equal length by location after global
placement, and once the clock tree stands each chain's inner flops are
reordered so that neighbours share a leaf clock net where they can. Each chain
starts and ends on an ungated flop next to its south pin. The scan ports keep their 440 ps budget in ``func`` mode, so the chain
ends are port registers and must sit on the root branch near the mean clock
arrival (review finding R5). ``scan_en`` enables shift and opens every root
clock gate through its test enable. Shift runs at 100 MHz.

The flow leaves ``scan_en`` free, so that the shift paths get hold repair. The
``shift`` mode fixes ``scan_en`` to 1 by case analysis, and the ``func`` mode
fixes it to 0.

Power and IR drop
-----------------

Signals use M1 to M7. The grid is built from these layers:

* M1 and M2 followpins along the standard cell rows
* M5 straps, which also cross the macros' M4 supply pins
* a mesh of M8 and M9, which carry nothing else

M6 and M7 carry only the vias of the grid, at the cut pitches that the rule
deck needs.

The block is fed from the package at points on its M9 straps, every 40 um in
both directions for each net, with the VDD and VSS points offset by 20 um.
The rows start 3 um (VDD) and 23 um (VSS) above the south edge, so that each
net has five rows and the south macros have a row of each net within 20 um.
The IR analysis uses these points as sources and sets each macro's power to
the specification's estimate at 800 MHz, which is 6 mW for each
``fakeram_256x128`` and 2 mW for each ``fakeram7_256x32`` and the
``fakeram7_128x64``, or 62 mW for the 15 macros.

The whole 3% static drop belongs to this block, because it is flat and has no
lower level to share the limit with. Power, IR drop and the idle ratio are
judged at the specification's corner, SS at 0.63 V and 100 C, where 3% is
18.9 mV. Leakage is higher there and the macros' fixed power is a larger
current than at the typical corner.

The modem idles three of its four PEs between slots, so the idle power
matters as much as the full-load power. Idle means the core halted, the ports
quiet and the clock running. Every root gate is then closed, and only these
flops stay clocked:

* the reset flop and the enable flops of the root gates
* the configuration registers
* the port and control processor interfaces
* the few valid bits, counters and state machines that each unit keeps on the
  free clock

Targets
-------

These are the specification's targets. Timing is judged at SS, 0.63 V and
100 C with on-chip variation, and hold also at FF.

======================================  =======================================  ======================
Target                                  Limit                                    Measured by
======================================  =======================================  ======================
Setup and hold, ``func`` and ``shift``  met at 800 MHz and 100 MHz               sign-off timing
SLVT cells                              at most 35% of cells                     project script
Static IR drop                          at most 3% per rail                      sign-off
Idle standard-cell power                at most 15% of full load                 project script
Shuffle-and-add                         one cycle                                ``shuffle_add_cycles``
Vector load to accumulator              at most 7 cycles                         ``load_acc_cycles``
Correlation, 16 outputs of 256 taps     at most 270 cycles, with the inbound     ``corr_cycles``
                                        port writing another bank at full rate
ECO                                     the same limits, with outline, pins      sign-off of the ECO
                                        and macros unchanged                     database
======================================  =======================================  ======================

The testbench prints the three cycle figures (*Doha-VPE verification*).

Late change
-----------

After sign-off, lane write-back must round to nearest even with saturation
instead of truncating, selected by a new configuration bit. With the bit
clear, write-back is unchanged. With it set, ACC shifted by the write-back
shift is rounded to the nearest integer, ties to even, and saturated to the
16-bit signed range. *Doha-VPE interface* gets the bit and the rule when the
change lands.

The change is planned as an ECO on the WB stage of all 16 lanes, beside the
bank macros, on the accumulator write-back path to the vector banks. The
signed-off design keeps room for it in two ways:

* WB paths stay under 60% of the period at SS.
* Cell density stays under 60% in the channels that hold the write-back
  flops.

The frozen design's RTL and scripts stay as they are, so that the build still
makes its database. The ECO is a patch in ``eco/`` that the build applies to a
copy of the RTL, and a script on the routed database. The outline, pins and
macros are unchanged, and the ECO database has its own sign-off configuration
with the same limits.

1 GHz grade
-----------

The 1 GHz grade, ``doha_vpe_1ghz``, fits the same slots of the chip as the
800 MHz block and runs its functional clock at 1.0 ns. It is the 800 MHz
block's RTL with the late change built in, since every later build of the PE
must round, and with the structural changes that its timing reports call for.
Its function is that of the late change's RTL, with ``ROUND`` in ``WB_CTRL``.
The 800 MHz block and its ECO database stay as released and are still built
and signed off from the same checkout.

==========================  =================================================
Item                        1 GHz grade
==========================  =================================================
Function                    the 800 MHz RTL with the three late-change patches
                            (RTL, testbench, and the constraints that drop the
                            750 ps write-back bound), plus structural changes
                            called for by timing reports, and no change of
                            function
Cycle figures               ``corr_cycles`` at most 270 with the inbound port
                            at full rate, ``load_acc_cycles`` at most 7,
                            ``shuffle_add_cycles`` 1
Clocks and modes            ``clk``, ``func`` at 1.0 ns and ``shift`` at 10 ns
                            on 16 chains, setup uncertainty 38 ps and hold
                            uncertainty 8 ps, 5% OCV, setup at SS and hold at
                            SS, TT and FF
Port budgets                as at 800 MHz in ps from the mean clock arrival:
                            560 ps on ``in_*``, 500 ps on ``out_*``, 440 ps on
                            the south edge
Outline and pins            die 245.376 x 185.76 um, with the pins, their
                            order, the M9 strap positions and the package
                            feed points as released
SLVT, drop, idle            at most 35% SLVT cells, at most 3% static drop per
                            rail at SS, idle at most 15% of full-load
                            standard-cell power at SS
Routing                     signals on M1 to M7, M8 and M9 for power, no
                            global-route overflow before detailed routing
==========================  =================================================

Every testbench run, the power workload and the idle window run at 1 GHz, so
power, drop and the idle share are judged at 1.0 ns.

With the same budgets outside, the time left inside the block shrinks by the
250 ps that the period loses.

===============================  =====  ==============  =====================
Ports                            Edge   Outside budget  Left inside the block
===============================  =====  ==============  =====================
``in_*``                         west   560 ps          402 ps
``out_*``                        east   500 ps          462 ps
``cp_*``, ``rst_n``, ``scan_*``  south  440 ps          522 ps
===============================  =====  ==============  =====================

``in_valid`` into the skid buffer's write enables and ``out_ready`` into the
outbound load enables therefore have 402 ps and 462 ps, and neither may be
registered (review finding R2).

The macros draw more power at the higher clock. The drop estimate scales
their power with frequency, to 7.5 mW for each ``fakeram_256x128`` and 2.5 mW
for each ``fakeram7_256x32`` and the ``fakeram7_128x64``, or 77.5 mW for the
15 macros. The released grid would drop about 3.24% (2.59% times 1.25). The
feed points and the M9 strap positions stay, so the grade widens the M8 and
M9 straps about their centres at the same pitch.

The 750 ps bound on the write-back registers and the write-back room check
belonged to the 800 MHz block's ECO. The grade drops both and times WB, with
the rounding, against the full 1.0 ns.

The grade's own sources are kept as patches in ``grade_1ghz/``, which the
build applies after the late change's patches to a copy of the sources
(``make grade-src``). Its flow settings are ``flow/config_1ghz.mk``, which
includes the 800 MHz settings and changes only what the grade needs.

Spare cells
-----------

The 1 GHz grade is the PE that later chips build, so its base layers carry
spare cells, and a change after masks can be made on them in the metal layers
alone. The spare plan is generic. It is fixed from the layout alone, before
any change is known, and it holds for every build of the grade.

==========================  =================================================
Item                        Rule
==========================  =================================================
Grid                        clusters on a staggered grid over the core, 27 um
                            between columns and 13.5 um between rows, every
                            other row shifted by 13.5 um, so that a point of
                            the standard-cell area is at most 13.5 um
                            (Manhattan) from a grid point and the lane band's
                            rows hold a cluster every 13.5 um along x, at
                            least one within each lane's 15 um
Places                      a grid point inside a macro or its row halo, or in
                            a macro channel (a gap of less than 20 um between
                            two macros, over the length that they face), is
                            dropped; the others take two adjacent rows next to
                            the point, clear of tap cells, and in the bus rows
                            (the lane band's middle half) clear by 1 um of the
                            M8 straps that carry via stacks
Count                       50 to 75 clusters, about 2% of the grade's cells
Mix per cluster             ``INVx1`` (2), ``INVx2``, ``BUFx2`` (2),
                            ``NAND2x1``, ``NAND2x2``, ``NOR2x1``, ``NOR2x2``,
                            ``AND2x2`` (2), ``OR2x2`` (2), ``AOI22x1``,
                            ``OAI22x1``, ``XOR2x1``, ``XOR2x2``, two
                            ``SDFHx1`` scan flops as the chains use, and one
                            ``TIELOx1``, all RVT: 20 cells
Tie-off                     every spare input, the flops' ``D``, ``SI``,
                            ``SE`` and ``CLK`` included, to the cluster's tie
                            cell, and every output open, so spares draw no
                            clock power
Names                       ``spare_`` followed by the cluster number and the
                            cell's kind
Care                        placed and fixed before global placement; the tie
                            nets and every spare but the flops are
                            dont_touch, so that no repair resizes, swaps,
                            buffers or removes them, and the flops keep no
                            dont_touch, which would stop clock-tree synthesis
Scan                        stitching and chain reordering skip the
                            ``spare_`` flops, so the chains keep 16 x 410 to
                            411 flops; the scan and floorplan checks count
                            spare flops apart and fail on any other flop that
                            no chain holds
==========================  =================================================

A spare flop that a change uses is stitched into a chain by metal, between two
neighbours of the chain, and its scan enable moves from the tie net to
``scan_en``.

The layout's cell figures count spares apart from the cells that the flow
adds, by kind.

The grade with spares is laid out again under the grade's own rule: every
endpoint has at least +50 ps at placement (``make grade-groups``), both
handshake inputs meet their budgets, and detailed routing starts only from a
global route without overflow. Its outline, pins and pin order stay those of
release 1.1.

Before the base layers are released, the grade's netlist is searched for one
net in each lane that carries the write-back's saturate select (the select of
the lane's 16 write-back multiplexers, review finding E4). A change that needs
the select then taps that net rather than rebuilding it from ACC, which would
take more than a thousand spares.
