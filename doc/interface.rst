===================
Troon-SYG interface
===================

Troon-SYG takes one 384-bit packet descriptor per core clock on a valid/ready
link, and returns every descriptor in arrival order on a second link with an
8-bit verdict. A SYN from a source that is not listed is replaced by a SYN-ACK
that carries a cookie, and an RST that echoes a valid cookie lists its source.
Software sets it up over AXI4-Lite, and a 1149.1 TAP runs the memory self-test.

This document gives everything that you can see at the ports of the top level
(``syg_top``) and of the bank partition (``syg_bank``). The design and its
derivations are in the Troon-SYG specification.


Top-level ports
===============

Every input is sampled, and every output changes, on the rising edge of the
clock named in the table, except ``tdo``. Addresses are byte addresses, and
address bits [1:0] are ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 53

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.06 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - register interface clock, 530 MHz, derived from ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - register interface reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - a descriptor is offered
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - the guard takes the offered descriptor
   * - ``in_desc``
     - in
     - 384
     - ``clk``
     - descriptor
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - a descriptor and its verdict are offered
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - the egress pipeline takes them
   * - ``out_desc``
     - out
     - 384
     - ``clk``
     - descriptor, unchanged or replaced by a SYN-ACK
   * - ``out_verdict``
     - out
     - 8
     - ``clk``
     - verdict
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[7:0]``
     - in, out, in
     -
     - ``axi_clk``
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``axi_clk``
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ``axi_clk``
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[7:0]``
     - in, out, in
     -
     - ``axi_clk``
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``axi_clk``
     - read data channel
   * - ``tck``
     - in
     - 1
     -
     - test clock, 50 MHz, asynchronous to the other clocks
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - TAP mode select and data in
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tdo``
     - out
     - 1
     - ``tck`` fall
     - TAP data out, changes on the falling edge of ``tck``
   * - ``scan_in``
     - in
     - 32
     - ``clk``
     - scan chain inputs, used in shift mode
   * - ``scan_out``
     - out
     - 32
     - ``clk``
     - scan chain outputs, low in the RTL and driven once the chains are
       stitched
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, forces the clock gates on and selects the test clock

The top has no other ports. Which value each test input takes in each mode is
given in the Troon-SYG integration notes, section Test modes.


Descriptor links
================

A descriptor moves at a rising edge of ``clk`` at which both valid and ready
are high. ``in_ready`` comes straight from a register and does not depend on
``in_valid``. The guard reads ``in_desc`` only at a transfer. Once
``out_valid`` is high, it stays high, and ``out_desc`` and ``out_verdict`` hold
their values, until the transfer. The only exception is ``rst_n`` (see Resets).

Descriptors leave in the order in which they arrived. With ``out_ready`` held
high the guard takes one descriptor in every cycle, also under a flood of SYNs
from random sources and under a flood from one source. The latency from the
edge that takes a descriptor to the edge that delivers its verdict is at most
28 cycles while ``out_ready`` is high and no other descriptor holds it up.

The guard holds 128 descriptors in its buffer and 13 in its output stages (11
pipeline stages, the output register and its skid entry). While ``out_ready`` is
low and ``in_valid`` stays high, it takes descriptors until one of two limits is
reached, whichever comes first, and then ``in_ready`` stays low. No descriptor
is lost.

* The buffer is full. The guard then holds 141 descriptors.
* One bank has 21 SYNs waiting in the buffer, because a SYN leaves the buffer
  only after its bank has answered its lookup. A bank takes 16 lookups ahead
  of the retire and queues 5 more. The guard then takes exactly 3 more
  descriptors, which were already passing the ingress registers. If that
  bank's 21st waiting SYN is the Nth descriptor held, counted from the oldest
  in the output stages, the guard holds N + 3.

The output stages stop together once the skid entry is full. A stage that the
retire left empty, because the SYN due next still waited for its answer, stays
empty, and the guard then holds one descriptor less for each such stage. From
an empty guard, or after a drain, with 13 descriptors that need no lookup ahead
of the rest, the output stages fill without a gap. A stream without SYNs is
then held at 141 and a stream of SYNs of one bank at 37 (13 + 21 + 3). In mixed
traffic the count depends on which bank first has 21 SYNs waiting and where its
21st SYN falls, which differs from one stream of sources to another. When
``out_ready`` falls in traffic, some of the 3 descriptors may already have been
taken while older SYNs of that bank still left the buffer, so the guard holds
from N to N + 3, and at most 141.


Descriptor fields
=================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [383:368]
     - ``frame_len``, frame length in bytes
   * - [367]
     - ``ipv4``, set by the ingress parser when the frame is IPv4 and the
       headers below are filled in
   * - [366:320]
     - opaque metadata, always passed unchanged
   * - [319:160]
     - IPv4 header, its first 20 bytes in network order. Byte b is
       ``desc[319-8b -: 8]``.
   * - [159:0]
     - TCP header, 20 bytes in network order. Byte b is ``desc[159-8b -: 8]``.

The header fields that the guard reads or writes are the following.

.. list-table::
   :header-rows: 1
   :widths: 30 25 30 15

   * - Field
     - Bits
     - Field
     - Bits
   * - version
     - [319:316]
     - source port ``sport``
     - [159:144]
   * - IHL
     - [315:312]
     - destination port ``dport``
     - [143:128]
   * - total length
     - [303:288]
     - sequence number ``seq``
     - [127:96]
   * - identification
     - [287:272]
     - acknowledgment number
     - [95:64]
   * - flags and fragment offset
     - [271:256]
     - data offset
     - [63:60]
   * - MF
     - [269]
     - flags FIN, SYN, RST, PSH, ACK
     - [48], [49], [50], [51], [52]
   * - fragment offset
     - [268:256]
     - window
     - [47:32]
   * - TTL
     - [255:248]
     - TCP checksum
     - [31:16]
   * - protocol
     - [247:240]
     - urgent pointer
     - [15:0]
   * - header checksum
     - [239:224]
     -
     -
   * - source address ``saddr``
     - [223:192]
     -
     -
   * - destination address ``daddr``
     - [191:160]
     -
     -


Classes and verdicts
====================

A descriptor is TCP over IPv4 when ``ipv4`` is 1, version is 4, IHL is at
least 5, protocol is 6, MF is 0, the fragment offset is 0 and the data offset
is at least 5. The ingress parser places the TCP header in ``desc[159:0]``
after any IPv4 options, so a SYN with options is challenged like any other,
and its SYN-ACK has no options (IHL 5). A TCP descriptor is a SYN when SYN is
1 and ACK, RST and FIN are 0. It is an RST when RST is 1 and SYN is 0,
whatever ACK is. Every other TCP descriptor is plain TCP.

.. list-table::
   :header-rows: 1
   :widths: 10 18 42 30

   * - Code
     - Name
     - Descriptor
     - Leaves as
   * - 8'h00
     - ``FWD_OTHER``
     - not TCP over IPv4
     - unchanged
   * - 8'h01
     - ``FWD_TCP``
     - plain TCP
     - unchanged
   * - 8'h02
     - ``FWD_LISTED``
     - SYN whose source is listed
     - unchanged
   * - 8'h03
     - ``FWD_RST``
     - RST whose cookie does not check
     - unchanged
   * - 8'h40
     - ``REPLY_SYNACK``
     - SYN whose source is not listed
     - replaced by the SYN-ACK
   * - 8'h80
     - ``DROP_RST``
     - RST with a valid cookie, whose source is then inserted
     - unchanged, to be dropped

Bits [7:6] of a verdict give the action (0 forward, 1 reply toward the source,
2 drop) and bits [5:0] the reason. A descriptor that leaves unchanged is
bit-exact with the one that arrived.


Source hash
===========

The Toeplitz hash of the source address chooses the bank, the bucket and the
tag of a source. The key K[95:0] is held in ``TOEPLITZ_KEY0`` to ``KEY2``, and
K[95] is the first key bit. With x = ``saddr`` (x[31] first), result bit j
(j = 0 for the first) is::

    r[j] = XOR over i = 0 .. 31 of ( x[31-i] AND K[95-(i+j)] )

.. list-table::
   :header-rows: 1

   * - Result bits
     - Meaning
     - Order
   * - r[0] .. r[31]
     - ``tag[31:0]``
     - r[0] is ``tag[31]``
   * - r[32] .. r[39]
     - ``bucket[7:0]``
     - r[32] is ``bucket[7]``
   * - r[40], r[41]
     - ``bank[1:0]``
     - r[40] is ``bank[1]``

This is the Toeplitz hash used for receive-side scaling, taken over 42 output
bits, so the tag equals the usual 32-bit Toeplitz value of ``saddr`` under the
first 63 key bits. Key bits K[22:0] enter no output. They are stored all the
same and count toward ``TOEPLITZ_LOADED``.


Cookie
======

The cookie is ``{e[5:0], h[25:0]}``. Here e is an epoch and h is bits [25:0] of
the 32-bit output word of HalfSipHash-1-3, under the key in slot e[0], over a
13-byte message. HalfSipHash is the 32-bit variant in the reference
implementation by the authors of SipHash (SipHash: a fast short-input PRF). It
is used here with one compression round per message word and three
finalization rounds.

The message is the four-tuple of the SYN, in network byte order, and one byte
that holds the epoch:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - m0 .. m3
     - ``saddr[31:24]``, ``saddr[23:16]``, ``saddr[15:8]``, ``saddr[7:0]``
   * - m4 .. m7
     - ``daddr[31:24]`` .. ``daddr[7:0]``
   * - m8 .. m11
     - ``sport[15:8]``, ``sport[7:0]``, ``dport[15:8]``, ``dport[7:0]``
   * - m12
     - ``{2'b00, e}``

HalfSipHash reads words little-endian, so the words are the following, and the
rounds run in this order:

.. list-table::
   :header-rows: 1

   * - Word
     - Value
     - Rounds
   * - initial state
     - v0 = k0, v1 = k1, v2 = k0 ^ 32'h6c79_6765, v3 = k1 ^ 32'h7465_6462
     -
   * - w0
     - ``{saddr[7:0], saddr[15:8], saddr[23:16], saddr[31:24]}``
     - 1
   * - w1
     - ``{daddr[7:0], daddr[15:8], daddr[23:16], daddr[31:24]}``
     - 1
   * - w2
     - ``{dport[7:0], dport[15:8], sport[7:0], sport[15:8]}``
     - 1
   * - w3 (length and last byte)
     - ``{8'd13, 16'd0, 2'b00, e}``
     - 1
   * - finalization
     - v2 ^= 32'hff
     - 3
   * - output
     - v1 ^ v3
     -

Each word w is taken as v3 ^= w, one round, v0 ^= w. A key slot holds 64
bits, with k0 = bits [31:0] (key bytes 0 to 3) and k1 = bits [63:32] (key
bytes 4 to 7). Note that h is taken from the output word, not from the byte
string that the reference implementation writes out.

A SYN that misses gets a SYN-ACK whose cookie uses the current epoch. This
holds also when the slot that it sampled is unloaded. The cookie then uses the
key that the slot holds, and no RST checks against it while the slot stays
unloaded. An RST is checked with e = ``seq[31:26]``. It is valid when all of
the following hold:

* e equals the current epoch or the current epoch minus 1 (mod 64),
* slot e[0] is loaded,
* ``seq[25:0]`` equals h computed with e and slot e[0].

The four-tuple of the RST is taken as it stands, so a client's RST, which has
the addresses and ports of its SYN, hashes to the same cookie. The epoch, the
key of the chosen slot and its loaded flag are all sampled when the
descriptor enters the cookie pipeline.


SYN-ACK
=======

The SYN-ACK is built from the SYN's descriptor.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Field
     - Value
   * - ``frame_len``
     - 54
   * - ``ipv4`` and opaque metadata
     - unchanged
   * - IPv4 bytes 0 and 1
     - 8'h45, 8'h00
   * - total length
     - 40
   * - identification
     - 0
   * - flags and fragment offset
     - 16'h4000 (DF)
   * - TTL, protocol
     - 64, 6
   * - header checksum
     - computed
   * - ``saddr``, ``daddr``
     - the SYN's ``daddr``, the SYN's ``saddr``
   * - ``sport``, ``dport``
     - the SYN's ``dport``, the SYN's ``sport``
   * - ``seq``, acknowledgment number
     - the cookie, the cookie
   * - TCP byte 12 (data offset)
     - 8'h50
   * - TCP byte 13 (flags)
     - 8'h12 (SYN and ACK)
   * - window, urgent pointer
     - 0, 0
   * - TCP checksum
     - computed

The header checksum covers the 20 IPv4 header bytes. The TCP checksum covers a
pseudo-header (SYN-ACK ``saddr``, ``daddr``, a zero byte, protocol 6 and TCP
length 20) and the 20 TCP header bytes. Each is the one's-complement sum of
16-bit words with end-around carry, taken with the checksum field at zero. The
field holds the complement of that sum, which is 16'h0000 when the sum is
16'hFFFF.


Keys, epoch and enable
======================

The guard fails closed. ``in_ready`` stays low until the Toeplitz key and the
cookie key of the current epoch's slot are loaded and ``ENABLE`` is set.

Toeplitz key
   ``TOEPLITZ_LOADED`` is set once all three key words have been written since
   ``rst_n``, and only ``rst_n`` clears it. A write of a key word while
   ``ENABLE`` is 1 is refused with SLVERR and changes nothing. Write the key
   only when no descriptor is left in the guard (Troon-SYG integration notes,
   section Bringing up the guard). Until then, the insert of an RST still in
   the guard can use the new key or a mix of old and new words.

Cookie key staging
   ``COOKIE_KEY_LO`` and ``COOKIE_KEY_HI`` write a 64-bit staging register,
   which remembers which of its two words have been written. ``rst_n`` and
   every commit clear that record.

Epoch write
   A write of ``EPOCH`` with value E does the following in one core cycle. The
   epoch becomes E. Slot E[0] takes the staging register. Slot E[0] is marked
   loaded when both staging words were written since the last commit, and
   unloaded otherwise. When E differs from both the old epoch and the old
   epoch plus 1 (mod 64), slot ~E[0] is also marked unloaded, because no
   cookie of epoch E - 1 was ever issued under this sequence. When E equals
   the old epoch, slot ~E[0] and its loaded flag are left as they are, so the
   previous epoch's cookies still check.

After ``rst_n`` both slots are unloaded and the epoch is 0, so cookies of the
epoch before the first ``EPOCH`` write never check. To rotate the key, you
stage the next key and then write ``EPOCH`` with the current epoch plus 1.
The previous epoch's key then stays in the other slot, and its cookies still
check until the next rotation. An ``EPOCH`` write without a staged key leaves
the current slot unloaded, so ``in_ready`` falls.

A write that sets ``ENABLE`` from 0 to 1 starts a clear of every way in the
four banks. ``in_ready`` stays low from the write until the clear has ended,
and then rises once both keys are loaded. Clearing ``ENABLE`` lowers
``in_ready``. Descriptors already taken leave normally with their verdicts,
and the inserts of their RSTs are performed.


Aging
=====

The age time ``now`` is 8 bits, runs from 1 to 255 and is 1 after ``rst_n``.
It advances once every ``AGE_PERIOD`` core cycles and goes from 255 to 1,
never to 0. The first advance after ``rst_n`` comes ``AGE_PERIOD`` + 1 rising
edges after the core's internal reset falls. After a write of ``AGE_PERIOD``, the next advance comes at most
the new period later. A way holds a 32-bit tag and an 8-bit stamp, and stamp 0
means empty. For a stamp s that is not 0:

* its age is (``now`` - s) mod 255, from 0 to 254,
* the way is live when its age is at most ``LIFETIME``,
* the way is expired when its age is above ``LIFETIME``.

Lookups and inserts treat expired ways as empty. The aging sweep writes stamp
0 into expired ways and counts them in ``CNT_EXPIRE``. ``LIFETIME`` runs from
0 to 253, and a write of a larger value is stored as 253. A way expires at
the tick that makes its age ``LIFETIME`` + 1, and after age 254 it would look
new again, so you must keep ``AGE_PERIOD * (254 - LIFETIME)`` above the sweep
bound of section Bank partition.


Registers
=========

Every register is 32 bits wide. The state behind each register is held on the
core clock and is reset by ``rst_n`` alone.

.. list-table::
   :header-rows: 1
   :widths: 8 20 7 14 51

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x5359_4702
     - design identifier and version, see the table below
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``
   * - 0x08
     - ``STATUS``
     - RO
     -
     - bit 0 ``READY``, bit 1 ``CLEARING``, bit 2 ``BIST_BUSY``, bit 3
       ``TOEPLITZ_LOADED``, bit 4 ``COOKIE_LOADED0``, bit 5
       ``COOKIE_LOADED1``, bit 6 ``DRAINING``
   * - 0x0C
     - ``EPOCH``
     - RW
     - 0
     - bits [5:0] current epoch, whose write commits the staged cookie key
   * - 0x10
     - ``LIFETIME``
     - RW
     - 200
     - bits [7:0] lifetime in age ticks, 0 to 253, with a larger value
       stored as 253
   * - 0x14
     - ``AGE_PERIOD``
     - RW
     - 1,060,000
     - core cycles per age tick (1 ms), with 0 stopping the age time
   * - 0x18
     - ``SWEEP_PERIOD``
     - RW
     - 64
     - bits [15:0] core cycles between two sweep visits in each bank, with
       a write of 0 stored and read as 1
   * - 0x1C
     - ``AGE_NOW``
     - RO
     - 1
     - bits [7:0] age time ``now``
   * - 0x20
     - ``TOEPLITZ_KEY0``
     - WO
     -
     - key bits [95:64]
   * - 0x24
     - ``TOEPLITZ_KEY1``
     - WO
     -
     - key bits [63:32]
   * - 0x28
     - ``TOEPLITZ_KEY2``
     - WO
     -
     - key bits [31:0]
   * - 0x2C
     - ``COOKIE_KEY_LO``
     - WO
     -
     - staged k0, cookie key bytes 0 to 3 as a little-endian word
   * - 0x30
     - ``COOKIE_KEY_HI``
     - WO
     -
     - staged k1, cookie key bytes 4 to 7
   * - 0x40
     - ``CNT_IN``
     - RO
     - 0
     - descriptors taken on ``in_*``
   * - 0x44
     - ``CNT_OUT``
     - RO
     - 0
     - descriptors delivered on ``out_*``
   * - 0x48
     - ``CNT_LISTED``
     - RO
     - 0
     - verdicts ``FWD_LISTED``
   * - 0x4C
     - ``CNT_SYNACK``
     - RO
     - 0
     - verdicts ``REPLY_SYNACK``
   * - 0x50
     - ``CNT_RST_VALID``
     - RO
     - 0
     - verdicts ``DROP_RST``, each with a posted insert
   * - 0x54
     - ``CNT_RST_INVALID``
     - RO
     - 0
     - verdicts ``FWD_RST``
   * - 0x58
     - ``CNT_PASS``
     - RO
     - 0
     - verdicts ``FWD_OTHER`` and ``FWD_TCP``
   * - 0x5C
     - ``CNT_EVICT``
     - RO
     - 0
     - inserts that replaced a live way, all banks
   * - 0x60
     - ``CNT_EXPIRE``
     - RO
     - 0
     - ways emptied by the sweep, all banks
   * - 0x64
     - ``CNT_RST_PREV``
     - RO
     - 0
     - verdicts ``DROP_RST`` whose RST echoes the epoch before the one that
       the descriptor sampled

Unused register bits read as 0. ``STATUS`` has no value of its own, and right
after ``rst_n`` it shows ``CLEARING`` while the banks empty their ways.
``READY`` is high while the guard takes
traffic apart from flow control: ``ENABLE`` is set, both keys are loaded, and
no clear, self-test or core reset is in progress. ``CLEARING`` is high while
the banks empty their ways. After a write that sets ``ENABLE`` from 0 to 1, a
read taken after the write's response shows ``CLEARING`` until the clear has
ended. ``READY`` and ``in_ready`` rise 15 cycles after ``CLEARING`` falls. ``BIST_BUSY`` is
high from a self-test's start until its March tests end, and ``DRAINING`` is
high during the first part of that time, while the guard empties its buffer
and queues.

Counters are 32 bits wide and wrap. ``CNT_EVICT`` and ``CNT_EXPIRE`` add the
events of all four banks in the same cycle. A verdict counter counts its
descriptor no earlier than the verdict is decided and no later than its
transfer on ``out_*``. A read of a counter returns its value at the edge at
which the read's address is taken. ``CNT_IN`` and ``CNT_OUT`` then include
every transfer before that edge, and that edge is the read's time in the
window rule. When no descriptor is in the guard, ``CNT_IN`` equals
``CNT_OUT``, and ``CNT_OUT`` equals the sum of ``CNT_LISTED``,
``CNT_SYNACK``, ``CNT_RST_VALID``, ``CNT_RST_INVALID`` and ``CNT_PASS``.

``CNT_RST_PREV`` counts a ``DROP_RST`` verdict when the epoch that the RST
echoes (``seq[31:26]``) equals the sampled epoch minus 1 (mod 64). The sampled
epoch is the one that the descriptor took on entering the cookie pipeline, as
in section Cookie. The counter follows the window rule above, and it counts
only descriptors that ``CNT_RST_VALID`` also counts, so it is not part of the
sum. You can use the counter to decide when a second rotation is safe,
because it shows how many clients still answer with a cookie of the previous
epoch.

The register map differs between design versions only in ``ID`` and
``CNT_RST_PREV``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Design
     - ``ID``
     - Offset 0x64
   * - release 1.1
     - 0x5359_4701
     - unlisted, reads 0
   * - releases 1.2 and 1.3
     - 0x5359_4702
     - ``CNT_RST_PREV``


Register access
===============

The slave serves one access at a time. A write needs its address and its data,
which may arrive in either order, and the slave takes them in the same cycle
once both are valid. At an edge at which the slave is idle, it chooses a write
whose address and data are both valid, or otherwise a valid read. It takes the
chosen access at the next edge, even if an access of the other kind has
arrived by then. The next access is taken only after the response of the
previous one has been accepted.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Access
     - Response
     - Effect
   * - write of a Toeplitz key word while ``ENABLE`` is 1
     - SLVERR
     - none
   * - any other write to a listed register
     - OKAY
     - enabled bytes are written, and a write to a read-only register is
       ignored
   * - read of a listed register
     - OKAY
     - its value, with write-only registers read as 0
   * - read or write of an unlisted offset
     - OKAY
     - reads 0, writes are ignored

Only the bytes whose ``s_axi_wstrb`` bit is set are written, and the other
bytes keep their old value. A key word or ``EPOCH`` written with some or all
strobes low is still a write in the sense of section Keys, epoch and enable.
``bvalid`` and ``rvalid`` stay high, with their response and
data, until they are accepted. A write takes effect in the core no later than
the edge at which ``bvalid`` rises. Where it clears ``ENABLE``, ``in_ready`` is
low from that edge on, and where it unloads the current slot, from the next
edge on.


Resets
======

Each of the three resets is asserted asynchronously at its pin. ``rst_n`` and
``axi_rst_n`` reach the logic as a synchronous reset on their own clock. The
internal reset rises 2 or 3 rising edges after the pin falls (the larger count
when the pin changes close to an edge). The AXI internal reset falls 4 or 5
rising edges after ``axi_rst_n`` rises. The core's internal reset is held for
8 more cycles after its synchronizer releases it, so it falls 12 or 13 rising
edges after ``rst_n`` rises and lasts at least 8 cycles however short the
pulse. ``trst_n`` resets the TAP directly.

While the internal reset is high, every ready output and every valid output of
the domain is low. Count the rising edges of the domain's clock from the fall
of the pin. A transfer may still be accepted at the first three of them, and
it is then lost with the rest of the state. From the fourth edge on, no port of
the domain accepts a transfer until the reset has ended. ``out_valid`` can fall
in that window without a transfer, and that descriptor is lost.

The AXI ready outputs also stay low while the core is in reset. They are
gated by a copy of the core's internal reset taken on ``axi_clk``, so they
fall after the first rising edge of ``axi_clk`` at which the core is in reset,
and an access can still be taken at that edge. Such an access is not lost. It
waits until the core is out of reset and is then served, so a read returns
the value after the reset and a write takes effect after it.

.. list-table::
   :header-rows: 1
   :widths: 13 50 37

   * - Reset
     - Resets
     - Leaves alone
   * - ``rst_n``
     - Every core register takes the value in section Registers. The buffer
       and queues empty, both key slots, the Toeplitz key and the staging
       record are unloaded, and a running self-test stops with done and busy
       cleared. The fail bits of the last test are kept, and they are
       captured as 0 while the captured done is 0 (section Test access
       port). After release the banks clear every way.
     - The AXI protocol logic keeps its ready outputs low until the core is
       out of reset, and then serves waiting accesses. The TAP is left alone.
   * - ``axi_rst_n``
     - The AXI protocol logic is reset. An access in progress is abandoned
       without a response, and ``bvalid`` and ``rvalid`` fall. A write that
       was taken before the reset takes effect at most once. The reset alone
       never starts a register access in the core and never gives a
       response.
     - Keys, epoch, lifetime, periods, ``ENABLE``, counters and traffic are
       left alone.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset with instruction ``IDCODE``.
     - A running self-test goes on, and its status can be read afterwards.

You must hold ``tms`` high while ``trst_n`` rises. The TAP then follows
``tms`` from the first ``tck`` edge after the release. An access offered from
the first cycle after a reset ends is served normally.


Test access port
================

The TAP is an IEEE 1149.1 controller on ``tck``. ``tdo`` comes from a register
on the falling edge of ``tck``. It is driven only in Shift-IR and Shift-DR and
is 0 otherwise, since the pin has no third state. The instruction register has
4 bits and captures 4'b0001. Every data register shifts from ``tdi`` toward
``tdo``, with bit 0 out first.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Code
     - Instruction
     - Data register
   * - 4'b0001
     - ``IDCODE``
     - 32 bits, 32'h1535_9001: version 4'h1, part 16'h5359, manufacturer
       11'h000 (a parameter that chip integration sets), bit 0 is 1. Selected
       in Test-Logic-Reset.
   * - 4'b1000
     - ``MBIST``
     - 28 bits, see below
   * - 4'b1111 and every other code
     - ``BYPASS``
     - 1 bit, captures 0

In Capture-DR the ``MBIST`` register loads ``{fail[25:0], busy, done}``, so
bit 0 is done and bit 1 is busy. An Update-DR with bit 0 set starts the
self-test, and the start leaves the TAP at the falling edge of ``tck`` in
Update-DR. A start is ignored while a test is busy or the core is in reset.
From that Update-DR on, every Capture-DR loads done 0 until the test has
ended, including the first one, reached through Select-DR-Scan, whatever the
speed and duty cycle of either clock. Busy loads as 1 only while done is 0.
The fail bits load as 0 with done 0, and with done 1 they hold the result of
the test that set done, one bit for each macro:

.. list-table::
   :header-rows: 1

   * - Fail bit
     - Macro
   * - 0 to 5
     - descriptor buffer words 0 to 5
   * - 6 + 5b + m
     - bank b (0 to 3), macro m: 0 to 3 the tag macros, 4 the age macro

A start takes the guard through these steps:

1. ``in_ready`` falls and ``DRAINING`` rises.
2. Every descriptor already taken leaves with its verdict, which needs
   ``out_ready``.
3. March C- runs at core speed on all 26 macros at once.
4. The done bit rises with the fail bits, and the banks clear every way.
5. Traffic resumes if the guard is enabled.

The tables are empty after a self-test, so every source must authenticate
again. The done bit stays high until the next start or ``rst_n``. A
Capture-DR at one of the first three rising edges of ``tck`` after ``rst_n``
falls can still load done 1 with the fail bits of the test that set it.
Later ones load done 0, busy 0 and fail bits 0 until the next start. A
``trst_n`` within one ``tck`` period after the starting Update-DR can cancel
the start, and the test must then be started again.


Bank partition
==============

The partition ``syg_bank`` holds 256 buckets of 16 ways. It runs on the core
clock, and its inputs and outputs change on its rising edge.

.. list-table::
   :header-rows: 1
   :widths: 24 9 7 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's internal core reset
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1
     - request link
   * - ``req_op``
     - in
     - 1
     - 0 ``LOOKUP`` (answered), 1 ``INSERT`` (posted, no response)
   * - ``req_bucket``
     - in
     - 8
     - bucket
   * - ``req_tag``
     - in
     - 32
     - tag
   * - ``rsp_valid``
     - out
     - 1
     - one pulse for each ``LOOKUP``, in request order
   * - ``rsp_hit``
     - out
     - 1
     - the lookup found a live way with its tag
   * - ``cfg_lifetime``
     - in
     - 8
     - ``LIFETIME``
   * - ``cfg_now``
     - in
     - 8
     - age time, 1 to 255
   * - ``cfg_sweep_period``
     - in
     - 16
     - cycles between sweep visits, with 0 acting as 1
   * - ``cfg_clear``
     - in
     - 1
     - one-cycle pulse that starts a clear of every way
   * - ``stat_busy``
     - out
     - 1
     - a clear or a self-test is in progress and no request is taken
   * - ``stat_evict``
     - out
     - 1
     - pulses when an insert has replaced a live way
   * - ``stat_expire``
     - out
     - 5
     - ways emptied by the sweep visit that ends in this cycle, 0 to 16
   * - ``stat_sweep_wrap``
     - out
     - 1
     - pulses when the sweep passes from bucket 255 to bucket 0
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse, given only while the bank is idle
   * - ``bist_done``
     - out
     - 1
     - the test has ended, cleared by ``bist_start`` and by reset
   * - ``bist_fail``
     - out
     - 5
     - bits [3:0] tag macros 0 to 3, bit 4 age macro, valid with
       ``bist_done``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - chain segments, with ``scan_out`` low in the RTL
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan enable, and test mode, which forces the clock gates on

A request moves at a rising edge at which ``req_valid`` and ``req_ready`` are
both high. The bank queues up to four requests. ``req_ready`` comes from a
register and falls when fewer than two entries are free, because a request can
still be taken in the cycle in which that register updates. The top sends a
``LOOKUP`` only when it has room for its response, so the bank never stalls a
response.

Each ``LOOKUP`` and ``INSERT`` takes effect atomically, in request order:

* ``LOOKUP``: the response is a hit when a live way holds the tag. A hit
  whose stamp differs from ``now`` sets the stamp to ``now``.
* ``INSERT``: when a live way holds the tag, its stamp becomes ``now``.
  Otherwise the victim is the lowest-numbered empty or expired way, or, when
  there is none, the way with the largest age (ties to the lowest number). The
  victim takes the tag and stamp ``now``, and ``stat_evict`` pulses when it
  was live.

When two live ways hold the tag, which can happen only after ``LIFETIME`` has
been raised, the lowest-numbered of them is the hit and the one refreshed.

The sweep visits one bucket every ``cfg_sweep_period`` cycles, from bucket 0
to 255 and round again, and empties the expired ways of that bucket. The bank
places its visits between requests as it chooses. Under any traffic every
bucket is visited at least once in every ``256 * (cfg_sweep_period + 16)``
cycles. This includes a flood of lookups of one bucket.

After reset, on ``cfg_clear`` and at the end of a self-test, the bank writes
stamp 0 into every way of its 256 buckets, with ``req_ready`` low and
``stat_busy`` high, and then resumes. A request taken before ``cfg_clear``
completes before the clear begins.

With no contention, a ``LOOKUP`` taken at rising edge N has ``rsp_valid``
high, to be sampled at edge N + 7 at the latest. The bank takes a request in
every cycle when no write-back stands in the way, in particular for a flood
of lookups of one bucket with the sweep running.


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource, or says that the order between them is free.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - two requests of one bucket in consecutive cycles
     - Each sees the effect of the one before it. Two inserts of different
       tags into a full bucket each replace the victim that the rule of
       section Bank partition gives after the one before. When every way
       then has age 0, the second replaces the lowest-numbered way, which
       can be the way that the first one replaced. Two inserts of one tag
       leave a single way.
   * - an insert and a lookup of the same source in one bank
     - Request order decides. A lookup behind the insert hits, and one ahead
       of it does not.
   * - a posted insert and lookups waiting for the same bank at the top
     - The insert goes first, also ahead of lookups that were waiting before
       it arrived, so a lookup never keeps an insert waiting.
   * - an RST's insert and a later SYN of the same source
     - A SYN taken before the RST's verdict has been delivered on ``out_*``
       may reach its bank ahead of the insert, and is then challenged once
       more with ``REPLY_SYNACK``. The client's next RST checks again and
       refreshes the same way. A SYN taken after that delivery is looked up
       after the insert.
   * - two SYNs of one source one cycle apart
     - Both are looked up in order. When both miss, both get a SYN-ACK with
       the same cookie if their four-tuple and epoch are equal.
   * - a sweep visit and a request on one bucket
     - The order is free. Because expired ways count as empty, the response,
       the victim and the final contents are the same either way. Only
       ``CNT_EXPIRE`` differs, since an expired way that an insert takes
       before the visit is not counted.
   * - an age tick while a request or visit is in flight
     - The order is free. Each uses the ``now`` of the cycle in which it takes
       effect.
   * - a write of ``AGE_PERIOD`` while the age time runs
     - The next advance of ``now`` comes at most the new period after the
       write.
   * - a write of ``LIFETIME`` or ``SWEEP_PERIOD`` under traffic
     - The order is free for requests in flight. Later requests and visits
       use the new value.
   * - an ``EPOCH`` write while descriptors are in the cookie pipeline
     - Each descriptor uses the epoch, slot key and loaded flag that it
       sampled on entering the pipeline. A SYN-ACK carries the epoch that its
       cookie was computed with.
   * - ``EPOCH`` written with the current epoch
     - Slot E[0] takes the staged key and is marked loaded only if both words
       were staged. Slot ~E[0] and its loaded flag are unchanged, so RSTs of
       the previous epoch still check.
   * - key rotation (``EPOCH`` = epoch + 1) with RSTs of the previous epoch
       in flight
     - An RST of the outgoing current epoch is valid whether it entered the
       pipeline before or after the write, and ``CNT_RST_PREV`` counts it only
       if it entered after the write. An RST of the epoch before that is
       valid only if it entered before the write, and gets ``FWD_RST``
       otherwise.
   * - an AXI write and read arriving together
     - The write is served first, and the read returns the value after it.
   * - a Toeplitz key write while ``ENABLE`` is 1
     - Refused with SLVERR and no effect, whether or not ``READY`` is high.
   * - ``ENABLE`` set from 0 to 1 while descriptors taken earlier are still
       in the guard
     - The order is free. Their lookups and inserts take effect before or
       after the clear. An entry written before it is removed, and one written
       after stays until it expires or is evicted. Under a new Toeplitz key
       such an entry matches a source only by chance.
   * - ``ENABLE`` set from 0 to 1 during a clear
     - The order is free, and every way is empty when ``CLEARING`` falls.
   * - a self-test start while traffic flows
     - Traffic drains first, as in section Test access port. No taken
       descriptor is lost, and no new one is taken until the test and the
       clear after it have ended.
   * - a self-test start during a clear, or an ``ENABLE`` write during a
       self-test
     - The test starts after the clear. ``ENABLE`` changes at once, and
       ``in_ready`` stays low until the test and its clear have ended.
   * - a self-test start while a test is busy or the core is in reset
     - The start is ignored.
   * - ``trst_n`` asserted while a start crosses from the TAP
     - The order is free. The test either starts or not, and ``BIST_BUSY``
       shows which.
   * - ``rst_n`` while an AXI access is in progress
     - An access whose address was taken before the core reset still gets its
       response. A write that reaches the core before the reset is then
       overwritten by the reset value, and one that reaches it later is
       performed after the reset. A read returns the old value or the value
       after the reset. Later accesses wait until the core is out of reset.
   * - an AXI access taken at the edge at which the AXI ready outputs fall
       for a core reset
     - It waits and is served after the core reset, as in section Resets.
   * - ``axi_rst_n`` while the core performs an AXI write
     - The write is performed completely or not at all, and no response is
       given. Read ``STATUS`` or the register to find out which.
   * - ``axi_rst_n`` alone after a completed access
     - No register changes, no access is repeated and no response appears.
       The first access after the release is served normally.
   * - ``rst_n`` during a self-test
     - The test stops, its status clears, and the banks clear every way after
       release.
   * - ``trst_n`` during a self-test
     - The test runs to its end.
