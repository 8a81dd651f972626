Rosarno-SEQ microarchitecture
=============================

The top hashes each header, keeps it in an in-flight table and sends a lookup
to one of four slices. The slice looks the peer up in its tag array, checks
the PSN against the newest copy of the context and answers with a result, a
park or a retry. A header that parks is written to the early-header buffer
and linked behind the other headers that wait for the same context. When the
context arrives over AXI, the top sends it to the slice as a fill, the slice
installs it and asks the top to replay the waiting headers, and each replayed
header then gets its result like a hit. This page gives the slice port, the
lookup pipeline and the rules that keep headers of one peer in order.

Slice port
----------

Every signal of the slice port is registered on both sides, except
``gate_en``, which goes straight to the slice's root clock gate. No ready
crosses the port: the top keeps credits for each kind of request that the
slice can make, and the slice never needs to stall the top, because its
pipeline never stalls.

.. list-table:: Top to slice
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``core_rst_n``
     - 1
     - Synchronized core reset from a top flop, active low
   * - ``lookup_valid``
     - 1
     - An operation enters the pipeline
   * - ``lookup_op``
     - 2
     - 0 new header, 1 replayed header, 2 fill, 3 flush
   * - ``lookup_id``
     - 5
     - In-flight table entry of a header; returned in its response
   * - ``lookup_resume``
     - 1
     - First new header after the top has seen a retry from this slice
   * - ``lookup_set``
     - 8
     - Set (header, flush)
   * - ``lookup_tag``
     - 30
     - Tag (header)
   * - ``lookup_psn``
     - 24
     - PSN (header)
   * - ``lookup_slot``
     - 8
     - Early-header slot of a replayed header
   * - ``lookup_entry``
     - 6
     - Miss entry of a fill
   * - ``lookup_ack_interval``
     - 8
     - ``CONTROL.ACK_INTERVAL``, static
   * - ``fill_valid``
     - 1
     - A fill beat
   * - ``fill_last``
     - 1
     - 0 for bits 63:0 of the context, 1 for bits 127:64
   * - ``fill_error``
     - 1
     - The fetch failed (with both beats)
   * - ``fill_data``
     - 64
     - Context half
   * - ``slot_valid``
     - 1
     - A free early-header slot is granted to the slice
   * - ``slot_id``
     - 8
     - That slot
   * - ``replay_credit``
     - 1
     - One replay request has been served in full
   * - ``miss_credit``
     - 1
     - One miss request has left for its AXI read
   * - ``gate_en``
     - 1
     - Root clock-gate enable from the dispatch
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - 8, 1, 1
     - Scan

.. list-table:: Slice to top
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``resp_valid``
     - 1
     - A response
   * - ``resp_kind``
     - 3
     - 0 result, 1 park, 2 retry, 3 fill done, 4 fill refused, 5 flush done,
       6 eviction high half
   * - ``resp_id``
     - 5
     - The header's in-flight table entry (result, park, retry)
   * - ``resp_status``
     - 2
     - Result status
   * - ``resp_ack``
     - 1
     - Result acknowledgement flag
   * - ``resp_error``
     - 1
     - Result of a failed fetch
   * - ``resp_data``
     - 64
     - Result: expected PSN in 23:0, bitmap bits 35:0 in 59:24. Eviction:
       context bits 63:0 (with fill done or flush done) or 127:64 (eviction
       high half)
   * - ``resp_evict``
     - 1
     - With fill done or flush done: a context is evicted, its low half is in
       ``resp_data`` and its high half follows in the next cycle
   * - ``resp_set``, ``resp_tag``
     - 8, 30
     - Set and tag of the evicted context
   * - ``resp_slot``
     - 8
     - Park: the slot that the header takes
   * - ``resp_link_valid``, ``resp_link``
     - 1, 8
     - Park: the slot that the new one is linked behind
   * - ``resp_hold``
     - 1
     - Level: send no new or retried header
   * - ``replay_valid``
     - 1
     - Replay request
   * - ``replay_head``, ``replay_tail``
     - 8, 8
     - First and last slot of the list to replay
   * - ``miss_valid``
     - 1
     - Miss request
   * - ``miss_entry``, ``miss_set``, ``miss_tag``
     - 6, 8, 30
     - The miss entry and the line to fetch
   * - ``miss_idle``
     - 1
     - Level: no miss entry is in use
   * - ``scan_out``
     - 8
     - Scan

That is 182 inputs and 205 outputs besides clock and reset, under the 420
signals that the spine can carry for a slice.

Lookup pipeline
---------------

Cycles count from the cycle in which ``hdr_in_valid`` and ``hdr_in_ready``
are both high, so a hit's ``res_out_valid`` rises in cycle 10. Stages 3 to 8
are in the slice. One operation enters per cycle and every stage moves on every
cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - ingress
     - Toeplitz hash on the way in, ``hdr_in`` register
   * - 1
     - select
     - In-flight table entry written, slice select and dispatch arbitration
   * - 2
     - dispatch
     - Register beside the slice port
   * - 3
     - lookup
     - Slice input register, tag SRAM address
   * - 4
     - tag read
     - Tag word out of the SRAM, miss-entry match including the update of
       the operation at cycle 5, set match against the write-combining buffer
       including the result that enters it in this cycle
   * - 5
     - compare
     - Way compare, hit way, miss-entry update, context SRAM address, copy of
       a matching write-combining entry, fill's victim choice and tag write
   * - 6
     - context read
     - Context out of the SRAM, forwarding select computed
   * - 7
     - check
     - Newest-of-three select and window update (the one-cycle loop)
   * - 8
     - response
     - Response register, result entered in the write-combining buffer
   * - 9
     - merge
     - Top response register, in-flight table update
   * - 10
     - out
     - ``res_out`` register

The check at cycle 7 takes, in order of preference, the result of the
operation one cycle ahead on the same line (stage 8), two cycles ahead
(stage 9 copy), three cycles ahead (stage 10 copy), and otherwise the older
copy chosen at cycle 6: the write-combining buffer's copy taken at cycle 5,
or the SRAM data read at cycle 6. The select is computed at cycle 6 from set
and way and registered, so the loop holds one 4:1 mux of 128 bits, the 24-bit
PSN compare and the bitmap update.

The two top stages at the end are kept short in the same way. The response
kind is decoded on its way into the cycle-9 register, and a result is sorted
there by whether its header was replayed, which the in-flight table already
knows by id. From these flags the merge picks the result that goes straight
out (the lowest slice's answer to a new header, else the replayed one) without
going through its lanes, and reads its handle from the table for the
``res_out`` register. The two header lanes, the direct result and the
eviction beat are all chosen from the answers on their way into the cycle-9
register, and each slice's id is decoded there into a one-hot table select
of its own. The direct result's table select is then one AND-OR of those
selects by the registered choice; it is not chosen and decoded on the way
in, because the outer slices' ids come from about 280 um away and left no
time for the replayed-flag lookup, the choice and the decode together. The
result-order FIFO keeps its head and the head's one-hot select in registers.
So the table read for ``res_out`` starts one AND-OR after flops, and the lane
writes into the table and the park queue and the victim buffer's write data
start from flops. A second register sits
behind ``res_out``. It takes the result of a cycle in which ``res_out_ready``
was low, and the merge only looks at whether that register is empty, so
``res_out_ready`` reaches no further than the two registers.

Context SRAMs and the write-combining buffer
--------------------------------------------

Way w of set s lives in context SRAM (w + r) mod 4 at address s, where the
rotation r is the XOR of the set's four bit pairs (s[1:0] ^ s[3:2] ^ s[5:4]
^ s[7:6]). Lines of one way in sets a power of two apart, the usual stride of
a key range, then spread over all four SRAMs. The rotation is registered
from the set at cycle 4, so the read select at cycle 5 is no deeper than
with the set's low bits. A hit
addresses its line's SRAM at cycle 5 unless a newer copy is in flight or in the
write-combining buffer, and every result enters the buffer at cycle 8. A
result for a line that the buffer already holds replaces that entry. The
buffer has 12 entries and writes one entry to each SRAM that has no read in
that cycle. Reads win.

The slice raises ``resp_hold`` while the buffer's entries plus one for every
result in stages 6 to 8 reach 6. A result that finds its SRAM free at cycle 8
is written straight to it and never enters the buffer. While the hold is
raised the dispatch sends no new or retried header, so reads stop and the
buffer drains. The hold reaches the dispatch two cycles later, so five more
new headers can reach cycle 5 after the count first reaches 6: those in
stages 4 and 3, the one in the slice's port register and the two that the
dispatch sends before it sees the hold. The count rises by at most one a
cycle, so the last of them finds at most 11. A new header that finds 12 would
be answered with retry, and an assertion checks that none does. Replayed
headers are never retried, and the top replays one list of a slice at a time.

Lines that still share one SRAM (one way, equal rotation) and are hit in turn
read that SRAM in every cycle. The hold then paces the slice at about one hit
every two cycles, the rate of one single-port SRAM with a read and a write for
each hit, without any retry, and every header that reaches the slice gets its
result at the normal latency. Headers wait in the top's table meanwhile.

Miss entries
------------

Each slice has 40 miss entries. The plan allows 24 to 48, and the read ID
(slice and entry, 8 bits) covers all of them. With 32 entries a slice ran out
of entries often enough under full load that the unit took only 86 to 89% of
the offered headers, and with 40 it took 98%, which sets the count. Each holds set, tag, way, state, the head and
tail slot of its waiting headers, the tail at its last replay request, and
the first slot parked after that request.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - free
     - Unused
   * - send
     - Allocated, miss request not yet sent (no miss credit)
   * - fetch
     - Miss request sent, waiting for the fill
   * - request
     - Filled, replay request not yet sent (no replay credit)
   * - replay
     - Replay request sent, headers replaying
   * - error
     - As request and replay, after a failed fetch

Every operation at cycle 4 matches its set and tag against all entries. The
match includes the update that the operation at cycle 5 makes in the same
cycle (an allocation, a new tail or a freed entry). A
new header that matches an entry parks behind its tail, in every state but
free. A new header that matches no entry and misses the tag array allocates
an entry and parks as its head. A park takes a slot from the slice's pool
of granted slots. A new header that finds no free entry, or no slot, is
answered with retry, and so is every later new header until one arrives with
``lookup_resume`` set. Replayed headers and fills are never answered with
retry and pass while the slice is stopped.

A replayed header never parks. Its line is valid, because a way whose entry
is in request or replay state is never chosen as a victim. When the
replay of the entry's requested tail passes cycle 5 and newer parks exist,
the entry sends a new replay request from the first newer slot to the
current tail. When it passes with no newer park, the entry is freed. In the
error state nothing is installed, and every replayed header of the entry gets
a result with ``resp_error`` set. A new header that matches an entry in error
state parks like any other, so it is answered with the error in its turn.

An entry that sends its second or later replay request raises ``resp_hold``
until it is freed, so that a peer that keeps sending cannot keep its list
alive forever.

Fill, flush and eviction
------------------------

The top sends the two fill beats on ``fill_*`` and then a fill operation with
its miss entry on ``lookup_*``. At cycle 4 the fill reads the tag word of the
entry's set. At cycle 5 it picks the victim: the lowest invalid way first, else the
pseudo-LRU way, but never a way whose entry is in request or replay
state. An entry in error state installed no line and holds no way. It writes the new tag word in cycle 5. The dispatch leaves the two
slots after a fill or flush empty to that slice, so the write has the tag
SRAM port and no later lookup reads the old word. At cycle 6 and 7 the fill
reads and selects the victim's context like a hit, so every update in flight
is in it, and at cycle 8 it enters the fill data in the write-combining
buffer in place of any entry of the victim line. The response (fill done)
carries the evicted context's low half and the next cycle its high half.
If every way of the set is excluded, the answer is fill refused and nothing
changes. The top keeps the context and offers the fill again 16 cycles later.
Other fills of that slice may go first. A failed
fetch changes no line and puts the entry in error state.

Replacement is a tree pseudo-LRU with three bits per set, kept in flops. One
bit chooses the pair of ways (0 and 1, or 2 and 3) and one bit in each pair
chooses the way. Each hit and each fill points the bits on its path away from
the way it used, and the victim follows the bits. The tag clear after reset
sets every bit to zero. For example, after hits on ways 0, 1, 2 and 3 in that
order the victim is way 0, and after one more hit on way 0 it is way 2.

A flush operation names a set. It evicts the lowest valid way of that set and
answers flush done with the eviction, or flush done without one when the set
is empty. The top sends flushes only after every header accepted before the flush has
been answered and every miss entry is free, because ``miss_idle`` is seen late
and a header still on its way to the slice can take an entry.

The top sends a fill or a flush only when a victim entry is free and reserves
it for the eviction. A fill done without an eviction, a refused fill or a
flush done without one frees it again. The dispatch decides on a flush from
a flag that it forms a cycle ahead, from the reservation it saw then, so that
its choice of operation and the replay accept behind it start from its own
flops. This is safe because the victim buffer takes a reservation back only
at an eviction, which arrives in the cycle that ends the slice's wait for its
flush or fill, or when the slice stops wanting an entry, which it never does
while the flush walks its sets. Each flush operation starts one cycle later
than it would from the reservation itself. A miss request whose peer still has a
write-back outstanding goes back to the end of its slice's fetch queue, so
that the requests behind it pass it, and it is looked up again when it comes
round. A write-back can take 200 cycles, and a request that held the lookup
stage for it stopped every slice's reads. On the workload run at seed 1 such
requests held the stage for 28.6% of the full-load window.

Early-header buffer and replay
------------------------------

The top writes a parked header into its slot and, if ``resp_link_valid`` is
set, writes the new slot into the link of ``resp_link``. An entry places its
replay or miss request, once it has the credit, into the operation at cycle 5
(at most one of each in a cycle), so the request leaves at cycle 8 behind the
responses of every earlier lookup. A park at cycle 5 into an entry that places
its replay request in the same cycle becomes that request's tail. The top
finishes the writes of every park of a slice before it reads a list of that
slice, so a list is always complete when it is replayed. A park passes two
registers on its way to the banks, one that can sit by the in-flight table
and one beside the banks, while the count of written parks moves as soon as
the park leaves the merge. The bank write comes two clock edges after the
count and the first read of a list three edges after its last park is
counted, so the registers never make a list wait. Assertions in the buffer
check that no header or followed link is read before its write.
The merge queues
parks for the buffer's single write port, up to two a cycle. A resend goes
beside a new header only while that queue is empty, but the parks of such
pairs return about nine cycles after they leave, so the queue has 16
entries. A replay request
names its head and tail. The top reads the headers from head to tail by
their links and sends each to the slice as a replayed header, ahead of new
headers. When the tail has been sent it returns a replay credit.

The replay engine picks the next list from one flag a slice, kept in a flop,
that says whether the slice's oldest request is ready. The flag is formed
from the next values of the request counters, so it is never late. When the
dispatch takes a list's tail, the list ends at once, but its request is
popped and its credit returned one cycle later from a flop, so the accept
reaches no further than the engine's own state. In that cycle the slice's
request flops still show the popped request, so that slice is left out of
the pick. Only a slice whose next list is ready at once loses a cycle by
this, and lists of other slices start as before. A slot
returns to the free pool when the result of its replayed header passes the
merge register, not when the header is read for replay, so every link write
that names the slot reaches the buffer first.

In-flight table
---------------

The top keeps each header in an in-flight table from acceptance to its result
or park, and the slice port carries only the entry number. The table has 24
entries. It offers one free entry ahead for a new header and one for a
replayed header, and counts both as taken so that ``hdr_in_valid`` stays out
of the allocation path. A new entry is offered only while more than four
others are free, so at most 19 new headers are held, one fewer for each
replayed header in the table. Retried headers that hold every other entry
can then never block the replays that free miss entries.

The table has three read ports, each addressed by a one-hot select that
leaves from flops. One serves the result register, one the early-header
buffer's write of a park, and one, of the 64-bit body only, the dispatch's
resend. The park queue keeps its head entry and the head's select in
registers. One read shared by parks and resends would need a choice between
them on every select line, driven by one flop, in front of both destinations,
so the resend has a read of its own.

A retried or waiting header passes two registers on its way out. It is picked
into the resend register by its id alone. In a cycle with no park queued, its
lookup fields are read from the table into the send register, and it goes to
its slice from there. So the pick, the table read and the slice port each get
a cycle of their own, and only flops drive the long wires to the slice port
registers. The send register loads only while no park is queued, and a
resend in it also waits while parks are queued, which keeps the park queue
within its 16 entries. The dispatch treats a header in either register as
the slice's next header, so no new header overtakes it.

Retry and hold at the dispatch
------------------------------

For each slice the dispatch sends, in this order of priority, a fill or
flush operation (whose beats have arrived), a replayed header, a retried
header, and the new header from the hash stage. A fill offered again after a
refusal waits its 16 cycles first, so replays that free ways keep going.

Responses come back in lookup order, so the top keeps retried headers in a
queue for each slice in that order, sends them again before any new header
of that slice, and marks the first one with ``lookup_resume``. A resent header
can be retried again while older retried headers still wait in the queue, so
returning retries are collected in a list of their own and put back in front
of the unsent part of the queue once none of that slice's headers is in
flight. Only then is the resume sent. While
``resp_hold`` is high it sends that slice no new or retried header. Replays,
fills and flushes continue.

AXI and register paths
----------------------

The AXI pins are on the north edge, so every AXI input ends in a flop before
it reaches any other logic. An AR handshake is counted from a flop one cycle
later. An R beat is taken into a register and written to the fill buffer in
the next cycle, and ``axi_rready`` is high only while a fill entry is free
besides the one that the registered beat will take. That condition is
registered: its flop is loaded from the fill states of the next cycle and
the beat that the pins hand over in this one, so that ``axi_rready`` leaves
from a flop; an assertion checks in every bench run that it equals the
condition formed from the current fill states. The AXI valids are gated by
``core_rst_n`` at the port rather than by the synchronized reset, so that no
path runs from the reset synchronizer to the AXI pins (see the interface's
reset section). A B response is taken
into a register and frees its victim entry in the next cycle, so a read that
waits for that write-back is issued one cycle later than it could be. Its ID
and error bits are loaded with every valid beat, without the ready term, and
only the registered handshake uses them.

Additions and the inverse hash get cycles of their own. The fetch recovers a
miss's key in the cycle after it picks the miss and adds the base in the
next, so a read is offered on AR four cycles after the pick instead of two.
In that cycle the key is added to the low 40 bits of the base, and the
increment of the upper 20 bits is formed beside the adder. The AR registers
sit at the north edge, far from both, and the carry picks the upper bits or
their increment on the way in, so no adder drives the wires across the
spine. They load from the lookup stage in every cycle in which it holds a
miss and no read is offered, rather than only in the cycle in which the read
leaves, so their enable does not wait for the victim-buffer match.
A write-back reads its entry, registers the read data and then adds the base,
so AW and W are offered three cycles after the read instead of two. As in the
fetch, the key is added to the low 40 bits of the base only, and the carry
picks the upper 20 bits or their increment, which is formed from the base in
the cycle of the register-file read, so that no 60-bit carry chain ends at
the AW address register under its pin. Fetches
and write-backs take hundreds of cycles, so neither change shows in the
throughput.

A replayed header's result frees its early-header slot one cycle after it
passes the merge register, from a flop, because the free flags sit at the
other end of the spine. For the same reason the in-flight table registers
each release before it clears the entry's busy flag. Its allocation already
counts a registered release as free, so an entry is offered again as early
as before.

The register block sits at the east end of the spine, far from most of its
sources. It takes the synchronized core reset through a flop of its own,
because the reset's tree from the synchronizer reaches the east end too late
for its counters. The core side of the register bridge is reset at once and
released together with that flop, so no access reaches a register that is
still in reset. Each counter event is registered where it is formed and
again at the counters, so a counter counts its event up to three cycles late,
which no register access can see. The flush request leaves the register block from a
flop. The fetch and the victim buffer copy the base address with each key
that they load, which is safe because the base must not change while a fetch
or write-back is in progress.

Clock gating
------------

The dispatch raises ``gate_en`` in every cycle in which it drives anything
into the slice and in the cycle after. It is the OR of two flops that sit at
the slice's clock pin, so their inputs are formed from flops alone. One takes
the slice's port registers (what is being driven now) and the slice's reset
flop, which stand beside the slice; the other takes the dispatch's own state
(what may be driven next cycle), whose logic stands in the middle of the
spine, so that neither OR tree runs between the two. A fill or flush
operation that is due, a fill waiting in the fetch or its second beat, a
replayed, resent or new header for the slice, a slice pool that is short of
slots or a miss waiting in the fetch queue raises it, whether or not the
dispatch sends anything that cycle.

The slice's root gate is enabled by ``gate_en``, by the slice's own busy flop
(any stage valid, buffer not empty, a send waiting that has its credit) and by
reset. Below the root gate each stage, miss entry and buffer is gated by its
own enable.
