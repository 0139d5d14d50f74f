Sign-off of release 1.0
=======================

Release 1.0 is commit 0e6e65f. Both levels were built from a clean checkout of it with ``make -j2
signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8``, which laid out the partition, ran the sign-off of
the partition beside the top's layout and then the top's, and then ran the netlist tests, flat timing
and the hand-off views. Each level was then run with ``signoff run signoff/NAME.toml --release`` on
the same build (``-j 3`` for the partition and ``-j 6`` for the top). To fit the session, both release
runs were started while the top's run of ``make signoff`` was in its last checks (DRC and mutants), so
they ran beside its netlist tests, flat timing and views, which read the same layouts and write
nothing that sign-off reads. Figures that rest on the SRAM macros' typical-only views are estimates.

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
    (had not ended when this record was written, see below)

The ``record`` check was not applicable in ``make signoff`` because that run wrote the figures to
``runs/signoff.csv`` (``--record``). The release runs compared their figures with that file.

Slack by mode
-------------

Worst slack over all paths and ports in ``make signoff`` (ps). TNS is 0 throughout.

========  ======================  ======================  ======================  ======================
Mode      Partition setup         Partition hold          Top setup               Top hold
          SS / FF                 SS / FF                 SS / FF                 SS / FF
========  ======================  ======================  ======================  ======================
func      +57.3 / +328.4          +26.7 / +9.5            0 [1]_ / +173.6         +20.1 / +10.0
shift     +4,798.1 / +4,880.4     +26.7 / +9.5            +715.4 / +827.3         +20.0 / +9.8
capture   +57.3 / +328.4          +26.7 / +9.5            0 [1]_ / +173.6         +20.0 / +9.8
mbist     +57.3 / +328.4          +26.7 / +9.5            0 [1]_ / +173.6         +20.1 / +10.0
========  ======================  ======================  ======================  ======================

.. [1] Time borrowed by six partition-exit lockup latches, up to 149.5 ps. The paths after them keep at
   least +241.5 ps (``make exit-borrow`` on the same layout, ``runs/closure.rst``).

::

    setup/func/SS     0 ns (at least 0), u_bank0/scan_out[0] to scan_lockup_0_0/D
    setup/func/FF     0.17359 ns (at least 0), u_bank2/scan_out[0] to scan_lockup_16_67/D
    hold/shift/FF     0.009849 ns (at least 0), in_desc[347] to u_ingress.write_desc[347]$_DFF_P_/D

The ``s_axi`` ready outputs keep +690.1 ps (``s_axi_awready``), +690.0 ps (``s_axi_wready``) and
+713.3 ps (``s_axi_arready``) against their 940 ps output budget at SS in ``func``.

Power, drop and layout
----------------------

===============================  ==============================  ==============================
Figure                           ``syg_bank``                    ``syg_top``
===============================  ==============================  ==============================
power at TT, flood workload      33.21 mW                        206.0 mW, with each partition
                                                                 at 33.21 mW
static drop, VDD                 0.294% (limit 0.5%)             1.769% (limit 1.9%)
static drop, VSS                 0.275% (limit 0.5%)             1.685% (limit 1.9%)
DRC beyond a stock block         0                               0
LVS opens and shorts             0 and 0                         0 and 0
router violations                0                               0
die                              98.118 x 179.28 um,             463.32 x 231.66 um, 2:1,
                                 17,591 um2 (goal 17,600)        107,333 um2 (goal 107,400)
utilization                      55.6%                           75.6%
placed cells                     15,861                          47,029 (110,473 with the
                                                                 four partitions)
scan chains                      8 of 350 or 351 flops           32 of 711 to 713 flops, 3 to
                                                                 39 lockup latches each
===============================  ==============================  ==============================

::

    drop/VDD: 1.7687 % (at most 1.9), 12.4 mV at u_buffer.g_word[3].u_ram.u_ram (250.608, 5.274)
    drop/VSS: 1.685 % (at most 1.9), 11.8 mV at u_buffer.g_word[1].u_ram.u_ram (175.008, 5.274)
    note: static, with ideal supplies: VDD at the 1332 points of power.sources; VSS at the 1350 points of power.sources

The top's ground drop stands 1 um of bump position from a miss (``doc/design_review.rst``, finding
5.1). DRC ran its deck on a sample of windows, 226 of the top's 1,128, as sign-off does on ASAP7, and
ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins.

Netlist tests, flat timing and views
------------------------------------

``make netlist-tests`` passed on the final netlists (``build/syg_bank/final.v`` and
``build/syg_top/final.v``): scan shift through all 8 partition segments and all 32 top chains, the
four-state reset check at RTL, partition and top, and March C- through the TAP on all 26 macros, with
each macro broken in turn caught.

::

    netlist: scan_syg_top took 9.0 s: 32 passed, 0 failed
    netlist: xcheck_syg_top took 6.5 s: 4 passed, 0 failed
    netlist: mbist_syg_top_intact took 5.0 s: 5 passed, 0 failed

``make flat-timing`` passed in every mode at SS and FF:

::

    mode     corner  setup (ps)  TNS (ps)  hold (ps)  TNS (ps)
    func     SS        0.0        0.0      11.4        0.0  pass
    func     FF      175.2        0.0       6.5        0.0  pass
    shift    SS      715.5        0.0      11.4        0.0  pass
    shift    FF      827.3        0.0       5.3        0.0  pass
    capture  SS        0.0        0.0      11.4        0.0  pass
    capture  FF      175.2        0.0       5.3        0.0  pass
    mbist    SS        0.0        0.0      11.4        0.0  pass
    mbist    FF      175.2        0.0       6.5        0.0  pass

Flat hold at FF is +5.3 ps, against +9.8 ps at the top alone, on the same ``in_desc`` input path.

``make views`` wrote every hand-off view of both levels into ``build/handoff/syg_bank/`` and
``build/handoff/syg_top/``: GDS, LEF, Liberty at SS, TT and FF (each corner in a session of its own),
the final netlist, SPEF at SS, TT and FF, an SDC for each of the four modes, each read back and found
to agree line for line, and the chain order file.

The floorplan check passed on both levels' placed layouts of the same build (``make
check-floorplan`` and ``make check-floorplan-top``), with the top's outline at 2.0000:1, chain
segments within one flop and no hop over 40 um without a lockup latch.

Release runs
------------

The partition's release run passed every check of ``make signoff`` again, planted its 3 release-only
faults (swapped scan flops for the floorplan check, a flop dropped from a routed chain for scan shift,
a reset register tied low for the four-state check), each caught, and found every recorded
figure within 2% of ``runs/signoff.csv``::

    PASS  faults       3 of 3 items passed, 58 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS syg_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.1 (``runs/signoff_release_1.1.rst``) replaces this unfinished top release run: the top of
release 1.1 has a release verdict of its own, and release 1.0's top has none.

The top's release run had not ended when this record was written, 83 minutes after it started. Every
check that had ended passed: lock, size, structure, design, LVS, grid, placement, crossings,
equivalence, rtl, bench, macros, coverage, parasitics, electrical, slack (84 of 84), corners, power,
routing and gatesim. IR, DRC, the constraint checks, mutants, goals, record and its 5 release-only
faults had not reported, so the top has no release verdict in this record.

Not covered
-----------

The partition's all-draw mutants leave 4 of 30 survivors and the top's 3 of 30, with 3 of 20 in the
top's control draw. Both levels pass their limits (86.7% and 90.0%, 100% and 85.0%), and no better
tests were written for the survivors in this release. The bump plan's two serious review findings
(5.1 and 5.2) are open.
