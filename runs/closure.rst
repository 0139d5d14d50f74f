Closure of both levels for release 1.0
======================================

This record covers the flow changes after c8eb3a5 that gave the top its exact 2:1 die, repaired hold in
every mode, and brought sign-off's own power and IR checks to the top. The flow figures come from the
stage summaries of each build (``build/LEVEL/reports/*_summary.txt``), the sign-off figures from the
runs named in each section. Every figure that rests on the SRAM macros' typical-only views is an
estimate.

Hold in every mode
------------------

Up to c8eb3a5 the flow repaired hold against the ``func`` constraints alone. In ``shift`` and
``capture`` the AXI registers run on ``clk`` through the test clock multiplexer, so the exact 2:1 layout
of 0e887f8 missed hold by 1.85 ps at FF on five AXI write-data inputs (``runs/outline_trial.rst``).
Since 32a5511 every repair stage loads all four modes' constraints as scenes, repairs setup at SS and
hold at FF in each, and a hold ECO stage on the routed database (``flow/eco.tcl``) extracts the routes,
pads only the ends that keep less than 10 ps at FF in any mode, locks every other cell, routes the
touched nets again and extracts once more.

Hold by mode and corner on the layout of release 1.0, 0e6e65f (ps), from the flow's extraction before
and after the ECO stage:

========  ========  ==============  ==============  ==============  ==============
Level     Mode      SS before ECO   SS after ECO    FF before ECO   FF after ECO
========  ========  ==============  ==============  ==============  ==============
syg_bank  func      +27.9           +27.9           +9.36           +12.07
syg_bank  shift     +27.9           +27.9           +9.36           +12.07
syg_bank  capture   +27.9           +27.9           +9.36           +12.07
syg_bank  mbist     +27.9           +27.9           +9.36           +12.07
syg_top   func      +35.42          +35.42          +11.37          +11.37
syg_top   shift     +35.42          +35.42          +12.38          +12.38
syg_top   capture   +35.42          +35.42          +12.38          +12.38
syg_top   mbist     +35.42          +35.42          +11.37          +11.37
========  ========  ==============  ==============  ==============  ==============

In the partition the worst end at FF is the same in every mode, and the ECO stage padded it with one
cell. At the top no end was under 10 ps, so the stage changed nothing. Sign-off's figures for the same
layouts are in the sign-off record of the release.

Routing knots at the register files
-----------------------------------

The exact 2:1 top of c8efb64 first left 3 min-area violations on M4 at the read pins of three
register files (``rdata_out``), where the band's cells crowd the pin edge. Since c8efb64 the route
stage takes the wires off the nets of each violation and of every cell within 3 um of it and routes
them again. One round closed all three (0 violations), and the partition, which routes clean at once,
is not touched.

Scan enable slew
----------------

The first sign-off of the exact 2:1 top (c8efb64, flow build) failed its electrical check in every mode:
36 pins at up to 0.52 ns at SS against 0.32 ns, all on the ``scan_en`` net behind an inverter
(``rebuffer882``) that timing-driven placement had inserted. Every mode holds ``scan_en`` constant, so
the flow's timer gave its net no slew and design repair left it. Since 96bded2 design repair frees
``scan_en`` as it already freed ``test_mode``, and the top's electrical check passed 25 of 25 items on
the layout of 96bded2 (``signoff run signoff/syg_top.toml --only slack,electrical``).

Partition-exit borrowing
------------------------

On c8eb3a5 sign-off reported 0 ps of setup slack at the top in ``func``, ``capture`` and ``mbist``,
because the lockup latch of each partition exit borrowed up to 261 ps. The latch takes the clock of the
first flop of its top segment. On an ``axi_clk`` tree it opens on the falling edge of the half-rate
clock, which coincides with the core edge that launches the partition's last flop, so it borrowed the
whole hop. Since 32a5511 the stitcher orders each top segment with the core clock's trees first, so that
every exit latch runs on ``core_clk``.

The trial was kept because it removed the borrow at 26 of 32 exits and cost nothing in balance
(longest top segment 362 flops, mean 361.5) or in hold, but the borrow did not disappear:

================================  ===============  ===================
Top, SS, ``func``                 c8eb3a5          0e6e65f
================================  ===============  ===================
exits that borrow                 not recorded     6 of 32
largest borrow                    261 ps           149.5 ps
least slack after the latch       +157 ps          +241.5 ps
================================  ===============  ===================

(``make exit-borrow`` on the final layout, with the flow's extraction.) The remaining six are the
exits whose latch stands on a branch that opens early. On the layout of c8efb64, at the exit of chain
0, the top's tree reaches the partition's clock pin at 179 ps, the partition's clock-to-``scan_out`` arc is 689 ps
at SS, and the data reach the latch at 944 ps, while the latch opens at 839 ps on the falling edge.
Moving the latch beside the partition's scan port would shorten only the 76 ps of wire and buffer after
the port, so no placement of the latch removes the borrow. That needs a later-clocked latch or an
earlier ``scan_out`` inside the partition, and the partition is signed off as it is.

Drop at the top
---------------

Sign-off judged the top's power and IR drop for the first time on the layout of c8efb64 (flow build).
Power passed at 205.9 mW at TT on the flood workload, with each partition counted at the 33.21 mW of
its own run. The drop failed on both rails, worst at the register files' centres, with the bump rows
of the plan then current, the first at 25 um, and three feed points on each strap under a pad. The
drop rose from the partitions towards the south edge in the band, and the worst node of every rail sat
in a register file, whose ground drop reached 28.6 mV. The feed points stood 13 to 20 um north of the
band's densest rows and of the files, so their current ran that far along the thin M9 straps.

The bump plan was changed in two steps, each judged with ``signoff run signoff/syg_top.toml --only
power,ir`` on the same layout:

==================================================  ===========  ===========
Bump plan (c8efb64 layout, flood power at TT)       VDD          VSS
==================================================  ===========  ===========
first row at 25 um, 3 points a strap                2.47%        4.09%
first row at 12 um, 3 points a strap                1.78%        2.45%
first row at 8 um, 3 points a strap                 1.85%        2.79%
first row at 14 um, a point every um of the pad     1.76%        2.39%
first row at 12 um, a point every um of the pad     1.77%        1.69%
==================================================  ===========  ===========

A pad lands on the straps under it through a via array over its whole height, so a point at every
micrometre stands for it better than three. With the first row at 12 um each pad covers the north half
of the register files and the band's densest cells. The ground rail stays the more sensitive of the two
to where the pads stand, which the table shows but this record does not explain. 0e6e65f takes the last
plan (``flow/bump_sources.py``), and the integration notes give the bump sites.

A review of the changed plan (``doc/design_review.rst``, finding 5.1) traced that sensitivity to the
southmost ground M8 strap at y = 4.08 um, which runs over the register files: with the first row at
12 um one feed point of each ground strap stands 0.12 um north of its via to M9. Two more runs of the
same kind on the layout of 96bded2, which equals that of release 1.0, bear it out:

==================================================  ===========  ===========
Bump plan (96bded2 layout, flood power at TT)       VDD          VSS
==================================================  ===========  ===========
first row at 10 um, a point every um of the pad     1.78%        1.66%
first row at 13 um, a point every um of the pad     1.75%        2.35%
==================================================  ===========  ===========

Release 1.0 keeps the first row at 12 um, so its ground figure stands 1 um from a miss. A row at
10 um puts both southmost M8 straps under the pads, and is left to the next release together with
runs at 8 and 12 um.
