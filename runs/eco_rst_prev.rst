rst_prev ECO on release 1.1's top
=================================

Release 1.2 adds the counter ``CNT_RST_PREV`` at offset 0x64 and reads ``ID``
as 0x5359_4702. The change is made as an ECO on release 1.1's routed top
(``build/syg_top/12_final.odb`` as ``make`` rebuilds it from 8a0d313), so
the partitions, the floorplan, the clock tree and every unchanged cell stay
as released. The RTL, model and bench changes are patches in
``eco/rst_prev/`` that ``make eco-src`` applies to copies under the build
folder.

Estimate
--------

The estimate was derived at 21:26 on 2026-12-22, before the first layout run
(21:28), from release 1.1's
synthesized netlist, the patched RTL's netlist made with the same synthesis
script and constraints, and release 1.1's final netlist (``make
eco-patch``, ``build/eco_rst_prev/patch/estimate.txt``).

The netlists differ in 42 new registers (``counter[9]``, ``event_q[7]``,
``count_rst_prev``, ``previous[8:2]`` and ``verdict_previous``) and in the
fan-in of the 32 read-data registers ``acknowledge_rdata``, whose read
multiplexer takes the new counter and the new ``ID``. No register is
removed. The new netlist's cones of these 74 registers hold 353 gates beside
the 42 flops, and 275 of the 428 cells in the old cones are read by nothing
once the read-data registers take their new cones.

================  ========  =================================================
Figure            Estimate  Derivation
================  ========  =================================================
cells_added       456       353 cone gates, 42 scan flops, up to 2 clock leaf
                            buffers, and 59 repair buffers (15% of the new
                            cells)
cells_removed     275       old cone cells that nothing reads after the swap
cells_moved       0         every start cell is locked while the new cells
                            are placed
nets_rerouted     1,484     989 nets whose pins change, and half as many
                            again for neighbours that detailed routing rips
                            up
================  ========  =================================================

The goals in ``signoff/syg_top_rst_prev.toml`` are these figures with a tenth
more (500, 300, 0 and 1,630), since the estimate cannot see the repairs that
timing will ask for.

The patch script changed after that run. Changed registers are now found by
simulating both netlists on 32,768 random patterns rather than by comparing
cone structure, which flagged 3,239 registers whose logic resynthesis had
only restructured, and an old gate is shared only where its function is
unchanged. The first patch shared gates that keep their names but compute
something else in the layout, and sign-off's ``equiv`` failed on 23
registers. The script's estimate for the final patch is 480 cells added, 276
removed, 0 moved and 1,524 nets rerouted. The goals stay those of the first
estimate.

The ECO
-------

``make backend-eco`` builds the ECO from release 1.1's build in about 4
minutes at 4 threads (8 for detailed routing). It reads release 1.1's
``synth.v``, ``final.v``, ``12_final.odb`` and ``scan_chains.txt`` and never
remakes them. The stages are:

==========  =================================================================
Stage       Work
==========  =================================================================
synthesis   ``tools/synth.tcl`` on the patched RTL, unchanged
patch       32 read-data registers take new cones, 42 scan flops and 374 gates
            are added, and 275 cells that nothing reads are removed
place       new cells placed with every start cell locked, clocks from
            existing leaves, flops stitched into the nearest top segments
repair      slew, load and fanout, then setup (25 ps margin) at SS and hold
            (20 ps margin) at FF, on the changed nets alone
route       989 changed nets routed again, with two spacings on M4 to M7
final       fill in the freed gaps, extraction, DEF, netlist and GDS
==========  =================================================================

``make eco-verify`` simulates every register of the final netlist against the
new synthesis on random patterns in 20 s, ahead of sign-off's proof, and
``make eco-verify-fails`` shows it failing on release 1.1's netlist.

Placement of the new cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 440 added cells, 408 stand in the channel between ``u_bank1`` and
``u_bank2`` beside ``u_regs`` (x 225 to 240 um, y 45 to 200 um) and 27 in the
band for ``u_synack`` (x 148 to 234 um, y 24 to 53 um). The band north of the
middle register files (x 200 to 220 um) was full, with 14.6% of its area in
filler and most of that in single-site gaps, so the flops of ``previous`` and
``verdict_previous`` stand just west of it at x 148 to 165 um. Nothing had to
move: no start cell was moved or resized. Legalization put 149 of the 416
cells of the patch more than 5 um from their targets (5.6 um on average, at
most 28.6 um).

.. image:: syg_top_rst_prev_layout.png
   :width: 480px
   :alt: routed top after the ECO with its 440 added cells in red

The picture (``make eco-picture``) draws the 440 added cells in red over the
ECO's layout picture.

Clocks and scan
~~~~~~~~~~~~~~~

Every new flop hangs on an existing leaf of its own clock's tree, and no leaf
buffer was added: ``previous`` and ``verdict_previous`` on leaves of the gated
stage clock of ``syg_synack``, and ``counter[9]``, ``event_q[7]`` and
``count_rst_prev`` on leaves of the core clock. A leaf takes a new sink while
it has fewer than the fullest leaf of its tree. A first placement pushed one
flop 84 um away, where it got a leaf buffer of its own that loaded
``clkbuf_9_11`` and cost 1.8 ps of hold at FF, so the largest cells are now
legalized first.

The flops are stitched mid-chain into top segments 8, 9, 10 and 13 to 15,
with no new lockup latch, and every new hop is at most 36 um. The longest top
segment holds 373 flops against a mean of 362.8 (2.8% over), and the longest
chain 724 against 713.7 (1.44% over, release 1.1 0.08%), so the chains are
within the 3% limit, but the top segments 13 to 15 cannot take another flop.

Timing of the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The new read-out wires in the channel first took 5.1 ps at FF from the scan
path ``u_bank2/scan_out[0]`` to ``scan_lockup_16_68`` by coupling. Two
spacings on M4 to M7 for every changed net brought it back to +173.3 ps. The
spaced routes cost a counter path 13 ps after repair, so the setup margin of
the repair is 25 ps. Locking the start cells through repair stopped it from
shifting a start cell (``_41544_``) by one site.

Slack per mode beside release 1.1
---------------------------------

Worst slack over all paths and ports in sign-off, in ps, from ``make
signoff`` on the clean checkout (``report.json`` of ``syg_top`` and
``syg_top_rst_prev``). TNS is 0 throughout.

==========  ======================  ======================  ======================  ======================
Mode        Setup SS / FF, 1.1      Setup SS / FF, ECO      Hold SS / FF, 1.1       Hold SS / FF, ECO
==========  ======================  ======================  ======================  ======================
func        0 [1]_ / +173.3         0 [1]_ / +173.3         +30.0 / +12.9           +30.4 / +12.9
shift       +660.8 / +812.1         +660.8 / +812.1         +30.0 / +12.9           +30.4 / +12.9
capture     0 [1]_ / +173.3         0 [1]_ / +173.3         +30.0 / +12.9           +30.4 / +12.9
mbist       0 [1]_ / +173.3         0 [1]_ / +173.3         +30.0 / +12.9           +30.4 / +12.9
==========  ======================  ======================  ======================  ======================

.. [1] Time borrowed by partition-exit lockup latches, as in release 1.1.

No path ends worse than release 1.1's worst of its mode. Of sign-off's items,
only ``output_setup`` at FF in ``func`` and ``mbist`` reads lower, +298.8 ps
against +300.0 ps (``u_synack.out_desc[114]`` to its port), far above the
mode's worst of +173.3 ps.

``make eco-exit-borrow`` times the ECO's final layout as ``make exit-borrow``
times release 1.1's, one corner a session with the flow's own extraction. In
ps, at SS::

    syg_top at SS, worst slack by endpoint class and largest borrow, ps
             setup                                 hold                                  largest borrow
    mode         flop     port    other    latch       flop     port    other    latch            latch
    func         37.3    108.3     74.6      0.0       31.3    106.0     35.5     43.4     127.3  scan_lockup_16_68
    shift       655.9   5498.5   5683.5   4402.6       31.3     92.7     39.2     43.4       0.0  none
    capture      37.3    112.0     65.5      0.0       31.3     92.7     39.2     43.4     125.9  scan_lockup_16_68
    mbist        37.3    112.0     65.5      0.0       31.3     96.9     39.2     43.4     127.3  scan_lockup_16_68

With the borrowing latches left out, the worst setup at SS is +37.3 ps at a
flop against +37.7 ps in release 1.1, on the same path
(``u_synack.tcp_total[16]`` to ``u_synack.out_desc[18]``). Its data path is
unchanged to 0.1 ps, and the 0.4 ps come from the clocks: the launch arrives
0.1 ps later and the capture 0.3 ps earlier, since the new flops load leaves
of the core clock's tree. ``scan_lockup_16_68`` borrows 127.3 ps against
124.4 ps. That is most likely the coupling of the new read-out wires to the
exit net of ``u_bank2/scan_out[0]``, which cost 5.1 ps at FF before the
spacing rule and was not traced further here. The path after the latch keeps
+240.0 ps. At FF no exit latch borrows.

The rst_prev run
----------------

The patched top bench adds the run ``rst_prev`` (``eco/rst_prev/tb.patch``),
which sign-off runs after ``cookie`` in one simulation with seed 1. On
2026-12-23 it was built again against the three wrong designs of the
design review, row 18 (``make eco-wrong-designs``, one patch each in
``eco/rst_prev/wrong/`` on a copy of the patched RTL):

==============================  ===========================  ===============================
Wrong design                    Run of 0833d5a               Run with the queued burst
==============================  ===========================  ===============================
7-bit previous-epoch compare    fails (4 mismatches)         fails (``CNT_RST_PREV`` 407,
                                                             expected 431)
previous-epoch flops on the     fails (11 mismatches)        fails (57, outside 72 to 102
ungated clock                                                under back-pressure)
compare against the live        passes                       fails (``CNT_RST_VALID`` +11,
epoch at the count                                           ``CNT_RST_PREV`` +2)
==============================  ===========================  ===============================

The run of 0833d5a sends RSTs across its rotation from 12 to 13 that all
echo epoch 12, which is valid on both sides, so a count against the live
epoch differs from the right one only inside the window that the bench must
allow for the sampling point. The run now also queues 64 RSTs of epoch 12
alone behind a stopped egress and writes epoch 14: one that sampled 13 is
valid and echoes the previous epoch, one that sampled 14 is forwarded, so
``CNT_RST_PREV`` and ``CNT_RST_VALID`` must rise by the same count whatever
the sampling point (both rose by 11). The model takes back the bank insert
of each queued RST that the guard forwarded; each went into an empty bucket
of its own. A control patch that changes only a comment survives, and the
target then fails.

The run was also tried with seeds 2 to 30, which sign-off does not use. It
failed with seeds 5 and 15: a SYN of a listed source whose RST was still in
the pipeline when the epoch write landed got a SYN-ACK of the new epoch
(cookie epoch field 13), which the bench did not allow. The gap is in the
released bench's epoch write in traffic, which gives the new epoch's SYN-ACK
only to a SYN that the model answers itself, and only this run's traffic
meets it. The bench patch now allows that SYN-ACK with either epoch, and
``make bench-eco-seeds`` passed seeds 1 to 60. The released bench in
``tb/`` keeps the gap, since it is frozen with release 1.1 and its runs
never meet it.

Cells added after synthesis in release 1.1
------------------------------------------

Release 1.1's top places 49,809 cells and release 1.0's 47,029. Both tops start from the same
synthesized netlist of 37,643 cells (``synth_cells`` in ``runs/signoff.csv``, equal in both releases),
so every one of the 2,780 was added by the layout. ``flow/cell_origin.tcl`` reads the stage databases
of the release 1.1 build (8a0d313, clean checkout) one after another. It classes every cell by its name
and master, and checks each stage's total against the ``standard_cells`` figure of that stage's summary.
It runs in the layout tool like a stage script (``make cell-origin``), and writes nothing.
The count leaves out fill, tap and endcap cells, the six register files and the four partitions, as
sign-off's ``placed_cells`` does. By master class, the final database that sign-off reads holds
49,409 core cells and 400 tie cells, which is the same 49,809.

Cells by kind after each stage that changes the count, release 1.1 (8a0d313, clean checkout):

==================  ===================================  =========  =========  =========  ==========  ============  ======
Kind                Recognized by                        Synthesis  Placement  Stitching  Clock tree  Global route  Final
==================  ===================================  =========  =========  =========  ==========  ============  ======
logic               name in the synthesized netlist      25,950     -82        -32                                  25,836
flops               the same, ``SDF`` or ``DFF`` master  11,623                                                     11,623
clock gates         the same, ``ICG`` master             68                                                         68
tie cells           ``TIEHI`` or ``TIELO`` master        2          +430       -32                                  400
placement buffers   ``rebuffer<n>``                                 +2,939                                          2,939
repair buffers      ``load_slew<n>``                                +172                  +111        +46           329
lockup latches      ``scan_lockup_<chain>_<n>``                                +313                                 313
port buffers        ``input<n>``, ``output<n>``                                           +944                      944
clock tree buffers  ``clkbuf_*``, ``axi_clk_delay<n>``                                    +1,035                    1,035
hold buffers        ``hold<n>``                                                           +3,169      +3,153        6,322
all                                                      37,643     +3,459     +249       +5,259      +3,199        49,809
==================  ===================================  =========  =========  =========  ==========  ============  ======

Tie cells go by master because placement names each new tie after the cell that it feeds. Placement
buffers are those that timing-driven global placement keeps, and it took out 82 inverters of the
netlist. Stitching removed the 32 tie cells and 32 buffers that had driven the scan outputs. The
repair buffers come from design repair and, in smaller numbers, from setup repair, which uses the
same prefix. The stage logs give 107 and 4 of them at the clock tree and 28 and 18 at global
routing. The clock tree stage added its 944 port buffers and 1,035 tree buffers (11 of them the
``axi_clk`` delay buffers) before its repairs, and its ``cts_built`` summary shows 43,330 cells at
that point. Of the 6,322 hold buffers, 3,161 and 3,002 come from the hold repairs at the clock tree
and at global routing. Setup repair placed the remaining 159 while it repaired hold. Cell sizing and
threshold swaps add no cells, but they changed the master of 4,556 cells at placement, 5,595 at the
clock tree and 3,238 at global routing. Macro and pin placement, taps (8,593 cells, not counted),
the power grid, the scan flop swap, detailed routing, the hold ECO and fill (700,903 cells, not
counted) add nothing to the count.

::

    cells: cts reports 46610 standard cells, as counted in 9_cts
    cells: grt reports 49809 standard cells, as counted in 10_grt
    cells: final reports 49809 standard cells, as counted in 12_final
      stitch: 32 segments, 313 lockup latches
      eco: 0 ends under 10 ps of hold at FF

The repository keeps no stage figures of release 1.0. Its stage databases and logs were never
committed, and its records give only the totals below, so the 2,780 cells cannot be placed in a
stage or a kind. What can be shown is that they were all added between placement and the repairs at
global routing. Synthesis is the same, the hold ECO stage added no cell in either release, and
detailed routing and fill add none that the count takes.

==================================================  ==========================  ======================
Figure                                              Release 1.0, 0e6e65f        Release 1.1, 8a0d313
==================================================  ==========================  ======================
synthesized cells (``runs/signoff.csv``)            37,643                      37,643
added from placement to global routing              9,386                       12,166
added by the hold ECO stage                         0 (``runs/closure.rst``)    0
placed cells (sign-off)                             47,029                      49,809
placer's overflow at the end of global placement    0.0999                      0.0997
by stage and kind                                   not recorded                table above
==================================================  ==========================  ======================

The likely cause is a reading, not a finding. The two releases share their RTL, flow scripts,
constraints, tool settings and tool versions, and the top's power grid (``flow/power_grid_top.tcl``
and its settings) is the one layout input that changed. The grid is built before placement, and the
placer's final overflow differs between the releases, so the placements differ from that stage on.
Timing-driven placement's buffers and the hold repairs then act on different paths. These two kinds
make up 9,261 of release 1.1's 12,166 added cells, so a change in either one alone could account for
the 2,780. To settle it, you would have to rebuild release 1.0 and run ``flow/cell_origin.tcl`` on
its stage databases.
