=============================
Troon-SYG integration notes
=============================

Troon-SYG is delivered as one hard block, ``syg_top``, which holds four copies
of the hardened bank partition ``syg_bank``. The chip places sixteen of them,
one beside each 400GbE port, between that port's ingress and egress
pipelines. The ports and registers are defined in the Troon-SYG interface, and
the design, floorplan and budgets in the Troon-SYG specification.

Positions come from the layout of commit c8efb64 (flow build), whose die is
exactly 2:1, and release 1.0 (0e6e65f) places every pin at the same position.
Power figures come from release 1.0, and the scan chains from release 1.3. Power figures
and test results name the run that gave them. The LEF and Liberty views that
you receive are built from the release commit, and they are the reference for
positions and delays.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Pin
     - Period
     - Frequency
     - Relation at the pins
   * - ``clk``
     - 0.943 ns
     - 1.06 GHz
     - core clock
   * - ``axi_clk``
     - 1.886 ns
     - 530 MHz
     - same source as ``clk`` at half its rate, each rising edge aligned
       with every other rising edge of ``clk``
   * - ``tck``
     - 20 ns or more
     - 50 MHz at most
     - asynchronous to both

The block times every path between ``axi_clk`` and ``clk`` as synchronous, at
one core period, with no synchronizer between them. Inside the block the
``axi_clk`` tree is matched to the core tree's insertion delay. You must
deliver the two clocks to their pins with matched trees from the divider, so
that their rising edges arrive together. Skew between the pins adds directly
to those paths, and the block's constraints leave only the clock uncertainty
(30 ps for setup, 8 ps for hold) for it. The block needs no phase signal,
because the register logic reacts to changes and never to which ``clk`` edge
an ``axi_clk`` edge meets.

The clocks must run while a reset is asserted, because the core and AXI logic
take their resets synchronously. While scan shifts, ``clk`` runs at 10 ns and
``axi_clk`` is not used (see Production test).


Port timing
===========

Each budget is the delay outside the block, counted from the clock edge as it
arrives at the block's registers (their mean arrival), not at the clock
pin. The Liberty views carry the block's insertion delay from ``clk``, so that
your timing sees it. The inputs were timed with a ``BUFx2_ASAP7_75t_R``
driving each and the outputs with a load of 5 fF. The figures are those of the
top's constraints, by mode.

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 14 22

   * - Ports
     - Clock and edge
     - Input min / max (ps)
     - Output min / max (ps)
     - Modes
   * - ``in_valid``, ``in_desc[383:0]``, ``out_ready``
     - ``clk`` rising
     - 0 / 380
     -
     - all
   * - ``in_ready``, ``out_valid``, ``out_desc[383:0]``, ``out_verdict[7:0]``
     - ``clk`` rising
     -
     - 0 / 420
     - all
   * - ``s_axi_*``
     - ``axi_clk`` rising
     - 0 / 940
     - 0 / 940
     - ``func``, ``mbist``
   * - ``s_axi_*``
     - ``clk`` rising
     - 0 / 940
     - 0 / 940
     - ``shift``
   * - ``s_axi_*``
     - ``clk`` rising
     - 0 / 100
     - 0 / 100
     - ``capture``
   * - ``tdi``, ``tms``
     - ``tck`` rising
     - 0 / 10,000
     -
     - all
   * - ``tdo``
     - ``tck`` falling
     -
     - 0 / 10,000
     - all
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - ``clk`` rising
     - 0 / 4,000
     - 0 / 4,000
     - ``shift``
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - ``clk`` rising
     - 0 / 100
     - 0 / 100
     - ``func``, ``capture``, ``mbist``
   * - ``rst_n``, ``axi_rst_n``, ``trst_n``
     - none
     - asserted asynchronously, see Resets
     -
     - all
   * - ``test_mode``, ``scan_en``
     - none
     - constant in each mode
     -
     - all

An input budget of 380 ps gives your launching register 380 ps from its clock
edge to the pin, and an output budget of 420 ps gives your capturing register
420 ps from the pin, its setup time included. Your clock tree must therefore
reach the neighbouring registers at the same time as the block's registers. In ``capture`` the tester holds the AXI inputs from
the last shift and strobes the outputs at the shift rate, so their 100 ps is
nominal. Outside ``shift`` the tester holds ``scan_in`` and ignores
``scan_out`` for the same reason. ``tdo`` changes on the falling edge of
``tck``, as 1149.1 requires, so its budget counts from that edge.


Resets
======

Each clock domain has its own active-low reset, asserted asynchronously:
``rst_n`` for the core, ``axi_rst_n`` for the AXI protocol logic and
``trst_n`` for the TAP. Hold ``rst_n`` low for at least 8 ``clk`` cycles and
``axi_rst_n`` for at least 8 ``axi_clk`` cycles with the clocks running. A
shorter ``rst_n`` pulse still resets the whole core, because the block holds
its internal core reset for at least 8 cycles.

At power-up, assert all three. Then release them in any order:

1. Release ``rst_n`` and ``axi_rst_n``. The core comes out of reset 12 or 13
   ``clk`` edges later and then empties its tables. AXI accesses wait until
   the core is out of reset.
2. Release ``trst_n`` with ``tms`` held high. The TAP then stays in
   Test-Logic-Reset whichever flop sees the release first, and follows
   ``tms`` from the first ``tck`` edge after it.

If your chip's TAP chain does not drive ``trst_n``, tie it to the chip's
power-on reset and keep the TMS-high rule at its release. A ``trst_n`` held
low keeps the TAP in reset and makes the self-test unreachable.

Any of the three resets may be asserted alone later. ``axi_rst_n`` alone does
not disturb traffic, keys or counters. ``rst_n`` alone drops every descriptor
in the block and its tables, and the guard then waits for software to enable
it again. ``trst_n`` alone lets a running self-test finish. The full rules,
including the three-edge window in which a transfer can still be taken after
assertion, are in the Troon-SYG interface, section Resets.


Pins
====

South edge
----------

The descriptor and verdict pins stand on the south edge on M5, inputs west of
the middle and outputs east of it, with ``clk`` and ``rst_n`` between them.
Each pin is 0.024 um wide, and the pins of one group stand 0.096 um apart (two
M5 tracks). The table lists them from west to east, with x measured from the
die's west edge (the die is 463.320 um wide).

.. list-table::
   :header-rows: 1
   :widths: 12 30 24 34

   * - Position
     - Pin
     - x of the pin centre (um)
     - Neighbour's signal
   * - 1 to 384
     - ``in_desc[n]``, n = 0 to 383
     - 186.636 + 0.096 n
     - ingress pipeline, descriptor output bit n
   * - 385
     - ``in_valid``
     - 223.500
     - ingress pipeline, valid output
   * - 386
     - ``in_ready``
     - 223.596
     - ingress pipeline, ready input
   * - 387
     - ``clk``
     - 231.660
     - core clock
   * - 388
     - ``rst_n``
     - 233.676
     - core reset
   * - 389
     - ``out_ready``
     - 239.724
     - egress pipeline, ready output
   * - 390
     - ``out_valid``
     - 239.820
     - egress pipeline, valid input
   * - 391 to 398
     - ``out_verdict[v]``, v = 0 to 7
     - 239.916 + 0.096 v
     - egress pipeline, verdict input bit v
   * - 399 to 782
     - ``out_desc[n]``, n = 0 to 383
     - 240.684 + 0.096 n
     - egress pipeline, descriptor input bit n

Place the ingress pipeline's output bits along its facing edge in the order
of positions 1 to 386, bit 0 furthest west, and the egress pipeline's input
bits in the order of positions 389 to 782, so that no wire of either link
crosses another. The handshake pins of both links stand next to the middle,
and the two descriptor buses mirror each other about it.

North edge
----------

The scan pins of chains 8b to 8b+7 stand above partition b, numbered from the
west (``u_bank0`` to ``u_bank3``), with ``scan_in[i]`` and ``scan_out[i]``
side by side. The other 107 north pins (``axi_clk``, ``axi_rst_n``, every
``s_axi_*``, the five TAP pins, ``scan_en`` and ``test_mode``) stand between
x = 225.708 and 237.612 um, above the middle channel. The pin placer orders
them inside that span, so take their positions from the LEF.


Power
=====

Bumps
-----

The block takes its supply from one bump array for both rails, on a 50 um
pitch: no two bumps, of either rail, stand closer than 50 um centre to
centre. The sites alternate between the rails along every row and every
column. Coordinates are measured from the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - columns
     - nine, x = 31.66 + 50k um, k = 0 to 8
   * - rows
     - five, y = 10 + 50j um, j = 0 to 4
   * - rails
     - VDD where k + j is even, VSS where it is odd: 23 VDD and 22 VSS sites
   * - first site (k = 0, j = 0)
     - (31.66, 10.00) um, VDD
   * - alignment tolerance
     - plus or minus 2 um in x and in y, the whole array together
   * - pad
     - octagonal, 16 um across its flats, with its flats facing the die's edges
   * - pad landing
     - a via array along every M9 strap of the pad's rail that lies wholly
       under the pad

The first row stands over the six register files at the band's south edge,
which draw the top's largest local current: its sites at x = 131.66, 231.66
and 331.66 um are VDD and those at 181.66 and 281.66 um are VSS. The block's
M9 straps run north and south, 1.9 um wide and 1.0 um apart, the rails
alternating, so each rail's straps stand 5.8 um apart and a pad lands wholly
on two or three straps of its rail wherever it falls within the tolerance.

``flow/bump_sources.py`` makes sign-off's feed points from this plan and the
top's final DEF: a point at every micrometre of each strap under a pad. It
stops with an error on a plan with two sites closer than 50 um, two
neighbours of one rail, a pad off the die, or a pad that lands wholly on
fewer than two straps of its rail (``make bump-plan`` shows each failure).
The top's drop is judged with the array at its nominal site and moved 2 um to
the north, south, east and west (``runs/signoff_release_1.1.rst``). Put the
chip's bumps at these sites. The script must be run again whenever the M9
straps move.

Static drop
-----------

The specification's limit is a static drop of at most 3% on each rail at 1.25
times the power of a spoofed-source SYN flood. The drops of the two levels
add, because a partition hangs below the top's grid, so the limit is shared
as 1.25 x (2.0% + 0.4%) = 3%. Sign-off judges each share at its level on
the power of the flood workload.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Level
     - Fed at, in sign-off
     - Share at flood power
     - At 1.25 times
   * - top
     - the bump feed points above
     - 2.0%
     - 2.5%
   * - partition
     - the partition's M6 supply pins
     - 0.4%
     - 0.5%
   * - total
     -
     - 2.4%
     - 3.0%

The whole 3% is spent from the bumps down. Your package and bump connections
must hold each bump at the nominal supply while the block draws its flood
current, and any drop above the bumps belongs to the chip's budget.

Power at flood
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Level
     - Power at TT
     - Run
   * - ``syg_bank``, each
     - 33.2 mW
     - sign-off of release 1.0 (``make signoff``), flood workload of the
       partition bench
   * - ``syg_top``, with the four partitions
     - 206.0 mW
     - sign-off of release 1.0, flood workload of the top bench

In the same runs the partition's worst static drop was 0.29% on VDD and
0.28% on VSS against its 0.5%, and the top's 1.77% on VDD and 1.69% on VSS
against its 1.9% (``runs/signoff_release_1.0.rst``). The RAMs are counted at 3.0 mW for each ``fakeram_256x128``
and the register files at 1.5 mW for each ``fakeregfile_128x64``, the
specification's estimates, so all power and drop figures are estimates.


Bringing up the guard
=====================

After ``rst_n`` the guard is disabled and takes no traffic. To bring it up:

1. If the defaults do not suit, write ``LIFETIME``, ``AGE_PERIOD`` and
   ``SWEEP_PERIOD``. ``LIFETIME`` may be at most 253. Keep ``AGE_PERIOD`` x
   (254 - ``LIFETIME``) above the sweep bound given in the Troon-SYG
   specification, section Bank pipeline.
2. Write ``TOEPLITZ_KEY0``, ``TOEPLITZ_KEY1`` and ``TOEPLITZ_KEY2`` with a
   random key. ``STATUS.TOEPLITZ_LOADED`` rises.
3. Write ``COOKIE_KEY_LO`` and ``COOKIE_KEY_HI`` with a random cookie key.
4. Write ``EPOCH`` with the starting epoch E. ``STATUS.COOKIE_LOADED`` of
   slot E[0] rises.
5. Write ``CTRL`` with ``ENABLE`` set. The banks empty their tables.
6. Poll ``STATUS`` until ``READY`` is 1.

Rotate the cookie key once every epoch period, which you choose. A cookie
stays valid for at least one epoch period after it is issued and for at most
two. To rotate:

1. Write ``COOKIE_KEY_LO`` and ``COOKIE_KEY_HI`` with a fresh key.
2. Write ``EPOCH`` with the current epoch plus 1 (mod 64).
3. Check that ``READY`` is still 1.

Use a fresh key at every rotation, because the epoch number wraps after 64
rotations. Never write ``EPOCH`` without staging both key words first, since
that unloads the current slot and stops traffic.

You can judge when the next rotation is safe from ``CNT_RST_PREV``, which
counts the valid RSTs that echo the previous epoch.
Read it at a fixed interval after a rotation, and rotate again once it has
stopped rising or once your longest handshake time has passed. Each replayed
RST counts again, so a client that repeats its RST keeps the counter rising,
and you should therefore bound the wait. At one RST a cycle the counter wraps
in about 4 s, so read it well within that. It counts an RST when the verdict
is taken at egress and shows it three cycles later, and the two counters
cannot be read together. Read ``CNT_RST_PREV`` before ``CNT_RST_VALID`` if
your software relies on the first being the smaller.

To change the Toeplitz key, clear ``ENABLE``, read ``CNT_IN``, and wait until
``CNT_OUT`` equals it, so that no descriptor is left in the guard. Then write
the three key words and set ``ENABLE`` again. Every source must authenticate
again afterwards.


Traffic the guard does not challenge
====================================

The guard challenges only SYNs that are TCP over IPv4 and not fragmented. A
SYN with IPv4 options (IHL above 5) is challenged as well, because the ingress
parser places its TCP header after the options, and its SYN-ACK carries no
options. The guard passes everything else with ``FWD_OTHER`` or ``FWD_TCP``,
including IPv6 and fragments. The ingress and egress pipelines must apply
their own policy to that traffic.

The guard leaves the opaque metadata unchanged, also in a SYN-ACK. For a
``REPLY_SYNACK`` the egress pipeline must therefore swap the link-layer
addresses and send the frame back out of the port that it came from.


Design versions
===============

Every release has the same ports. The register maps differ only as given in
the Troon-SYG interface, section Registers.

.. list-table::
   :header-rows: 1
   :widths: 12 11 13 15 49

   * - Design
     - Commit
     - ``ID``
     - IDCODE
     - Contents
   * - release 1.1
     - 8a0d313
     - 0x5359_4701
     - 32'h1535_9001
     - the released design, with offset 0x64 unlisted (reads 0)
   * - release 1.2
     - d8d842f
     - 0x5359_4702
     - 32'h1535_9001
     - the routed top of release 1.1 with one functional ECO, which adds
       ``CNT_RST_PREV`` at 0x64
   * - release 1.3
     - f0d823e
     - 0x5359_4702
     - 32'h1535_9001
     - a new layout of the top from RTL that contains ``CNT_RST_PREV``

Neither software nor a tester can tell release 1.3 from release 1.2 by ``ID``
or IDCODE. The partitions of release 1.3 are built from the same RTL and flow
as in releases 1.1 and 1.2, and its top is laid out by the same floorplan, pin
and power grid scripts and settings. The cells, placement, clock tree and
routing of its top are new, and so are the netlist, GDS, parasitics, Liberty
views and chain order file. Generate the production patterns of release 1.3
from its own chain order file.

Releases 1.1 and 1.2 behave differently from the Troon-SYG interface as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Releases 1.1 and 1.2
   * - ``CTRL`` write that sets ``ENABLE`` from 0 to 1
     - ``in_ready`` is high for one core cycle at the start of the clear,
       and a descriptor offered then is taken and waits for the clear.
   * - Capture-DR straight after the Update-DR that starts a self-test,
       through Select-DR-Scan
     - It can load done 1 from the previous test, because the start leaves
       the TAP at the rising edge of ``tck`` that ends Update-DR. One
       ``tck`` cycle in Run-Test/Idle before the capture avoids this.
   * - Capture-DR at one of the first three rising edges of ``tck`` after
       ``rst_n`` falls
     - It can load done 1 with every fail bit 0, whatever that test found,
       because ``rst_n`` also clears the fail bits.


Production test
===============

Test modes
----------

The block has four modes. ``test_mode`` and ``scan_en`` are static in each
mode, and the table gives each pin that the tester or the chip must hold.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Pin
     - ``func``
     - ``shift``
     - ``capture``
     - ``mbist``
   * - ``test_mode``
     - 0
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 0
     - 1
     - 0
     - 0
   * - ``clk``
     - 1.06 GHz
     - 100 MHz
     - two pulses 0.943 ns apart
     - 1.06 GHz
   * - ``axi_clk``
     - 530 MHz
     - low
     - low
     - 530 MHz
   * - ``tck``
     - 50 MHz
     - low
     - low
     - 50 MHz
   * - ``trst_n``
     - high after power-up
     - 0
     - 0
     - high
   * - ``rst_n``, ``axi_rst_n``
     - high
     - high
     - as the pattern sets them
     - high
   * - ``scan_in``
     - 0
     - chain data
     - held from the last shift
     - 0
   * - other inputs
     - traffic
     - steady
     - held from the last shift
     - ``out_ready`` high, ``in_valid`` low

``test_mode`` switches three things. The test clock multiplexer
(``syg_clock_mux``) clocks the AXI logic from ``clk`` instead of ``axi_clk``,
every clock gate is forced open, and the reset synchronizers are bypassed, so
``rst_n`` and ``axi_rst_n`` reach the logic straight from their pins as data
on ``clk``. With ``test_mode`` at 0 the multiplexer selects ``axi_clk`` and
the gates and synchronizers work normally. The TAP is not scanned, and
``trst_n`` holds it in reset throughout the scan test so that its flops stay
still.

Constraints by mode
-------------------

Each mode has separate constraints at each level, and sign-off times each
mode at SS, TT and FF. The hand-off gives each as a file that needs nothing else
(see Hand-off views).

.. list-table::
   :header-rows: 1
   :widths: 12 26 30 32

   * - Mode
     - Clocks
     - Case analysis
     - Budgets that differ from ``func``
   * - ``func``
     - ``core_clk`` 0.943 ns, ``axi_clk`` 1.886 ns, ``tck`` 20 ns
     - ``test_mode`` 0, ``scan_en`` 0
     -
   * - ``shift``
     - ``core_clk`` 10 ns, ``tck`` 20 ns
     - ``test_mode`` 1, ``scan_en`` 1, ``trst_n`` 0
     - scan ports 4 ns, AXI ports 940 ps against ``clk``
   * - ``capture``
     - ``core_clk`` 0.943 ns, ``tck`` 20 ns
     - ``test_mode`` 1, ``scan_en`` 0, ``trst_n`` 0
     - AXI ports 100 ps against ``clk``
   * - ``mbist``
     - as ``func``
     - as ``func``
     - none

The partition's constraints have ``core_clk`` alone, with the same periods
and the same case analysis on ``test_mode`` and ``scan_en``. Its ports are
timed at 400 ps in and 600 ps out against ``clk``, and its scan ports at 4 ns
in ``shift`` and 100 ps otherwise. At both levels the ``mbist`` constraints
equal the ``func`` ones, because nothing in them switches the self-test
multiplexers in the SRAM wrappers, so the self-test paths are timed in every
mode.

Scan test
---------

Run each pattern as follows:

1. Hold ``test_mode`` at 1, ``trst_n`` at 0, and ``tck`` and ``axi_clk`` low
   for the whole scan test.
2. Set ``scan_en`` to 1 and shift at 100 MHz on ``clk``. Change ``scan_in``
   no later than 4 ns after a rising edge of ``clk``, and strobe
   ``scan_out`` in the last 4 ns before the next one.
3. After the last shift edge, set ``scan_en`` to 0 and wait at least one shift
   period. ``scan_en`` is a constant in the timing of each mode, so its
   change is not timed.
4. Give two pulses on ``clk`` one core period (0.943 ns) apart. The first
   launches from the shifted state and the second captures, which is
   launch-on-capture at speed.
5. Set ``scan_en`` to 1 and shift the response out while the next pattern
   shifts in.

Each of the 32 chains runs from ``scan_in[i]`` into partition i / 8, through
its segment i mod 8, and out of the partition's north edge to a lockup latch
in the band beside the first flop of top segment i. It then runs through that
segment to ``scan_out[i]``. Further lockup latches stand wherever a chain
changes between the core and AXI clock trees and wherever two scan cells lie
more than 40 um apart. The chains were stitched from the placement of each
level, and the chain order of release 1.3 (f0d823e) gives them as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 22 26

   * - Level
     - Chains
     - Flops per chain
     - Lockup latches per chain
     - Made of
   * - ``syg_bank``
     - 8
     - 350 or 351
     - 2 to 4
     - one segment each
   * - ``syg_top``
     - 32
     - 712 to 714
     - 3 to 43
     - a partition segment of 350 or 351 flops and a top segment of 362 or
       363

The longest chain is 714 flops against a mean of 713.7, so a pattern shifts
in 714 cycles, 7.14 us at 100 MHz. Every scan flop has only an inverted
output, so a chain with an odd number of flops delivers its data inverted at
``scan_out``. Lockup latches add no shift cycle.

The chain order file of each level lists each chain from its scan input to
its scan output, with each flop and lockup latch in shift order, and at the
top the partition segment that each chain passes through. ``make views``
writes it with the other views.

Memory self-test
----------------

March C- runs at core speed on all 26 macros at once, started and read
through the TAP. The TAP has three instructions and a 4-bit instruction
register, which captures 4'b0001. Every data register shifts from ``tdi``
toward ``tdo`` with bit 0 first. ``tdo`` has no third state and is 0 outside
Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 54

   * - Code
     - Instruction
     - Length
     - Data register
   * - 4'b0001
     - ``IDCODE``
     - 32
     - the IDCODE, selected after a TAP reset
   * - 4'b1000
     - ``MBIST``
     - 28
     - self-test start and status
   * - 4'b1111 and every other code
     - ``BYPASS``
     - 1
     - captures 0

The IDCODE reads 32'h1535_9001:

.. list-table::
   :header-rows: 1
   :widths: 15 30 20 35

   * - Bits
     - Field
     - Value
     - Note
   * - 31:28
     - version
     - 4'h1
     -
   * - 27:12
     - part number
     - 16'h5359
     -
   * - 11:1
     - manufacturer
     - 11'h000
     - parameter ``MANUFACTURER`` of ``syg_tap``
   * - 0
     - fixed
     - 1
     -

The manufacturer code is fixed in the delivered netlist. Another code needs
the top rebuilt from its RTL with the parameter set.

The ``MBIST`` register holds these fields:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Bits
     - Captured in Capture-DR
     - Used at Update-DR
   * - 0
     - done
     - 1 starts a test
   * - 1
     - busy
     - ignored
   * - 27:2
     - one fail bit per macro, valid while done is 1 and 0 otherwise
     - ignored

Each fail bit belongs to one macro:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Register bit
     - Macro
     - Instance
   * - 2 + k, k = 0 to 5
     - descriptor buffer word k, ``fakeregfile_128x64``
     - ``u_buffer.g_word[k].u_ram.u_ram``
   * - 8 + 5b + m, m = 0 to 3
     - partition b, tag macro m, ``fakeram_256x128``
     - ``u_bank<b>/g_tag_ram[m].u_ram.u_ram``
   * - 12 + 5b
     - partition b, age macro, ``fakeram_256x128``
     - ``u_bank<b>/u_age_ram.u_ram``

Partition b is ``u_bank0`` to ``u_bank3`` from the west. A macro passes when
done is 1 and its fail bit is 0, and the block passes when done is 1, busy is
0 and bits 27:2 are all 0. To run the test:

1. Hold ``test_mode`` and ``scan_en`` at 0, with all three clocks running and
   ``rst_n`` and ``axi_rst_n`` high. After a scan test, pulse ``rst_n`` first,
   because scan leaves the sequence in an arbitrary state.
2. Reset the TAP, by ``trst_n`` with ``tms`` high or by five ``tck`` cycles
   with ``tms`` high. You may read the IDCODE now.
3. Load the instruction 4'b1000 (``MBIST``).
4. Shift the 28 bits of the data register with bit 0 set. Update-DR starts
   the test at the falling edge of ``tck``.
5. Keep ``out_ready`` high, so that the guard can drain the descriptors that
   it holds.
6. Capture and shift the register with bit 0 clear until done is 1, then
   read busy and the fail bits. You may go straight from the starting
   Update-DR to the first capture, because every capture reads done 0 until
   this test has ended. A shift with bit 0 set would start a new test once
   this one is done. The test takes about 5 us at core speed. If done is
   still 0 after 20 us, pulse ``rst_n`` and start again.

A program that must also serve releases 1.1 and 1.2 spends one ``tck`` cycle
in Run-Test/Idle between the starting Update-DR and the first capture.

A core reset stops a running test, and you must then start it again. A
capture at one of the first three rising edges of ``tck`` after ``rst_n``
falls can still read done 1 with the fail bits of the last test that ended.

The guard first stops taking descriptors and drains, and then each engine
walks its macro. Each March C- element makes one access per word, two for the
four read-then-write elements, so a pass makes 10 accesses per word. Both
engines issue one access per cycle with no gap between elements. The RAM's
engine sets its done one cycle after its last access, and the register file's
three cycles after, for its registered read and two compare stages.

.. list-table::
   :header-rows: 1
   :widths: 28 14 12 22 24

   * - Macro
     - Count
     - Words
     - Accesses (10 per word)
     - Core cycles, engine start to done
   * - ``fakeram_256x128``
     - 20, in the partitions
     - 256
     - 2,560
     - 2,561
   * - ``fakeregfile_128x64``
     - 6, at the top
     - 128
     - 1,280
     - 1,283

The engines start together, so the partitions' RAMs set the length of the
test. With no traffic in the guard, done rises 2,578 core cycles (2.43 us)
after the core takes the start. Of these, 9 cycles are the shortest drain, 3
carry the start to the RAM engines, 2,561 are their run and 5 carry done
back. The start reaches the core two or three ``clk`` cycles after it leaves
the TAP, and done reaches the TAP two ``tck`` cycles after it rises, which
makes about 125 ``tck`` cycles at 50 MHz in all. These counts are derived
from the RTL. The memory test of ``make netlist-tests`` (``mbist-tap-top`` on
the netlist of release 1.0) polls at intervals of 1.46 us and read done 0 at its
second poll and 1 at its third, about 2.3 us and 3.8 us after the start,
which agrees with them but does not measure them. After done rises the
partitions empty their tables, in about 260 cycles, and traffic resumes
if the guard is enabled. All sources must then authenticate again.


Hand-off views
==============

``make views`` builds both levels' views from a clean checkout and writes
them into ``build/handoff/syg_bank/`` and ``build/handoff/syg_top/``.
``make signoff`` runs it as well. You use the top's views for the chip, and
the partition's views for flat timing into the partitions.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Contents, for each level
     - Rests on typical-only macro views
   * - layout
     - GDS of the routed level, the top's with the partitions' merged in
     - no
   * - abstract
     - LEF of the level
     - no
   * - timing
     - Liberty at SS, TT and FF
     - yes, an estimate
   * - netlist
     - final netlist with the scan chains and lockup latches
     - no
   * - parasitics
     - SPEF of the SS, TT and FF extraction corners
     - no
   * - constraints
     - SDC for ``func``, ``shift``, ``capture`` and ``mbist``
     - no
   * - scan
     - chain order file
     - no

Each Liberty view is written in a session with only its corner loaded,
because a session with several corners loaded can give the fast view the slow
corner's clock-to-output, which would hide hold misses at the top. The views are written from constraints without a driving
cell, since a driver in the SDC would be counted into every arc of the view.
The partition's Liberty views are the ones that the top's sign-off timed the
partitions with, handed over unchanged. Each SDC is written out resolved, so
that it reads alone.

The RAMs and register files have Liberty views at the typical corner only,
which timing derates by 10%. Both levels' Liberty views, and any timing or
power figure that passes through a macro, are therefore estimates. Those
macros have no layout in the kit, so the GDS holds ``fakeram_256x128`` and
``fakeregfile_128x64`` as empty cells, and your chip must bring their
layouts.

No hand-off view has been built from the release commit yet.
