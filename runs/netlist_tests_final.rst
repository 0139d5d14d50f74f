Netlist tests on the routed netlists of c8eb3a5
===============================================

The scan shift, the four-state reset check and March C- through the TAP were run on the routed netlists
of the sign-off layout of c8eb3a5, with the tests of 8b4b08d. The build folder of that sign-off run was
copied into a clean checkout of 8b4b08d, so no stage was rebuilt. The commands, from the project's root,
were::

    make netlist-tests BUILD=build
    make netlist-tests-fail BUILD=build

The first took 140 s and the second 8.5 s, each in less than 0.9 GB.

Netlists
--------

Unless you name a netlist, each test takes the latest one of each level (``eco.v``, then ``final.v``,
then ``8_stitch.v``). No ECO stage had run, so every test took the netlists that the final stage wrote
after routing, and each log names them::

    netlist: syg_bank netlist .../build/syg_bank/final.v
    netlist: syg_bank chain order .../build/syg_bank/scan_chains.txt
    netlist: syg_top netlist .../build/syg_top/final.v
    netlist: syg_top chain order .../build/syg_top/scan_chains.txt

Results
-------

Every target passed. Times are the simulator runs as the runner reports them.

.. list-table::
   :header-rows: 1
   :widths: 18 26 44 12

   * - Target
     - Design
     - Result
     - Time (s)
   * - ``scan-shift-bank``
     - ``syg_bank`` routed
     - 8 of 8 chains, 350 to 351 flops
     - 0.7
   * - ``scan-shift-top``
     - ``syg_top`` and four ``syg_bank``, routed
     - 32 of 32 chains, 711 to 713 flops and 3 to 38 lockup latches
     - 2.9
   * - ``xcheck-rtl``
     - both levels, RTL
     - 6 of 6 reset phases
     - 0.4
   * - ``xcheck-bank``
     - ``syg_bank`` routed
     - 2 of 2 phases, no unknown in 11,007 samples
     - 0.7
   * - ``xcheck-top``
     - ``syg_top`` and four ``syg_bank``, routed
     - 4 of 4 phases, no unknown in 28,039 samples
     - 3.2
   * - ``mbist-tap-rtl``
     - ``syg_top``, RTL
     - 27 runs, 135 of 135 checks
     - 14.6
   * - ``mbist-tap-top``
     - ``syg_top`` and four ``syg_bank``, routed
     - 27 runs, 135 of 135 checks
     - 116.0

The 27 runs of March C- are one with every macro intact and one for each of the 26 macros with a stuck
cell, in which exactly that macro's fail bit rose. IDCODE read back 15359001, and the test ended within
4,645 core cycles. ``netlist-tests-fail`` caught all four of its broken inputs (4 passed, 0 failed).

Planted faults
--------------

Each of these checks, and the floorplan check and flat timing, also has a planted fault in its level's
faults file, which sign-off plants in a copy of the project. Sign-off refuses ``--only`` together with ``--release``, so the faults, which are
marked for a release, were run with those marks taken out of an uncommitted copy of the two files::

    signoff run signoff/syg_bank.toml --only faults -j 4
    signoff run signoff/syg_top.toml --only faults -j 4

Every command passed on the clean copy and failed on the planted one. The partition's run took 13 s and
the top's 264 s.

.. list-table::
   :header-rows: 1
   :widths: 10 22 40 28

   * - Level
     - Fault
     - Failure seen
     - Time (s), clean and planted
   * - ``syg_bank``
     - ``swapped_scan_flops``
     - ``chain_hops``, 4 hops of 109 to 111 um
     - 1.4, 1.4
   * - ``syg_bank``
     - ``dropped_scan_flop``
     - chain 3 out after 350 cycles, 351 expected
     - 1.5, 1.8
   * - ``syg_bank``
     - ``reset_register_tied_low``
     - every sample unknown in both phases
     - 1.3, 2.4
   * - ``syg_top``
     - ``swapped_scan_pins``
     - ``pin_sides``, ``scan_in[1]`` and ``scan_in[9]``
     - 1.4, 1.8
   * - ``syg_top``
     - ``dropped_scan_flop``
     - chain 20 out after 712 cycles, 713 expected
     - 6.8, 10.2
   * - ``syg_top``
     - ``regfile_stuck_bit``
     - fail bits of all six buffer words in all 27 runs
     - 130.6, 122.7
   * - ``syg_top``
     - ``axi_reset_sync_tied_off``
     - six AXI outputs and ``in_ready`` unknown in all four phases
     - 6.4, 40.9
   * - ``syg_top``
     - ``tight_clock``
     - ``func`` at SS, setup -272.3 ps
     - 19.9, 14.1

Not covered
-----------

The top's floorplan check fails its outline item on this layout (die 1.998:1), so the top's floorplan
fault accepts that one failure on the clean copy and is caught by ``pin_sides`` alone.

Sign-off copies only the report of its own run folders into a fault's copy, so the flat timing fault
reads the layout builds, whose one extraction serves the slow corner. The flat timing figures rest on
the SRAM macros' typical views and are estimates.

``netlist-tests-fail`` has no broken input for the reset check or for March C- on the top's netlists.
The planted faults cover both. The stuck register file bit is planted in the macro model, because the
macros have no netlist.
