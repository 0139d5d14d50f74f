=============================
Troon-SYG integration notes
=============================

Troon-SYG is delivered as one hard block, ``syg_top``, which holds four copies
of the hardened bank partition ``syg_bank``. The chip places sixteen of them,
one beside each 400GbE port, between that port's ingress and egress
pipelines. These notes tell you how to clock, reset, place, test and start
the block. The ports and registers are defined in the Troon-SYG interface, and
the design, floorplan and budgets in the Troon-SYG specification.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Pin
     - Frequency
     - Relation
   * - ``clk``
     - 1.06 GHz
     - core clock
   * - ``axi_clk``
     - 530 MHz
     - derived from the source of ``clk``, rising edges aligned with every
       other rising edge of ``clk``
   * - ``tck``
     - 50 MHz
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
take their resets synchronously.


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
the middle and outputs east of it. Each group lies within 150 um of the
middle, at a pitch of about 0.39 um. The order from west to east is:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Position
     - Pins, west to east
   * - 1 to 384
     - ``in_desc[0]``, ``in_desc[1]``, ... ``in_desc[383]``
   * - 385, 386
     - ``in_valid``, ``in_ready``
   * - 387, 388 (middle)
     - ``clk``, ``rst_n``
   * - 389, 390
     - ``out_ready``, ``out_valid``
   * - 391 to 398
     - ``out_verdict[0]`` ... ``out_verdict[7]``
   * - 399 to 782
     - ``out_desc[0]`` ... ``out_desc[383]``

The handshake pins of both links therefore stand next to the middle, and the
two descriptor buses mirror each other about it. Place the ingress pipeline's
output bits and the egress pipeline's input bits in the same order along
their facing edges, so that no wire crosses another.

North edge
----------

The scan pins of chains 8b to 8b+7 stand above partition b, numbered from the
west, with ``scan_in[i]`` and ``scan_out[i]`` side by side. The AXI pins
(``axi_clk``, ``axi_rst_n`` and every ``s_axi_*``), the TAP pins and
``scan_en`` and ``test_mode`` stand within 12 um above the middle channel. The
pin placer orders them inside that span, and the block's LEF gives their
positions.

Supply
------

The block brings its supply out on M9. Bumps for each rail must stand on a
50 um pitch over the block. The block's static drop budget, 2.4% at the power
of a spoofed-source SYN flood, covers the path from the bumps down and leaves
nothing for the chip's own grid above them.


Test modes
==========

The block has four modes. ``test_mode`` and ``scan_en`` are static in each
mode, and the table gives every pin that the tester or the chip must hold.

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
     - pulses at 0.943 ns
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

In ``shift`` and ``capture`` the AXI logic runs on ``clk`` through the test
clock multiplexer, so ``axi_clk`` is not used; the table holds it low, and
the top bench's ``registers`` run also accesses the registers in test mode
with it held high, to show that the multiplexer ignores it. Every clock gate is open, and
the reset synchronizers are bypassed, so ``rst_n`` and ``axi_rst_n`` reach the
logic straight from their pins. The tester may change ``scan_in`` up to 4 ns
after a ``clk`` edge, and ``scan_out`` is valid 4 ns before the next edge.

The 32 chains each run from ``scan_in[i]`` through one segment of a partition
and one segment of the top to ``scan_out[i]``. The chain order file lists the
cells of every chain from input to output.

Self-test through the TAP
-------------------------

In ``mbist`` mode you run March C- on all 26 macros as follows:

1. Reset the TAP, by ``trst_n`` with ``tms`` high or by five ``tck`` cycles
   with ``tms`` high.
2. Load the instruction 4'b1000 (``MBIST``).
3. Shift 28 bits into the data register with bit 0 set. Update-DR starts the
   test.
4. Keep ``out_ready`` high until the guard has drained.
5. Capture and shift the register again until bit 0 (done) is 1. Bits [27:2]
   then hold one fail bit per macro.

The test takes about 2.4 us of core time after the drain, which is under two
hundred ``tck`` cycles. The tables are empty afterwards. The IDCODE's
manufacturer field is a parameter of ``syg_tap`` that you set to the chip's
JEDEC code.


Hand-off views
==============

``make handoff`` builds both levels from a clean checkout and writes their
views into ``build/handoff/syg_bank/`` and ``build/handoff/syg_top/``. You use
the top's views for the chip, and the partition's views only for flat timing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Files in each folder
   * - layout
     - ``LEVEL.gds``
   * - abstract
     - ``LEVEL.lef``
   * - timing
     - ``LEVEL_ss.lib``, ``LEVEL_ff.lib``
   * - netlist
     - ``LEVEL.v``, scan inserted and final
   * - parasitics
     - ``LEVEL_ss.spef``, ``LEVEL_ff.spef``
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``,
       ``LEVEL_mbist.sdc``
   * - scan
     - ``LEVEL.chains``, the chain order

Each timing view is written in a session with only its own corner loaded. A
top-level view counts no partition path inside it, so run flat timing from
the two netlists and their parasitics to see those. At the time of writing
the flow ends at global placement, and these views are not built yet.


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
