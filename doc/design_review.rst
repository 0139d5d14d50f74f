=========================
Troon-SYG design review
=========================

The plan was reviewed twice before design work, against the requirements
alone, by working concrete cases through it. The first review covered
operation, limits and mode changes, and budgets. The second covered key
handling, the sweep under a one-source flood and the reset and TAP timing.
Every finding below held for the plan and was fixed in it. The Troon-SYG
specification and the Troon-SYG interface give the design as fixed.

Once the bank partition's RTL had first been written, the changed plan, that
is the specification and the interface as they then stood, was reviewed in
the same way. Its findings are in section Review of the changed plan.

The last column names the run or check that shows each fix. Top-level bench
runs are named by their ``+test`` value, and so are the partition bench's.
An entry marked planned does not exist in the repository yet.


Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1.1
     - The cookie was written into the SYN's buffer word at ingress, before
       the lookup result. A listed source's SYN then left with a changed
       acknowledgment number, and its TCP checksum, which covers options
       outside the descriptor, could not be repaired.
     - serious
     - The cookie is computed at egress after the buffer read, so the stored
       descriptor never changes. A valid RST's insert is posted from egress.
       The latency becomes 25 of 28 cycles.
     - top ``cookie`` (listed SYN leaves bit-exact), top ``latency``
   * - 1.2
     - Forwarding missed the request directly ahead and the sweep. Two RSTs
       one cycle apart on a full bucket both chose the oldest way and lost the
       first source. A sweep and an insert on one bucket undid each other from
       stale rows, and p6 dropped its write.
     - serious
     - Forwarding covers every write not yet in the macro, including the row
       decided in p4 in the same cycle. p6 keeps its write. The sweep runs in
       the same pipeline.
     - pipeline model (``make model``), partition ``insert_insert``,
       ``insert_lookup``, ``sweep_insert`` and ``mixed``
   * - 1.3
     - A flood from one source reads the macros in every cycle of one bank.
       Either the sweep starves and entries outlive the lifetime, or
       acceptance falls to 941 per 1000 cycles. The random flood hides it.
     - serious
     - A request whose bucket is in flight takes its row from the pipeline
       and skips the read. A hit rewrites the stamp only when it changes. The
       sweep bound holds under this flood (see 2.2).
     - top ``one_source``, partition ``flood`` and ``flood_now``, pipeline
       model
   * - 1.4
     - At 16 ways the tag and age rows fill the 128-bit words exactly, so
       valid bits would need about 4,096 flops and 8,000 cells per partition.
     - serious
     - Stamp 0 means empty. Live stamps run from 1 to 255 and skip 0 when the
       age time wraps.
     - top ``age_wrap`` (expiry across a wrap), partition ``clear``
   * - 1.5
     - Sign-off takes a hardened block's power from its own bench's workload
       run, and the partition bench had no flood run, so the partition's IR
       share was never checked under the flood.
     - serious
     - The partition bench has a ``workload`` run that replays one bank's
       share of the flood.
     - partition ``workload``: 33.2 mW and a drop of 0.29% on VDD and 0.28%
       on VSS in the partition's sign-off of release 1.0 (0e6e65f). The
       top's sign-off of the same release counts each partition at that
       power, 206.0 mW in all, and gives 1.77% on VDD and 1.69% on VSS
   * - 1.6
     - The guard failed open. It took traffic about 260 cycles after
       ``rst_n`` under a reset-value key, where one valid RST lists every
       source. ``axi_rst_n`` alone reset the keys, epoch and lifetime under
       traffic.
     - serious
     - ``in_ready`` waits for ``ENABLE`` and both keys. Keys, epoch, lifetime,
       enable and counters are core registers reset by ``rst_n`` alone.
     - top ``enable`` (traffic before enable), top ``resets``
       (``axi_rst_n`` alone in mid-traffic)
   * - 1.7
     - A 64-bit cookie key written as two words gave cookies under a torn key.
       After a rotation, previous-epoch RSTs were checked with the new key. A
       Toeplitz key change moved every source while old entries stayed.
     - serious
     - Two key slots selected by epoch bit 0, with staging (see 2.1). The
       Toeplitz key is writable only while disabled, and enabling clears the
       tables.
     - top ``cookie`` (rotation with RSTs of the previous epoch in flight,
       Toeplitz key write refused while enabled)
   * - 1.8
     - 1149.1 launches TDO on the falling edge, so against the rising edge it
       missed its 10 ns output budget by 0.2 to 0.3 ns at every corner.
     - serious
     - The budget counts from the falling edge of ``tck``, with the reason
       written beside the constraint.
     - sign-off slack on ``tdo`` of +9.53 ns at SS in ``func``, ``capture``
       and ``mbist``, and exceptions passed, on the top of c8eb3a5
   * - 1.9
     - A self-test started in mid-traffic overwrote the buffer and the tables.
       After a core reset the TAP's held start began the test again over the
       clear while ``in_ready`` rose.
     - serious
     - Start is a pulse from Update-DR, edge-detected in the core. The guard
       drains before the test and clears its tables after it.
     - top ``tap`` (test in mid-traffic, then ``rst_n`` alone), partition
       ``bist``
   * - 1.10
     - The synchronizer's second stage was a scan flop without asynchronous
       reset, so ``in_ready`` stayed high two edges after ``rst_n`` fell and
       two descriptors were taken and lost.
     - minor
     - Superseded by 2.4. Ready outputs now fall at the edge at which the
       internal reset takes effect, in place of gating them by the
       synchronizer's asynchronous output. A transfer in the three-edge window
       may be taken and is lost, as the interface states.
     - top ``resets``
   * - 1.11
     - Counters on ``axi_clk`` counted only half of the core's one-cycle
       events.
     - minor
     - Counters run on the core clock and are read over the synchronous
       crossing.
     - top ``registers`` (counters equal the descriptor count after a
       flood)
   * - 1.12
     - In ``capture`` the AXI domain runs at 0.943 ns through the test clock
       multiplexer, and ``s_axi_*`` had no capture budget. The capture mode
       did not list ``tck``.
     - minor
     - The AXI domain closes at the core period in ``capture``. Capture ports
       are constrained as the tester drives them, with the reason written.
       ``tck`` is listed.
     - sign-off slack in ``capture`` met at SS and FF (hold +6.2 ps), and
       exceptions passed, on the top of c8eb3a5
   * - 1.13
     - At 187 + 51 um the row met the north edge, and the top, limited to M7
       over the partitions, could not reach their north-edge scan ports.
     - minor
     - A strip is left between the row and the north edge, 6 um in the
       specification.
     - floorplan check in CI
   * - 2.1
     - With epoch 5 current (slot 1), loading the key of epoch 6 overwrote
       slot 0 while epoch 4 was still the previous epoch. Its RSTs then failed
       from the key load until the epoch advanced.
     - serious
     - A 64-bit staging register. The ``EPOCH`` write copies it into the new
       epoch's slot in the same core cycle, so both live keys stay intact.
     - top ``cookie`` (rotation to epoch 1 under RSTs of epoch 0)
   * - 2.2
     - Under a one-source flood each sweep visit displaced a lookup from the
       pipeline, although the macro port was free. The backlog grew until
       ``in_ready`` fell, and with lookups first the sweep never ran.
     - serious
     - A sweep lane beside every slot reads the age macro when the port is
       free. Its write-back is held in p6 while the port is busy, and a visit
       that finds no companion slot for 8 cycles takes one of its own. Every
       bucket is visited within 256 x (``SWEEP_PERIOD`` + 16) cycles.
     - top ``one_source`` (1000 per 1000 cycles and sweep progress), partition
       ``flood``, ``flood_now`` and ``sweep_insert``, pipeline model
   * - 2.3
     - After ``rst_n`` the slot of the epoch before the current one held its
       reset value. An attacker could hash spoofed sources under that known
       key with epoch 63, and each forged RST listed its source.
     - serious
     - A loaded flag per slot, cleared by ``rst_n`` and set only by an
       ``EPOCH`` write that commits a fully staged key. An RST whose slot is
       not loaded fails. An ``EPOCH`` write that does not advance by one
       unloads the other slot.
     - top ``cookie`` (forged RSTs of epoch 63 after reset, epoch jump)
   * - 2.4
     - ``axi_rst_n`` falling just before an ``axi_clk`` edge cleared some
       flops of a register write and not others, so the core could write a
       wrong value into a key or ``ENABLE``. ``rst_n`` could clear verdict
       bits while ``out_valid`` stayed high.
     - serious
     - Two plain flops after each reset synchronizer align assertion to the
       clock, and only their output resets the logic and gates the ready
       outputs.
     - top ``resets`` (each reset alone in mid-traffic, nothing taken after
       the window, an access in the first cycle after release), sign-off
       slack met in every mode on the top of c8eb3a5
   * - 2.5
     - A synchronized ``trst_n`` release held the TAP in reset for two
       ``tck`` edges. The tester's TMS sequence 0, 1, 0, 0 then left the TAP
       in Run-Test/Idle instead of Shift-DR, out of step with the tester and
       with other TAPs on the same TMS.
     - serious
     - The TAP's flops are reset directly by ``trst_n``. The interface
       requires TMS high while ``trst_n`` rises.
     - top ``tap`` (IDCODE read right after release, with no idle clocks)

The first review also checked, and found sound, the latency and IR
arithmetic, the far crossbar hops, the macro input path through the self-test
multiplexer, the registered 512-bit read and the chain balance. It noted that
the SipRound stage needs fast prefix adders and that the victim choice closes
at speed only with its pairwise age comparisons made in p3. The
specification's floorplan has since been recomputed, and the review of the
changed floorplan below covers the die that it now gives.


Review of the changed plan
==========================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 3.1
     - Bucket B holds an expired way 3. An insert of A, which skips its read,
       carries a visit of B, and the next slot inserts a new tag into B,
       which takes way 3. At p5 the insert of A writes the age macro, so the
       visit's row is held. The insert into B writes first, and the held row
       then puts stamp 0 back into way 3, so the new source is lost. A stamp
       refreshed by a hit is reverted in the same way.
     - serious
     - A visit's write is dropped when a primary write of the same bucket
       reaches p5 while the visit's write is held or still in the lane. The
       primary's row already holds the visit's emptied ways by forwarding.
     - pipeline model (``make model``), partition ``sweep_insert``,
       ``insert_insert`` and ``insert_lookup``
   * - 3.2
     - A request to the bucket of a held visit skipped its tag read, because
       the visit counted as in flight. A visit carries only the age row, so a
       lookup of that bucket missed, and an insert wrote a 128-bit tag row
       built without the stored row and erased three ways.
     - serious
     - Skipped reads count only primary operations in p2 to p6. A request
       whose bucket is only in the lane or held reads all five macros, and
       forwarding merges the lane's age row.
     - pipeline model, partition ``sweep_insert``, ``insert_insert`` and
       ``insert_lookup``
   * - 3.3
     - The partitions see the core reset two registers after the top. After
       a short ``rst_n`` pulse a partition's p6 loaded a response once the
       top's return register had left reset. The response FIFO then held an
       answer that no bank-number queue entry owned, and every later lookup
       of that bank retired with the answer before it, so a spoofed SYN could
       leave as ``FWD_LISTED``.
     - serious
     - The top holds its internal core reset for 8 more cycles after the
       synchronizer releases it, so the partitions are clear before the
       return path leaves reset.
     - top ``resets`` with a one-cycle ``rst_n`` pulse (read not taken
       before the 15th edge, reset values, a listed source challenged again)
   * - 3.4
     - AXI ready outputs gated directly by the core's internal reset are
       timed at one core period, which leaves 943 - 940 - 30 = -27 ps to the
       940 ps output budget before clock-to-output and wire.
     - serious
     - The core's internal reset is sampled into one ``axi_clk`` flop, which
       gates the ready outputs. An access taken at the edge at which ready
       falls waits until the core is out of reset and is then served.
     - top ``resets`` at seeds 1 to 3, passed: a read and a write taken at
       the edge at which ready falls (edge 3 or 4 after ``rst_n`` fell) are
       answered 15 or 16 edges after it rose, a read with the value after the
       reset. The top's sign-off of release 1.0 (0e6e65f) gives the ready
       outputs +690.1 ps (``s_axi_awready``), +690.0 ps (``s_axi_wready``)
       and +713.3 ps (``s_axi_arready``) against their 940 ps budget at SS
       in ``func``.
   * - 3.5
     - With the AXI-to-core request passed as a flag that changes once per
       access, ``axi_rst_n`` alone set the slave's flag to 0 while the core's
       copy was 1. The core saw a change and performed an access and gave a
       response that nobody had asked for.
     - serious
     - While the AXI internal reset is high the core acts on no request and
       aligns its copy and its acknowledge to the slave's reset level.
     - top ``resets`` at seeds 1 to 3, passed: ``axi_rst_n`` alone at each
       of the 8 ``axi_clk`` edges from the handshake of an ``EPOCH`` write
       gives at most one response, none after the release, and leaves the
       key slot loaded
   * - 3.6
     - At a ``SWEEP_PERIOD`` of 1 to 4 a second visit could reach p5 while the
       first visit's write was still held, and it had nowhere to wait.
     - minor
     - At most one visit is in the lane. No visit starts while an older one is
       in p2 to p6 or held. The sweep bound is unchanged.
     - pipeline model, partition ``sweep_insert``, ``insert_insert`` and
       ``insert_lookup``
   * - 3.7
     - The aging rule was one tick short, since a way stays expired for only
       254 - ``LIFETIME`` ticks before its age wraps. At a ``LIFETIME`` of 254
       no way ever expired.
     - minor
     - ``LIFETIME`` runs from 0 to 253, and larger writes are stored as 253.
       Software keeps ``AGE_PERIOD`` x (254 - ``LIFETIME``) above the sweep
       bound.
     - top ``registers`` (a LIFETIME write above 253 reads back 253) and
       ``age_wrap``
   * - 3.8
     - An ``EPOCH`` write of the current epoch, for example to reload its key,
       counted as a jump and unloaded the other slot, so RSTs of the
       previous epoch failed.
     - minor
     - An ``EPOCH`` write equal to the current epoch leaves slot ~E[0] and its
       loaded flag unchanged. Only a write that differs from both the old
       epoch and the old epoch plus 1 unloads it.
     - top ``cookie`` (``EPOCH`` rewritten with the current epoch, then an
       RST of the previous epoch)
   * - 3.9
     - Key rotation cases, the TAP reset, the reset synchronizer edge counts,
       the flood throughput and the recomputed budgets were worked through.
     - none
     - They held, and nothing was changed.
     - top ``cookie``, ``tap``, ``resets``, ``workload`` and ``one_source``


Review of the changed floorplan and pipeline
============================================

The floorplan changed after the first layouts: the top's register files lie
on their side along the south edge, the band is taller, the partition has a
gap between its stacked tag macros, the sizes follow the first synthesis, and
the top's pipeline grew from 24 to 27 cycles. This review read the
requirements and the specification and interface documents.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 4.1
     - The partition's core is sized to 54.0% from the synthesized cells, so
       the clock tree and repair lift it above 54% before sign-off.
     - minor
     - The 54% is stated as the floorplan's utilization from the synthesized
       netlist. The floorplan check allows 3 points above it, and the routed
       partition measures 55.6% (sign-off of c8eb3a5).
     - floorplan check in CI (``check-floorplan``), partition sign-off
       ``placement``
   * - 4.2
     - The plan joined the partitions' M6 supply pins from M8, which runs
       parallel to them, so the number of vias was left to chance.
     - serious for the plan, none for the flow
     - The power grid script already joins them from the top's vertical M7
       straps, which cross every M6 pin. The specification now says so.
     - top sign-off ``grid`` and ``lvs`` passed on c8eb3a5
   * - 4.3
     - On their side, the register files' M4 supply stripes run north and
       south, parallel to the band's M5 straps, so a file can be left with a
       rail that no strap reaches.
     - serious
     - Each register file has M6 straps of its own, about 100 vias a rail,
       and a derived view trims its M4 supply bars to the obstruction so
       that its pins can be entered.
     - top sign-off ``grid``, ``macros``, ``lvs`` and ``routing`` passed on
       c8eb3a5
   * - 4.4
     - The die is 462.89 x 231.66 um, a ratio of 1.998, and the band is not a
       whole number of rows.
     - minor
     - The core is widened to the snapped rows, which gives 463.32 x 231.66
       um, exactly 2:1. The first such layout missed hold by 1.85 ps at FF in
       ``shift`` and ``capture`` on AXI write-data inputs, because hold was
       repaired in ``func`` alone. The flow now repairs hold in every mode
       and pads what is left in an ECO stage after routing.
     - floorplan check (``check-floorplan-top``), outline 2.0000:1, and the
       top's sign-off of release 1.0 (``runs/signoff_release_1.0.rst``)
   * - 4.5
     - Figures left from before the change: a 13-cycle round trip in the
       budgets, one register stage on the return path, and chain lengths
       from the first estimate.
     - minor
     - The specification now gives 14 cycles, two return stages and the
       measured chain lengths of 669 to 671 flops.
     - top ``one_source``, netlist test ``scan-shift-top``
   * - 4.6
     - The south edge's 782 pins, the north edge's 107, the band's tracks,
       the partition core on the row grid, the 27-cycle latency and the
       14-cycle loop, the reset of the return path, the channels, the IR
       split and the scan balance were worked through.
     - none
     - They held, and nothing was changed.
     - top ``latency`` and ``one_source``, floorplan check in CI

Review of the changed power plan
================================

Before release 1.0 the plan changed in three places: the bump rows and the
feed points with which sign-off judges the top's drop, the exact 2:1 die, and
the order of the top's scan segments, which puts every partition-exit latch
on ``core_clk``. These changes were reviewed against the requirements alone,
with the top's final DEF of 96bded2 at hand. The drop figures in this table
come from ``signoff run signoff/syg_top.toml --only power,ir`` on the layout
of 96bded2, which equals that of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - 5.1
     - The ground rail passes only because one feed point of each ground
       strap stands 0.12 um north of the via that joins the southmost ground
       M8 strap (y = 4.08 um), which runs over the register files. A bump
       placed 1 um north of its site, or a round pad that reaches fewer
       points, fails the top's 1.9% share.
     - serious
     - Closed in release 1.1. The bumps stand on one 50 um array with the
       first row at 10 um over the register files, each rail's M9 straps
       stand 5.8 um apart, so a 16 um pad lands wholly on two or three
       straps of its rail anywhere within the tolerance, and the drop is
       judged with the array moved 2 um north, south, east and west.
       Figures: finding 16 below.
     - ``make -j4 ir-shifts``, ``runs/signoff_release_1.1.rst``
   * - 5.2
     - Read as the pitch of the whole array, "bumps on a 50 um pitch" allows
       45 sites for both rails. The plan puts 45 on each rail, with the VSS
       column 22.4 um east of the VDD column.
     - serious
     - Closed in release 1.1. The 50 um pitch holds for the whole array:
       45 sites, 23 on VDD and 22 on VSS, alternating along every row and
       column (finding 14 below).
     - ``make bump-plan``, top sign-off ``ir``
   * - 5.3
     - The ideal feed points leave out the resistance of the bump, the pad
       and the V9 cuts. At 30 mOhm the most loaded bumps of the first row
       would add about 0.06%, a quarter of the ground rail's margin.
     - minor
     - Open. The integration notes give the whole 3% from the bumps down,
       so this resistance belongs to the chip's budget.
     - none
   * - 5.4
     - The moved row was checked against the partitions, which span about
       45 to 225 um. No point of a partition lies more than about 18 um
       from a feed row, against 19 um before, and the top row no longer
       overhangs the die.
     - none
     - Nothing was changed.
     - none
   * - 5.5
     - The share 1.25 x (1.9% + 0.5%) = 3% keeps no margin of its own, and
       no document gives the corner or temperature of the drop analysis.
     - minor
     - Sign-off judges the drop at the power of the flood workload at TT on
       its own grid model. The temperature behind that model is not stated,
       and is open.
     - partition and top sign-off ``ir``
   * - 5.6
     - The specification tied the drop figures of the bump trials to the
       release's sign-off record, while they were measured on the layout of
       c8efb64.
     - minor
     - The specification now cites the trials' own record.
     - ``runs/closure.rst``
   * - 5.7
     - The floorplan derivation gave the row as 4 x 98.12 + 30 = 422.47 um
       and the band as 44.22 um on the row grid, while 98.12 rounds the
       partition's 98.118 um and 44.22 um is 163.78 rows of 0.27 um.
     - minor
     - The derivation uses 98.118 um and gives 44.22 um as placed. The
       partitions stand at y = 45.30 um, 0.21 um off the top's rows, which
       a hardened block need not follow.
     - floorplan check (``check-floorplan-top``)
   * - 5.8
     - An exit latch on ``core_clk`` closes on the edge at which the next
       flop samples, so it adds no hold margin over a direct wire, and hold
       at each exit rests on the partition's clock-to-``scan_out`` path.
     - minor
     - Nothing was changed. Sign-off times those paths for hold in every
       mode and they pass.
     - top sign-off ``slack``
   * - 5.9
     - Six exit latches still borrow, so the top's sign-off setup figure
       stays at 0 ps and hides the margin of the paths after them, and the
       specification said that the latch's half cycle covered only the
       short wire.
     - minor
     - The specification now gives the borrow and the slack after the
       latches, which ``make exit-borrow`` reports.
     - ``make exit-borrow``


Review of the power plan after release 1.0
==========================================

After release 1.0 the bump plan was read again against the requirements
alone, with the drop figures of release 1.0 at hand. The requirements' 50 um
bump pitch is the pitch of the chip's one bump array, so the plan changed:
one array for both rails, a denser M8 and M9 mesh, straps of the register
files' own, and drop shares of 2.0% for the top and 0.4% for the partition.
The figures in the last column come from the runs of release 1.1
(``runs/signoff_release_1.1.rst``) and the grid trials
(``runs/grid_trials.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - 14
     - The plan read the 50 um bump pitch per rail. Release 1.0 has 45
       sites on each rail with opposite pads 22.4 um apart, which a 50 um
       array cannot carry, so its drop of 1.77% and 1.69% does not describe
       a buildable bump map.
     - serious
     - The array's pitch holds for both rails together: nine columns by
       five rows, 23 VDD and 22 VSS sites. ``flow/bump_sources.py`` stops
       on two sites closer than 50 um, two neighbours of one rail, a pad off
       the die or a pad on fewer than two straps, and ``make bump-plan``
       shows it failing on such plans.
     - ``make bump-plan``; top sign-off ``ir`` with the array's feed points
   * - 15
     - The array's position on the block was not fixed: with rows at y =
       -2, 48 and 98 um the band has no row and the register files stand
       43 um from a pad.
     - serious
     - The specification and the integration notes fix the first row at y
       = 10 um and the first column at x = 31.66 um, with a tolerance of 2
       um in each direction, and the drop is judged at both ends of it.
     - ``make -j4 ir-shifts`` on release 1.1 (8a0d313): VDD at most
       1.276% and VSS at most 1.447% with the array 2 um east; every
       moved position within 2.0% (``runs/signoff_release_1.1.rst``)
   * - 16
     - With the rails alternating along a row, each rail has a pad over
       the band only every 100 um, and the drop of release 1.0's grid on
       such an array reaches about 3.1% to 3.9%.
     - serious
     - The sites alternate along every row and column, with pads of both
       rails over the register files. M8 and M9 carry 1.9 um straps every
       5.8 um a rail, and the files have their own M6 straps every 1.44 um
       and M7 straps every 2.7 um a rail (specification, "Grid"). The grid
       trial read 3.30% and 2.43% for release 1.0's grid on the array and
       1.48% and 1.42% for this one.
     - top sign-off ``ir`` of release 1.1 (1.18% VDD, 1.39% VSS); partition
       sign-off ``ir`` (0.29% VDD)
   * - 17
     - A pad on a fixed array can no longer be moved onto two straps of its
       rail: with straps every 12.5 um a rail, a 16 um pad lands wholly on
       two of them only within a 1.9 um window.
     - serious
     - Each rail's M9 straps stand 5.8 um apart, which leaves a 14.1 um
       window for the strap centres under a pad's flats, so each pad lands
       wholly on two or three straps anywhere within the tolerance;
       ``flow/bump_sources.py`` stops on a pad with fewer than two.
     - ``make bump-plan`` (``sparse.def`` fails); ``make -j4 ir-shifts``
       on release 1.1, each moved position within 2.0%


Surviving mutants of release 1.0
================================

Sign-off's mutation check of release 1.0 left four survivors in the
partition's draw and six in the top's two draws. Each now has a directed run
that kills it, or a written argument that it changes nothing at the ports in
any reachable state. The design and the draws are unchanged. Numbers are
sign-off's survivor numbers in release 1.0's ``mutants`` reports.

.. list-table::
   :header-rows: 1
   :widths: 8 34 34 24

   * - Survivor
     - Mutation
     - Killed by, or argument
     - Shown by
   * - partition 17
     - ``!ahead_cleared[way]`` stuck at 1, ``syg_bank_choose.sv`` line 53
     - Bench run ``lifetime_raise``: the lifetime is lowered before a
       sweep visit carried by a lookup stream and raised again at offsets
       -7 to 7 cycles; a visit that empties the trial way must leave every
       later lookup of that entry missing. Sign-off's mutant 17 is the
       mutation of way 15 alone (its ``mutated.v``). The run therefore fills
       every odd trial's bucket: 15 fillers take ways 0 to 14 and are
       refreshed after the plant, and the trial entry takes way 15, so that
       way 15 is the way the visit empties with a lookup of it directly
       behind. The run fails when no visit empties way 15 of a full bucket
       (seen failing with the fillers taken out), and 13 of its 45 visits
       empty way 15. Release 1.0's run planted one way a bucket and killed
       the mutation only in all 16 ways.
     - Sign-off ``mutants`` (``make signoff-bench-bank``): survivor 17
       caught by ``test=lifetime_raise``; ``make -f tb/bank.mk
       bank-mutants`` (all ways)
   * - partition 11
     - March C- all-ones compare of age macro bit 79 stuck at 1
     - Bench run ``bist`` with ``+broken_macro=4``: a stuck-cell model of
       the age macro whose cell 37/79 is stuck; the run passes only when
       ``bist_fail`` shows it, and the mutant hides it. Sign-off's bench
       cannot plant the stuck cell, so the survivor stays in sign-off's
       count; this is listed as a miss of sign-off's draw, not of the
       design.
     - ``make -f tb/bank.mk bank-mutants``
   * - partition 3 and 15
     - ``ahead_insert`` stuck at 1 (line 51) and ``p4_insert_new`` stuck at
       1 (the same mutation reached from two sites)
     - Written cycle argument (from ``syg_bank_choose.sv`` and
       ``syg_bank_pipe.sv``; ``p4_insert_new`` feeds only
       ``ahead_insert``, so both are one mutation). The flag matters only
       where the op directly ahead set a way without inserting, and
       ``set_way`` does that only for a hit, on the way whose tag equals
       that op's key. That op writes no tag, so the tag that the current op
       read for the way is the ahead op's key, and ``tag_equal[way]``
       equals ``ahead_tag_equal``: both inputs of the mux agree. The
       induction proof (``tests/bank_mutant_equiv.sh``) has not been seen
       to finish: a depth-6 run stalled after about 2,900 of 4,852 pairs,
       and the script fails as undecided after its time limit. Listed as
       open until a proof finishes.
     - none run to the end
   * - top 91, 99 and 110
     - sweep ``elapsed[12]`` inverted in bank 3; ``!skip`` stuck at 1 in the
       stall of bank 3's pipeline; sweep ``bucket[2]`` inverted in bank 2
     - Bench run ``sweep``: the sweep's bucket order and spacing in banks
       2 and 3 through ``CNT_EXPIRE``, and a one-source flood of each bank
       with a stamp refresh every 18 cycles at one lookup per cycle.
     - sign-off ``mutants`` of release 1.1: 27 of 30 and 20 of 20 caught
   * - top 27
     - ``hold_count[3]`` inverted, ``syg_reset_sync.sv`` line 58
     - Written cycle argument: the inverted bit makes the count run 0, 9,
       2, 11, 4, 13, 6, 15, 8, which reaches the release value 8 after the
       same eight steps as 0 to 8, so the reset is released in the same
       cycle. No port differs in any reachable state.
     - argument only; no proof run
   * - top 0
     - ``element != 3'd0`` stuck at 1, ``syg_march_rf.sv`` line 50
     - Written cycle argument: the engine writes its first zeros twice,
       1,536 cycles against 1,280, and its done joins the banks' own done,
       which comes after the banks' 2,560-cycle March C-, so no port sees
       the longer run.
     - argument only; no proof run
   * - top 29
     - ``macro_done == 6'h3F`` stuck at 1, ``syg_mbist_ctrl.sv`` line 43
     - Written cycle argument: the register files' done is only ANDed with
       every partition's done, which always comes later, so the early done
       changes no port.
     - argument only; no proof run



Review of the rst_prev ECO plan
===============================

Before release 1.2 the changed plan was read against the requirements alone:
the new register ``CNT_RST_PREV`` at 0x64, ``ID`` 0x5359_4702, the RTL patch,
and the ECO on release 1.1's routed top. The review found no counting fault in
the patched RTL. Its own bench of the patched top passed the epoch wrap, an
epoch write with RSTs in the cookie pipeline, stalls, the skid entry, the
counter wrap, each reset alone, the read of 0x64 and its neighbours, and a
jump of the epoch. The figures in the last column come from the ECO's build
(``runs/eco_rst_prev.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - 18
     - A run with no epoch wrap, no back-pressure and no burst of
       previous-epoch RSTs alone across a rotation would pass three wrong
       designs: a 7-bit compare, the new stage flops on the ungated clock,
       and a compare against the live epoch at egress. Each failed only in
       the review's own case for it.
     - serious
     - The ``rst_prev`` run writes 63 and then 0, and runs its traffic with
       ``out_ready`` low 20 to 30% of the cycles. Built against that run
       (``make eco-wrong-designs``), the 7-bit compare and the ungated
       flops failed it and the compare against the live epoch passed it,
       since the run's RSTs across the rotation from 12 to 13 echo 12,
       which is valid on both sides. The run now also queues 64 RSTs of
       epoch 12 alone behind a stopped egress, writes epoch 14, and checks
       that ``CNT_RST_PREV`` and ``CNT_RST_VALID`` rise by the same count
       (11 of 64 sampled epoch 13). All three wrong designs now fail the
       run, and a control patch that changes nothing makes the target fail.
     - ``make bench-wrong-designs`` (``tests/cases/rst_prev_wrong/``);
       bench run ``test=cookie,then=rst_prev`` in sign-off
   * - 19
     - A new flop on a leaf of the wrong tree miscounts whenever the
       egress stalls, and equivalence would see it only after routing.
     - serious
     - Each new flop takes its clock net from the new netlist, and its leaf
       is chosen from that clock's own tree: the gated stage clock for
       ``previous`` and ``verdict_previous``, the core clock for the rest.
       ``make eco-verify`` simulates every register of the final netlist
       against the new netlist before sign-off.
     - sign-off ``equiv`` (clocks item) and ``make eco-verify``
   * - 20
     - The read multiplexer behind ``acknowledge_rdata`` changes with the
       new counter and ``ID``. Copying the new flops' cones alone leaves
       ``ID`` at 0x5359_4701 and 0x64 reading 0.
     - serious
     - The patch finds changed registers by simulating both synthesized
       netlists on random patterns, which gives the 42 new flops and the 32
       read-data registers, and the estimate counts their whole cones.
     - sign-off ``equiv``; estimate in ``runs/eco_rst_prev.rst``
   * - 21
     - The frozen table allows only removed cells, added flops and added
       leaf buffers, yet a full band, a lockup latch for a long hop or a
       resize by repair would each change a start cell.
     - moderate
     - Start cells are locked through placement and repair, no new lockup
       latch is needed (every new hop is at most 36 um), and no leaf buffer
       is added. ``cells_moved`` and ``cells_resized`` are 0.
     - sign-off ``frozen``
   * - 22
     - 33 new flops in one chain would break the 3% balance.
     - moderate
     - The flops go into segments 8, 9, 10 and 13 to 15. The longest top
       segment holds 373 flops against a mean of 362.8 and a limit of
       373.68, so the limit is met with no flop to spare.
     - ``make eco-downstream`` (scan shift through 32 chains)
   * - 23
     - A replayed RST counts again, so one client can keep the counter
       rising.
     - note
     - No cheap change to the RTL, since an RST does no lookup. The
       integration notes tell software to bound its wait.
     - integration notes, "Bringing up the guard"
   * - 24
     - The plan did not say where the epoch is sampled, how late the count
       shows or whether the two counters can be read together, nor that the
       counter wraps in about 4 s at one RST a cycle.
     - note
     - The register map and the integration notes state each.
     - documents only
   * - 25
     - The TAP's IDCODE keeps version 4'h1, so a tester cannot tell the
       releases apart through the TAP.
     - note
     - Kept, because the change is asked of the register map alone. The
       integration notes say so, and the production patterns of release
       1.2 come from its own chain order file.
     - documents only
   * - 26
     - The released bench checks ``ID`` 0x5359_4701 and an unlisted 0x64.
     - note
     - The bench patch checks 0x5359_4702, a write to 0x64 that is
       ignored, and 0x68 as the unlisted offset. Every released run passes
       on the patched RTL.
     - ``make bench-eco``
   * - 27
     - The new loads on ``take``, ``advance``, ``epoch[1]`` and the sampled
       epoch could slow existing paths.
     - note
     - The ECO record gives slack per mode beside release 1.1's. Only one
       output path ends worse, by 1.2 ps at FF.
     - sign-off ``slack``


Review of the test-port repairs
===============================

Before release 1.3 the repaired plan was read against the requirements alone:
``in_ready`` held low from a write that sets ``ENABLE`` until the clear has
ended, the self-test start launched at the falling edge of ``tck`` in
Update-DR, and the fail bits kept through ``rst_n`` and read only while the
synchronized done is high. The review found no fault in the first. It worked
the ``ENABLE`` write against ``bvalid``, a write during a self-test, a second
start during a test and during the clear after it, ``rst_n`` during the start
pulse, Pause-DR and Exit2-DR paths, the other instructions, scan and four-state
start-up. Its failing cases were run in a scratch model of the TAP and the
sequencer with crossing delays inside the 943 ps bound.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - 28
     - At 50 MHz with 16 ns high and 4 ns low, or with the core clock
       below about 450 MHz, done reaches the TAP's first status flop after
       the rising edge that follows the start, and the first capture after
       the start reads the previous test's done and fail bits.
     - moderate
     - The TAP sets a flag with the start and captures done and the fail
       bits as 0 until the synchronized done has fallen, so no capture
       depends on the clocks' speeds or duty cycle.
     - bench run ``test=tap`` (restart at 18 ns high and 2 ns low);
       planted fault ``mbist_done_unmasked``
   * - 29
     - Done and busy change on one core edge but cross on separate flops.
       A ``tck`` edge between their arrivals captures done 1 with busy 1,
       which fails a good part under the pass rule.
     - moderate
     - Busy is captured as 1 only while the synchronized done is 0.
     - argument only; a zero-delay simulation cannot show the skew
   * - 30
     - Release 1.3 keeps ID and IDCODE, so a program that goes straight to
       the capture misreads a release 1.2 part.
     - moderate
     - Kept, because the repairs add no register. The integration notes
       tell a program for all releases to spend one ``tck`` cycle in
       Run-Test/Idle before the first capture.
     - documents only
   * - 31
     - With ``rst_n`` falling just before a rising edge of ``tck``, the
       capture at the third rising edge still reads done 1, against the
       stated window of two edges.
     - minor
     - The window is stated as the first three rising edges after ``rst_n``
       falls.
     - memory test through the TAP (capture across ``rst_n``)
   * - 32
     - With a very slow ``tck``, a test can end and load new fail bits
       while the synchronized done still shows the last test, so the
       crossing's reason was untrue, though no capture could fall there.
     - minor
     - The flag of row 28 hides the fail bits from the start until done
       has fallen, and the crossing entry gives that reason.
     - sign-off ``crossings``
   * - 33
     - ``trst_n`` just after the starting Update-DR cuts the start pulse,
       and the core may or may not take it.
     - minor
     - The interface says that such a start can be cancelled and must be
       repeated.
     - documents only
   * - 34
     - After a clear, ``READY`` rises 15 cycles after ``CLEARING`` falls, so
       a read can show neither, and the rule for ``CLEARING`` named a cycle
       that no read can see.
     - minor
     - The interface gives the 15 cycles and states ``CLEARING`` as what a
       read after the write's response returns.
     - bench run ``test=enable``
   * - 35
     - A start lost to a core reset, or given after scan without a core
       reset, leaves the tester polling for ever.
     - minor
     - The integration notes ask for a core reset after scan and give a
       20 us time-out after which the test is started again.
     - documents only
