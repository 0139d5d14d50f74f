Sign-off of release 1.2
=======================

Release 1.2 is not yet made, and this record is of its candidate 171b569. It is release 1.1 with the rst_prev ECO on the
routed top (``runs/eco_rst_prev.rst``).

How it was run
--------------

Everything ran on one clean checkout (``/work/r12``, its own build folder) on
the 15-core machine, with ``make -j2 signoff THREADS=4 ROUTE_THREADS=8
SIGNOFF_JOBS=8``:

* The first ``make signoff`` ran at c2fb7f8, whose files for both levels of
  release 1.1 are those of the release commit, and built and signed off
  ``syg_bank`` and ``syg_top`` in 63 minutes (SIGNOFF PASS at both, with
  ``runs/signoff.csv`` unchanged).
* The checkout was then brought to 39fb859 and, before the ECO's steps
  began, to 0da4bfd, and ``make signoff`` ran again. It found every stage of
  both levels up to date, signed both levels off again (SIGNOFF PASS,
  ``runs/signoff.csv`` unchanged), built the ECO, signed it off, and ran the
  netlist tests, flat timing and the views of release 1.1 and then of the
  ECO. The ECO's sign-off in it started at 00:57 and had passed every group it reported by 02:31 (below), with ``faults`` and ``record`` still running, when it was stopped at the session's end.
* ``signoff run signoff/syg_bank.toml --release -j 3`` ran on the same build
  once the partition was signed off (17 minutes).
* ``signoff run signoff/syg_top_rst_prev.toml --release -j 6`` ran on the
  same build at 1823d9a, beside the ECO's sign-off in ``make signoff`` and
  not alone, because the session had no room for the two one after the
  other. It had passed 20 groups by 02:31 and was stopped unfinished.

The commits after 0da4bfd change no file that the layout or sign-off reads,
except ``eco/rst_prev/layout.mk`` in 1823d9a: in the first ``make signoff``
of a clean build, the ECO's patch was stamped before the patched netlist's
stamp existed, so the second ``make signoff`` saw the stamp change and redid
the patch and the five ECO stages. They gave the same layout (440 cells
added, the same slack to the digit), and 1823d9a stamps the patch after the
netlist. The release commit adds only records and documents after that.

Verdicts
--------

::

    make signoff, syg_bank (second run)
    SIGNOFF PASS syg_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff, syg_top (second run)
    SIGNOFF PASS syg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    --release, syg_bank
    SIGNOFF PASS syg_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    make signoff, syg_top_rst_prev: stopped unfinished, every reported group PASS
    (lock, size, structure, design, placement, frozen, lvs, crossings, rtl, parasitics,
    electrical, slack, corners, bench, grid, equiv, coverage, power, macros, gatesim, ir,
    exceptions, clocks, constrained, sdc, mutants, drc, levels, goals; faults and record running)
    --release, syg_top_rst_prev: stopped unfinished after 20 groups, each PASS

Neither ECO run gave a verdict, so release 1.2 is not signed off. The
ECO's ``goals`` passed 7 of 7, among them ``cells_added``, ``cells_removed``,
``cells_moved`` and ``nets_rerouted``. The next step is to run both ECO
sign-offs to their end, the release run with nothing beside it.
