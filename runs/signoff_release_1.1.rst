Sign-off of release 1.1
=======================

Release 1.1 is commit 8a0d313. Both levels were built from a clean checkout of it with ``make -j2
signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8`` in 60 minutes on an otherwise idle 15-core machine:
the partition's layout, then its sign-off beside the top's layout, then the top's sign-off, the
netlist tests, flat timing and the hand-off views. As soon as ``make signoff`` had signed the
partition off, ``signoff run signoff/syg_bank.toml --release -j 3 --out
build/signoff-runs/syg_bank.release`` ran beside the rest of it (16 minutes). Once ``make signoff``
had ended, the four drop runs with the bump array moved (``make -j4 ir-shifts``), ``make
exit-borrow``, ``make port-slack-syg_top``, ``make port-slack-syg_bank`` and the floorplan checks ran
on the same build, and CI on a clean checkout of 8a0d313 of its own. The top's ``signoff run
signoff/syg_top.toml --release -j 12 --out build/signoff-runs/syg_top.release`` then ran with nothing
beside it (34 minutes). ``make port-slack-*`` comes from commit 2952543, which adds the port table and
changes nothing that the layout or sign-off reads; the rest is in 8a0d313. Figures that rest on the
SRAM macros' typical-only views are estimates.

The layout of 8a0d313 equals that of the candidate c95570c of the unfinished record that this one
replaces: the two commits differ in the partition's testbench and in documents, and every figure of
``runs/signoff.csv`` came out the same to the digit.

Verdicts
--------

::

    make signoff, syg_bank
    SIGNOFF PASS syg_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff, syg_top
    SIGNOFF PASS syg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    --release, syg_bank
    SIGNOFF PASS syg_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    --release, syg_top
    SIGNOFF PASS syg_top: 31 passed; not applicable: frozen, antenna, rebuilt

``record`` is not applicable in ``make signoff``, which writes the figures (``--record`` into
``runs/signoff.csv``); the release runs compare their figures with that file. ``faults`` runs only
with ``--release``. ``frozen`` and ``rebuilt`` have no earlier database to compare with, and
``antenna`` has no rules in the kit's LEF.

The partition's release run planted its three release-only faults, each caught, and found every
recorded figure as recorded::

    PASS  faults       3 of 3 items passed, 12 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS syg_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The top's release run took 34 minutes at ``-j 12`` with nothing beside it. It passed every check of
``make signoff`` again, planted its five release-only faults (scan pins swapped for the floorplan
check, a flop dropped from a routed chain, a clock too tight for flat timing, the AXI reset
synchronizer tied off for the four-state check, a stuck register-file bit for March C- through the
TAP), each caught, and found every recorded figure as recorded::

    PASS  faults       5 of 5 items passed, 105 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS syg_top: 31 passed; not applicable: frozen, antenna, rebuilt

Slack by mode beside release 1.0
--------------------------------

Worst slack over all paths and ports in sign-off (``report.json`` of ``make signoff``), in ps; release
1.0 from ``runs/signoff_release_1.0.rst``. TNS is 0 throughout.

========  ==========  ======================  ======================  ======================  ======================
Level     Mode        Setup SS / FF, 1.0      Setup SS / FF, 1.1      Hold SS / FF, 1.0       Hold SS / FF, 1.1
========  ==========  ======================  ======================  ======================  ======================
syg_bank  func        +57.3 / +328.4 [1]_     +57.3 / +214.4          +26.7 / +9.5            +26.7 / +9.5
syg_bank  shift       +4,798.1 / +4,880.4     +4,798.1 / +4,880.4     +26.7 / +9.5            +26.7 / +9.5
syg_bank  capture     +57.3 / +328.4 [1]_     +57.3 / +214.4          +26.7 / +9.5            +26.7 / +9.5
syg_bank  mbist       +57.3 / +328.4 [1]_     +57.3 / +214.4          +26.7 / +9.5            +26.7 / +9.5
syg_top   func        0 [2]_ / +173.6         0 [2]_ / +173.3         +20.1 / +10.0           +30.0 / +12.9
syg_top   shift       +715.4 / +827.3         +660.8 / +812.1         +20.0 / +9.8            +30.0 / +12.9
syg_top   capture     0 [2]_ / +173.6         0 [2]_ / +173.3         +20.0 / +9.8            +30.0 / +12.9
syg_top   mbist       0 [2]_ / +173.6         0 [2]_ / +173.3         +20.1 / +10.0           +30.0 / +12.9
========  ==========  ======================  ======================  ======================  ======================

.. [1] Release 1.0's record gave sign-off's ``setup/func/FF`` item, the worst register path. The
   figure of this table is the worst over that item and ``output_setup/func/FF``, which is +214.4 ps
   (``u_march.fail[2]`` to ``bist_fail[2]``) in both releases; the partition's register item is
   +328.4 ps in 1.1 too.
.. [2] Time borrowed by partition-exit lockup latches; see the next table.

::

    setup/func/SS     0 ns (at least 0), u_bank0/scan_out[0] to scan_lockup_0_0/D
    setup/func/FF     0.1733 ns (at least 0), u_bank3/scan_out[0] to scan_lockup_24_124/D
    hold/func/FF      0.012894 ns (at least 0), u_synack.desc[2048]$_DFF_P_/QN to u_synack.desc[2435]$_DFF_P_/SI
    output_setup/func/SS   0.18095 ns (at least 0), u_synack.out_desc[38]$_DFF_P_/QN to out_desc[38]
    hold/func/FF (partition)   0.009456 ns (at least 0), scan_in[0] to u_pipe.p2_tag_row[119]$_DFF_P_/SI

Slack without the borrowing latches
-----------------------------------

Sign-off reports the top's setup at SS as 0 ps in ``func``, ``capture`` and ``mbist`` because the
partition-exit lockup latches borrow. ``make exit-borrow`` times the final layout one corner a session
(with the flow's own extraction) and gives, per mode, the worst slack at each endpoint class and the
largest borrow. Flop endpoints are the edge-triggered registers, port endpoints the top's outputs,
other endpoints the partitions' and macros' pins, clock gate enables and the reset bypass's delay
bound, and latch endpoints the lockup latches. In ps::

    syg_top at SS, worst slack by endpoint class and largest borrow, ps
             setup                                 hold                                  largest borrow
    mode         flop     port    other    latch       flop     port    other    latch            latch
    func         37.7    108.2     75.1      0.0       31.0    106.0     35.4     43.4     124.4  scan_lockup_16_68
    shift       655.9   5498.8   5683.6   4405.5       31.0     92.1     39.2     43.4       0.0  none
    capture      37.7    112.0     65.9      0.0       31.0     92.1     39.2     43.4     123.0  scan_lockup_16_68
    mbist        37.7    112.0     65.9      0.0       31.0     96.9     39.2     43.4     124.4  scan_lockup_16_68
    syg_top at FF, worst slack by endpoint class and largest borrow, ps
             setup                                 hold                                  largest borrow
    mode         flop     port    other    latch       flop     port    other    latch            latch
    func        296.3    272.6    283.3    172.7       13.2     48.8     14.9     19.1       0.0  none
    shift       811.1   5733.9   5831.1   4701.2       13.2     33.7     14.9     19.1       0.0  none
    capture     302.7    267.5    280.0    172.7       13.2     30.4     15.8     19.1       0.0  none
    mbist       296.3    267.5    280.0    172.7       13.2     39.5     15.8     19.1       0.0  none

Five of the 32 exit latches borrow at SS in ``func``, the most 124.4 ps at ``scan_lockup_16_68``
(from ``u_bank2/scan_out[0]``), and every exit latch keeps at least +243.0 ps on the path after
it; none borrows at FF. With the latches left out, the worst setup at SS is +37.7 ps at a flop in ``func``,
``capture`` and ``mbist``. Release 1.0 borrowed up to 149.5 ps, with at least +241.5 ps after the
latches.

This own timing reads lower than sign-off on the outputs: its port column at SS in ``func`` is
108.2 ps where sign-off's ``output_setup/func/SS`` is 181.0 ps, and ``make port-slack-syg_top``,
which reads sign-off's extraction, gives 145.9 ps. Both take the early clock arrival at a port
budget's reference pin, and ``make exit-borrow`` also chooses that pin before its own extraction is
read (``tools/README.rst``, "Exit borrow and port slack"). Each own figure is the lower one.

Port groups
-----------

``make port-slack-syg_top`` and ``make port-slack-syg_bank`` give the worst slack of the paths from
each input group and to each output group, in every mode, on the final layout with sign-off's SS and
FF extraction, one corner a session. In ps, ``func`` (the other modes in
``build/LEVEL/port_slack.txt``; ``shift`` has 10 ns and the scan ports' 4 ns budget)::

    group      budget                 setup SS  hold SS  setup FF  hold FF
    desc_in    380 ps in                  63.1     76.3     278.7     29.3
    desc_out   420 ps out                145.9     99.9     270.4     31.3
    axi_in     940 ps in                 536.4    112.7     733.1     46.7
    axi_out    940 ps out                665.9    124.2     801.3     54.6
    tap_in     10 ns in                 9473.1    152.0    9715.0     77.3
    tap_out    10 ns out                9502.4    385.4    9754.6    175.6
    scan_in    100 ps (4 ns in shift)    524.2     45.3     670.2     16.2
    scan_out   100 ps (4 ns in shift)    360.4    163.7     566.8     64.2
    part_in    400 ps in                 131.9     26.1     326.5      9.5
    part_out   600 ps out                 75.8     94.8     200.9     38.1

In ``shift`` the scan ports keep +5,681.2 ps (``scan_in``) and +5,517.4 ps (``scan_out``) at the top's
SS, and in ``capture`` the AXI ports held by the tester keep +437.0 ps in and +509.7 ps out.

Power, drop and layout beside release 1.0
-----------------------------------------

==============================  ==========================  ==========================  ==========================  ==========================
Figure                          ``syg_bank`` 1.0            ``syg_bank`` 1.1            ``syg_top`` 1.0             ``syg_top`` 1.1
==============================  ==========================  ==========================  ==========================  ==========================
power at TT, flood workload     33.21 mW                    33.21 mW                    206.0 mW                    207.5 mW
static drop, VDD                0.294%                      0.294% (limit 0.4%)         1.769% (two 45-site         1.180% (one 50 um array,
                                                                                        arrays)                     23 VDD sites)
static drop, VSS                0.275%                      0.275% (limit 0.4%)         1.685%                      1.386% (22 VSS sites)
worst drop instance             not recorded                not recorded                ``u_buffer.g_word[3]``,     VDD ``u_buffer.g_word[1]``
                                                                                        ``g_word[1]``               8.26 mV, VSS
                                                                                                                    ``clkbuf_leaf_199_clk``
                                                                                                                    9.70 mV
DRC beyond a stock block        0                           0                           0 (226 of 1,128 windows)    0
LVS opens and shorts            0 and 0                     0 and 0                     0 and 0                     0 and 0 (52,035 nets)
router violations               0                           0                           0                           0
utilization                     55.6%                       55.6%                       75.6%                       75.9%
placed cells                    15,861                      15,861                      47,029                      49,809 (113,253 with the
                                                                                                                    four partitions)
SLVT share, routed              0.2%                        0.2%                        5.1%                        5.8%
mutants, draw and control       26 of 30, 20 of 20          27 of 30, 20 of 20          27 of 30, 17 of 20          27 of 30, 20 of 20
==============================  ==========================  ==========================  ==========================  ==========================

::

    drop/VDD: 1.1796 % (at most 2), 8.26 mV at u_buffer.g_word[1].u_ram.u_ram (175.392, 5.274)
    drop/VSS: 1.3863 % (at most 2), 9.7 mV at clkbuf_leaf_199_clk (228.636, 11.88)

The top places 2,780 more cells than release 1.0; where in the flow they were added was not
examined. Its setup and hold at FF stand within 3 ps of release 1.0, and its hold at SS gained 10 ps.

Drop with the bump array moved
------------------------------

``make -j4 ir-shifts`` first checks that the feed points in ``signoff/syg_top.toml`` are those that
``flow/bump_sources.py`` derives from the final DEF, then runs ``signoff run --only power,ir`` on a
copy of the configuration whose feed points are moved 2 um, each with its own ``--out``:

::

    bump-sources-check: the configuration's feed points are those of the final DEF

==========  ===============  =====================  ======================================  =====================  ==================================
Array       Feed points      VDD drop               Worst VDD instance                      VSS drop               Worst VSS instance
            VDD / VSS
==========  ===============  =====================  ======================================  =====================  ==================================
nominal     714 / 716        1.180% (8.26 mV)       ``u_buffer.g_word[1].u_ram.u_ram``      1.386% (9.70 mV)       ``clkbuf_leaf_199_clk``
2 um north  728 / 716        1.269% (8.88 mV)       ``u_buffer.g_word[4].u_ram.u_ram``      1.385% (9.70 mV)       ``clkbuf_leaf_199_clk``
2 um south  693 / 708        1.180% (8.26 mV)       ``u_buffer.g_word[4].u_ram.u_ram``      1.399% (9.80 mV)       ``clkbuf_leaf_199_clk``
2 um east   744 / 706        1.276% (8.93 mV)       ``u_buffer.g_word[1].u_ram.u_ram``      1.447% (10.1 mV)       ``clkbuf_leaf_199_clk``
2 um west   701 / 692        1.269% (8.89 mV)       ``u_buffer.g_word[4].u_ram.u_ram``      1.443% (10.1 mV)       ``clkbuf_leaf_199_clk``
==========  ===============  =====================  ======================================  =====================  ==================================

The nominal row is the top's sign-off of ``make signoff``; the four moved rows are the ``ir`` items of
``build/signoff-runs/syg_top.ir.NAME``, each ``SIGNOFF PARTIAL`` with power and ir passed and the
rest not run, as ``--only`` gives. Every position keeps each rail within 2.0%, the worst 1.447% on
VSS with the array 2 um east, and the nominal site keeps each rail within 1.8%. A pad's feed points
are the points of its rail's M9 straps under the octagonal pad, so their number changes as the pads
move over the straps.

Netlist tests, flat timing and views
------------------------------------

``make netlist-tests`` passed on the final netlists: scan shift through all 8 partition segments and
all 32 top chains, the four-state reset check at RTL, partition and top, and March C- through the TAP
on all 26 macros, with each macro broken in turn caught (60 test runs, 0 failed). ``make
flat-timing`` passed in every mode at SS and FF::

    flat-timing: mode     corner  setup (ps)  TNS (ps)  hold (ps)  TNS (ps)  verdict
    flat-timing: func     SS        0.0        0.0      30.1        0.0  pass
    flat-timing: func     FF      172.9        0.0      12.9        0.0  pass
    flat-timing: shift    SS      660.8        0.0      30.1        0.0  pass
    flat-timing: shift    FF      812.1        0.0      12.9        0.0  pass
    flat-timing: capture  SS        0.0        0.0      30.1        0.0  pass
    flat-timing: capture  FF      172.9        0.0      12.9        0.0  pass
    flat-timing: mbist    SS        0.0        0.0      30.1        0.0  pass
    flat-timing: mbist    FF      172.9        0.0      12.9        0.0  pass

Flat hold at FF is +12.9 ps, the same path as the top alone; release 1.0 read +5.3 ps flat on an
``in_desc`` input. ``make views`` wrote and read back every hand-off view of both levels, each timing
view in a session of its own corner. The floorplan checks (``make check-floorplan
check-floorplan-top``) passed on the placed databases of the same build: the top's outline at
2.0000:1, the widest channel 10.03 um, the partition at 54.9% utilization as placed, SLVT 3.2% and
5.6% as placed, chains within one flop of their mean and no hop over 40 um without a lockup latch.

Mutants
-------

Sign-off's draws are the same as release 1.0's. The partition's draw now leaves 3 survivors (3, 11
and 15) and the top's 3 (0, 27 and 29); the control draws leave none. Partition survivor 17 is caught
by ``test=lifetime_raise``, and the top's control survivors 91, 99 and 110 by ``test=sweep``. Every
survivor's test or argument is in ``doc/design_review.rst``, "Surviving mutants of release 1.0".

Not covered
-----------

* Partition survivor 11 is killed only by the bench with a stuck-cell model of the age macro (``make
  -f tb/bank.mk bank-mutants``), which sign-off's bench cannot plant.
* Partition survivors 3 and 15 and top survivors 0, 27 and 29 rest on written cycle arguments. The
  equivalence proofs of 3 and 15 against the pipeline (``make -f tb/bank.mk bank-mutants`` on the
  tree of 8a0d313) ran to their time limit undecided again, so that target ends in FAIL; in the same
  run ``test=lifetime_raise`` killed 17 and the stuck-cell bench killed 11.
* The own timing of ``make exit-borrow`` and ``make port-slack-*`` reads the outputs 26 to 73 ps below
  sign-off, so its port figures are bounds rather than sign-off's figures.

Pictures: ``runs/syg_top_layout.png``, ``runs/syg_top_density.png`` and ``runs/syg_bank_layout.png``
from this build (byte for byte those of c95570c).
