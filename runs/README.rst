Runs
====

Each run that decided something about the floorplan, the constraints or the flow has a record here,
and a row for each level in the table below, at the furthest stage that it reached.

Timing is at the slow corner (SS) with the constraints' 5% derates, 10% on the macros and 30 ps of
setup uncertainty. Up to stitching it is the placed design with ideal clocks, and hold is that design
before any hold repair. From the clock tree on, clocks are propagated after repair, and hold is at the
fast corner (FF). Sign-off rows give the worst over every mode at SS, TT and FF.

Overflow is the placer's density overflow at the end of global placement. Edges short counts the
gcell edges that global routing left short of tracks. DRC counts the errors beyond a stock block's in
sign-off's DRC, which on ASAP7 checks a sample of the die's windows, where sign-off ran it, and
otherwise the markers of the router's own check on the last database. Cells counts the standard cells
of the level, without the partitions for the top. Area counts the standard cells and the macros, for
the top the four partitions too. A figure marked not recorded was not written down when the run was,
and n/a marks a stage that the run did not reach. Every figure that rests on the macros'
typical-only views is an estimate.

==================  =============  ========  ===================  ============  ============  ============  ============  =================  ============  ============  ============
Run                 Commit         Level     Stage                WNS (ps)      TNS (ps)      Hold (ps)     Overflow      Edges short        DRC           Cells         Area (um2)
==================  =============  ========  ===================  ============  ============  ============  ============  =================  ============  ============  ============
`bank_first`_       4ea25fa [1]_   syg_bank  stitched             +68           0             -5.3          0.099         n/a                n/a           not recorded  9,486
`top_band`_         4ea25fa [1]_   syg_top   macros               not run       not run       not run       n/a           n/a                n/a           not recorded  not placed
`bank_routed`_      870d5be        syg_bank  sign-off [2]_        +87.7         0             +7.6          not recorded  0                  4             15,889        9,445
`bank_routed`_      4e653e0        syg_bank  sign-off             +62.9         0             +13.6         not recorded  0                  0 [3]_        15,776        9,429
`bank_routed`_      b338ca0        syg_bank  sign-off             +79.6         0             +14.4         not recorded  0                  0 [3]_        16,230        9,463
`bank_routed`_      d600fde        syg_bank  sign-off             +126.3        0             +11.2         not recorded  0                  0             16,111        9,481
`placed_cc44f72`_   cc44f72        syg_bank  stitched             +56.6         0             -5.4          0.100         n/a                n/a           13,977        9,336
`placed_cc44f72`_   cc44f72        syg_top   stitched             -315.3        -11,224       -3.2          0.100         n/a                n/a           34,680        79,176
`south_band`_       2e8a3b9 [4]_   syg_bank  stitched             +47.4         0             -5.5          0.099         n/a                n/a           not recorded  9,341
`south_band`_       2e8a3b9 [4]_   syg_top   stitched             -388.9        -10,764       -3.3          0.100         n/a                n/a           not recorded  79,072
`top_trial`_        196511b        syg_top   global route [5]_    +36.0         0             +15.0         not recorded  not recorded       n/a           45,234        79,404
`top_trial`_        d600fde        syg_top   detailed route [6]_  +36.3         0             +10.3         not recorded  not recorded [7]_  1,755         not recorded  80,433
`top_timing`_       acd2fad        syg_top   stitched             -573.6        -51,768       -2.8          0.100         n/a                n/a           35,108        79,152
`top_timing`_       9ee971a [8]_   syg_top   stitched             -115.8        -869          -3.0          0.100         n/a                n/a           37,512        79,742
`top_timing`_       9ee971a        syg_top   stitched             -246.4        -664          -1.4          0.099         n/a                n/a           37,512        79,605
`tag_gap`_          f1c6cee        syg_bank  final                +111.1        0             +11.5         not recorded  0                  0             16,111        9,481
`band_wires`_       f1c6cee        syg_top   detailed route [6]_  +36.3         0             +10.3         not recorded  0                  1,755         not recorded  80,433
`band_wires`_       d3a729a        syg_top   detailed route [6]_  +50.6         0             +10.9         not recorded  0                  1,750         not recorded  80,858
`bank_signoff`_     d5cf024        syg_bank  sign-off [9]_        +126.3        0             +11.2         not recorded  0                  0             not recorded  9,414
`regfile_access`_   b7d0db6 [10]_  syg_top   detailed route [6]_  +34.8         0             +10.1         not recorded  0                  6             not recorded  81,028
`flat_timing`_      860dc14        both      flat timing [11]_    -103.7        -741.3        +2.6          n/a           n/a                n/a           n/a           n/a
`top_routed`_       d88ecdb        syg_top   final                +39.0         0             +11.8         not recorded  0                  0             59,110        80,997
`top_signoff`_      d88ecdb        syg_top   sign-off [12]_       -131.8        not recorded  not recorded  not recorded  0                  0             59,110        80,997
`signoff_c8eb3a5`_  6d4a300        syg_top   sign-off [13]_       not recorded  not recorded  not recorded  not recorded  not recorded       not recorded  47,716        not recorded
`signoff_c8eb3a5`_  c8eb3a5 [14]_  syg_bank  sign-off             +57.9         0             +7.1          not recorded  0                  0             15,925        9,452
`signoff_c8eb3a5`_  c8eb3a5 [14]_  syg_top   sign-off             0 [15]_       0             +6.2          not recorded  0                  0             47,781        80,047
`outline_trial`_    0e887f8        syg_top   sign-off [16]_       not recorded  not recorded  -1.85         not recorded  not recorded       0             47,441        not recorded
`outline_trial`_    trial [17]_    syg_top   global route         -208.6        not recorded  not recorded  not recorded  not recorded       n/a           not recorded  not recorded
`top_bench`_        e8d302b        syg_top   RTL bench            n/a           n/a           n/a           n/a           n/a                n/a           n/a           n/a
`closure`_          c8efb64        syg_top   sign-off [18]_       0 [15]_       0             +12.0         0.0991        0                  0             47,158        80,003
`closure`_          96bded2        syg_top   sign-off [19]_       0 [15]_       0             +9.8          0.0999        0                  n/a           47,029        79,971
`release_1.0`_      0e6e65f        syg_bank  sign-off [20]_       +57.3         0             +9.5          0.0985        0                  0             15,861        9,446
`release_1.0`_      0e6e65f        syg_top   sign-off [20]_       0 [15]_       0             +9.8          0.0999        0                  0             47,029        79,971
`grid_trials`_      9833cc5        syg_top   drop trial [21]_     n/a           n/a           n/a           n/a           0                  n/a           n/a           n/a
`release_1.1`_      8a0d313        syg_bank  sign-off [22]_       +57.3         0             +9.5          0.0985        0                  0             15,861        9,446
`release_1.1`_      8a0d313        syg_top   sign-off [22]_       0 [15]_       0             +12.9         0.0997        0 [23]_            0             49,809        80,285
`eco_rst_prev`_     63629ba        syg_top   ECO final [24]_      0 [15]_       0             +13.2         n/a           not recorded       not recorded  49,974        80,314
`release_1.2`_      63629ba        syg_bank  sign-off [25]_       +57.3         0             +9.5          0.0985        0                  0             15,861        9,446
`release_1.2`_      63629ba        syg_top   sign-off [26]_       0 [15]_       0             +12.9         n/a           not recorded       0             49,974        80,314
`release_1.3`_      c2d994a        syg_bank  sign-off [27]_       +57.3         0             +9.5          0.0985        0                  0             15,861        9,446
`release_1.3`_      c2d994a        syg_top   sign-off [28]_       0 [15]_       0             +12.3         0.0999        0 [29]_            0             48,325        80,157
==================  =============  ========  ===================  ============  ============  ============  ============  =================  ============  ============  ============

The die of the partition is 92.99 x 189.27 um and that of the top 462.67 x 231.39 um in
`placed_cc44f72`_, and 99.14 x 177.39 um and 442.04 x 221.13 um in `south_band`_.

.. [1] With bank RTL from the working tree ahead of its commit, so the figures are not repeatable
   from the commit alone.
.. [2] Slack and electrical checks only. DRC is the router's check on the final database.
.. [3] The router's own check found 4 markers between the stacked tag macros, which the sampled
   windows did not reach. From d600fde the macros stand 2 um apart (`tag_gap`_).
.. [4] The flow and settings of 2e8a3b9 on the RTL of cc44f72, so that only the floorplan differs
   from `placed_cc44f72`_.
.. [5] Timing and cells after the clock tree. Global routing did not converge and left 47,802 tracks
   of overflow on 29,690 gcell edges.
.. [6] Timing and overflow at global route. Detailed routing stopped with the markers given.
.. [7] The record gives 58 tracks of overflow, not the edges short of tracks.
.. [8] The top RTL of 9ee971a on the flow and floorplan of acd2fad, so that only the RTL differs from
   the `top_timing`_ row of acd2fad above it.
.. [9] SIGNOFF PASS, DRC and LVS clean. Area is the sign-off's cell and macro area.
.. [10] A trial with a derived view of the register file and the M5 straps kept off its pin edge,
   neither of which was in the flow at that commit.
.. [11] Both levels' netlists and parasitics from the sign-off runs of 860dc14, timed together. WNS
   and TNS are at SS in ``func``, ``capture`` and ``mbist``, hold is at FF in ``shift`` and
   ``capture``.
.. [12] The layout of `top_routed`_. SIGNOFF FAIL, with the scan hop out of each partition missing
   setup at SS in ``func``, ``capture`` and ``mbist`` on 16 endpoints.
.. [13] SIGNOFF FAIL on slew alone, 3 pins up to 365 ps against 320, besides pending rows that had
   stopped failing. Its layout placed 47,716 cells at 75.7% utilization.
.. [14] Area is the flow's final cell and macro area. The top was SIGNOFF OPEN on its power and IR
   rows alone, because sign-off refused the top's limits of that time.
.. [15] Time borrowed by the partition-exit lockup latches. For c8eb3a5 the worst register endpoint
   is +37.6 ps in the flat timing check of the same run.
.. [16] The 2:1 die of 0e887f8. Sign-off was stopped after its routing check, and hold is its figure
   at FF in ``shift`` and ``capture``. DRC is the router's count.
.. [17] The 2:1 floorplan of 0e887f8 with one more hold pass at global route, under the mission
   constraints with ``test_mode`` held at 1, which was not kept. The route stage stopped on its 5%
   setup limit.
.. [18] The exact 2:1 die with hold repaired in every mode. SIGNOFF FAIL on slew, 36 scan enable pins
   at up to 0.52 ns against 0.32, and on IR drop, 2.47% on VDD and 4.09% on VSS with the bump plan of
   that time. Every other check passed. Area is the flow's final cell and macro area.
.. [19] Slack and electrical checks only, with ``scan_en`` freed in design repair. The layout equals
   that of release 1.0.
.. [20] SIGNOFF PASS at both levels in ``make signoff`` from a clean checkout. Area is the flow's
   final cell and macro area.
.. [21] Candidate grids laid on the placed top of release 1.0 and solved for drop at the nominal
   bump site and moved 2 um each way; the record gives each grid's worst instance per rail and its
   global-route resources. The figures come from an earlier machine's logs.
.. [22] SIGNOFF PASS at both levels in ``make signoff`` from a clean checkout, and in ``--release``
   (the top's as recorded in the run). Area is the flow's final cell and macro area.
.. [23] The global router's last pass left 19 tracks of overflow on 19 gcell edges and no edge
   short of tracks (``build/syg_top/11_route.log``).

.. [24] The ECO's final stage on release 1.1's routed top (``build/syg_top_rst_prev/reports/final_summary.txt``):
   flow timing with the flow's extraction, hold at FF. No global placement runs, and the router's
   incremental pass on the 989 changed nets was not asked for its overflow.
.. [25] Release 1.1's partition, signed off again: SIGNOFF PASS in ``make signoff`` and in
   ``--release``, on 63629ba and again on release 1.2 (d8d842f, which adds the ECO's recorded
   figures to 63629ba) from a new build.
.. [26] The ECO's layout, ``signoff/syg_top_rst_prev.toml``: SIGNOFF PASS in ``make signoff`` on
   63629ba, and in ``--release`` on release 1.2 (d8d842f) from a new build, with the same figures.
   Area is the flow's final cell and macro area; hold is sign-off's worst at FF.

.. [27] The partition rebuilt from an empty build folder, with the figures of release 1.1: SIGNOFF PASS
   in ``make signoff`` and in ``--release``.
.. [28] A new layout of the top from the RTL of 8fb2200: SIGNOFF PASS in ``make signoff`` and in
   ``--release``. Area is the
   flow's final cell and macro area, hold sign-off's worst at FF.
.. [29] The global router's last pass left 14 tracks of overflow on 14 gcell edges and no edge short of
   tracks (``build/syg_top/11_route.log``).

.. _bank_first: bank_first.rst
.. _top_band: top_band.rst
.. _bank_routed: bank_routed.rst
.. _placed_cc44f72: placed_cc44f72.rst
.. _south_band: south_band.rst
.. _top_trial: top_trial.rst
.. _top_timing: top_timing.rst
.. _tag_gap: tag_gap.rst
.. _band_wires: band_wires.rst
.. _bank_signoff: bank_signoff.rst
.. _regfile_access: regfile_access.rst
.. _flat_timing: flat_timing.rst
.. _top_routed: top_routed.rst
.. _top_signoff: top_signoff.rst
.. _signoff_c8eb3a5: signoff_c8eb3a5.rst
.. _outline_trial: outline_trial.rst
.. _top_bench: bench_backpressure_resets.rst
.. _closure: closure.rst
.. _release_1.0: signoff_release_1.0.rst
.. _grid_trials: grid_trials.rst
.. _release_1.1: signoff_release_1.1.rst
.. _eco_rst_prev: eco_rst_prev.rst
.. _release_1.2: signoff_release_1.2.rst
.. _release_1.3: signoff_release_1.3.rst
