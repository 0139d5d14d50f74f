Runs
====

Each run that decided something about the floorplan, the constraints or the flow has a record here.
Timing is at the slow corner (SS) with the constraints' 5% derates, 10% on the macros and 30 ps of
setup uncertainty, on the placed design with ideal clocks. Hold is the same placed design, before any
hold repair. Placement overflow is the placer's density overflow at its end. Rows at a later stage
say so in a note, and the routed runs give their DRC counts in their records.

=========================  ============  ========  =========  ========  =========  ========  ==========  =============
Run                        Commit        Level     Stage      WNS (ps)  TNS (ps)   Hold      Overflow    Area (um2)
=========================  ============  ========  =========  ========  =========  ========  ==========  =============
`bank_first`_              4ea25fa [1]_  syg_bank  stitched   +68       0          -5.3      0.099       9,486 cells
`top_band`_                4ea25fa [1]_  syg_top   macros     not run   not run    not run   not run     not placed
`placed_cc44f72`_          cc44f72       syg_bank  stitched   +56.6     0          -5.4      0.100       9,336 cells
`placed_cc44f72`_          cc44f72       syg_top   stitched   -315.3    -11,224    -3.2      0.100       79,176 cells
`south_band`_              2e8a3b9 [2]_  syg_bank  stitched   +47.4     0          -5.5      0.099       9,341 cells
`south_band`_              2e8a3b9 [2]_  syg_top   stitched   -388.9    -10,764    -3.3      0.100       79,072 cells
`top_timing`_              acd2fad       syg_top   stitched   -573.6    -51,768    -2.8      0.100       79,152
`top_timing`_              9ee971a [3]_  syg_top   stitched   -115.8    -869       -3.0      0.100       79,742
`top_timing`_              9ee971a       syg_top   stitched   -246.4    -664       -1.4      0.099       79,605
`tag_gap`_                 f1c6cee       syg_bank  final      +111.1    0          +11.5     0           9,481
`band_wires`_              f1c6cee       syg_top   grt [4]_   +36.3     0          +10.3     0           80,433
`band_wires`_              d3a729a       syg_top   grt [4]_   +50.6     0          +10.9     0           80,858
`regfile_access`_          b7d0db6 [5]_  syg_top   grt [4]_   +34.8     0          +10.1     0           81,028
`bank_signoff`_            d5cf024 [6]_  syg_bank  sign-off   +126.3    0          +11.2     0           9,414
`top_routed`_              d88ecdb [7]_  syg_top   final      +39.0     0          +11.8     0           80,997
`signoff_c8eb3a5`_         c8eb3a5 [8]_  syg_bank  sign-off   +57.9     0          +7.1      0           9,452
`signoff_c8eb3a5`_         c8eb3a5 [8]_  syg_top   sign-off   0 [9]_    0          +6.2      0           80,047
=========================  ============  ========  =========  ========  =========  ========  ==========  =============

Area counts the standard cells and the macros (for the top, the four partitions too). The die of the
partition is 92.99 x 189.27 um and that of the top 462.67 x 231.39 um in `placed_cc44f72`_, and
99.14 x 177.39 um and 442.04 x 221.13 um in `south_band`_.

.. [1] With bank RTL from the working tree ahead of its commit, so the figures are not repeatable
   from the commit alone.
.. [2] The flow and settings of 2e8a3b9 on the RTL of cc44f72, so that only the floorplan differs
   from `placed_cc44f72`_.
.. [3] The top RTL of 9ee971a on the flow and floorplan of acd2fad, so that only the RTL differs from
   the row above it.
.. [4] Global route and the final stage run through the back end of the same commit, with propagated
   clocks after repair: setup at SS, hold at FF, and overflow as the gcell edges that global routing
   left short of tracks.

.. [5] A trial with a derived view of the register file and the M5 straps kept off its pin edge,
   neither of which is in the flow. Detailed routing left 6 markers, against 1,750 in `band_wires`_.

.. [6] SIGNOFF PASS over every mode at SS, TT and FF, DRC and LVS clean; area is the sign-off's cell
   and macro area.
.. [7] Flow figures with propagated clocks, as in [4]. Detailed routing closed with 0 violations, and no
   sign-off run had finished on this layout when it was recorded.

.. _bank_first: bank_first.rst
.. _top_band: top_band.rst
.. _placed_cc44f72: placed_cc44f72.rst
.. _south_band: south_band.rst
.. _top_timing: top_timing.rst
.. _tag_gap: tag_gap.rst
.. _band_wires: band_wires.rst
.. _regfile_access: regfile_access.rst
.. [8] Sign-off over every mode at SS, TT and FF; area is the flow's final cell and macro area. The
   top is SIGNOFF OPEN on its power and IR rows alone.
.. [9] Time borrowed by the partition-exit lockup latches; the worst register endpoint is +37.6 ps
   in the flat timing check.

.. _bank_signoff: bank_signoff.rst
.. _signoff_c8eb3a5: signoff_c8eb3a5.rst
.. _top_routed: top_routed.rst
