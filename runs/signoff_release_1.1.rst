Sign-off of release 1.1 (unfinished)
====================================

The release 1.1 candidate is commit c95570c. Both levels were built from a clean checkout of it with
``make -j2 signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8`` (54 minutes), and the partition was then
run with ``signoff run signoff/syg_bank.toml --release -j 3`` on the same build (15 minutes), beside the
top's sign-off in ``make signoff``. The top's ``--release`` run and the four drop runs with the bump
array moved (``make -j4 ir-shifts``) were not run before this record was written, so release 1.1 is
not yet released and release 1.0's unfinished top release run is not yet replaced.

The first clean build, of cae1947, stopped in the top's detailed routing with two M4 min-area
violations at the pins of register file ``u_buffer.g_word[2]``: the files' own M6 straps put a VDD
strap 0.108 um south of the pin edge. c95570c keeps those straps 0.5 um off the edge, and its top
routed with no violation.

Verdicts
--------

::

    make signoff, syg_bank      SIGNOFF PASS syg_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    make signoff, syg_top       SIGNOFF PASS syg_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    --release, syg_bank         SIGNOFF PASS syg_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    --release, syg_top          not run

``lock`` was not applicable in ``make signoff`` because the checkout stood in a folder where the
specification's locked limits could not be found beside it; the partition's release run, started once
they could be, passed it. ``record`` was not applicable because ``make signoff`` wrote the figures
(``runs/signoff.csv``, copied from that build).

Figures beside release 1.0
--------------------------

From ``make signoff`` of c95570c (report.json of each level); release 1.0 from
``runs/signoff_release_1.0.rst``. Slack in ps, worst over all paths and ports.

==============================  ==========================  ==========================
Figure                          Release 1.0                 c95570c
==============================  ==========================  ==========================
partition setup SS / FF         +57.3 / +328.4 (func)       +57.3 / +214.4 (func)
partition hold SS / FF          +26.7 / +9.5                +26.7 / +9.5
top setup SS / FF, func         0 [1]_ / +173.6             0 [1]_ / +173.3
top setup SS / FF, shift        +715.4 / +827.3             +660.8 / +812.1
top hold SS / FF                +20.0 / +9.8                +30.0 / +12.9
top drop VDD / VSS              1.769% / 1.685% (two        1.180% / 1.386% (one 50 um
                                45-site arrays)             array, 23 and 22 sites)
top worst drop instance         n/a                         VDD u_buffer.g_word[1] 8.26 mV,
                                                            VSS clkbuf_leaf_199_clk 9.70 mV
partition drop                  0.294%                      0.294% (limit 0.4%)
top power, flood at TT          206.0 mW                    207.5 mW
DRC beyond a stock block        0 / 0                       0 / 0
top utilization                 75.6%                       75.9%
top placed cells                47,029                      49,809
partition placed cells          15,861                      15,861
mutants, partition              26 of 30, 20 of 20          26 of 30, 20 of 20
mutants, top                    27 of 30, 17 of 20          27 of 30, 20 of 20
==============================  ==========================  ==========================

.. [1] Time borrowed by the partition-exit lockup latches. The per-mode table of slack at flop and
   port endpoints without them (``make exit-borrow``) was not run on this build.

Release 1.0's partition setup at FF reads +328.4 ps in its record and +214.4 ps here with the same
partition layout figures otherwise; the difference was not examined.

Open
----

* The top's ``--release`` run.
* ``make -j4 ir-shifts``: the drop with the array moved 2 um north, south, east and west.
* ``make exit-borrow`` on this build.
* Partition survivor 17 still survives sign-off: its mutant is the mutation of way 15 alone, which
  ``lifetime_raise`` does not reach (``doc/design_review.rst``).
* CI (``.ci/run``) passed on 5d97667 (13 of 13 steps); it was not run on c95570c, which changes only
  the top's power stage.

Pictures: ``runs/syg_top_layout.png`` and ``runs/syg_top_density.png`` from this build.
