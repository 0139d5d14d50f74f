Back-end runs
=============

These runs take a level from its stitched placement through the clock tree, global and detailed
routing, fill, the GDS merge and, for the partition, its routed views (``make backend-bank``, see
``flow/backend.mk``). Flow figures come from the stage summaries in ``build/LEVEL/reports``. Setup is
the slow corner (SS) and hold the fast corner (FF), with the constraints' 5% derates, 10% on the
macros and the 30 ps and 8 ps uncertainties. Sign-off figures are the worst over the four modes at
SS, TT and FF. Overflow is the global router's, DRC the count of markers that the router's own check
leaves on the final database. Area counts the standard cells and the macros. Every figure rests on the
RAM's typical-only view and is an estimate.

==================  =======  ========  ==============  ========  ========  ========  ========  =====  ==========
Run                 Commit   Level     Stage           WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)
==================  =======  ========  ==============  ========  ========  ========  ========  =====  ==========
`bank_routed`_      870d5be  syg_bank  global route    +47.5     0         +14.1     0         n/a    9,445
`bank_routed`_      870d5be  syg_bank  final           +61.7     0         +7.2      0         4      9,445
`bank_routed`_      870d5be  syg_bank  sign-off [1]_   +87.7     0         +7.6      0         n/a    9,445
`bank_routed`_      4e653e0  syg_bank  global route    +28.0     0         +13.3     0         n/a    9,429
`bank_routed`_      4e653e0  syg_bank  final           +44.3     0         +13.8     0         4      9,429
`bank_routed`_      4e653e0  syg_bank  sign-off        +62.9     0         +13.6     0         0 [2]_ 9,429
`bank_routed`_      b338ca0  syg_bank  final           +59.3     0         +14.1     0         4      9,463
`bank_routed`_      b338ca0  syg_bank  sign-off        +79.6     0         +14.4     0         0 [2]_ 9,463
`bank_routed`_      d600fde  syg_bank  final           +111.1    0         +11.5     0         0      9,481
`bank_routed`_      d600fde  syg_bank  sign-off        +126.3    0         +11.2     0         0 [2]_ 9,481
`top_trial`_        196511b  syg_top   clock tree      +36.0     0         +15.0     n/a       n/a    79,404
`top_trial`_        196511b  syg_top   global route    not run   not run   not run   47,802    n/a    79,404
`top_trial`_        d600fde  syg_top   global route    +36.3     0         +10.3     58        n/a    80,433
`top_trial`_        d600fde  syg_top   detailed route  not run   not run   not run   58        1,755  80,433
==================  =======  ========  ==============  ========  ========  ========  ========  =====  ==========

.. [1] Slack and electrical checks only.
.. [2] The sign-off DRC deck, on a sample of the die's windows. Until d600fde the router's own check
   found the 4 markers of the final rows between the stacked tag macros, which now stand 2 um apart.

``runs/syg_bank_layout.png``, ``runs/syg_top_layout.png`` and ``runs/syg_top_density.png`` are
drawn from the final DEFs of release 1.0 (0e6e65f) by ``flow/picture.tcl`` and
``flow/picture_density.tcl``. ``make
pictures`` (``flow/pictures.mk``) draws the pictures at the end of each level's back end.

.. _bank_routed: bank_routed.rst
.. _top_trial: top_trial.rst
