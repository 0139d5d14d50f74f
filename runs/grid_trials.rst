Grid trials of the top for the 50 um bump array
===============================================

The top's grid of release 1.0 was sized for feed points of two 45-site arrays, one a rail, with
opposite pads 22.4 um apart. On one 50 um array for both rails (the specification, "Power and IR
drop", "Bump array") each rail has half the sites, so the grid was sized again from the top's 2.0%
share, with 1.8% as the target at the array's nominal site.

How the trials were run
-----------------------

``flow/grid_trial.tcl`` (commit 9833cc5) takes the top's database after the clock tree, removes its
supply wiring, lays the candidate grid with ``flow/power_grid_top.tcl`` and the candidate's settings,
and solves each rail with the feed points that ``flow/bump_sources.py`` derives from the candidate's
M9 straps (``--vsrc``). Layer and cut resistances are sign-off's (the specification, "Grid"). Instance
powers are those of release 1.0's sign-off power run of the top (flood workload, TT), each partition
at 33.21 mW and each register file at 1.5 mW more than its listed power, so that the files draw the
macro estimate. The database was the top of release 1.0 (0e6e65f) after its clock tree. Each trial was
solved with the array at its nominal site and moved 2 um north, south, east and west.

The trial is not sign-off. On release 1.0's own grid and bumps it read 3.06% on VDD and 2.48% on VSS,
where sign-off read 1.77% and 1.69% on the routed layout: it reads high, most of all at the register
files, so it ranks grids and does not judge them. The databases of these trials were lost with the
machine they ran on; the figures below were written down from their logs when they ran.

Trials
------

Drop in per cent of 0.7 V at flood power, worst instance of each rail.

====  ===================================================================  =============  =============  ==========================
Name  Grid                                                                  Bumps          VDD / VSS      Moved 2 um, worst
====  ===================================================================  =============  =============  ==========================
T0    release 1.0: M8 and M9 1.6 um every 12.5 um a rail, M7 0.544 um       release 1.0    3.06 / 2.48    not run
      every 10.8 um, no straps of the files' own
T1    M8 and M9 1.9 um every 5.8 um a rail, offset 1.0 um; rest as T0       50 um array    3.30 / 2.43    not run
T2    T1 with the register files' M6 straps 0.288 um every 1.44 um a        50 um array    1.48 / 1.42    N 1.50 / 1.43,
      rail and M7 straps 0.544 um every 2.7 um a rail over each file                                      S 1.49 / 1.42,
                                                                                                          E 1.54 / 1.46,
                                                                                                          W 1.50 / 1.48
T3    T2 with the band's M7 straps every 5.4 um a rail                      50 um array    1.42 / 1.35    1.48 / 1.40
====  ===================================================================  =============  =============  ==========================

Worst instances: in T0 the worst VDD instance was register file ``u_buffer.g_word[3]`` at 12.4 mV,
5.7 mV below the worst band cell (6.7 mV), and the partitions' pins were at most 7.1 mV below the
bump. T1 shows that the denser mesh alone does not help the files: their current still ran along three
M7 straps and their M6 straps to 90 via stacks of V4 and V5 a rail. T2 gives each file its own dense
M6 and M7 straps and brought the files below the band's cells. T3's extra M7 straps over the
partitions gain 0.06 points and take about an eighth more of M7's tracks there, M7 being the top's
only routing layer across the partitions; it was not taken.

T2 is the grid of the flow (``flow/settings_syg_top.tcl``, ``flow/power_grid_top.tcl``).

Routing with T2
---------------

The top was laid out with T2 from 9833cc5 (partition views of release 1.0) up to global routing.
Global routing ended with no edge short (its first pass left 6,662 edges short, against none at the
end) and a total congestion count of 14, against 7 for release 1.0. Timing at that stage: setup WNS
0 ps at SS, hold +13.2 ps at FF, 48,716 cells, 75.7% utilization. The via stacks and the files'
straps take these shares of the routing resources that global routing counts:

=====  ==============  ==============  ======
Layer  Release 1.0     T2              Change
=====  ==============  ==============  ======
M2     892,599         890,871         -0.2%
M5     878,769         872,006         -0.8%
M6     568,117         555,474         -2.2%
M7     1,726,668       1,715,889       -0.6%
=====  ==============  ==============  ======

Its detailed routing did not finish before that machine was shut down. Sign-off's figures for the
routed top with T2 are in ``runs/signoff_release_1.1.rst``.
