=======================
Troon-SYG specification
=======================

Troon-SYG is the SYN source-authentication guard of a DDoS scrubbing ASIC. The
chip has sixteen of them, one for each 400GbE port. Each takes one 384-bit
descriptor in every cycle of a 1.06 GHz clock, challenges SYNs from sources
that it has not seen answer, and returns every descriptor in arrival order with
an 8-bit verdict. It is built in the ASAP7 PDK as a top level, ``syg_top``,
that holds four copies of one hardened bank partition, ``syg_bank``, about
108,000 placed cells and 26 SRAM macros in all.

Everything that you can see at the ports and registers, including the codes,
bit orders and the outcome wherever requests meet, is in the Troon-SYG
interface. This document gives the design behind it, with its floorplan,
clocking and budgets.


Operation
=========

The classifier sorts each descriptor into SYN, RST, plain TCP and traffic that
is not TCP over IPv4. Every descriptor is written unchanged into a slot of the
128-entry descriptor buffer and leaves from that slot in order.

A SYN is looked up in one of four banks. The Toeplitz hash of its source
address, under a secret key, gives the bank, one of its 256 buckets and a
32-bit tag. A hit passes the SYN unchanged. A miss replaces it with a SYN-ACK
whose acknowledgment number is deliberately wrong. It carries the cookie, six
epoch bits and 26 bits of HalfSipHash-1-3 over the addresses, the ports and
the epoch. A genuine client answers that SYN-ACK with an RST that echoes the
cookie in its sequence number. When the echoed cookie checks against the
current or the previous epoch, the RST is dropped and its source is inserted
into its bank, so that the client's next SYN passes. A spoofed source never
sees the SYN-ACK and so is never listed. Plain TCP and other traffic pass
without a bank access.

Each bank holds 256 buckets of 16 ways, which lists up to 16,384 sources. A way
holds the tag and an 8-bit age stamp, with stamp 0 for an empty way. A lookup
that hits refreshes the stamp, an insert into a full bucket replaces the
oldest way, and an aging sweep walks the buckets and empties ways older than
the programmed lifetime.

The guard fails closed. It takes no traffic until software has loaded the
Toeplitz key and the cookie key of the current epoch and has set ``ENABLE``.
The cookie key has two slots, selected by epoch bit 0, and a staging register,
so that a rotation keeps the previous epoch's key. The Toeplitz key can be
written only while the guard is disabled, and enabling it empties the tables
first.


Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Unit
     - Module
     - Work
   * - classifier
     - ``syg_classify``
     - header checks, class and the four-tuple
   * - Toeplitz hash
     - ``syg_toeplitz``
     - bank, bucket and tag from the source address, 96-bit key
   * - HalfSipHash-1-3
     - ``syg_siphash``
     - two key slots and staging, seven SipRound stages, RST compare
   * - descriptor buffer
     - ``syg_desc_buffer``
     - six ``fakeregfile_128x64``, slot ring, bank-number queue
   * - bank crossbar
     - ``syg_xbar``
     - request FIFOs, distance registers, response FIFOs, in-order retire,
       posted inserts
   * - SYN-ACK builder
     - ``syg_synack``
     - field rewrite, IPv4 and TCP checksums, verdict
   * - registers
     - ``syg_regs``
     - AXI4-Lite slave on ``axi_clk``, register state on ``core_clk``
   * - test access
     - ``syg_tap``, ``syg_mbist_ctrl``, ``syg_mbist_seq``
     - 1149.1 TAP, self-test sequence with drain and clear, March C- of the
       buffer
   * - bank partition (four)
     - ``syg_bank``
     - request queue, arbiter, five macros, forwarding merge, 16 tag compares,
       victim choice, sweep, March C- of its macros

SRAMs, clock gates, synchronizers and the test clock multiplexer stand behind
wrappers (``syg_sram_256x128``, ``syg_sram_128x64``, ``syg_clock_gate``,
``syg_reset_sync``, ``syg_sync``, ``syg_clock_mux``). The SRAM wrappers hold
the self-test multiplexers.

The first estimate was 22,000 cells in each partition and 20,000 at the top.
The number of ways (``WAYS``, 16 planned, 12 to 16 allowed) moves the
partition's size most, and it was to be set from the cell count of the first
synthesis. That synthesis (flow of 2e8a3b9 on the RTL of cc44f72, runs/
README.rst) gave 13,977 cells for a partition at 16 ways and 34,680 for the
top. Sixteen ways is the largest setting and comes nearest the partition's
estimate, so ``WAYS`` stays 16, and the planned sizes are corrected to about
14,000 cells per partition and 35,000 at the top, about 91,000 in all before
the clock tree and repair. The top is larger than estimated mainly because
the descriptor travels beside the cookie pipeline (about 4,600 flops) and the
crossbar queues hold about 1,900 more.


Top pipeline
============

.. list-table::
   :header-rows: 1
   :widths: 15 70 15

   * - Stage
     - Work
     - Cycles
   * - ingress
     - input register, buffer write and slot, classifier, Toeplitz hash
     - 2
   * - request
     - per-bank request FIFO, register near the partition
     - 2
   * - bank
     - partition, port to port
     - 7
   * - return
     - register near the partition, a second register beside retire,
       per-bank response FIFO
     - 3
   * - retire
     - head of the bank-number queue, buffer read, read-data register
     - 3
   * - cookie
     - seven SipRound stages (four compression, three finalization), RST
       compare
     - 8
   * - egress
     - SYN-ACK rewrite, checksums, verdict, output register
     - 2
   * - total
     - descriptor taken to verdict offered, no contention
     - 27

The total leaves 1 cycle of the 28-cycle limit. Two of the three cycles that
the first plan kept in reserve went to placement: the responses of the far
partitions cross the band in two register stages, and the buffer's read data
is registered before the cookie stage, because each of these paths missed the
clock by 100 to 1,100 ps in one cycle (runs/top_timing.rst). The bench's
latency run measures 27 (``FIGURE verdict_latency_cycles``). The partition's
7 cycles are its own limit and have no margin.

The cookie is computed after the buffer read, so the stored descriptor never
changes and a listed source's SYN leaves bit-exact. One HalfSipHash pipeline
serves both uses, with the current epoch for a SYN that missed and with the
echoed epoch for an RST. The epoch, the slot's key and its loaded flag are
sampled as the descriptor enters the pipeline, so an ``EPOCH`` write takes
effect between two descriptors.

Every bank answers its lookups in request order. In-order return therefore
needs only the bank-number queue beside the buffer, 128 entries of
``{lookup, bank[1:0]}``, and one response FIFO per bank. Retire pops the queue
in order, and a lookup entry waits for its bank's response.

A valid RST's insert is posted from egress into the same per-bank request path
and has no response. The per-bank arbiter gives a waiting insert priority over
lookups. A lookup that waits for response space therefore never blocks an
insert, which is the deadlock that the message model looks for, and no lookup
that enters the path after an insert can overtake it. A SYN taken before its
source's RST has left may still miss once, as the Troon-SYG interface states.

``out_ready`` is registered before it stalls egress, and a skid buffer at the
output takes what is in flight. ``in_ready`` comes from a register.

Flood rate per bank
-------------------

In the spoofed-source flood every descriptor is a SYN from a random source.
The Toeplitz hash spreads the sources evenly, so each bank receives one lookup
in four cycles on average, and every lookup misses. Spoofed sources never
answer, so no inserts follow. The bank's own workload run replays exactly this
load with the sweep running, and it sets the partition's power.

A flood from one source sends every lookup to one bucket of one bank, at one
lookup per cycle. The bank meets it because a request whose bucket is already
in flight takes its row from the pipeline and leaves the macro port free (see
Bank pipeline).

Response FIFO depth
-------------------

The top sends a lookup only when its bank's response FIFO has room for the
answer, and it holds that room until retire pops the response. To keep one
lookup per cycle flowing to one bank, the FIFO must cover that loop:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - request FIFO and register near the partition
     - 2
   * - partition, port to port
     - 7
   * - two registers on the way back and FIFO write
     - 3
   * - retire pops the response
     - 1
   * - freed room seen by the request FIFO
     - 1
   * - round trip
     - 14

Up to two more lookups can wait in the bank's request queue while it gives a
cycle to the sweep, which makes 16. Each response FIFO has 16 entries, which
the one-source flood run holds at 1000 descriptors per 1000 cycles.


Bank pipeline
=============

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - p0
     - request register, after the 4-entry request queue
   * - p1
     - arbitration, macro address, sweep lane read
   * - p2
     - registered macro read data, 512 tag bits and 128 age bits
   * - p3
     - forwarding merge, 16 tag compares, 16 ages and their pairwise
       comparisons
   * - p4
     - hit, way and victim choice, new row
   * - p5
     - write-back and response
   * - p6
     - response register, held write

Tag macro m holds ways 4m to 4m+3, way 4m+i in bits [32i+31:32i]. The age
macro holds the stamp of way w in bits [8w+7:8w]. Each row is addressed by
bucket. The macros have no write mask, so every write-back writes the whole
128-bit row from the merged row.

The victim choice needs the largest age of 16 in the same cycle as the hit.
The 120 pairwise comparisons are therefore made in p3, and p4 only combines
their results.

Hazards
-------

The bank's hazards come from the single macro port shared by reads,
write-backs and the sweep, and from the 7-cycle limit, which fixes the
distance from a write-back to the next read of the same bucket.

Forwarding
   A read at p1 does not see the writes still in the pipeline. The merge in p3
   therefore takes every write of the same bucket that is not yet in the
   macro, from p4 to p6 and the held write. This includes the row that the
   request directly ahead decides in p4 in the same cycle. Two inserts into
   one full bucket on consecutive cycles thus replace two different ways.

Skipped reads
   A request whose bucket is already in flight as a primary operation (p2 to
   p6) skips the macro read and takes its row from the pipeline. A flood from
   one source then leaves the port free. A hit rewrites the stamp only when it
   changes, so such a flood writes the age macro once per age tick at most.
   Only primary operations count here. A visit carries the age row alone, so a
   request whose bucket is only in the sweep lane or in the held write reads
   all five macros, and forwarding merges the lane's age row into it. Counting
   a visit as in flight would make a lookup miss, or an insert write a tag row
   that was never read and erase three ways.

Port order
   Writes take the macro port before reads. A primary read that meets a write
   to the same macro in the same cycle waits one cycle.

Sweep lane
   Every slot carries a primary operation (lookup, insert or none) and may
   carry a sweep visit beside it. The visit reads only the age macro, at p1,
   and only when that port is free: the primary operation skips its read or
   has none, and no age write is in p5 or p6. The visit's bucket must not be
   in flight and must differ from the primary's. When the sweep's bucket is
   the primary's own, the primary performs the visit itself and writes its row
   back with the expired ways emptied. At most one visit is in the lane, and
   no visit starts while an older one is in p2 to p6 or held. At a
   ``SWEEP_PERIOD`` of 1 to 4 a second held write would otherwise have
   nowhere to wait.

Held write
   The visit writes its age row back at p5 only when a way expired. If the
   primary operation writes the age macro in the same cycle, the visit's write
   waits in p6 until the port is free, and forwarding covers it meanwhile.
   While a write is held, p1 issues no new slot, so an empty slot follows and
   the held write lands when that slot reaches p5, at most four cycles later.

Dropped visit write
   When a primary write of a bucket reaches p5 while the visit's write of the
   same bucket is held, or is still in p2 to p5 of the lane, the visit's write
   is dropped. The primary's row already holds the emptied ways through
   forwarding. Written later, the visit's older row would undo the primary,
   for example by putting stamp 0 back into a way that an insert has just
   taken, or by reverting a stamp that a hit has refreshed.

Standalone sweep slot
   A visit that is due and has found no companion slot for 8 cycles takes a
   slot of its own at p1, and the request queue waits one cycle. The held
   write uses the same bubble in the request stream, so it cannot be kept
   from the port by a run of primary age writes.

Sweep bound
   A visit is due every ``SWEEP_PERIOD`` cycles (P). It may start up to 8
   cycles late while it waits for a companion, one more for the standalone
   slot, and its write-back needs the rest of a 16-cycle allowance to reach
   the macro. Every bucket is therefore visited at least once in every
   256 x (P + 16) cycles, 20,480 cycles (19.3 us) at the default P of 64.
   Because only one visit is in the lane and a held write lands within four
   cycles, neither delays the next visit by more than this allowance.

The aging rule follows from the bound. A way expires at the tick that makes
its age ``LIFETIME`` + 1, and at the tick after age 254 its age wraps to 0 and
it looks new. It stays expired for 254 - ``LIFETIME`` ticks, so
``AGE_PERIOD`` x (254 - ``LIFETIME``) must exceed the bound. At the defaults
this is 1,060,000 x 54 = 57.2 million cycles against 20,480. ``LIFETIME`` is
limited to 253, because at 254 no way would ever expire, and at 253
``AGE_PERIOD`` must exceed 20,480 cycles.

The standalone slot costs the request queue one cycle in P + 8 at most, and
only while every slot reads the macros, as under a flood of distinct buckets
aimed at one bank. Such a flood needs the secret Toeplitz key. Under the
random flood the port is idle three cycles in four, and under the one-source
flood it is almost always idle, so both keep one descriptor per cycle. A held
write stops the queue for at most four cycles. It needs a visit that empties
a way and a primary age write in the same cycle, which the one-source flood
makes at most once per age tick and the random flood, whose lookups all miss,
never makes.

The clear after reset, after ``ENABLE`` is set and after a self-test writes
stamp 0 into the age macro for each of the 256 buckets, which takes about 260
cycles.
It waits until the pipeline is empty.

Model checking
--------------

Two Murphi models check the bank protocol and pipeline. ``make model`` runs
them outside CI. Both are built at the smallest size at which requests
collide. The bank's RTL was written at the same time to the same rules, so the
models check the rules rather than preceding the first RTL.

The message model covers lookups from ingress, posted inserts from egress,
the response credits, the in-order retire and full queues. A message that a
state does not expect is an error, and the model checks order and freedom from
deadlock. The pipeline model runs cycle by cycle with the tag and age tables,
the forwarding merge, the skipped reads, write-back on the single port, the
sweep lane, the held write and the standalone slot, and only the stalls and
bypasses given above. It checks the data that each response and each table
row hold against an atomic model, and the sweep's progress.

The pipeline model holds the dropped visit write, the skipped reads that
count only primary operations and the single visit in the lane as switches,
so that each rule can be set the other way to look for the failing case that
it removes. ``make model-negative`` sets each rule back and checks that its
counterexample appears. Each counterexample is a case in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Run
     - Size
     - States
     - Time
   * - messages
     - 2 banks, 3 slots, request and insert FIFOs of 1, bank queue of 2,
       response FIFO of 2, egress of 1
     - 1,156,851
     - 165 s
   * - pipeline
     - 2 buckets, 2 ways, 2 tags, 2 age values, lifetime 0, sweep on
     - 2,232,334
     - 40 s
   * - pipeline_ages
     - the same with 3 age values, lifetime 1, no sweep
     - 507,013
     - 11 s

These are the figures of ``make model`` at d847bc9 on 4 threads. The three
counterexamples found with a rule set back are the deadlock of inserts that
share a FIFO with lookups waiting for credit, the lookup that skipped its read
because the sweep lane held its bucket, and the held visit write that erased a
later insert of the same bucket. Each is removed by a rule stated above.

The pipeline model fits in five minutes only with requests offered while fewer
than 2 operations are in p1 to p4 and fewer than 3 in the whole pipeline, so a
flood of one request a cycle is not covered (a run without this cap passed at
16.5 million states in about 6 minutes). With the sweep on, the age ring has
two values, so stamp refreshes are checked only without the sweep. The visit
takes its own slot after 1 cycle instead of 8, p0 and the bank's request queue
are left out, one tag macro stands for four, the message model carries no
lookup result, and clear, self-test and resets are not modelled. The model
also fixes these rules, which the RTL follows: each operation takes ``now``
once, at p3, for its ages, expiry and new stamp, and a primary operation that
carries the visit applies the visit first.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 24 24

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - descriptor buffer, one 64-bit word each
     - ``fakeregfile_128x64``
     - 6 at the top
     - 8.36 x 33.6
     - 281 each, 1,685 in all
   * - tags, four ways each
     - ``fakeram_256x128``
     - 4 per bank
     - 16.72 x 84.0
     - 1,404 each
   * - age stamps, 16 ways
     - ``fakeram_256x128``
     - 1 per bank
     - 16.72 x 84.0
     - 1,404 each, 7,022 per bank

Every macro has a registered read of one cycle. The register file has
separate read and write ports, both on the core clock. The RAM is single-port.
The kit's simulation models are wrong for both (the register file's ports
differ from its Liberty, and the RAM ORs a write into the old word), so the
project's own models replace them in every simulation. Their Liberty views are
typical only, and timing derates them by 10%. Every figure here that rests on
macro timing or macro power is an estimate.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 12 18 55

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``clk``
     - 0.943 ns
     - every datapath, both self-test controllers, the partitions
   * - ``axi_clk``
     - ``axi_clk``
     - 1.886 ns
     - AXI4-Lite protocol logic
   * - ``tck``
     - ``tck``
     - 20 ns
     - TAP

``axi_clk`` is derived from the source of ``clk``, and its rising edges
coincide with every other rising edge of ``clk``. The two are timed as one
synchronous pair, with no synchronizer between them, so every crossing is
timed at one core period. Because a level launched on ``axi_clk`` is seen by
two ``core_clk`` edges, the core acts on a change of a request from the AXI
side, never on its level. The register block takes both clocks as ports.

While the AXI domain's internal reset is high, the core acts on no request.
It sets its copy of the request and its acknowledge to the values that the
slave takes in reset, so the first request after the release is a real one.
Otherwise a reset of the slave alone could look to the core like a new
request and cause a register access and a response that nobody asked for.

``tck`` is asynchronous to both. The self-test start leaves the TAP on the
falling edge of ``tck`` in Update-DR and crosses into ``core_clk`` through two
flops and an edge detector. Done and busy cross back through two flops each.
The fail bits pass into the TAP only while the synchronized done is high and
no start is pending. They are loaded before done rises and kept through a
core reset until the next test ends, so they are still whenever they pass.
Each crossing keeps a maximum-delay bound with its reason in the
constraints.

Timing is signed off at SS, 0.63 V and 100 C with 5% OCV, and hold also at FF.
The clock uncertainty is 30 ps for setup and 8 ps for hold. No multicycle or
false path inside one clock is planned.


Resets
======

``rst_n`` and ``axi_rst_n`` each pass through ``syg_reset_sync``. Two flops
with asynchronous reset, outside the scan chains, are followed by a
``test_mode`` bypass and two plain flops on the same clock, which are scanned.
The last flop's output is the only reset that the logic sees, a synchronous
reset asserted and released on clock edges. The two plain flops align the
assertion to the clock as well, so that a reset that falls close to an edge
cannot clear part of a register and leave the rest. Every ready and valid
output is low while that internal reset is high.

The AXI slave also holds its ready outputs low while the core is in reset. It
samples the core's internal reset into one ``axi_clk`` flop and gates the
ready outputs with that flop. Gated by the core signal directly, an output
path would be timed at one core period, which leaves 943 - 940 - 30 = -27 ps
before clock-to-output and wire. Ready therefore falls only after the first
``axi_clk`` edge at which the core is in reset, and an access can still be
taken at that edge. It waits until the core is out of reset and is then
served.

The top holds its internal core reset high for 8 more cycles after the
synchronizer releases it, by a small counter. The partitions see the reset
two registers later than the top. After a short ``rst_n`` pulse a partition
could otherwise load a response into p6 after the top's return path had left
reset, and the response FIFO would hold an answer that no entry of the
bank-number queue owns. Every later lookup of that bank would then retire
with the answer before it.

No ASAP7 scan flop has an asynchronous reset, which is why the core logic
uses a synchronous one.

The TAP's flops are reset directly and asynchronously by ``trst_n``, without a
release synchronizer, so the TAP follows ``tms`` from the first ``tck`` edge.
The release is safe because ``tms`` must be high while ``trst_n`` rises, and
every first edge then keeps the TAP in Test-Logic-Reset. The TAP is not
scanned.

Each partition takes the top's internal core reset through one register near
the partition and registers it once more inside. The keys, epoch, lifetime,
periods, ``ENABLE`` and counters are core registers reset by ``rst_n`` alone,
so ``axi_rst_n`` never changes them under traffic. What each reset alone does
is given in the Troon-SYG interface, section Resets.


Test modes
==========

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``core_clk``, ``axi_clk``, ``tck``
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - ``core_clk`` at 10 ns, ``tck``
     - ``test_mode`` 1, ``scan_en`` 1, ``trst_n`` 0
   * - ``capture``
     - ``core_clk`` at 0.943 ns, ``tck``
     - ``test_mode`` 1, ``scan_en`` 0, ``trst_n`` 0
   * - ``mbist``
     - ``core_clk``, ``axi_clk``, ``tck``
     - ``test_mode`` 0, ``scan_en`` 0, the same as ``func``

The ``mbist`` constraints of both levels are the ``func`` ones, with the same
clocks, budgets and exceptions. The self-test is started through the TAP, and
no case analysis is set on the self-test select in the SRAM wrappers.

In ``test_mode`` the AXI domain is clocked from ``clk`` through the test clock
multiplexer, so it closes at the core period in ``capture``. Every clock gate
is forced on, and each reset synchronizer is bypassed so that the tester
controls the reset from its pin. Capture launches on the capture clock. In
``capture`` the ports are constrained as the tester drives them, held from
the last shift, with that reason written beside the constraint. ``tdo``
changes on the falling edge of ``tck``, and its output budget counts from that
edge, because 1149.1 launches it there.


Scan
====

Every flop outside the TAP and the asynchronous stages of the reset
synchronizers is a mux-D scan flop. The TAP is held in reset in ``shift`` and
``capture``. Flops are replaced by their scan versions after the floorplan,
and the chains are stitched after global placement from the cells' locations.
The chain order is written out for the shift simulation and the hand-off.

There are 32 chains, one for each pair of scan ports. Chain i enters
partition i / 8 at its ``scan_in[i mod 8]``, runs through that partition's
segment, leaves at its ``scan_out[i mod 8]``, passes a lockup latch, runs
through top segment i and ends at ``scan_out[i]``. The four identical
partitions balance their eight segments within one flop, and the top balances
its 32 segments within one flop, so the longest chain is at most two flops
above the shortest.

A lockup latch, transparent while the clock is low (``DLLx1``), stands at
every partition exit, at every change between the core clock tree and the AXI
domain's tree, and wherever two consecutive scan cells lie more than 40 um
apart. The latch of a partition exit is a top cell beside the first flop of
the top segment and runs on that flop's clock. The wire from the partition's
``scan_out`` on its north edge to the band is about 200 um long, and ends at
the latch, which closes a full cycle after the partition's last flop
launches. Each top segment starts with flops on the core clock's trees, so
every exit latch runs on ``core_clk``. Where the latch opens before the data
arrive it borrows, and the path from the latch to the flop beside it carries
the rest of the cycle. In release 1.0 six of the 32 exit latches borrow, up
to 149.5 ps at SS in ``func``, and the paths after them keep at least
+241.5 ps (``make exit-borrow``, ``runs/closure.rst``). Sign-off reports
such a path as 0 ps of setup slack. A latch at the partition's end, as first built, had to carry
the long wire in its half cycle and missed setup by 131.8 ps at SS in
``func``, ``capture`` and ``mbist`` (the top's sign-off run of d88ecdb). The wires from a scan input pin to the first cell and from the last
cell to a scan output pin are port wires, buffered like any other.

The chain order of release 1.0 (0e6e65f) gives partition segments of 350 and
351 flops and top segments of 361 and 362, so the chains hold 711 to 713
flops. A chain has 3 to 39 lockup latches, 2 to 4 in its partition segment and
1 to 35 in its top segment, 312 at the top in all. A pattern then shifts in
about 7.1 us at 100 MHz, and the two flops of imbalance are 0.3% of a chain,
well inside the 3% limit.


Self-test
=========

A March C- controller in each partition tests its five macros in parallel, and
one at the top tests the six register files through their write and read
ports. March C- makes ten accesses to each word (write 0, then up: read 0 and
write 1, up: read 1 and write 0, down: read 0 and write 1, down: read 1 and
write 0, then read 0), where 1 is the complement of the 0 word. A bank macro
takes about 2,560 cycles and a register file about 1,280, so a test takes
about 2.4 us at core speed (estimate). Both controllers run through the
multiplexers in the SRAM wrappers, which sit on every macro input at full
speed.

The TAP's ``MBIST`` register starts the test and returns done, busy and one
fail bit per macro. Before the controllers take the macros, ``in_ready`` falls
and the guard drains. Afterwards the tables are cleared and the buffer
pointers reset before traffic resumes. A core reset never restarts a test,
because the edge detector's history flop follows the synchronized start level
during reset. A start that arrives while a test is busy or the core is in
reset is ignored.

The start pulse is launched at the falling edge of ``tck`` in Update-DR, as
IEEE 1149.1 updates a data register. The synchronized done still shows the
last test for two or three rising edges after that, and longer with a short
low phase of ``tck`` or a slow core clock. The TAP therefore sets a flag with
the start and captures done and the fail bits as 0 until the synchronized
done has fallen. Every capture after a start then reads done 0 until the test
has ended, whatever the speed of either clock. Done and busy change on the
same core edge but cross on separate flops, so busy is captured as 1 only
while the synchronized done is 0.

A core reset clears done and busy and stops a test. The fail bits have no
reset. They are loaded one core cycle before done rises and are kept until
the next test ends, so a capture in the first three ``tck`` edges after a core
reset, while the synchronized done still reads 1, shows the fail bits of the
test that set done.


Floorplan
=========

The four partitions stand in a row near the north edge, with the top's logic
in a band along the south edge. The die is a 2:1 rectangle.

Partition size
--------------

The standard-cell area per cell is assumed to be 0.16 um2. This assumes that
a fifth of the cells are scan flops (``SDFHx1``, 0.36 um2) and that the rest
average 0.11 um2. Utilization is taken over the core, with cells, taps and
macros counted, as sign-off measures it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - standard cells, 22,000 x 0.16 um2
     - 3,520 um2
   * - five macros, 5 x 16.72 x 84.0 um2
     - 7,022 um2
   * - instances
     - 10,542 um2
   * - core at 54% utilization, 10,542 / 0.54
     - 19,523 um2

The 54% is the floorplan's utilization from the synthesized netlist. The
clock tree, buffering and hold repair add cells after that, and the floorplan
check in CI allows 3 points above the target. The routed partition of
``runs/bank_signoff.rst`` measures 55.8%.

The core's height is the stack of two tag macros (168.0 um), the 2 um keep-out
between them and 7 um of rows south of them, 177.12 um on the row grid. The
synthesis of run ``tag_gap`` gives 2,150 um2 of cells, the scan flops
counted at their final size, and 7,022 um2 of macros. The core is then
9,173 / 0.54 / 177.12 = 95.96 um wide on the site grid, and a core margin of
1.08 um (four rows) makes the partition 98.12 x 179.28 um. The floorplan
script repeats this sum on every run.

The four tag macros stand in two columns of two along the west and east
edges. The west column is mirrored so that every macro's pins, which lie on
its west edge, face the central corridor. The two macros of a column stand
2 um apart, the width of their keep-out, because macros that nearly touch
break the M4 spacing of their edge pins, which the router can't repair. The
age macro stands at the north end of the corridor. The pipeline fills the
corridor, about 62 um wide, so the 512 tag bits converge on the compare from
both sides. The rows below the macro columns hold the request and response
ports and their registers on the south edge, facing the band. Scan ports lie
on the north edge. Each macro has a keep-out of 2 um.

Die size
--------

The row holds four partitions and three channels of 10 um, which stay 2 um
under the limit so that rounding to the placement grid can never break it.
The row is 4 x 98.118 + 3 x 10 = 422.47 um long. A strip of 6 um between the
row and the north edge carries the top's north pins and its wires to the
partitions' scan ports.

The band's height is set by the wires that cross it. Over the partitions the
top may route only on M7, which runs north and south, so every east-west wire
of the top passes through the band. The six register files lie on their side
in a row along the south edge and block M1 to M4 over their height of
8.36 um. The band above them must carry every net that crosses a north-south
line through the buffer. In the placed top with a 38 um band (run
``band_wires``) about 1,130 nets cross the middle of the buffer: the write
data of words 3 to 5 and the read data of words 0 to 2 (384 bits), the
requests and responses of the far banks, the key registers and the test
controls. The count grows as the band gets shorter, because the placer then
spreads the band's logic further east and west. The band is sized for 1,150.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Horizontal layer
     - Pitch
     - Tracks per um
   * - M2, six of every seven tracks (the seventh holds the rail)
     - 0.27 um per 7
     - 22.2
   * - M4
     - 0.048 um
     - 20.8
   * - M6
     - 0.064 um
     - 15.6
   * - all three
     -
     - 58.6
   * - after the router's derate of 25%
     -
     - 44.0
   * - after the M6 supply straps
     -
     - 42.0

A margin of 30% covers detours, the access to the register files' pins and
the clock tree:

.. code-block:: text

    free height = 1150 x 1.3 / 42       = 35.6 um above the register files
    band        = 8.36 + 35.6           = 44.0 um, 44.22 as placed
    height      = 1.08 + 44.22 + 179.28 + 6 + 1.08 = 231.66 um
    width       = 2 x 231.66 = 463.32 um, exactly 2 x height
    end margins = (463.32 - 2 x 1.08 - 422.47) / 2 = 19.34 um at each end of the row

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - partition
     - 98.12 x 179.28 um, core 95.96 x 177.12 um
   * - die
     - 463.32 x 231.66 um (107,333 um2, 2:1)
   * - channels
     - 10 um
   * - north strip
     - 6 um
   * - band
     - 44.22 um tall, 35.82 um of it above the register files
   * - ends of the row
     - 19.34 um each

The band's cells and register files (8,426 um2) would fit a band of about
37 um at 50% utilization, so the wires add about 7 um to its height. If
the count of crossing nets grows, the floorplan script's figure in the top's
settings must grow with it, and the floorplan check holds the free height to
it.

Pins
----

The south edge carries 780 descriptor and verdict pins. Inputs stand to the
west of the middle and outputs to the east, each group in its neighbour's bit
order, with ``clk`` and ``rst_n`` at the middle. The Troon-SYG integration
notes list the order. Leaving 10 um at each corner, 443 um of edge is
available, so the pitch may be at most 443 / 780 = 0.57 um. The pin script
allows each group 150 um beside the middle, but the pin placer packs each
group in bit order at 0.096 um (two M5 tracks) into about 37 um next to it.
In the layout of c8efb64, with x measured from the die's west edge, the
inputs span x = 186.636 um (``in_desc[0]``) to 223.596 um (``in_ready``) and
the outputs 239.724 um (``out_ready``) to 277.452 um (``out_desc[383]``), with
``clk`` at the middle (231.660 um) and ``rst_n`` 2 um east of it. No pin
therefore lies more than 46 um from the middle, and all of them stand within
the span of the register file row (x = 120.86 to 342.48 um). The register
files lie under most of these pins, and the pins' M5 wires pass over the files
to the input and output registers north of them. The port budgets leave
943 - 380 - 30 = 533 ps from an input pin to its register and
943 - 420 - 30 = 493 ps from an output register to its pin.

The AXI, TAP and scan pins lie on the north edge. The scan pins of chains
8b to 8b+7 stand above partition b, each pair above the column of flops that
its segment runs through. The AXI pins, including ``axi_clk`` and
``axi_rst_n``, and the TAP, ``scan_en`` and ``test_mode`` pins, 107 in all,
stand within 12 um above the middle channel, which carries their wires down to
the band. The AXI budget leaves 1,886 - 940 - 30 = 916 ps for about 215 um of
wire, and the scan and TAP budgets leave at least 6 ns.

Band placement
--------------

The six register files lie on their side (R270) in a row along the south
edge, centred on the middle, with word 0 in the west next to the low
descriptor bits. Their pins face north, towards the logic. Turned this way,
their M4 pins can be reached only where they lie on an M4 track and under an
M5 track, so the floorplan moves each file by less than a track pitch to put
them there. Ingress, classifier and Toeplitz hash stand west of the middle,
and HalfSipHash, egress and the SYN-ACK builder east of it. The crossbar and
retire logic lie between the buffer and the partitions. The far partitions
are about 170 um from the crossbar. Their requests cross the band through one
register stage beside the partition, and their responses through two, one
beside the partition and one beside retire.

Routing layers
--------------

Partitions route signals on M1 to M6 and bring their supply pins out on M6.
The top routes signals up to M7 and crosses the partitions only on M7. M8 and
M9 carry the power mesh.


Clock distribution
==================

The core clock enters at the middle of the south edge. A trunk along the band
feeds the top's registers and the clock pin at the middle of each partition's
south edge, and each partition builds its own tree. The top's tree is
balanced to the insertion delay that the partition's timing view reports. The
register files are clocked from the register tree, so that their clock
arrives with the flops'.

``axi_clk`` enters on the north edge above the middle channel and runs down to
the AXI logic at the centre of the band. Its tree is matched to the core
tree's insertion delay at the registers that it exchanges data with, because
those crossings are timed as synchronous. ``tck`` feeds only the TAP and the
first stages of its synchronizers.


Power and IR drop
=================

The requirement is a static drop of at most 3% on each rail at 1.25 times the
power of the spoofed-source flood, with every lookup missing and the sweep
running. The drops of the two levels add, because a partition's cells hang
below the top's grid. Static drop is proportional to current, so the limit is
shared at the flood's own power, which is what sign-off measures from the
workload run, as 1.25 x (2.0% + 0.4%) = 3%. The partition's share is the
smaller one because its drop measured 0.29% (release 1.0) and the band's
register files draw the top's largest local current.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Level
     - Feed points in sign-off
     - Share at flood power
     - At 1.25 times
   * - top, bumps to the partitions' M6 pins and the band's cells
     - the bump pads on M9
     - 2.0%
     - 2.5%
   * - partition, M6 pins to its cells
     - the partition's M6 supply pins
     - 0.4%
     - 0.5%
   * - total
     -
     - 2.4%
     - 3%

Sign-off judges each share at its own level, the top with the four
partitions as hardened blocks and the partition alone. The drop inside a
partition is therefore not part of the top's figure, and the sum of the two
figures, scaled by 1.25, is what the 3% limits. The top's design target is
1.8% with the bump array at its nominal site, which keeps 0.2 points of its
share for the array's alignment tolerance, and 2.0% at each end of that
tolerance.

The macros are counted at 3.0 mW for each ``fakeram_256x128`` and 1.5 mW for
each ``fakeregfile_128x64``, 69 mW for the 26 (estimate). At the top, sign-off
takes each partition's power, its RAMs included, from the partition's own
run. The logic's power comes from the workload runs of the two benches.

Currents
--------

At 0.7 V the top's 206.0 mW of release 1.0 is 294 mA on each rail. Each
partition draws 33.2 mW, 47.4 mA, through its M6 supply pins. The band draws
104.5 mA: 63 mA in the six register files, 10.5 mA each at 7.35 mW with the
macro estimate, and 41.5 mA in its cells. The band covers a fifth of the die
and draws over a third of the current, and each register file draws it from a
33.6 x 8.4 um footprint, so the files set the grid.

Bump array
----------

The chip's bumps stand on one 50 um array for both rails: no two bumps, of
either rail, stand closer than 50 um centre to centre. The array's sites
alternate between the rails along every row and every column, so each rail
has every other site, and its nearest sites are 70.7 um apart on the
diagonals. The array has nine columns, at x = 31.66 + 50k um, and five rows,
at y = 10 + 50k um, from the die's south-west corner: 23 VDD sites and 22
VSS sites, with the site of the first row and column on VDD. The columns are
centred on the die, which puts the middle column (x = 231.66 um) on the axis
of the six register files. The first row stands over the files (y = 1.1 to
9.5 um), as low as a pad can stand and stay on the die with the tolerance:
five of its sites cover the files' row, three on VDD and two on VSS, so both
rails have pads over the files. The array's alignment tolerance is plus or
minus 2 um in x and y.

Each site carries an octagonal pad, 16 um across its flats. A pad lands on
every M9 strap of its rail that lies wholly under it, through a via array
along the strap, and sign-off takes that landing as a feed point at every
micrometre of each such strap under the pad. ``flow/bump_sources.py`` derives
those points from the routed top's M9 straps and this plan, and stops with
an error on a plan with two sites closer than 50 um, two neighbours of one
rail, a pad off the die, or a pad that lands wholly on fewer than two straps
of its rail.

Grid
----

The grid is sized from the top's 2.0% (14.0 mV), with the 1.8% target
(12.6 mV) at the nominal site. The resistances are those of sign-off's drop
model: 0.401 ohm a square on M7 to M9, 0.38 on M6, 0.463 on M5 and 0.487 on
M4; 6.3 ohm a cut of V8, 8.2 of V6 and V7, and 11.8 of V4 and V5. The path
from a pad to a cell has three parts, each given a share of the 12.6 mV.

*Mesh, about half.* From a pad the current spreads through M8 (east and
west) and M9 (north and south) to the farthest point of the pad's share of
the die, at most 50 um away on this array. M8 and M9 carry nothing but
power, so each rail takes the widest strap that the kit's rules allow (2.0
um; the grid draws 1.9 um) at the least spacing that they allow between long
edges (1.0 um): straps of 1.9 um with the rails alternating, each rail's
straps 5.8 um apart. Each layer then gives each rail 0.401 x 5.8 / 1.9 = 1.22
ohm a square in its direction, against 3.13 for release 1.0's straps of 1.6
um every 12.5 um. A pad's current I spreading over a cell of radius R from a
pad of radius r0 drops about I x Rs / (2 pi) x (ln(R / r0) - 1/2); with
13 mA, the mean current of a site, R = 40 um (5,000 um2 a site) and r0 = 8
um, that is 2.8 mV. A first-row site also carries about 22.6 mA of the
band's current from 100 um of the band on a half plane, which doubles the
term, so the mesh takes about 5 to 6 mV there. A pad of 16 um lands
wholly on two or three straps of its rail at any position, since its flats
leave a window of 14.1 um for the strap centres against a strap pitch of 5.8
um, so no position within the tolerance leaves it on one strap. Each crossing
of two straps of a rail carries a V8 array of 16 x 17 cuts (0.023 ohm), and
each M7 strap meets an M8 strap of its rail every 5.8 um through a V7 array
of 24 x 7 cuts (0.049 ohm).

*Partitions' pins, about a tenth.* The band's M7 straps, 0.544 um wide with
each rail's straps 10.8 um apart, run north and south over the partitions and
cross each partition's M6 supply pins, one of each rail every 4.32 um: about
9 straps and 41 pins a rail, 369 crossings, each with a V6 array of 4 x 7
cuts (0.29 ohm). 47.4 mA over 369 arrays is 0.13 mA and 0.04 mV an array;
along a pin, 4.3 um at most from a strap of its rail, about 0.2 mV more.
M7 is the top's only layer across the partitions, so it keeps release 1.0's
straps.

*Band and register files, the rest.* The band's cells keep release 1.0's
grid: M1 and M2 rails, M5 straps 0.12 um wide and M6 straps 0.288 um wide,
each rail every 4.32 um, and the M7 straps above; release 1.0 measured its
cells at most 6.7 mV below the bump. Each register file has 45 M4 supply bars
a rail, 0.096 um wide and 8.2 um long, running north and south across it. In
release 1.0 the files' own M6 straps, one a rail every 4.32 um, crossed those
bars twice a rail: about 90 stacks of a V4 and a V5 cut, 0.26 ohm, so 2.8 mV
at 10.5 mA before any strap; and three M7 straps a rail joined each file, so
its current ran up to 5 um along 0.288 um of M6 (1.3 ohm a micrometre).
Sign-off put the worst VDD instance of release 1.0 at a register file,
5.7 mV below the band's worst cell. The files' M6 straps now stand one a rail
every 1.44 um, five a rail over each file and kept 0.5 um off the files'
north pin edge, 225 stacks a rail (0.10 ohm, 1.1 mV), and M7 straps of their own, 0.544 um wide with each rail's straps
2.7 um apart over each file, twelve a rail, take the current from M8 straight
down. Over a file M6 and M7 then carry power on a little over half their
tracks; the files' signal pins face north into the band, and the band's
east-west nets pass north of the files, so neither layer is needed there
for signals.

A drop trial (``flow/grid_trial.tcl``, ``runs/grid_trials.rst``) lays each
candidate grid on the placed top of release 1.0 and solves both rails with
these feed points. It read release 1.0's own grid and bumps at 3.06% on VDD
against sign-off's 1.77% on the routed layout, so it reads high, most of all
at the register files. On the array above, release 1.0's grid with the dense
mesh alone read 3.30% and 2.43%; the dense mesh with the files' straps read
1.48% and 1.42%, and no more than 1.54% with the array moved 2 um in any of
the four directions. Doubling the band's M7 straps as well gained only 0.06
points and would have taken another eighth of M7's tracks over the
partitions, so the grid keeps release 1.0's M7 pitch. Sign-off's drop on the
routed top is the verdict; its figures are in the release record.


Previous-epoch RST count
========================

``CNT_RST_PREV`` (offset 0x64) shows software how many valid RSTs still echo
the previous epoch, so that it can judge when a second rotation is safe. With
it the design reads ``ID`` as 0x5359_4702.

In ``syg_synack``, one bit beside the check pipeline records whether the
echoed epoch equals the sampled epoch minus 1 (mod 64). It is taken in the
same stage as the validity check, from the same sampled epoch, so the count
and the verdict always agree. The bit is carried through the cookie stages to
the verdict stage and qualifies the ``DROP_RST`` count there. ``syg_regs``
adds the tenth counter behind its event register.

The TAP's IDCODE keeps version 4'h1, so a tester tells this design from
release 1.1 only through ``ID``.


Budgets
=======

Every figure in this table is derived or planned, unless it names a run.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - Plan
     - Limit
   * - throughput, random flood
     - one descriptor per cycle
     - at least 1000 per 1000 cycles
   * - throughput, one-source flood
     - one descriptor per cycle
     - 1000 per 1000 cycles
   * - descriptor to verdict
     - 27 cycles (bench latency run)
     - at most 28
   * - partition port to port
     - 7 cycles
     - at most 7
   * - cells
     - 13,977 per partition, 34,680 top (synthesis, cc44f72)
     - first estimate 22,000 and 20,000, corrected
   * - partition utilization
     - 54.0% at a core of 95.96 x 177.12 um
     - 54%
   * - channels
     - 10 um
     - at most 12 um
   * - die
     - 463.32 x 231.66 um
     - 2:1
   * - south-edge pin pitch
     - 0.096 um, about 37 um per group (layout of c8efb64)
     - at most 0.57 um to fit
   * - static IR drop at flood power
     - 2.0% top, 0.4% partition
     - 2.4% together
   * - SLVT share
     - set by synthesis
     - at most 35% of cells at each level
   * - scan balance
     - two flops in about 712
     - longest chain within 3% of the mean
   * - sweep bound at P = 64
     - 20,480 cycles
     - below ``AGE_PERIOD`` x (254 - ``LIFETIME``)
   * - response FIFO
     - 16 entries
     - 14-cycle round trip

The top-level bench's ``workload`` run prints ``FIGURE accepted_per_kcycle``,
and its uncontended run alone prints ``FIGURE verdict_latency_cycles``. The
partition bench's uncontended run alone prints ``FIGURE bank_latency_cycles``.
The Troon-SYG design review lists which run covers each finding.
