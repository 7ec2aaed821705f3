Room for the late change
========================

The late change adds rounding and saturation to the write-back value, on the
paths into the WB registers beside the bank macros. The plan keeps those
paths under 60% of the period at the slow corner, and the bank channels under
60% cell density. ``make eco-room`` measures both on the final layout.

Its first run, on the layout of the first whole sign-off, failed:

.. code-block:: text

   write-back into: worst slack 152.7 ps, 87.8% of the period
   FAIL eco_room: the write-back paths into the registers use over 60% of the period
   bank channel 90.77 to 105.89 um: cell density 35.5%

The worst path started at ``u_cfg.wb_shift[1]``, the write-back shift of the
configuration registers, and crossed the die through 700 ps of buffers to the
shifters of all 16 lanes (fanout 46 and 27 on the first buffers).

Two changes followed, one at a time:

1. Each lane registers its own copy of the shift. The configuration write
   already takes up to four cycles to land, so one more cycle is within the
   interface's rule. The worst path then started at a lane's copy and ran
   through the shifter and 128 ps of wire to the WB register (71.2%).
2. The flow constraints bound the paths into the WB registers to 750 ps, so
   that repair keeps the room. The check measures against the period with
   that bound removed.

.. list-table::
   :header-rows: 1

   * - Layout
     - Into WB (share of period)
     - Out of WB (share of period)
     - Densest bank channel
   * - first sign-off
     - 87.8%
     - 71.7%
     - 35.5%
   * - shift copied into each lane
     - 71.2%
     - 72.6%
     - 34.6%
   * - and a 750 ps bound in the flow
     - 56.9%
     - 68.9%
     - 33.6%

The paths out of the WB registers go to the bank macros' write pins and to
the outbound FIFO at the east edge. The late change adds nothing there, so
the check reports them without a limit.
