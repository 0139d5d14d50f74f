Exact 2:1 outline, a trial
==========================

The top's die is 462.888 x 231.66 um, 1.998:1, because the floorplan snaps the core height up to whole
rows after it has chosen the width. 0e887f8 widened the core to the snapped rows, which gives 463.32 x
231.66 um, exactly 2:1 (8 sites wider), and tightened the floorplan check's outline item from 2% to
one site. Both levels were built from a clean checkout of 0e887f8, and the partition was signed off
(SIGNOFF PASS, its layout unchanged).

The top routed with 0 violations, 47,441 placed cells and 75.6% utilization, but its sign-off run
missed hold at FF in ``shift`` and ``capture``::

    FAIL  slack        82 of 84 items passed
            fail hold/shift/FF: -0.001853 ns (at least 0), s_axi_wdata[11] to u_regs.u_axi.request_wdata[11]$_DFFE_PP_/D; 5 of 24379 endpoints miss, by 0.005176 ns in all
            fail hold/capture/FF: -0.001853 ns (at least 0), s_axi_wdata[11] to u_regs.u_axi.request_wdata[11]$_DFFE_PP_/D; 5 of 24379 endpoints miss, by 0.005176 ns in all

In the test modes the AXI registers run on ``clk`` through the test clock multiplexer, so their
clock arrives about 45 ps after that of the core register that the input delay refers to. The flow
repairs hold in ``func`` alone, where those registers are on ``axi_clk``, so these write-data inputs
keep only the margin that placement happens to leave. On the layout of c8eb3a5 they are not among
the worst paths, and the worst hold at FF in these modes is +6.2 ps, on a scan input into a
partition.

===========================  =============  =============
Top                          c8eb3a5        0e887f8
===========================  =============  =============
die (um)                     462.888        463.320
ratio                        1.998:1        2.000:1
worst hold, shift/capture    +6.2 ps        -1.85 ps
flow hold at FF (func)       +5.8 ps        +4.5 ps
===========================  =============  =============

The run was stopped after its routing check, and the layout of c8eb3a5 stands. The widening was
taken back, while the strict outline item stays in the floorplan check, which therefore fails on the
top (``check-floorplan-top``: die 462.888 x 231.660 um, 1.9981:1). Closing both needs hold repair of
the test modes in the flow, or an ECO on the routed top that reads the ``capture`` constraints.

A second trial took the 2:1 floorplan with one more hold pass after the mission-mode repair at global
route, with ``test_mode`` held at 1 under the mission constraints. That pass found 105 endpoints,
inserted 1,991 hold buffers in two rounds and left setup at -208.6 ps, so the route stage stopped on
its 5% limit. Under the mission constraints the AXI inputs keep their delays on ``axi_clk``, which no
longer reaches the AXI registers once the multiplexer selects ``clk``, so that pass did not stand for
``capture``. A hold pass for the test modes needs their own constraints loaded.
