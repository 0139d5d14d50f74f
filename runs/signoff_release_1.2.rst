Sign-off of release 1.2
=======================

Release 1.2 is commit d8d842f: release 1.1 with the rst_prev ECO on the
routed top (``runs/eco_rst_prev.rst``), made of 63629ba and the ECO's
figures that ``make signoff`` of 63629ba recorded in ``runs/signoff.csv``.
``make signoff`` passed at all three levels, and ``--release`` at
``syg_bank`` and at ``syg_top_rst_prev``. Figures that rest on the SRAM
macros' typical-only views are estimates.

How it was run
--------------

Both runs of ``make`` used ``make -j2 signoff THREADS=4 ROUTE_THREADS=8``
on the 15-core machine, each on a clean clone of its commit:

* At 03:22 on 2026-12-23, a clean checkout of 0833d5a (``/work/r12c``) with
  an empty build folder built both levels of release 1.1 and signed them
  off (SIGNOFF PASS at ``syg_bank`` and ``syg_top``, ``SIGNOFF_JOBS=8``),
  then built the ECO from release 1.1's routed top. Its ECO sign-off was
  stopped at 04:54, because the ``rst_prev`` run of 0833d5a was found to
  pass a wrong design (``runs/eco_rst_prev.rst``, "The rst_prev run").
* At 04:55, a clean checkout of 63629ba (``/work/r12x``), with its build
  folder linked to that build, ran ``make signoff`` with ``SIGNOFF_JOBS=6``.
  63629ba differs from 0833d5a in the ECO's bench patch, two make files of
  the ECO's bench targets, and documents, so every layout stage of both
  levels and of the ECO was up to date by its content stamps. Make redid
  the GDS merges and pictures, whose rules go by the scripts' dates, from
  the same DEFs, and the patched bench copy. It signed off ``syg_bank`` and
  ``syg_top`` (``runs/signoff.csv`` unchanged), then ``syg_top_rst_prev``,
  and ran the netlist tests, flat timing and the views of release 1.1 and
  then ``make eco-downstream`` (4 of 4 passed: floorplan check, netlist
  tests, flat timing, views). It ended at 08:35 with exit status 0.
* ``signoff run signoff/syg_bank.toml --release -j 3 --out
  build/signoff-runs/syg_bank.release`` ran on 63629ba beside the partition
  and top sign-offs of ``make signoff`` (04:56 to 05:13).
* The ECO's release run did not fit after ``make signoff`` on that build:
  the ECO's sign-off ran from 06:01 to 08:34 at ``-j 6``, and the session had
  to end its runs. Its one earlier attempt (``-j 6``, at 1823d9a, beside
  ``make signoff``) passed 20 groups and was stopped unfinished.

The machine's build folders were lost before the next session, so the
release runs were made on a new build:

* At 09:07, a clean checkout of d8d842f (``/work/r12x``) with an empty build
  folder ran ``make backend-bank THREADS=4 ROUTE_THREADS=8`` (09:07 to
  09:11), then side by side ``make signoff-bank SIGNOFF_JOBS=6`` (SIGNOFF PASS,
  28 passed, ``runs/signoff.csv`` unchanged, 09:18 to 09:38), ``make
  backend-top`` and ``make backend-eco eco-except-check`` (09:18 to 09:48)
  and ``signoff run signoff/syg_bank.toml --release -j 3 --out
  build/signoff-runs/syg_bank.release`` (09:19 to 09:53). ``eco-except-check``
  found the ECO's changes equal to the ``except`` list in
  ``signoff/syg_top_rst_prev.toml`` (275 removed cells, 42 added flops and
  leaf buffers). CI on a clean checkout of 23f865c ran beside these (09:07 to
  09:49, 13 of 13 steps).
* ``signoff run signoff/syg_top_rst_prev.toml --release -j 12 --out
  build/signoff-runs/syg_top_rst_prev.release`` then ran with nothing beside
  it, from 09:55 to 12:01.
* ``make signoff-top SIGNOFF_JOBS=12`` then signed off release 1.1's top on
  the same build (SIGNOFF PASS, 29 passed, ``runs/signoff.csv`` unchanged,
  12:34 to 13:39). The ECO's own ``make signoff-eco``, the netlist tests,
  flat timing, the views and ``make eco-downstream`` were not run again on
  this build.

Verdicts
--------

::

    make signoff, syg_bank, 63629ba
    SIGNOFF PASS syg_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff, syg_top, 63629ba
    SIGNOFF PASS syg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff, syg_top_rst_prev, 63629ba
    SIGNOFF PASS syg_top_rst_prev: 31 passed; not applicable: antenna, rebuilt, record
    make signoff-bank, syg_bank, d8d842f
    SIGNOFF PASS syg_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff-top, syg_top, d8d842f
    SIGNOFF PASS syg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    --release, syg_bank, 63629ba
    SIGNOFF PASS syg_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    --release, syg_bank, d8d842f
    SIGNOFF PASS syg_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    --release, syg_top_rst_prev, d8d842f
    SIGNOFF PASS syg_top_rst_prev: 32 passed; not applicable: antenna, rebuilt

``syg_top`` is release 1.1's layout, and its release run is release 1.1's
(``runs/signoff_release_1.1.rst``). The ECO's configuration reads the
partitions' released views and freezes release 1.1's routed top, so
``frozen`` applies to it alone.

Excerpts of the ECO's sign-off in ``make signoff`` (log of the run, notes
shortened)::

    PASS  frozen       7 of 7 items passed, 213 s
            note: placement: frozen.except allows 275 changes
            note: clock_tree: frozen.except allows 42 changes
    PASS  lvs          7 of 7 items passed, 510 s
    PASS  slack        84 of 84 items passed, 2819 s
    PASS  bench        17 of 17 items passed, 3858 s
    PASS  equiv        6 of 6 items passed, 4045 s
    PASS  mutants      2 of 2 items passed, 5525 s
    PASS  drc          3 of 3 items passed, 5568 s
            note: the deck ran on 226 of the die's 1128 windows; --seed draws others
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 3579 s
    SIGNOFF PASS syg_top_rst_prev: 31 passed; not applicable: antenna, rebuilt, record

``frozen`` compares the final DEF with release 1.1's (``build/syg_top/final.def``):
440 cells added (goal at most 500), 275 removed (300), 0 moved (0), 0 resized,
1,494 nets rerouted (1,630). ``faults`` planted the one fault that runs outside
``--release``, a ``CNT_RST_PREV`` that counts every valid RST, which the bench
caught, and ran the bench on a clean copy too. ``runs/signoff.csv`` kept the rows of
``syg_bank`` and ``syg_top`` and took 15 rows of ``syg_top_rst_prev`` (d8d842f).

Excerpts of the ECO's release run on d8d842f (``signoff run
signoff/syg_top_rst_prev.toml --release -j 12``, log of the run, notes
shortened)::

    signoff 1.6d: syg_top_rst_prev (block, asap7)
    PASS  frozen       7 of 7 items passed, 374 s
            note: placement: frozen.except allows 275 changes
            note: clock_tree: frozen.except allows 42 changes
    PASS  lvs          7 of 7 items passed, 1044 s
    PASS  equiv        6 of 6 items passed, 2089 s
    PASS  bench        17 of 17 items passed, 3899 s
    PASS  slack        84 of 84 items passed, 3932 s
    PASS  ir           2 of 2 items passed, 4617 s
    PASS  drc          3 of 3 items passed, 5453 s
            note: the deck ran on 226 of the die's 1128 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 5474 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 1897 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS syg_top_rst_prev: 32 passed; not applicable: antenna, rebuilt

``faults`` planted the five release faults on the ECO's own files, each
caught by its own check (chains 1 and 9's scan inputs swapped, a flop
dropped from top segment 20, a stuck register-file bit under March C-
through the TAP, the AXI reset synchronizer tied off, and a tighter clock
in flat timing's constraints),
and the ``CNT_RST_PREV`` that counts every valid RST, with a clean copy of
each check beside it. The figures of ``report.json`` equal those of the
``make signoff`` run of 63629ba: ``frozen`` 440 added, 275 removed, 0 moved,
0 resized and 1,494 nets rerouted; the slack by mode in the table below;
power 207.56 mW; worst drop 1.385% (9.696 mV).

Layout
------

.. image:: syg_top_layout.png
   :width: 360px
   :alt: routed top of release 1.1

.. image:: syg_top_rst_prev_layout.png
   :width: 360px
   :alt: routed top of release 1.2 with the ECO's added cells in red

Release 1.1's routed top (first) and release 1.2's (second), 463.32 x
231.66 um each, from the same outline, partitions, macros and pins. The
ECO's 440 added cells are drawn in red (``make eco-picture``): 408 stand in
the channel between ``u_bank1`` and ``u_bank2`` beside the register block,
and 27 in the band for ``u_synack``, west of the middle register files,
since the band north of them was full (``runs/eco_rst_prev.rst``,
"Placement of the new cells").

Slack by mode beside release 1.1
--------------------------------

Worst slack over all paths and ports in sign-off (``report.json`` of each
``make signoff`` run of 63629ba), in ps. TNS is 0 throughout.

==========  ======================  ======================  ======================  ======================
Mode        Setup SS / FF, 1.1      Setup SS / FF, 1.2      Hold SS / FF, 1.1       Hold SS / FF, 1.2
==========  ======================  ======================  ======================  ======================
func        0 [1]_ / +173.3         0 [1]_ / +173.3         +30.0 / +12.9           +30.4 / +12.9
shift       +660.8 / +812.1         +660.8 / +812.1         +30.0 / +12.9           +30.4 / +12.9
capture     0 [1]_ / +173.3         0 [1]_ / +173.3         +30.0 / +12.9           +30.4 / +12.9
mbist       0 [1]_ / +173.3         0 [1]_ / +173.3         +30.0 / +12.9           +30.4 / +12.9
==========  ======================  ======================  ======================  ======================

.. [1] Time borrowed by partition-exit lockup latches (``runs/eco_rst_prev.rst``,
   "Slack per mode beside release 1.1", for the slack without them: +37.3 ps
   at a flop against +37.7 ps).

Items that end worse than release 1.1's same item, each still above the
mode's worst: ``output_setup`` at FF in ``func`` and ``mbist``, +298.8 ps
against +300.0 ps (``u_synack.out_desc[114]`` to ``out_desc[114]``), and
``setup`` at TT in ``func``, ``capture`` and ``mbist``, +66.6 to +67.0 ps
against +69.0 to +69.5 ps (``u_bank2/scan_out[0]`` to
``scan_lockup_16_68``, whose borrow at SS grows from 124.4 to 127.3 ps).
Power is 207.56 mW against 207.53 mW, and the top's cells 49,974 against
49,809.
