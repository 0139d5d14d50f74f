Backpressure depth and resets in the top bench
==============================================

The top bench's ``backpressure`` run now checks exactly how many descriptors the guard holds while
``out_ready`` is low, and its ``resets`` run takes ``rst_n``, ``axi_rst_n`` and ``trst_n`` each alone
in mid-traffic, with an access in the first cycle after each one. All runs below used the testbench
of e8d302b on the RTL frozen at 3efad06, built once by the simulator in a build folder outside the
checkout. The commands, from the project's root, were::

    make bench-top BUILD=build BENCH_THREADS=3
    build/bench/top/Vsyg_top_tb +test=backpressure +seed=N +period_ns=0.943
    build/bench/top/Vsyg_top_tb +test=resets +seed=N +period_ns=0.943
    build/bench/top/Vsyg_top_tb +test=backpressure +seed=1 +period_ns=0.943 +hold_offset=1
    build/bench/top/Vsyg_top_tb +test=backpressure +seed=1 +period_ns=0.943 +hold_offset=-1

``backpressure`` ran at seeds 1 to 25 and ``resets`` at seeds 1 to 3. The build took 11 minutes and
every run less than 2 s.

Backpressure depth
------------------

The old check took any count from 128 to 160 as a pass, because the interface said only that the
guard fills its buffer and output pipeline. The RTL gives two limits, which the interface now states
in section Descriptor links. The buffer holds 128 and the output stages 13, so a full guard holds
141. A SYN leaves the buffer only after its bank has answered, and each bank has 16 response places
and a lookup queue that reports no room once 5 lookups wait in it. ``in_ready`` is registered behind
that, so 3 more descriptors are taken after the bank's 21st waiting SYN. If that SYN is the Nth
descriptor held, the guard holds N + 3. The bench computes both limits from its scoreboard and
asserts the smaller one exactly.

Each situation that starts from an empty guard or after a drain begins with 13 descriptors that need
no lookup, so that the output stages fill without a gap. These stages stop together once the skid entry is full, and a stage left empty by a SYN still
waiting for its answer would stay empty and hold one descriptor less.

.. list-table:: Descriptors held, ``+seed`` 1 to 5
   :header-rows: 1

   * - Situation
     - 1
     - 2
     - 3
     - 4
     - 5
   * - no SYNs, from an empty guard
     - 141
     - 141
     - 141
     - 141
     - 141
   * - SYNs of one bank, after a drain
     - 37
     - 37
     - 37
     - 37
     - 37
   * - mixed, after a drain
     - 141
     - 140 (bank 3)
     - 141
     - 141
     - 124 (bank 2)
   * - no SYNs, after a drain
     - 141
     - 141
     - 141
     - 141
     - 141
   * - mixed, ``out_ready`` falling in traffic
     - 141
     - 141
     - 141
     - 141
     - 141

The counts differ between seeds only in mixed traffic, where the sources are random and the Toeplitz
hash spreads their SYNs unevenly over the banks. At seed 2 bank 3's 21st waiting SYN was the 137th
descriptor held, and at seed 5 bank 2's was the 121st, so those banks bound before the buffer filled::

    [1369] backpressure: mixed after a drain: 140 descriptors held, 21 SYNs of bank 3 waiting, 3 taken after the last
    [1353] backpressure: mixed after a drain: 124 descriptors held, 21 SYNs of bank 2 waiting, 3 taken after the last

In traffic the exact count depends on the history as well. The first version of the check asserted
N + 3 there too and failed at seeds 16, 24 and 25 (130 against 132, 122 against 123, 104 against 107).
In each case some of the 3 descriptors had been taken while older SYNs of that bank were still leaving
the buffer, so ``in_ready`` was already low when the last of them left. In traffic the bench therefore
accepts N to N + 3. Seeds 6 to 25 all passed with that rule. A bank bound in traffic at seeds 12, 16,
22, 23, 24 and 25 (118, 130, 140, 126, 122 and 104 held, with 3, 1, 3, 3, 2 and 0 taken after its
21st SYN), and in mixed traffic after a drain at seeds 11 and 23 (134 both).

An earlier run of a working copy of the bench at ``+seed=2`` saw ``in_ready`` fall with 127
descriptors held, which the old check failed. Its log was not kept, and the bench of bf5ab41 gives 141
at seed 2 on this RTL, so that run was not reproduced. Its count fits the bank limit, with one bank's
21st waiting SYN the 124th to 127th descriptor held, and the old check fails in the same way at other
seeds. The bench of bf5ab41, with a print of the waiting SYNs added and not committed, held fewer
than 128 at 7 of seeds 1 to 60 (89 to 123), and in all 17 seeds where a bank bound before the buffer
filled, the count lay from N to N + 3.

A check that expects one descriptor more or one less fails at every situation that it checks exactly::

    +hold_offset=1
    MISMATCH at 530.5 ns, cycle 562: no lookups from empty: 141 descriptors held with out_ready low, expected 142 to 142
    MISMATCH at 862.8 ns, cycle 914: SYNs of one bank after a drain: 37 descriptors held with out_ready low, expected 38 to 38
    BENCH FAIL backpressure: 4 mismatches
    +hold_offset=-1
    MISMATCH at 4380.2 ns, cycle 4640: mixed in traffic: 141 descriptors held with out_ready low, expected 139 to 140
    BENCH FAIL backpressure: 5 mismatches

With +1 the case in traffic still passes, because a bank's 21st waiting SYN was at most the 141st
descriptor held there, so its range reached down to 141.

Resets
------

Every reset was applied alone while descriptors flowed, and the bench checks that traffic was taken
during ``axi_rst_n`` and ``trst_n``. Seeds 1 to 3 passed and printed the same lines apart from cycle
numbers, except that the read after ``rst_n`` took 28 cycles at seed 2. These are seed 1's::

    [740] resets: axi_rst_n in traffic with a read outstanding
    [804] resets: write and read offered through the release of axi_rst_n served 30 cycles after it
    [950] resets: axi_rst_n 0 axi_clk edges after an EPOCH write, 1 response
    [1692] resets: axi_rst_n 7 axi_clk edges after an EPOCH write, 1 response
    [2218] resets: trst_n in traffic with register accesses
    [4552] resets: IDCODE 15359001 after trst_n in the middle of a shift
    [4582] resets: settings after trst_n
    [4854] resets: rst_n in traffic
    [5118] resets: read offered as rst_n rose answered 29 cycles after it with LIFETIME 88
    [7648] resets:  read with lead 0 in the even phase taken at edge 3 after rst_n fell, answered at edge 15 after it rose
    [7826] resets: write with lead 0 in the  odd phase taken at edge 4 after rst_n fell, answered at edge 16 after it rose
    [8466] resets: read taken at edge 17 after a one-cycle rst_n pulse rose
    BENCH PASS

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Access after it
     - Also checked
   * - ``axi_rst_n``
     - a write and a read held valid through the release, served once ready rises
     - no valid or ready from the fourth edge, ready low for 4 edges after the release, settings
       kept, at most one response when the reset falls at each of the 8 edges from an ``EPOCH``
       write's handshake and none after the release, key slot still loaded
   * - ``trst_n``
     - ``IDCODE`` read from the first ``tck`` edge after the release, register reads running
       throughout
     - ``tdo`` low while ``trst_n`` is low, settings and ``STATUS`` kept
   * - ``rst_n``
     - a read offered in the first cycle after the pin rises, answered once the core leaves reset,
       and a write offered as the pin falls, which takes effect after the reset
     - reset values, the TAP keeps ``BYPASS``, listed sources are lost, accesses taken at the edge at
       which ready falls (edge 3 or 4) wait and are served after the reset

The full bench passed at the default seed after these changes:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time (ms)
   * - ``workload``
     - BENCH PASS
     - 217
   * - ``one_source``
     - BENCH PASS
     - 1023
   * - ``latency``
     - BENCH PASS
     - 86
   * - ``cookie``
     - BENCH PASS
     - 89
   * - ``enable``
     - BENCH PASS
     - 1159
   * - ``victim``
     - BENCH PASS
     - 243
   * - ``age_wrap``
     - BENCH PASS
     - 497
   * - ``backpressure``
     - BENCH PASS
     - 561
   * - ``registers``
     - BENCH PASS
     - 177
   * - ``tap``
     - BENCH PASS
     - 841
   * - ``resets``
     - BENCH PASS
     - 473

Open
----

No test showed an RTL fault, so no miss is listed. The count in traffic is checked as a range of 4,
not exactly. The specification gives no figure for how soon the slave takes an access after
``axi_rst_n`` or ``rst_n``, so the 30 and 28 to 29 cycles above are printed, not asserted. The
sign-off slack on the ``s_axi`` ready outputs, which review row 3.4 also names, comes from the
sign-off run of the release commit and was not run here. Only seed 1 of the other nine runs was run.
