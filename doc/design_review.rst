Design review
=============

The plan was reviewed against the specification before any design work, by
reviewers who had no part in it. Each finding below came with a failing case,
and the plan was fixed before the RTL was written. A second reading of the
plan added cases S1 and S2. The last column names the test or run that covers
each row. Its result is in `Results`_.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ``vsta`` to bank 3 row 0 followed at once by a load of that row. The
       load reads the macro in VA five cycles before the store writes it in
       WB, and returns the old row.
     - serious
     - A read in VA of a row that a store in VR to WB will write waits in VA
       until the write lands.
     - bench ``+test=hazard``: store then load of the same row at distances 1
       to 6, and of another row of the same bank
   * - R2
     - ``out_ready`` goes 0, 1, 1 while the output flops load from a
       registered copy of it. A beat is presented and taken twice, or
       dropped, and every later vector shifts by one beat.
     - serious
     - ``out_ready`` drives the output flops' load enable and the FIFO read
       directly, and ``in_valid`` the skid buffer's write. Only
       ``in_ready``, ``out_valid`` and ``out_data`` come from flops.
     - bench ``+test=backpressure``: random ``out_ready`` stalls of 1 to 4
       cycles, every beat compared
   * - R3
     - Reset held for 8 cycles while the block idles. The clock gates are
       closed, so the synchronous reset never reaches the flops behind them,
       and ``out_valid`` is unknown after reset.
     - serious
     - Every gate enable is forced high while the reset is asserted. A reset
       lasts at least three cycles.
     - four-state reset simulation (``make xcheck``), gate-level simulation
       from random starts (sign-off ``gatesim``)
   * - R4
     - ``rst_n`` is sampled low at edge *k*, but ``in_ready`` and
       ``out_valid`` stay high through cycle *k*. A beat is handshaken into a
       parser that is being cleared.
     - serious
     - The ``in_ready`` and ``out_valid`` flops take ``rst_n`` from the pin.
       The reset acts from the next edge, so a beat on the edge that first
       samples reset is taken like the beats before it.
     - bench ``+test=reset``: reset in mid-traffic on both ports, a beat and
       a ``cp_start`` in the first cycle after reset, a three-cycle reset
   * - R5
     - In functional mode ``scan_out`` has the 440 ps port budget, but chains
       stitched by location end on flops behind root clock gates, 84 to
       330 ps from the mean arrival. The port-register skew check fails.
     - serious
     - Each chain starts and ends on an ungated flop next to its south pin.
     - sign-off ``clocks`` and ``sdc`` in ``func``, the floorplan and scan
       check in CI (``make check-floorplan``)
   * - R6
     - A first count of 56,000 cells would give 13 lanes by "nearest
       50,000", which no bank, beat or pattern format can build.
     - minor
     - ``LANES`` is 16 or 8, and stays 16 unless 16 lanes count over about
       69,000 cells.
     - first synthesis record in ``runs/``
   * - R7
     - With the address sum in EX at the south centre and the address flops
       at the north edge, 210 um of wire falls into EX, about 1,085 ps of
       1,250 with LVT cells.
     - minor
     - The address is registered next to the core at the end of EX. VA
       carries the row increment, the steering and the wire.
     - placed timing at the slow corner (``runs/``)
   * - R8
     - 1,429 macro inputs with a 50 ps hold need hold buffers that the size
       and area budgets leave out.
     - minor
     - The size budget adds 3,000 to 6,000 cells after layout. The scan
       chains are reordered along the clock leaves once the tree stands, since
       the hold buffers sat mostly on shift paths, not at the macro pins.
     - routed hold at the fast corner, cell count after layout (``runs/``)
   * - R9
     - The T and A buses (512 bits) were planned on M5 to M7, but M5 and M7
       run north to south, which leaves one usable layer.
     - minor
     - The buses run east to west on M4 and M6 with taps on M5. Every other
       M8 row of the grid carries no via stacks across the bus rows, and the
       stacks have two cut rows.
     - global-route congestion map (``runs/``)
   * - S1
     - With the outbound FIFO full and a ``vouta`` waiting in WB, a load from
       bank 3 waits in VR with its data only at the macro outputs. An inbound
       write to another row of bank 3 then changes those outputs, and the
       load returns the wrong row.
     - serious
     - An outbound operation leaves VA only when the FIFO has room for it,
       counting those already past VA, so no stage after VA ever waits and
       read data never sits at a macro output.
     - bench ``+test=stallvr``
   * - S2
     - The core fetches while an instruction-load packet writes all four
       instruction macros in the same cycle. The fetch returns a wrong word.
     - serious
     - An instruction-load beat takes the four macros, and the fetch in that
       cycle waits and repeats in the next cycle.
     - bench ``+test=imemload``

Findings that were checked and held: the correlation block at about 261
cycles with banks 0 to 2 read every cycle and bank 3 left to the inbound port,
the window merge and rotation, the accumulator hand-offs between a last
``vmac``, its ``vouta`` and the next ``vmacz``, shuffle-and-add chained at one
a cycle, and vector load to accumulator in 6 cycles counted from EX.

Results
-------

Each row was run on the RTL and layout of the first whole sign-off run
(``runs/first_signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Id
     - Result
   * - R1
     - ``+test=hazard`` passes: every load returns the newest data of its row.
   * - R2
     - ``+test=backpressure`` passes with seeds 1 and 2 (413 stalled cycles
       with seed 1), every beat compared.
   * - R3
     - The four-state reset check passes on the RTL and on the placed and
       final netlists, and the gate-level runs of the sign-off command pass
       from three random starts and from all ones. A planted fault (the
       outbound full flags without reset) makes the four-state check fail.
   * - R4
     - ``+test=reset`` passes, with a beat and a ``cp_start`` in the first
       cycle after reset and a three-cycle reset.
   * - R5
     - Sign-off ``clocks`` and ``sdc`` pass in both modes, with 10.5 ps of
       port-register skew. The floorplan and scan check finds every chain end
       on an ungated flop.
   * - R6
     - The first synthesis counted 41,169 cells, so ``LANES`` stays 16
       (``runs/first_layout.rst``).
   * - R7
     - Placed setup slack at the slow corner is +96.1 ps, and no path from the
       dispatch flops is among the worst.
   * - R8
     - On the signed-off layout of be7849f the layout added 7,312 cells to the
       40,977 of synthesis, 1,822 of them hold buffers: 1,236 on scan shift
       paths and 214 on macro inputs. With the chains ordered by clock leaf,
       release 1.0 added 6,039 cells, 3,767 of them buffers that the placer's
       timing-driven passes kept. With the placer keeping none of its repair,
       the layout adds 5,389 cells, within the plan's 3,000 to 6,000: 595
       hold buffers (286 on shift paths, 71 on macro inputs), 419 clock tree
       buffers and 3,376 repair buffers (``runs/closure_routing.rst``).
   * - R9
     - Global routing of the signed-off layout overflowed on 212 gcell edges,
       184 on M6. With the pattern macro moved off the lane band, the channel
       heads kept clear and the via stacks thinned, the final global route
       has no overflow, and the flow now stops before detailed routing on any
       overflow (``runs/closure_routing.rst``).
   * - S1
     - ``+test=stallvr`` passes: the FIFO stays full for 242 cycles while
       all 259 bank-3 beats are written, and every load returns its row.
   * - S2
     - ``+test=imemload`` passes: the running program's results are unchanged
       while instructions are loaded into words it does not execute.

1 GHz grade
-----------

The plan of the 1 GHz grade was reviewed against a fresh sign-off of release
1.1 with the clock at 1.0 ns. Each finding below came with its failing case.
The results are those of the grade's trials and of its sign-off
(``runs/grade_1ghz.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Release 1.1's layout at 1.0 ns fails about 1,140 endpoints outside
       write-back in six groups: the lane ACC loop (-194 ps), the scalar core
       into the instruction macros, ``mem_result`` and ``pc_id`` (-180 ps),
       VX into T (-162 ps), the outbound data flops (-115 ps), VM1 into the
       carry-save registers (-100 ps), and the bank macro pins and gate-enable
       flops (-37 to -63 ps). The ACC adder is a ripple of full adders.
     - serious
     - The grade is synthesized for 1.0 ns and laid out afresh. The ACC loop
       adds through a parallel-prefix adder
       (``grade_1ghz/0002-rtl-acc-prefix-adder.patch``), in the same cycle.
       Each idea is judged at placement, every endpoint at +50 ps or more,
       before it is routed.
     - ``make grade-groups`` on each trial's placement and on the routed
       layout; sign-off ``slack``
   * - G2
     - ``out_ready`` reaches the outbound load enables in 577 ps against the
       462 ps left inside, and ``in_valid`` the skid buffer's write enables
       in 465 ps against 402 ps. A registered copy of either is ruled out
       (R2).
     - serious
     - Both stay unregistered, with the enable select as their only logic.
       The flow's repair buffers their fan-out, and both
       inputs are judged with the groups.
     - ``make grade-groups`` (the ``out_ready`` and ``in_valid`` rows);
       sign-off ``slack``; bench ``+test=backpressure``
   * - G3
     - The 750 ps bound on the write-back registers and the room check for
       the late change would fail at 1.0 ns (the room check at 66% of the
       period before rounding).
     - moderate
     - The grade takes the late change's constraints patch, which drops the
       bound, and its own checks leave out the room check. WB is timed with
       the rounding against the full period.
     - sign-off ``exceptions`` and ``slack``; the ``write_back`` group
   * - G4
     - The released grid at 1.0 ns would drop about 3.24% (2.59% times
       1.25), with the feed points and M9 strap positions fixed.
     - serious
     - The M8 and M9 straps widen from 1.6 to 2 um about their released
       centres, and every other M8 row keeps its via stacks over the bank
       macros' upper halves.
     - sign-off ``ir``; the grade's abstract against the released one for
       the strap centres
   * - G5
     - Power, drop and idle judged at the 800 MHz period would understate the
       grade's.
     - moderate
     - The grade's design description gives ``clk`` at 1.0 ns, so every
       bench run, the power workload and the idle window run at 1 GHz.
     - sign-off ``power`` (``period/clk``); ``make idle-ratio``

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Id
     - Result
   * - G1
     - The first placement at 1.0 ns, on the grade's own synthesis, judged
       +49.2 ps at ACC and +49.6 ps at write-back, and its sign-off timing
       passed at +23.0 ps with the ACC loop worst. With the prefix adder the
       sign-off of that trial passed at +42.2 ps. The signed-off layout's
       placement judged at least +51.1 ps in every group, and its sign-off
       passed at +40.2 ps. No other group called for a change of structure.
   * - G2
     - On the signed-off layout, ``out_ready`` paths pass with +62.3 ps and
       ``in_valid`` paths with +40.2 ps at SS (``in_valid`` into
       ``in_ready`` is the block's worst path). ``+test=backpressure``
       passes at 1 GHz.
   * - G3
     - The grade's flow constraints have no bound on the write-back
       registers. The ``write_back`` group has +52.8 ps on the routed layout.
   * - G4
     - The drop fell from 2.65% to 2.32% on VDD and from 3.23% to 2.58% on
       VSS. Every M9 strap centre of the grade's abstract equals the
       released one.
   * - G5
     - The power report states that the workload runs ``clk`` at 1 ns, the
       period that ``func`` signs off. Power is 141.6 mW and the idle share
       is 6.07%.

Spare cells and the metal-only change
-------------------------------------

The plan for the grade's spare cells and the first change on them was
reviewed before any flow or RTL change. Each finding below came with its
failing case. The results are those of the grade with spares
(``runs/spares_1ghz.rst``) and of the metal-only database
(``runs/meco_1ghz.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With ``WB_CTRL`` = 0x100, a MAC leaves ACC = 2^28 in lane 3 and the
       program reads it with ``vmva``. No write-back takes place, but each
       lane's saturate select depends on ACC and ``ROUND`` alone, so an OR
       of the selects sets ``SAT`` and keeps setting it, and a clear never
       holds.
     - serious
     - Each lane's capture flop takes its select only together with
       ``wb_from_acc`` and a valid VM2 store or output, so ``SAT`` is set
       only by a write-back from ACC that saturates.
     - bench ``+test=wbstatus`` (``vmva`` of an out-of-range ACC, an
       out-of-range ACC never written back, and a clear after them)
   * - E2
     - A program ends with a saturating ``vouta`` and ``ecall``, and the
       control processor writes 1 to 0x03 while the core is halted. On a
       gated branch the write meets no clock edge, and the next program
       reads ``SAT`` = 1.
     - serious
     - ``SAT`` and the capture flops run on the free-running clock of the
       configuration registers.
     - bench ``+test=wbstatus`` (clear while halted, then a load of
       ``WB_STATUS``); the change's plan puts every new flop on a leaf of
       the free-running clock
   * - E3
     - The cycle count of ``SAT`` was left to the layout, but the
       specification, the RTL patch, the bench and the register-by-register
       equivalence all need it first, and an OR of 16 lanes across about
       200 um in small spares will not fit behind the write-back
       multiplexer.
     - serious
     - A capture flop in each lane, then the OR into ``SAT`` one cycle
       later. *Doha-VPE interface*, section Write-back status, states that
       the sixth instruction after the ``vsta`` or ``vouta`` reads it.
     - bench ``+test=wbstatus`` (the read at that instruction and not the
       one before); sign-off ``slack`` and ``make meco-paths`` on the
       metal-only database
   * - E4
     - A lane without a net for the saturate select would have to rebuild
       it from ACC, over 1,000 gates for 16 lanes, against about 1,000
       spares with one or two XOR2 in each cluster.
     - serious
     - The grade's netlist is searched for the select in each lane before
       its base layers are released; where one is missing, synthesis keeps
       the select as a net.
     - ``make select-search`` on the released grade and on the grade with
       spares; the count of spares that the change uses
   * - E5
     - Two spare scan flops in each cluster break the scan shift check
       (flops shifted against scan flops in the netlist), the floorplan
       check (scan flops on no chain), the stitching (spares with tied clock
       and enable pulled into a chain) and the clock tree (dont_touch on a
       flop).
     - serious
     - Spares carry the prefix ``spare_``, which stitching and reordering
       skip. The checks count spare flops apart and still fail on any other
       flop off the chains. Only the spare gates and tie nets are
       dont_touch. A used spare flop is stitched into a chain by metal.
     - scan shift simulation and ``check_floorplan.py`` on both databases,
       each seen to fail on a flop cut off its chain

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Id
     - Result
   * - E1
     - ``wbstatus`` passes on the metal-only RTL: an out-of-range ACC in
       every lane read by ``vmva``, left unwritten, or beside ``vst`` and
       ``vout`` leaves ``SAT`` clear, and a clear after a saturating
       ``vsta`` with ACC still out of range holds. The run fails on the
       grade's RTL.
   * - E2
     - ``wbstatus`` passes: a clear sent while the core is halted after a
       saturating ``vsta`` or ``vouta`` in each lane reads 0 in the next
       program. All 17 new flops of the metal-only database sit on leaves of
       the free-running clock (``runs/meco_1ghz_change.rst``).
   * - E3
     - The sixth load after the write-back reads 1 and the fifth 0 in every
       lane, and also behind a ``vouta`` held 24 cycles. Sign-off of the
       metal-only database passes at +24.2 ps setup and +15.6 ps hold at FF,
       and its new paths have +111.3 ps setup at SS and +27.0 ps hold at FF
       (``make meco-paths``).
   * - E4
     - Release 2.0's grade had the select as a net in 10 lanes, none in
       lanes 1, 2, 6, 8, 12 and 14. With the select kept, all 16 lanes have
       it under its own name. The change taps those nets and uses 94 spares
       in all.
   * - E5
     - The grade with spares keeps 16 chains of 410 to 411 flops, with 122
       spare flops counted apart, and the metal-only database 16 chains of
       411 to 413, with its 17 used spare flops on them and 105 off. Both
       checks passed on both databases, and each failed on the grade with
       one flop cut off its chain. The clock tree was built with the spare flops free of
       dont_touch.

8-lane derivative
-----------------

The plan of the 8-lane derivative was reviewed before its specification, RTL
or layout was written. Each finding below came with its failing case. The
results are those of the derivative's bench, trials and sign-off
(``runs/lane8.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With the 16-lane encodings kept, the element address keeps lane
       *E*\ [3:0], row *E*\ [11:4] and bank *E*\ [13:12]. Step 8 of the
       correlation issues a MAC at *EA* = *n* + 8 and *EB* = *c* + 8. The
       coefficient broadcast then asks for lane 8, which does not exist, and
       the window gets *r* = 8, which no rotation of 8 covers. ``vmvt`` and
       ``vmva`` keep a 4-bit lane field.
     - serious
     - The derivative's element address is 13 bits (lane *E*\ [2:0], row
       *E*\ [10:3], bank *E*\ [12:11]; a window takes pair *E*\ [12], pair
       row *E*\ [11:3], *r* = *E*\ [2:0] and pattern ``PBASE`` +
       *E*\ [2:0]). Lane fields take three bits, and *Doha-VPE 8-lane
       derivative*, section Lane fields, states that ``inst``\ [23] is
       ignored.
     - model and bench at 8 lanes: broadcasts and windows at every *r* from
       0 to 7 and across a row boundary, ``vmvt`` and ``vmva`` with the
       fourth lane bit set, and the correlation run
   * - D2
     - The first floorplan put the data macros and the pattern macro on the
       south edge, in the middle of the 60 um lane band where the 256-bit T
       and A buses, the B operands and the far pair's write-back data cross
       between lanes 0 to 3 and 4 to 7. A macro blocks M1 to M4, which
       leaves M4 only in an 18 um strip above them. The block's first
       layouts overflowed on 212 edges for the same reason with one smaller
       macro there.
     - serious
     - The data macros go to the south-west corner and the pattern macro to
       the south-east corner, out of the crossing. The M4 and M6 tracks at
       the crossing are counted against its wires before the outline is
       frozen.
     - the floorplan's track count in the run record; global-route
       overflow at the placement trials
   * - D3
     - The plan claimed that the block's specification accepts the
       derivative. It allows 8 to 16 lanes, but fixes four banks of 256
       vectors of 256 bits in eight macros and 15 macros in all. The
       derivative has 128-bit vectors, 11 macros and 16 KB of vector memory,
       so a data set that fills a bank pair of the 16-lane PE is twice what
       a pair holds here.
     - serious
     - The derivative has a specification of its own (*Doha-VPE 8-lane
       derivative*), which states the smaller memory and every other
       difference in one table. The block's specification is cited only for
       the lane range and the scaling of throughput.
     - *Doha-VPE 8-lane derivative*, section Differences from the 16-lane PE
   * - D4
     - Spares in the macro channels were planned only where the channel's
       routing leaves room. The three bank pin channels (15 x 84 um) and the
       instruction macros' channel hold address and write-data flops up to
       84 um from the lane band, and release 2.1 measured cells 104 um from
       a cluster in the same kind of place. Wherever routing leaves no room,
       the rule fails again. Coverage of 20 um needs about 35 clusters and
       700 spares, more than 2% of 32,000 cells.
     - serious
     - A small cluster about every 25 um along each pin channel is reserved
       before placement, the grid covers the rest, and the spare count
       follows from coverage.
     - the spare record: the distance of every standard cell to its nearest
       cluster, channels included
   * - D5
     - The plan's own basis gives about 32,100 cells (one third of the
       grade's 48,182 unchanged and one third halved), not 30,000, so about
       4,900 um2 of cells and a core of about 28,200 um2.
     - minor
     - The estimate is 32,000 cells and the core about 194 x 146 um. The
       locked cell limit is 64,000.
     - the first synthesis's count against the estimate

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Id
     - Result
   * - D1
     - The model's 78 tests at 8 lanes pass, and the bench's case ``lanes``
       passes on the derivative's RTL in the ``vecops`` run: windows at every
       *r* from 0 to 7 in both pairs and across pair row 511, lane broadcasts
       of every lane of even and odd rows, the correlation's steps 7 to 16
       where the addresses cross a row, and ``vmvt`` and ``vmva`` of lanes 0
       to 15 with lane 8 + *j* reading lane *j*. The workload gives
       ``corr_cycles`` 522 against 540.
   * - D2
     - The data macros stand in the south-west corner and the pattern macro in
       the south-east corner. Before the outline was frozen, 673 nets crossed
       the band's middle against 1,738 usable M4 and M6 tracks (38.7%), and
       760 (43.7%) on the signed-off placement. Every trial's final global
       route had no overflow (``runs/lane8.rst``).
   * - D3
     - *Doha-VPE 8-lane derivative* states every difference from the 16-lane
       PE in one table, the 16 KB of vector memory and 2,048 samples a bank
       among them.
   * - D4
     - 14 small clusters stand in the five macro pin channels and 33 more
       fill the row area that the 40 x 20 um grid leaves beyond 19 um, 68
       clusters and 890 spares in all. On the signed-off layout every one of
       30,167 standard cells lies within 20 um of a cluster (largest
       19.6 um), and the 6,960 cells in the channels within 17.1 um
       (``make lane8-spares``).
   * - D5
     - The first synthesis counted 27,731 cells, 13% under the estimate of
       32,000, with 4,090 um2 of cells after scan. The derived core is
       187.92 x 142.56 um.

Compact PE
----------

The plan of the compact PE was reviewed before its specification, RTL or
layout was written. Each finding below came with its failing case. The
results are those of the compact PE's bench, trials and sign-off
(``runs/compact.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Every T and A bus wire (512) has a pin in all 16 lanes, so it crosses
       every north-south cut of the lane band. With the small macros in the
       south corners (facing pairs, about 63 um wide each), the band is
       36 um high over 126 of its 216 um, with 547 usable M4 and 492 usable
       M6 tracks, and the buses alone take 49% of them before the pattern
       bits, the port data and the B operands.
     - serious
     - The lanes fill the band between the corner groups at its full 78 um
       and the bank pin channels, and the corner strips take the core, the
       ports and the configuration. The floorplan generator counts M4 and
       M6 tracks at cuts every 10 um, M6 over the corner macros included,
       against the nets of a trial placement, with at most 50% taken at any
       cut.
     - the cut count in the run record, with a test that fails on a made-up
       layout, and the global-route overflow of every trial
   * - C2
     - On a 166 um die the block's feed rows leave VSS four rows from 10 to
       130 um, 36 um below the bank row's top edge, where 48 of the 62 mW of
       macro power is drawn, with fewer points a net for the same current.
       The block's trial with VSS rows from 30 um dropped 3.11%.
     - serious
     - Feed points are chosen for this die, each net with a row within about
       20 um of the north and of the south edge, and the candidate row sets
       are judged by the sign-off drop check on a placed trial before the
       grid is fixed.
     - the sign-off drop check on the placed trial and at sign-off, with the
       candidates in the run record
   * - C3
     - The bank row is 8 x 16.72 + 4 x 15.12 = 194.24 um. Centred in a
       214.7 um core it leaves about 10 um at each end, under the 14 um
       rule, and the inbound and outbound pins, which span the block's top
       94 um beside the row, would have no room for their flops.
     - minor
     - The row stands flush with the west edge and leaves about 20 um at the
       east end, and both port spans move below the row, at the same height
       on both edges.
     - the floorplan generator's gap check, the pin-side check in CI and the
       handshake rows of the placement judgement
   * - C4
     - The generator snaps the height up to the 2.16 um row grid, so a
       216 x 161 um core becomes 216 x 162 um and the die 220.32 x
       166.32 um, 36,644 um2, over the goal of 36,465 um2.
     - minor
     - The core is 214.704 x 162.0 um, the die 219.024 x 166.32 um
       (36,428 um2).
     - the die area goal of the sign-off, and the generator's printout
   * - C5
     - The specification fixes a 46% starting utilization, and the floorplan
       check holds 46% within 1.5 points, so it fails at about 61%.
     - minor
     - The compact PE's own specification states the departure and its
       outline, and the check holds it to a utilization ceiling.
     - the floorplan check in CI

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Id
     - Result
   * - C1
     - Not met. The generator's count at 21 cuts was taken on three
       arrangements, and none kept every cut at or under 50% of the usable
       M4 and M6 tracks: 8 cuts over (worst 63.7%) with the placement free,
       12 (80.4%) with the scalar core, inbound logic and outbound FIFO
       fenced into the corner strips as the plan draws them, and 11 (68.6%)
       on the signed-off placement. The fences raised the count at every
       cut and were dropped. Every trial's final global route had no
       overflow and detailed routing ended with no violation, so the die
       area goal is kept, and the miss stands in ``signoff/pending`` under
       ``cut_count`` (``runs/compact.rst``). The count fails on a made-up
       layout in ``tests/test_crossing_count.py``.
   * - C2
     - The sign-off drop check judged two row sets on the routed trial.
       With VDD rows at 4 and 164 um and VSS rows between, the drop was
       2.53% on VDD and 1.96% on VSS. With the rows swapped, VDD dropped
       3.04% at the pattern macro, over the limit. The first set is the
       one signed off.
   * - C3
     - The bank row stands flush with the west edge with 20.46 um free at
       the east end, and the generator's gap check passes. Both port spans
       lie between 46.32 and 78.0 um, and the floorplan check holds them
       there (``make compact-check-floorplan``, in CI). The handshake rows
       of the placement judgement read +199.7 ps for ``in_valid`` and
       +176.7 ps for ``out_ready``.
   * - C4
     - The die is 219.024 x 166.32 um, 36,428 um2, under the goal of
       36,465 um2, and the sign-off's goal check passes.
   * - C5
     - *Doha-VPE compact PE* states the outline and the departure from 46%.
       The floorplan check holds the compact PE under a ceiling of 66%
       (59.8% at sign-off) and fails it under the block's plan.

Quad cluster
------------

The plan of the quad cluster was reviewed before its specification, RTL or
layout was written. Each finding below came with its failing case. The
results are those of the cluster's bench, flow, own checks and sign-off
(``runs/quad.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The sign-off counts port budgets from the mean clock arrival at the
       design's own registers and leaves out hardened blocks. A cluster with
       no register of its own counts them from its clock pin, 284 ps plus the
       cluster's tree before the PEs' registers. The PE's timing view asks
       ``in_data`` to hold 163 to 212 ps (SS) after its clock pin,
       ``out_ready`` 180 ps and ``rst_n`` 213 ps, so every input fails hold
       by the cluster tree's delay plus about 200 ps, and ``out_valid``
       leaves about 162 ps minus the cluster tree at the east port.
     - serious
     - The cluster has registers of its own in the strip (a reset flop for
       each PE and a register on every control port bit), clocked with the
       PEs' internal registers: the tree takes each PE clock pin as a sink
       with its insertion delay and balances the cluster's flops to it
       within about 25 ps at SS. Hold chains are the costed fallback.
     - the flat timing run with its crossing table, the sign-off timing at
       the cluster, and the clock script's balance figure
   * - Q2
     - With the PEs edge to edge at 219.024 um, each PE's feed points moved
       with it put PE k's last VDD column and PE k+1's first 19 um apart;
       a regular map instead shifts each PE's points, so the released drop
       no longer covers PEs 1 to 3. The cluster's drop check takes each PE
       as a load at its pins, so a cluster figure under 3% could stand with
       a combined drop over 3%.
     - serious
     - The PEs stand at a pitch of 240 um, six feed-point pitches, so every
       PE keeps its released feed points; the project's own check adds each
       PE's signed-off worst drop to the cluster's drop at that PE, at most
       3% a rail.
     - the sign-off drop check at the cluster, and the combined drop check,
       seen to fail once on a made-up input
   * - Q3
     - A PE's ``in_ready`` falls only on bank contention, and a ``vout``
       waiting on back-pressure neither reads a bank nor stops the inbound
       writer. With ``out_ready`` held low, PE 3 stalls but keeps taking
       beats, and PE 2's next result packets overwrite rows of PE 3 that
       were never sent; a PE stopped by an error in mid-chain is overwritten
       the same way.
     - serious
     - The chain protocol gives flow control to the control processor: a PE
       raises an event when it has taken a block, and the upstream PE's next
       block starts only after it.
     - bench runs with a long ``out_ready`` stall at the east port and an
       error in a middle PE, with every output beat checked against the
       model
   * - Q4
     - A ``vout`` sets ``out_last`` only on a vector's second beat, so a
       chained packet has an even number of beats: a bank write of m rows
       takes 1 + 2m beats plus a pad half-row, and a result vector sent
       after a header lands half a row off.
     - minor
     - The specification states the chained packet format with its pad and
       alignment, and the programs' cost is counted in the cycle figure.
     - the model's tests of the chained format, and ``corr_cycles`` at the
       cluster
   * - Q5
     - ``corr_cycles`` is defined on outbound beats, which for PEs 0 to 2
       are wires inside the cluster that the bench may not watch.
     - minor
     - Each PE marks the end of each block with an event, and the figure is
       taken from the cluster's ``cp_event`` ports, with the event's cost
       stated.
     - the cluster bench's ``FIGURE corr_cycles``

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Id
     - Result
   * - Q1
     - Covered, with misses listed. The cluster has 56 flops clocked with
       the PEs' registers: on the sign-off extraction the cluster's flops
       arrive +6.7 ps (SS), -1.0 ps (TT) and -8.2 ps (FF) from PE 0's
       registers, and the four PE clock pins lie within 7.1 ps at SS. The
       sign-off's timing passes at the cluster (setup +106.6 ps, hold
       +4.0 ps at FF) and every flat slack is positive (func SS +42.1 ps,
       FF hold +7.8 ps). Against the PE's own budgets the crossing table
       misses on three classes: the inbound port arrives 0.9 to 1.6 ps late
       (560 ps), ``out_ready`` 2.8 to 3.0 ps late (500 ps) and the scan
       inputs 17.0 to 34.3 ps late in shift (2500 ps). They stand in
       ``signoff/pending`` under ``quad_flat_budgets`` (``runs/quad.rst``,
       sections Clock tree and Flat timing).
   * - Q2
     - Covered. The PEs stand at a pitch of 240 um and keep their released
       feed points. The sign-off's drop check cannot run at this level (a
       ``tool:`` row in ``signoff/pending``); ``make quad-combined-drop``
       stands in and passes at 2.543% VDD and 1.987% VSS at worst, and fails
       over 3% on made-up drops in its tests (``runs/quad.rst``, section
       Drop).
   * - Q3
     - Covered. The specification gives flow control to the control
       processor (*Doha-VPE quad cluster*, chain protocol). The model's
       tests hold every row through a downstream stall and a middle PE's
       error under the protocol, and the cluster bench's pipeline case runs
       a long ``out_ready`` stall at the east port with every east beat
       checked against the model, and its error case stops PE 2 once,
       with the events and east beats checked against the model; the bench
       passes in the sign-off run.
   * - Q4
     - Covered. The model's tests of the chained format (whole vectors, the
       pad half-row, the half-row offset after a header, aligned windows)
       pass, and ``corr_cycles`` at the cluster is 264, limit 270.
   * - Q5
     - Covered. ``corr_cycles`` is taken from the cluster's ``cp_event``
       ports by the bench's ``FIGURE corr_cycles``: 264 in the sign-off
       run of the final layout's RTL.
