Port buffers
============

Sign-off's timing group on the routed layout of the SRAM grid run passed slack,
clocks and the constraints, but failed one electrical item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 167 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: out_ready, scan_out[15], scan_out[7]

Repair had split the input buffer of ``out_ready`` to speed up the outbound
load enable, and two chain ends drove their ``scan_out`` pin and functional
logic from one net, because those two ports had no port buffer when the chains
were stitched.

After the chains are stitched, every signal port except ``clk`` now gets a
buffer of its own where it lacks one (33 were added), and the net between the
pin and that buffer is marked don't-touch, so later repair leaves it alone.
The next sign-off timing run passed every item:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 181 s
   PASS  slack        36 of 36 items passed, 181 s
   PASS  clocks       10 of 10 items passed, 421 s
   PASS  sdc          20 of 20 items passed, 421 s
   figures: period_ns=1.25 setup_slack_ns=0.054614 hold_slack_ns=0.010313

Clock latency was 348 ps at SS, skew 26.9 ps and port-register skew 10.6 ps.
The buffers on the scan inputs also lifted the placed hold slack from 7.8 ps
to 32.7 ps, since the shortest hold paths ran from ``scan_in`` straight into
the first flop of a chain. Slack through the SRAMs rests on their typical-only
views and is an estimate.
