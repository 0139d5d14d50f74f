rst_prev ECO on release 1.1's top
=================================

Release 1.2 adds the counter ``CNT_RST_PREV`` at offset 0x64 and reads ``ID``
as 0x5359_4702. The change is made as an ECO on release 1.1's routed top
(``build/syg_top/12_final.odb`` as ``make`` rebuilds it from 8a0d313), so
the partitions, the floorplan, the clock tree and every unchanged cell stay
as released. The RTL, model and bench changes are patches in
``eco/rst_prev/`` that ``make eco-src`` applies to copies under the build
folder.

Estimate
--------

The estimate was derived before the first layout run, from release 1.1's
synthesized netlist, the patched RTL's netlist made with the same synthesis
script and constraints, and release 1.1's final netlist (``make
eco-patch``, ``build/eco_rst_prev/patch/estimate.txt``).

The netlists differ in 42 new registers (``counter[9]``, ``event_q[7]``,
``count_rst_prev``, ``previous[8:2]`` and ``verdict_previous``) and in the
fan-in of the 32 read-data registers ``acknowledge_rdata``, whose read
multiplexer takes the new counter and the new ``ID``. No register is
removed. The new netlist's cones of these 74 registers hold 353 gates beside
the 42 flops, and 275 of the 428 cells in the old cones are read by nothing
once the read-data registers take their new cones.

================  ========  =================================================
Figure            Estimate  Derivation
================  ========  =================================================
cells_added       456       353 cone gates, 42 scan flops, up to 2 clock leaf
                            buffers, and 59 repair buffers (15% of the new
                            cells)
cells_removed     275       old cone cells that nothing reads after the swap
cells_moved       0         every start cell is locked while the new cells
                            are placed
nets_rerouted     1,484     989 nets whose pins change, and half as many
                            again for neighbours that detailed routing rips
                            up
================  ========  =================================================

The goals in ``signoff/syg_top_rst_prev.toml`` are these figures with a tenth
more (500, 300, 0 and 1,630), since the estimate cannot see the repairs that
timing will ask for.
