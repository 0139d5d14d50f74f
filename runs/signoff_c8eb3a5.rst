Sign-off of both levels on c8eb3a5
==================================

Both levels were built from a clean checkout of c8eb3a5 with ``make signoff THREADS=4`` (8 threads for
detailed routing and for each sign-off run), which also ran the netlist tests, flat timing and the
top's own power check. The layouts are identical to those of 346749f (same DEF checksums), which were
built and run the same way first. Every figure that rests on the SRAM macros' typical-only views is an
estimate.

Changes since the first full pass
---------------------------------

Three changes to the flow closed the top's timing and electrical checks, and one to the bump plan
closed its ground drop.

* The lockup latch of each partition exit moved from the partition's end to the top (6d4a300). It now
  stands beside the first flop of the top segment, on that flop's clock. The 200 um wire from the
  partition's north edge to the band ends at the latch, which closes a full cycle after the partition
  launches, where the old latch had only its half cycle for the wire and missed by 131.8 ps.
* The router's crosstalk cures are off (bf6b4fa). No limit asks for them, and they had added 11,255
  buffers at the top's global route.
* Design repair frees ``test_mode`` from its case analysis and keeps a 10% slew margin (346749f).
  Under the case analysis the timer gave the ``test_mode`` net from the north edge no slew, and the
  sign-off run of 6d4a300 found 3 pins at up to 365 ps against 320.
* Both rails' bumps stand in the same rows, the first over the band, with each pad on two straps of
  its rail (9bfdf82). The ground bumps had been half a pitch off in both directions, with none over
  the band.

=======================  =============  =============  =============
Top                      d88ecdb        6d4a300        c8eb3a5
=======================  =============  =============  =============
placed cells             59,110         47,716         47,781
utilization              76.6%          75.7%          75.7%
setup at SS, scan hop    -131.8 ps      met            met
slew at SS               met            3 pins over    met
VSS drop, own check      not run        2.91%          1.46%
verdict                  FAIL           FAIL [1]_      OPEN
=======================  =============  =============  =============

.. [1] Besides the slew, only pending rows that had stopped failing.

Partition
---------

::

    PASS  slack        72 of 72 items passed
    PASS  electrical   25 of 25 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... power_mw=33.223 period_ns=0.943 setup_slack_ns=0.057934 hold_slack_ns=0.007147 ...
    SIGNOFF PASS syg_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

::

    PASS  slack        85 of 85 items passed
    PASS  electrical   25 of 25 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed
    OPEN  power        0 of 1 items passed
            error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
    OPEN  ir           0 of 1 items passed

Slack by mode (ps), worst over all paths and ports, TNS 0 throughout:

========  ================  ================  ================  ================
Mode      Partition setup   Partition hold    Top setup         Top hold
          SS / FF           SS / FF           SS / FF           SS / FF
========  ================  ================  ================  ================
func      +57.9 / +214.7    +27.7 / +7.1      0 / 0 [2]_        +21.8 / +6.4
shift     +4,791 / +4,877   +27.7 / +7.2      +618 / +790       +20.2 / +6.2
capture   +57.9 / +214.6    +27.7 / +7.2      0 / +202 [2]_     +20.2 / +6.2
mbist     +57.9 / +214.7    +27.7 / +7.1      0 / 0 [2]_        +21.8 / +6.4
========  ================  ================  ================  ================

.. [2] Time borrowed by the partition-exit lockup latches: the data reaches the latch after it opens
   and the latch passes up to 261 ps on. The paths from the latches to the next flops keep at least
   +157 ps at SS in ``func`` (a timing session on the sign-off extraction).

Flat timing across both levels (``make flat-timing``) passes in every mode at SS and FF. Its setup
figure is the same 0 ps at the latches, the worst register endpoint is +37.6 ps at SS
(``u_synack.u_siphash.state[1013]``), and hold is +7.2 ps at FF, against +6.2 ps at the top alone.

The top's own power check (``make top-power-ir``, on the sign-off extraction at TT):

===============================  ========
Group                            mW
===============================  ========
top cells (flood activity)       50.9
partitions, 4 x 33.2             132.8
register files, 6 x 1.5          9.0
total                            192.7
===============================  ========

The worst drop is 1.44% on VDD and 1.46% on VSS at flood power (limit 1.9%), and 1.81% and 1.83% at
1.25 times, which leaves 2.1% with the partition's own 0.30% (limit 3%).

Netlist tests
-------------

``make netlist-tests`` passed: scan shift through all 32 chains (711 to 713 flops, 3 to 37 lockup
latches) and the 8 partition segments, the four-state reset check at RTL, partition and top, and March
C- through the TAP on all 26 macros of the top netlist.

Not covered
-----------

The top's die is 1.998:1, so the floorplan check's outline item fails (``runs/outline_trial.rst``).

Sign-off's power and IR checks at the top did not run (``signoff/pending``). The own check leaves
out the drop inside the partitions (their own run's 0.30% is added), dynamic drop and current
density, and reads M8 and M9 at the extraction rules' resistance, about 11 to 16% below the
resistance that sign-off's grid model takes.
