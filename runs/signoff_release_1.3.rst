Sign-off of release 1.3
=======================

Release 1.3 is commit f0d823e. It lays the top out again from RTL that holds
release 1.2's ``CNT_RST_PREV`` and three repairs at the top's control and test
ports. Its RTL, tests and sign-off configuration are those of 8fb2200, and ``make
signoff`` ran on a clean checkout of c2d994a, which adds documents to it.
``make signoff`` gave SIGNOFF PASS at both levels, and the netlist tests,
flat timing and the views passed, and ``--release`` passed at both levels.
Figures that rest on the SRAM macros' typical-only views are estimates.

The faults and their tests
--------------------------

Each repair has a test that fails on the RTL before it and passes after it,
and a planted fault in ``signoff/syg_top.faults.toml`` that undoes it. The
bench runs were made with the simulator's build of the top bench (``make
bench-top`` sources) on each RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Fault
     - Test
     - Before the repair
     - After the repair
   * - ``in_ready`` high for one cycle at the clear request after an
       ``ENABLE`` write
     - bench run ``test=enable``, ENABLE set with descriptors offered
     - RTL of 972bd81: ``in_ready high at cycle 3829, before a STATUS read
       at 3832 that shows CLEARING``, and so for every read up to cycle 4060,
       where the run stopped
     - d50006e: first rise 285 cycles after the write, BENCH PASS
   * - first capture after a start reads the previous test's done
     - bench run ``test=tap`` (restart at ``tck`` 20, 30 and 40 ns), and the
       memory test through the TAP on RTL and netlists
     - RTL of 972bd81: done 1 at all three periods, and ``capture straight
       after the restart shows done 1, expected 0: FAIL``
     - 2b38175: done 0 at all three
   * - the same with a short low phase of ``tck``
     - bench run ``test=tap``, restart at 18 ns high and 2 ns low
     - RTL of 97b2fc0 (falling-edge start alone): done 1
     - 8fb2200: done 0
   * - fail bits cleared by ``rst_n`` while the TAP still shows done 1
     - memory test through the TAP, ``rst_n`` just after the edge that
       enters Select-DR, broken macro 19
     - RTL of 972bd81: ``capture across rst_n shows done 1, fail bits
       00000000000000000000000000``
     - 97b2fc0: done 1 with fail bit 19 on RTL; the final netlist of
       release 1.3 shows each of the 26 broken macros' bits

The falling-edge start of 2b38175 was laid out first (build of 97b2fc0).
The review of the repaired plan then showed that a short low phase of
``tck`` or a slow core clock still let the first capture read the previous
test, and that done and busy could arrive an edge apart (design review rows
28 and 29). 8fb2200 masks done and the fail bits in the TAP from a start until
the synchronized done has fallen and captures busy only without done. That
build was discarded before sign-off, and the top was laid out again. The
first build's final stage read setup 0 ps at SS (exit-latch borrow), hold
+10.8 ps at FF and 48,155 cells, the second the same slack and 48,325 cells.

How it was run
--------------

The build folder was empty at the start, and every stage of both levels was
made anew with ``THREADS=4`` for the partition and ``THREADS=8
ROUTE_THREADS=8`` for the top:

* 01:24 to 01:31 on 2026-12-24: ``make backend-bank``.
* 01:33: ``make signoff-bank SIGNOFF_JOBS=4`` on the working tree, whose
  partition files equal those of c2d994a (SIGNOFF PASS, 28 passed,
  ``runs/signoff.csv`` unchanged for ``syg_bank``).
* 02:05 to 02:27: ``make backend-top`` on the RTL of 8fb2200.
* 02:06 to 02:42: ``signoff run signoff/syg_bank.toml --release -j 3``
  (SIGNOFF PASS, 30 passed).
* 02:35: ``make -j2 signoff SIGNOFF_JOBS=6 THREADS=4`` on a clean checkout
  of c2d994a with its build folder linked to that build. Every layout stage
  was up to date by its content stamps. Make redid the GDS merges and
  pictures, whose rules go by the scripts' dates, from the same DEFs. It
  ended at 06:17 with exit status 0 and wrote the top's new figures into
  ``runs/signoff.csv``.
* 04:02 to 07:38: ``signoff run signoff/syg_top.toml --release -j 6`` on
  the same checkout and build, beside ``make signoff``. Its ``faults`` group
  caught the nine planted faults (the five release faults of release 1.1 and
  the four above), and ``record`` passed against the figures that ``make
  signoff`` had written into the checkout's ``runs/signoff.csv``, which
  f0d823e commits.
* 02:53 to 03:35 and 06:19 to 07:03: CI (``.ci/run`` with an empty HOME) on
  clean checkouts of 681a215 and 703a03a, beside the sign-off runs: 13 of 13
  steps each.

Verdicts
--------

::

    make signoff, syg_bank, c2d994a
    SIGNOFF PASS syg_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff, syg_top, c2d994a
    SIGNOFF PASS syg_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    --release, syg_bank
    SIGNOFF PASS syg_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    --release, syg_top, c2d994a
    SIGNOFF PASS syg_top: 31 passed; not applicable: frozen, antenna, rebuilt

Excerpts of the top's run in ``make signoff`` (log of the run, notes
shortened)::

    PASS  crossings    11 of 11 items passed
    PASS  equiv        6 of 6 items passed, 3970 s
    PASS  slack        84 of 84 items passed
    PASS  ir           2 of 2 items passed
            ir drop/VDD 1.1934 % (at most 2), 8.35 mV at u_buffer.g_word[1].u_ram.u_ram
            ir drop/VSS 1.2536 % (at most 2), 8.78 mV at clkbuf_leaf_183_clk
    PASS  mutants      2 of 2 items passed, 9143 s
            note: survivors 0, 27 and 29, as in release 1.2
    PASS  drc          3 of 3 items passed, 9368 s
            note: the deck ran on 226 of the die's 1128 windows; --seed draws others
    PASS  faults       4 of 4 items passed, 3710 s
            mbist_fail_reset: printed 'expected done 1 and 00000010000000000000000000: FAIL'
            enable_ready_pulse: caught by bench:run/test=enable
            mbist_done_unmasked: caught by bench:run/test=tap
            rst_prev_counts_every_valid: caught by bench:run/test=one_source
    SIGNOFF PASS syg_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The own checks in the same ``make signoff``: scan shift through 32 of 32
chains (longest 714 flops) and 8 of 8 partition segments, the four-state
reset check at RTL, partition and top, and March C- through the TAP on RTL
and on the final netlists, intact and with each of the 26 macros broken in
turn (243 checks passed, 0 failed, on each). Flat timing passed in every mode
at SS and FF, and the views were written and read back.

Layout
------

.. image:: syg_top_layout.png
   :width: 360px
   :alt: routed top of release 1.3

The routed top of release 1.3 (``make backend-top``, ``flow/picture.tcl``),
463.32 x 231.66 um, with the outline, partitions, macros and pins of
release 1.2. The floorplan check of its stitched placement passed every item:
longest top segment 363 flops against a mean of 362.8, no hop over 40 um
without a lockup latch, SLVT 5.1% of 41,428 cells.

Slack by mode beside release 1.2
--------------------------------

Worst slack over all paths and ports in sign-off (``report.json`` of each
``make signoff`` run), in ps. TNS is 0 throughout.

==========  ======================  ======================  ======================  ======================
Mode        Setup SS / FF, 1.2      Setup SS / FF, 1.3      Hold SS / FF, 1.2       Hold SS / FF, 1.3
==========  ======================  ======================  ======================  ======================
func        0 [1]_ / +173.3         0 [1]_ / +179.8         +30.4 / +12.9           +29.7 / +12.3
shift       +660.8 / +812.1         +732.0 / +844.3         +30.4 / +12.9           +29.7 / +12.3
capture     0 [1]_ / +173.3         0 [1]_ / +180.5         +30.4 / +12.9           +29.7 / +12.3
mbist       0 [1]_ / +173.3         0 [1]_ / +179.8         +30.4 / +12.9           +29.7 / +12.3
==========  ======================  ======================  ======================  ======================

.. [1] Time borrowed by partition-exit lockup latches.

Flat timing of both levels read setup 0 ps at SS (the same borrow) and
+179.7 ps at FF in ``func``, +731.8 ps and +844.3 ps in ``shift``, and hold
+29.7 ps at SS and +12.0 ps at FF. The top has 48,325 cells against 49,974
in release 1.2, power is 206.96 mW against 207.56 mW, and the worst drop
1.254% on VSS against 1.385%.

Not run
-------

* ``make -j4 ir-shifts`` and ``make port-slack-syg_bank`` were not run on
  release 1.3, so the README gives release 1.1's figures for them. ``make
  bump-sources-check`` passed on release 1.3's final DEF: the feed points in
  ``signoff/syg_top.toml`` are those of its M9 straps. ``make
  port-slack-syg_top`` and ``make exit-borrow`` ran on the build of
  ``make signoff`` after it had ended: worst descriptor input +66.2 ps and
  output +119.3 ps at SS, largest borrow 102.3 ps at ``scan_lockup_16_68``,
  and +45.0 ps at a flop without the borrowing latches.
* ``make bench-seeds`` and ``make bench-wrong-designs`` were not run on
  release 1.3.
