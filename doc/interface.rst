Rosarno-SEQ interface
=====================

Rosarno-SEQ takes packet headers from the parser, checks each packet
sequence number (PSN) against the cached receive context of its peer and
returns one result per header to the receive DMA. Contexts live in host
memory and are cached in four slices. This page gives everything that can be
seen at the unit's ports and registers. Widths and codes are also in
``rtl/common/rseq_pkg.sv``. The input and output delays that the unit is
closed to are in *Rosarno-SEQ integration notes*, Port budgets.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.1 GHz (909 ps). The header, result and AXI ports and
       scan chains 0 to 7 are synchronous to it.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous at the port. Also the ARESETn of
       the AXI interface.
   * - ``reg_clk``
     - in
     - Register clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``reg_rst_n``
     - in
     - Register reset, active low, asynchronous at the port.

Either reset may be asserted at any time and must be held for at least 16
cycles of its own clock, with that clock running, because every flop behind
the synchronizers is reset synchronously. At power-up both must be asserted,
and the register reset must have been held for 16 register-clock cycles
before the core reset is released, because until then the register side of
the bridge holds unknown values that the core could take for a request. Each
reset passes a two-flop synchronizer, so it takes effect two to three cycles
after it reaches the port and is released the same way.

A core reset alone empties the cache, the miss entries, the early-header
buffer and the victim buffer without any write-back, and sets every register
to its reset value. Contexts that were cached and not yet written back are
lost, and host memory keeps its older copy. Headers and results in flight are
dropped. AXI transactions that are outstanding at the reset are dropped too.
The interconnect port that serves the unit is reset by the same
``core_rst_n``, and the unit never accepts a response that belongs to a
request from before the reset. After the release each slice clears its tag
array, which takes about 260 core cycles, and ``hdr_in_ready`` stays low
until that is done. A testbench waits for ``hdr_in_ready`` rather than count
these cycles.

During a core reset the register port performs no access. A request that
arrives during a core reset, or that the core side has not performed when
the reset begins, is performed once the reset ends and is then acknowledged.
An access that the core side performed just before a core reset is
acknowledged up to three register-clock cycles after it, which can be during
the reset or just after a short one, with the value read before the reset.
It is acknowledged once and is not performed again.

A register reset alone resets only the register side of the register
bridge. Configuration, status and counters live in the core domain and keep
their values. An access that is in progress when the register reset arrives
is not acknowledged, and it may or may not have taken effect in the core. If
``csr_req`` is still high after the release, the bridge starts the access
again once the core side has finished the previous one.

While the logic behind a port is in reset, the port accepts nothing. The
outputs behave as follows, where "in reset" starts with the first cycle of
the synchronized reset of the output's own domain.

.. list-table:: Outputs in and after reset
   :header-rows: 1
   :widths: 30 30 40

   * - Output
     - In reset
     - After the release
   * - ``hdr_in_ready``
     - 0
     - 0 until the tag clear is done
   * - ``res_out_valid``
     - 0
     - 0 until the first result
   * - ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``
     - 0, from the cycle in which ``core_rst_n`` is low at the port
     - 0 until the first transfer
   * - ``axi_rready``
     - 0
     - 1
   * - ``axi_bready``
     - 0
     - 1, and it stays 1
   * - ``csr_ack``
     - 0
     - 0 until the first access is done
   * - ``csr_rdata``
     - 0
     - 0 until the first access is done
   * - ``res_out_data``, ``axi_arid``, ``axi_araddr``, ``axi_awid``,
       ``axi_awaddr``, ``axi_wdata``
     - not reset
     - undefined while their valid is low

The AXI valids fall with ``core_rst_n`` at the port, before the synchronized
reset, as the AXI interface asks of a master while ARESETn is asserted.

Header in
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``hdr_in_valid``
     - 1
     - in
     - A header is offered.
   * - ``hdr_in_ready``
     - 1
     - out
     - The unit takes the header in a cycle with both high.
   * - ``hdr_in_data``
     - 128
     - in
     - Header descriptor.

The usual valid/ready rules apply. Once ``hdr_in_valid`` is high it stays
high with the same data until the header is taken. ``hdr_in_ready`` is
formed from the unit's registers alone and does not depend on
``hdr_in_valid``. It is low during reset and the tag clear after it, from a
``FLUSH`` write until the flush ends, and while the unit's table of headers
in flight is full. That table holds 24 headers. At most 19 new headers wait
in it for their result or their park, one fewer for each replayed header that
it holds, so that entries always remain for replays.

.. list-table:: Header descriptor
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 39:0
     - ``key``
     - Source key, the peer and the job on it.
   * - 63:40
     - ``psn``
     - Packet sequence number.
   * - 127:64
     - ``handle``
     - Opaque handle, returned unchanged in the result.

Result out
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``res_out_valid``
     - 1
     - out
     - A result is offered.
   * - ``res_out_ready``
     - 1
     - in
     - The receive DMA takes the result in a cycle with both high.
   * - ``res_out_data``
     - 128
     - out
     - Result descriptor.

``res_out_valid`` and ``res_out_data`` are formed from registers. Once
``res_out_valid`` is high it stays high with the same data until the result
is taken, except in reset. ``res_out_valid`` does not depend on
``res_out_ready``.

.. list-table:: Result descriptor
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:0
     - ``handle``
     - The header's handle.
   * - 87:64
     - ``expected``
     - Expected PSN of the context after this header.
   * - 89:88
     - ``status``
     - 0 in order, 1 in window, 2 duplicate, 3 out of window.
   * - 90
     - ``ack``
     - The sender should be acknowledged up to ``expected``.
   * - 91
     - ``error``
     - The context could not be fetched. ``status``, ``expected``, ``ack``
       and ``bitmap`` are then zero.
   * - 127:92
     - ``bitmap``
     - Bits 35:0 of the receive bitmap after this header.

Every accepted header gets exactly one result. Results of headers with the
same key leave in the order in which the headers were accepted. Results of
headers with different keys may leave in any order. Without contention (a
cached context, an empty unit and ``res_out_ready`` high) the result is
valid 10 cycles after the cycle in which the header was taken.

Sequence check
--------------

A context is 128 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 23:0
     - ``expected``
     - E, the next PSN expected in order.
   * - 47:24
     - ``acked``
     - A, the PSN up to which the sender was last asked to be acknowledged.
   * - 111:48
     - ``bitmap``
     - B. Bit i is set when PSN E + 1 + i has been received.
   * - 127:112
     - ``credit``
     - C, headers counted since the last acknowledgement.

For a header with PSN p, let d = (p - E) mod 2^24. All PSN arithmetic is
modulo 2^24.

.. list-table::
   :header-rows: 1

   * - Case
     - Status
     - New context
   * - d = 0
     - in order
     - Let t be the number of consecutive ones in B from bit 0 (0 to 64).
       E becomes E + 1 + t and B becomes B shifted right by t + 1, with
       zeros shifted in.
   * - 1 <= d <= 64 and B[d-1] = 0
     - in window
     - B[d-1] is set.
   * - 1 <= d <= 64 and B[d-1] = 1
     - duplicate
     - unchanged, except for the acknowledgement below
   * - d >= 2^23
     - duplicate
     - unchanged, except for the acknowledgement below
   * - 65 <= d < 2^23
     - out of window
     - unchanged

An in-order or in-window header is counted. For a counted header let
c = C + 1. If c is at least ``CONTROL.ACK_INTERVAL``, ``ack`` is set, A becomes
the new E and C becomes zero. Otherwise C becomes c. A duplicate also sets
``ack``, and A becomes E and C zero. An out-of-window header leaves A and C
alone and never sets ``ack``. For example, with E = 1000, B = 0 and an
interval of 16, PSNs 1000, 1002, 1001 give in order (E = 1001), in window
(B = 1) and in order (E = 1003, B = 0).

Headers of one key are checked in arrival order against the newest context,
so two headers with the same PSN back to back give one counted result and
one duplicate.

Context addresses and hashing
-----------------------------

The context of key K lives in host memory at ``BASE + K x 16``, where
``BASE`` is the 64-bit register pair ``BASE_HI`` and ``BASE_LO`` (its low four
bits read as zero). The unit reads a context with one AXI read of one beat
and writes it back with one AXI write of one beat.

The key is hashed by a 40 x 40 upper-triangular Toeplitz matrix over GF(2)
with a unit diagonal. With t the 40-bit row ``HASH_ROW`` = 0xB53C96E14B
(bit 0 is 1), hash bit i is the XOR of t[j - i] AND K[j] over j from i to 39.
Hash bits 1:0 pick the slice, bits 9:2 the set and bits 39:10 form the tag.
The matrix is invertible, so the key is recovered from slice, set and tag and
never stored in the cache. Every (slice, set) pair receives exactly 2^30 of
the 2^40 keys. The hash is linear, so keys whose differences lie in the
kernel of hash bits 9:0 share a slice and set, and an even spread of a given
set of keys is likely but not guaranteed.

AXI master
----------

The unit is an AXI4 master with 128-bit data and 64-bit addresses. Every
transfer is a single beat of 16 bytes, aligned, with all byte lanes written.
The integration ties the signals that the unit does not drive to those
values: ``AxLEN`` = 0, ``AxSIZE`` = 4, ``AxBURST`` = INCR, ``WSTRB`` all ones,
``WLAST`` = 1, ``AxLOCK``, ``AxCACHE``, ``AxPROT`` and ``AxQOS`` as the
host-memory cache expects for normal non-secure data. ``RLAST`` is not read.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``axi_arid``
     - 8
     - out
     - Slice in bits 7:6, miss entry (0 to 39) in bits 5:0
   * - ``axi_araddr``
     - 64
     - out
     - Context address, bits 3:0 zero
   * - ``axi_arvalid`` / ``axi_arready``
     - 1 / 1
     - out / in
     -
   * - ``axi_rid``
     - 8
     - in
     - The ``axi_arid`` of an outstanding read
   * - ``axi_rdata``
     - 128
     - in
     - Context
   * - ``axi_rresp``
     - 2
     - in
     - OKAY (0) or EXOKAY (1) is a success, SLVERR or DECERR an error. Only
       bit 1 is read.
   * - ``axi_rvalid`` / ``axi_rready``
     - 1 / 1
     - in / out
     - ``axi_rready`` is low while the unit's four fill buffers are in use
   * - ``axi_awid``
     - 5
     - out
     - Victim-buffer entry (0 to 31)
   * - ``axi_awaddr``
     - 64
     - out
     - Context address, bits 3:0 zero
   * - ``axi_awvalid`` / ``axi_awready``
     - 1 / 1
     - out / in
     -
   * - ``axi_wdata``
     - 128
     - out
     - Context
   * - ``axi_wvalid`` / ``axi_wready``
     - 1 / 1
     - out / in
     -
   * - ``axi_bid``
     - 5
     - in
     - The ``axi_awid`` of an outstanding write
   * - ``axi_bresp``
     - 2
     - in
     - as ``axi_rresp``
   * - ``axi_bvalid`` / ``axi_bready``
     - 1 / 1
     - in / out
     - ``axi_bready`` is high while the unit is out of reset

Read IDs are all different among outstanding reads, and so are write IDs,
so responses may come back in any order. A response must carry the ID of an
outstanding transfer. The unit can have up to 160 reads and 32 writes
outstanding. It offers at most one new read address in any four cycles.
How reads and writes of one key are ordered is given under Requests that
meet.

The unit offers one write at a time. ``axi_awvalid`` and ``axi_wvalid``
rise in the same cycle, each stays high until its own handshake, and the
next write is offered only after both handshakes. A write therefore takes at
least five cycles from one AW handshake to the next. The subordinate may
take AW and W in either order, or wait for ``WVALID`` before it raises
``AWREADY``.

The host-memory cache must answer every write within 200 cycles of its W
beat. The victim buffer is sized for that at full load. A slower answer does
not break the function but slows fills. Reads may take any time. A fill takes
about 1,000 cycles in the intended system.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``csr_req``
     - 1
     - in
     - Request, held high until ``csr_ack`` rises
   * - ``csr_write``
     - 1
     - in
     - 1 for a write
   * - ``csr_addr``
     - 16
     - in
     - Byte address, bits 1:0 ignored
   * - ``csr_wdata``
     - 32
     - in
     - Write data
   * - ``csr_ack``
     - 1
     - out
     - Acknowledge
   * - ``csr_rdata``
     - 32
     - out
     - Read data, valid while ``csr_ack`` is high. It has no meaning for a
       write.

All are synchronous to ``reg_clk``. The handshake has four phases. The
requester raises ``csr_req`` with ``csr_write``, ``csr_addr`` and
``csr_wdata`` stable, the unit raises ``csr_ack`` once the access is done,
the requester drops ``csr_req``, and the unit drops ``csr_ack``. The
requester keeps all request inputs stable from the rise of ``csr_req`` to the
fall of ``csr_ack``. A request raised again right after ``csr_ack`` falls
waits until the core side has finished the previous access. A whole access
takes about ten register-clock cycles.

The access itself takes place in one core cycle between the rise of
``csr_req`` and the rise of ``csr_ack``. A read returns the register's value
in that cycle, and a write takes effect at its end.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x52530001
     - Unit identifier
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0x00001000
     - Bit 0 ``FLUSH``: writing 1 starts a flush, and the bit reads 1 until
       it is done. Writing 0 has no effect. Bits 15:8 ``ACK_INTERVAL``:
       counted headers per acknowledgement (0 and 1 both ask for every
       one). Every write to ``CONTROL`` sets ``ACK_INTERVAL`` from bits
       15:8, so a write that starts a flush must carry the interval too.
       Other bits read zero.
   * - 0x0008
     - ``BASE_LO``
     - RW
     - 0
     - Bits 31:4 of the context base. Bits 3:0 read zero.
   * - 0x000C
     - ``BASE_HI``
     - RW
     - 0
     - Bits 63:32 of the context base
   * - 0x0010
     - ``STATUS``
     - RO
     - 0x00000002
     - Bit 0 flush busy (as ``CONTROL.FLUSH``), bit 1 tag clear after reset
       busy, bits 15:8 headers in the early-header buffer (saturating at
       255), bits 21:16 victim entries that hold a context (0 to 32). Bit 1
       falls when the tag clear is done, so the value after that is 0.
   * - 0x0020
     - ``HEADERS``
     - RO
     - 0
     - Results taken on ``res_out``
   * - 0x0024
     - ``HITS``
     - RO
     - 0
     - Results taken on ``res_out`` whose header never parked
   * - 0x0028
     - ``MISSES``
     - RO
     - 0
     - Context fetches started (AR handshakes)
   * - 0x002C
     - ``EVICTIONS``
     - RO
     - 0
     - Write-backs answered (B handshakes), failed ones included
   * - 0x0030
     - ``FETCH_ERRORS``
     - RO
     - 0
     - R beats with SLVERR or DECERR
   * - 0x0034
     - ``WRITE_ERRORS``
     - RO
     - 0
     - B responses with SLVERR or DECERR
   * - 0x0038
     - ``RETRIES``
     - RO
     - 0
     - Lookups answered with retry inside the unit, up to two a cycle

Counters are 32 bits and wrap. A counter counts its event up to three core
cycles late. A read of an unlisted address returns zero, and a write to it,
or to a read-only register, is ignored. ``BASE_LO`` and ``BASE_HI`` must not
be written while headers are in flight or a flush runs (see Requests that
meet).

Flush
-----

Writing 1 to ``CONTROL.FLUSH`` writes every cached context back to host memory
and empties the cache. ``hdr_in_ready`` falls within two core cycles of the
write, before ``csr_ack`` rises, and stays low. Headers already accepted are
answered first, including those waiting for a fetch. Then every valid line is
evicted, and the flush ends when the last write-back has its B response.
``CONTROL.FLUSH`` then reads 0 and ``hdr_in_ready`` rises again. A second
write of 1 during a flush has no further effect. A write of 1 after
``FLUSH`` reads 0 starts a new flush.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Shift enable. Held low in functional use.
   * - ``test_mode``
     - 1
     - in
     - Clock gates open, resets from the port. Held low in functional use.
   * - ``scan_in``
     - 9
     - in
     - Chains 0 to 7 on ``core_clk``, chain 8 on ``reg_clk``
   * - ``scan_out``
     - 9
     - out
     - Chain outputs. Low in the RTL, connected when scan is inserted.

The chains, their lengths and the shift rate are in *Rosarno-SEQ integration
notes*, Scan.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one key,
address or resource. Where it says the order is free, no result at the ports
depends on it.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Two headers of one key, back to back or further apart
     - Checked in acceptance order, each against the context that the one
       before it left. Their results leave in acceptance order.
   * - Headers of different keys, in one slice or one set
     - Independent. Their results may leave in any order.
   * - A header of a key whose context is being fetched
     - It waits and is answered after the fill, in acceptance order with
       the other waiting headers of its key.
   * - A header of a key whose line a fill of another key evicts
     - Headers that reach the slice before the fill are checked in the
       cache, and their updates are in the write-back. Later ones start a
       new fetch, which waits for the write-back. The results are those of a
       key that stayed cached.
   * - A header and a fill of another key in one set
     - The order is free.
   * - More misses in one set at once than it has ways free to replace
     - A way whose waiting headers are still being replayed is never
       replaced. A fill that finds no way to replace is offered again 16
       cycles later, and other fills of the slice may go first. No header
       is lost.
   * - A fetch of a key whose write-back is outstanding
     - The read is offered only after the write's B response has been
       taken. Until then the fetch goes back to the end of its slice's miss
       queue each time it comes round, and fetches of other keys pass it.
   * - An AXI read and write of one address
     - Never both outstanding. A key is read at most once at a time, has at
       most one write outstanding and is never written while it is being
       read.
   * - R beats of different reads, and R and B in one cycle
     - The order is free.
   * - A failed read (SLVERR or DECERR)
     - Not retried. Every header of that key that waits in the early-header
       buffer for that context gets a result with ``error`` set. A header of
       the key that the unit holds for retry at the failure (counted in
       ``RETRIES``), or that is taken before the last of these error results
       has left, gets either an error result or, after a new fetch, a normal
       one. A header taken after that starts a new fetch.
   * - A failed write (SLVERR or DECERR)
     - The context is lost and ``WRITE_ERRORS`` counts it. The victim entry
       is freed as after a success. The next fetch of the key returns what
       host memory held before.
   * - ``ACK_INTERVAL`` written during traffic
     - A header taken after the write's ``csr_ack`` is checked with the new
       value, and one taken before it with either value.
   * - ``BASE_LO`` or ``BASE_HI`` written during traffic or a flush
     - Not allowed. Each fetch or write-back uses the value of the register
       pair in one cycle, which between the two writes may be half old and
       half new.
   * - A counter or ``STATUS`` read during traffic
     - The value in the cycle of the access.
   * - ``FLUSH`` written during traffic
     - As in Flush above. The contexts that the headers accepted before the
       write leave in the cache are written back with all the others.
   * - ``FLUSH`` written during a flush
     - No further effect, but the write sets ``ACK_INTERVAL``.
   * - Results held back by ``res_out_ready`` while headers arrive
     - Headers are taken until the table of headers in flight is full, and
       then ``hdr_in_ready`` falls. With every header a hit, 21 headers are
       taken: two whose results wait in the result registers and 19 in the
       table. No result is lost or reordered.
   * - A header or register access in the first cycle after a reset
     - See Clocks and resets. A header waits for the tag clear, and a
       register access is performed once both the core side and the
       register side are out of reset.

Performance
-----------

With all contexts cached the unit accepts one header per cycle, with each
result 10 cycles after its header, as long as the hits do not keep returning
to lines that share one context SRAM. Each slice keeps its contexts in four
single-port SRAMs, and way w of set s lives in SRAM (w + r) mod 4, where r is
the XOR of the set's four bit pairs, so lines of one way in sets a power of
two apart spread over the four. Hits that cycle through lines of one slice
with equal way and equal r (for example 32 lines in way 0 of sets 1, 4, 11,
14 and so on, all with r = 1) are taken at about one every two cycles, and
their results then leave up to 44 cycles after their headers. Random keys
over all slices lose a cycle to this only now and then. With 10% of
headers missing, fetch latency of 1,000 cycles and write answers within 200
cycles it sustains one header per cycle as long as the misses spread over
the slices. Each slice holds 40 miss entries, so with a 1,000-cycle fetch a
slice can start one new miss every 25 cycles on average, against one every 40
cycles that full load asks of it. A header whose context is being fetched
waits in the 256-entry early-header buffer. While that buffer or a slice's
miss entries are full the unit takes headers more slowly, and it never drops
one.
