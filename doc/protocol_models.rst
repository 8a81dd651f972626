Rosarno-SEQ protocol models
===========================

Two Murphi models check the rules that keep a peer's headers in order while
its context is fetched, installed, evicted and written back. The message
model holds one slice and the spine units that it talks to, with every
exchange between them as a message. The pipeline model holds the slice's
lookup pipeline cycle by cycle, with the top reduced to what the pipeline
needs. Both use the smallest tables at which two requests meet on one
resource. Both reduce a context to the peer that owns it and the number of
updates applied to it, so every check can tell the newest context from an
older one, and every header counts as an update.

``make model`` runs ``model/murphi/run.sh``, which builds each model with
rumur, compiles the verifier with ``-O2 -mcx16`` and runs it on two threads
with a limit of five minutes. It runs outside CI. Each model also carries
switches that put back the faults it found. The script runs every switch on
its own and passes only if that run reports the fault's own error, so the
check that found each fault is seen to fail again.

Message model
-------------

The model (``model/murphi/messages.m``) contains one slice, the dispatch with
its retry queue, the early-header buffer with its slots, links and replay
engine, context fetch, the victim buffer and a host memory that answers
reads and writes in any order and can fail a read. Lookups travel to the
slice in order. Results, parks, retries, fill answers, replay requests and
miss requests travel back in one ordered stream, as *Rosarno-SEQ
microarchitecture*, "Early-header buffer and replay", requires. The slice
takes one operation at a time, in the order in which its pipeline would
finish them. Slot grants, credits and memory answers are rules of their own,
so they can fall between any two messages.

Context fetch keeps the slice's miss requests in its fetch queue and takes
one at a time from the head into its lookup stage. There the request either
leaves as a read, which returns the slice's miss credit, or, while the
victim buffer still holds its peer, goes back to the end of the queue. A
request that goes round keeps its credit, so it always finds room.

Every message is checked against the state of its receiver. A message that
the state does not expect stops the run as an error, for example a fill for
an entry that is not fetching, a replayed header without a replaying entry,
a park into a slot that was not granted, or a link written behind a slot
that belongs to another list.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Peers, all in one set
     - 2 or 3
     - any
   * - Headers per peer
     - 2 (1 for two of three peers)
     - any
   * - Ways
     - 1
     - 4
   * - Miss entries
     - 2
     - 40
   * - Early-header slots (granted to the slice at once)
     - 3 (2)
     - 256 (8)
   * - Victim entries
     - 1
     - 32
   * - Miss credits, replay credits
     - 2, 1
     - 4, 4
   * - Lookups on their way to the slice
     - 4
     - about 9
   * - Responses on their way to the top
     - 3
     - about 9
   * - Failed reads, flushes per run
     - 1, 1 (1, 0 with three peers)
     - any

.. list-table:: Runs of the message model
   :header-rows: 1

   * - Run
     - Sizes
     - Purpose
   * - ``messages``
     - 2 peers of 2 headers, 2 miss credits
     - Every exchange, a failed read, a flush, evictions and write-backs,
       two misses in the fetch queue at once, and a miss that goes round
       while its own write-back is outstanding
   * - ``messages-requeue``
     - 3 peers (2, 1 and 1 headers), 2 miss credits, no flush
     - A miss that goes round is passed by the miss of another peer

Two peers are not enough to see a miss passed. With one way, a peer whose
write-back is outstanding was evicted by the other peer's fill, so the other
peer is cached and has no miss to queue. With three peers of two headers the
run had explored more than 30 million states when it hit the five-minute
limit, so two of the three peers send one header, and the flush is left
out. That run still checks every exchange except the flush, and a flush can
never overlap a requeue, because it is sent only when every miss entry is
free and ends only when every write-back has its B response. With the flush
kept in, the run took 281 s, too close to the limit.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - A context is in at most one writable place: a line, a victim entry,
       or an eviction on its way to the top. A peer has at most one miss
       entry.
   * - Data
     - A cached context is always the newest, and host memory is the newest
       whenever nothing else holds the peer. A fill, a write-back and every
       checked header carry the newest version.
   * - Order
     - Each peer's headers are checked at the slice and answered at the
       merge in arrival order, so a header answered twice also fails.
   * - Completeness
     - From every reachable state, a state in which every header is answered
       and every miss entry is free can be reached (a liveness property), so
       no header is lost or held forever. A requeue is always enabled while
       a write-back is outstanding, so only this property, not the deadlock
       check, would see a miss that goes round forever.
   * - Deadlock
     - No reachable state except the finished one is without an enabled rule.
   * - AXI rules of *Rosarno-SEQ interface*, "AXI master"
     - A peer is read at most once at a time and never while its write-back
       is outstanding, and it has at most one write outstanding, never
       during a read.
   * - Credits
     - Every request that enters the fetch queue, from the slice or from a
       requeue, finds room in it.

The model leaves out the other slices, because slices never share a peer
and share only the free slots and victim entries, which it sees as granted
or free. It also leaves out failed writes (the context is lost by
definition), both resets, the register port, the PSN check itself, the
in-flight table and the time limits on AXI answers. The dispatch sees
``resp_hold`` at once. On the fetch side it leaves out the other slices'
requests, which share the lookup stage and are picked round-robin, and the
one-cycle delay of the returned credit, because a credit on its way looks
to the slice like one that it has not spent yet. In the RTL a new miss
request wins the queue's write port over a requeue in the same cycle, and
the model lets either go first.

Pipeline model
--------------

The model (``model/murphi/pipeline.m``) advances the slice by one clock cycle
per rule. Stages 3 to 8 hold one operation each, and the merge register
(stage 9) passes the slice's outputs to a small model of the top. In every
cycle the dispatch puts one choice into its register: a bubble, a new or
retried header, the next replayed header, a fill or a flush. It follows
*Rosarno-SEQ microarchitecture*, "Retry and hold at the dispatch": retried
headers go before new ones, no header is sent while the hold that the
dispatch sees is raised, and two empty slots follow every fill and flush.
The dispatch sees ``resp_hold`` two cycles after the slice raises it. A slot
may be granted in any cycle.

The slice has the tag word, the miss entries, the slot pool, the stop flag,
the credits, the write-combining buffer, one context SRAM word for each
line and the forwarding copies of stages 9 and 10. It follows the table in
"Lookup pipeline":

.. list-table::
   :header-rows: 1

   * - Cycle
     - In the model
   * - 3
     - Tag read. The word is the one before any write in the same cycle,
       and a read in the cycle of a tag write is an error.
   * - 4
     - Miss-entry match and set match against the buffer, the latter
       including the result that enters the buffer in this cycle
   * - 5
     - Hit or miss, park, allocation or retry, miss-entry update, buffer
       copy or SRAM read, victim choice and tag write of a fill or flush,
       and the replay or miss request of one entry
   * - 7
     - Newest of stages 8, 9 and 10 on the same line, else the buffer copy,
       else the SRAM word, then the check
   * - 8
     - The result or the fill data enters the buffer in place of any entry
       of its line, and a flush removes the line's entry

Within a cycle every stage sees the tables as they were before the cycle's
writes. The two exceptions are the matches at cycle 4, which see the
miss-entry writes of cycle 5 and the buffer write of cycle 8 in the same
cycle (see Findings). The buffer writes an entry into an SRAM in every
cycle in which that SRAM has no read. A fill takes the lowest free way,
else the lowest way that is not excluded, in place of the pseudo-LRU way.

The top writes an eviction straight into memory, takes
fill data from memory, and may answer a miss request after any number of
cycles. A replayed header can enter stage 3 two cycles after its request
leaves stage 8, which is sooner than the spine allows and only widens the
cases.

.. list-table:: Runs of the pipeline model
   :header-rows: 1

   * - Run
     - Sizes
     - Purpose
   * - ``pipeline``
     - 2 peers of 2 headers, 1 way, 2 entries, 3 slots (2 granted),
       buffer bounds of 5 and 7
     - Peers that share one line: eviction, refused fills, retries,
       replay continuation and the hold of a busy peer
   * - ``pipeline-two-ways``
     - 3 peers of 1 header, 2 ways, 3 entries
     - Victim choice between ways and a fill refused with both ways
       replaying
   * - ``pipeline-buffer-bounds``
     - 2 peers of 2 headers, 2 ways, buffer bounds lowered to 2 and 3
     - The hold and the retry at cycle 5 from the buffer bound

The properties are those of the message model, checked at cycle 7 and at
the merge. Each header must be checked against a context of its own peer
with the newest version. An eviction must carry the newest version, and a
fill the version in memory. Each peer is cached in at most one way. A
deadlock is a state, other than the finished one, from which only a
cycle that changes nothing is possible. The finished state starts the run
again, so that it is not reported. Every cover must be reached, apart from
those that a run's sizes put out of reach, which ``run.sh`` names.

The model leaves out failed fetches, the victim buffer and the AXI side
(the message model has them), more than one set, resets and clock gating.
A buffer with at most two lines can never overflow, so the two buffer
bounds are checked for their effect on order and progress, not for being
large enough. The liveness property was left out here, because rumur's
proof of it on this cycle-level graph did not finish within five minutes.

Findings
--------

Each finding below came from a counterexample, cut down by hand to the
shortest sequence that shows it. The fault stays in the model behind its
switch, and ``run.sh`` checks that it is still found. The last column names
the run.

.. list-table::
   :header-rows: 1
   :widths: 16 38 30 16

   * - Finding
     - Case
     - Decision
     - Run
   * - Retry queue order
     - The slice has no free slot. Peer P sends H0 and H1 back to back and
       both are retried. The top sends H0 again with ``lookup_resume`` as
       soon as H0's retry arrives, before H1's retry is back. H0 is retried
       again, H1 goes next, a slot is granted and H1 parks ahead of H0.
     - After a retry the dispatch sends that slice no new or retried header
       until every header that it sent there before has been answered, then
       sends the queue again from its head. A header stays at the head of
       the queue until it is answered by something other than retry. New
       headers follow only when the whole queue has been sent.
     - ``messages-retry-queue-fifo``
   * - Slot freed when read
     - The replay engine reads P's tail slot X and frees it, and X is
       granted again. Peer Q parks in X, Q's second header links behind X,
       and then P's next header, which was already on its way, also links
       behind X, because X was still P's tail in the slice. Q's list now
       leads into P's header.
     - A slot returns to the free pool when the result of its replayed
       header passes the merge, not when it is read. Every link write that
       names the slot then comes first.
     - ``messages-slot-freed-at-read``
   * - New header of an entry in error state
     - P's H0 waits, its read fails and the entry enters the error state.
       P's H1 arrives before H0 is replayed, is answered with the error at
       once and leaves ahead of H0.
     - H1 parks like any other header and gets the error at its replay, as
       *Rosarno-SEQ microarchitecture*, "Miss entries", specifies.
     - ``messages-error-answered-at-once``
   * - Miss-entry match one cycle behind its update
     - P's H0 and H1 arrive back to back and both miss. H1 matches at
       cycle 4 in the cycle in which H0 allocates its entry at cycle 5, so
       it finds no entry and allocates a second one for P. The same delay
       lets a header one cycle behind a replayed tail park behind an entry
       that is freed in that cycle, and it is never replayed.
     - The cycle-4 match includes the entry writes of the operation at
       cycle 5 (allocation, new tail and freeing).
     - ``pipeline-no-match-bypass``
   * - Replay request beside the pipeline
     - P's H0 waits. H1 parks at cycle 5 one cycle before the fill's
       cycle 5. The entry sends its request with H1's slot as tail straight
       away, while H1's park is still in stage 7, and the top reads H0's
       link before H1's park has written it.
     - Replay and miss requests are placed with the operation at cycle 5
       and leave at cycle 8 behind the responses of every earlier lookup. A
       park at cycle 5 in the cycle of the request is included in it.
     - ``pipeline-request-beside-pipeline``
   * - One empty slot after a fill
     - Peers P and Q of one set miss, with one way left free. Their fills
       follow each other with one empty slot. Q's fill reads the tag word
       in the cycle in which P's fill writes it, finds the way still free
       and installs over P without an eviction. P's context is lost and
       P's replayed header finds no line.
     - Two empty slots, as specified, also between two fills.
     - ``pipeline-one-empty-slot``
   * - Buffer match without the entering result
     - P's header H1 is exactly four cycles behind H0. H0's result enters
       the buffer in H1's cycle 4. A match that misses it makes H1 read the
       older SRAM word, and forwarding covers only three cycles.
     - The cycle-4 match includes the result that enters the buffer in
       that cycle, as specified.
     - ``pipeline-buffer-match-before-insert``
   * - Retry at the buffer bound without a stop
     - A new header is retried at cycle 5 because the buffer is near its
       bound, but the slice does not stop. The header behind it passes
       while the retried one waits to be sent again.
     - A retry at the buffer bound stops the slice like any other retry,
       until a header with ``lookup_resume``.
     - ``pipeline-bound-retry-without-stop``
   * - Replay continuation
     - P's H1 parks while P's list replays. The replay of the old tail
       frees the entry, and H1 is never requested.
     - The continuation of *Rosarno-SEQ microarchitecture*, "Miss entries",
       as specified.
     - ``messages-no-replay-continuation``, ``pipeline-no-replay-continuation``
   * - Miss credit returned at the pick
     - One miss credit. Q's fill evicts P, whose write-back is still
       outstanding when P's next header misses. P's request is taken into
       the lookup stage and its credit returned, as it was when credits
       came back at the queue's output. The slice spends the credit on R's
       miss, which fills the queue, and P then has no room to go back.
     - The credit returns only when the request leaves for its read, so a
       request in the lookup stage still has its place in the queue.
     - ``messages-credit-at-pick``

A flush sent while a header was still on its way to the slice found a miss
entry in use, because ``miss_idle`` is seen late. The models send a flush
only when every accepted header has been answered and every miss entry is
free, as *Rosarno-SEQ interface*, "Flush", describes.

Decisions
---------

Where the specification leaves a choice, the models take these, and the
RTL must take the same or show its own in a model run:

* A fill is sent only when a victim entry is free, and reserves it. A fill
  done without an eviction, or a refused fill, gives the entry back.
* A miss request in the fetch lookup stage whose peer still has a
  write-back outstanding goes back to the end of its slice's fetch queue,
  and the requests behind it are read first. It is looked up again when it
  comes round, and its miss credit returns only when it leaves as a read.
* A new header that matches an entry in request state parks and extends the
  tail. The later request covers it, so no newer slot is recorded until the
  request is sent.
* ``lookup_resume`` clears the stop before its own header is judged, so a
  resumed header can be retried again and then stops the slice again.
* A refused fill may be sent again in any later cycle (the specified 16
  cycles are one case of this), and other fills may go first.
* Slots are granted lowest first, which is enough for a freed slot to be
  granted again at once.

Tests from the counterexamples
------------------------------

Each counterexample becomes a directed case for the testbench. The memory
answers named reads at the given cycle and holds all others. Headers of P
and Q are in order and in window unless stated.

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - Case
     - Stimulus
     - Expected
   * - ``retry_resend``
     - Park 256 headers of 32 new peers of slice 0 with their reads held,
       so that the slice has no slot and no entry. Send P0 and P1 of a new
       peer P of slice 0 back to back, then answer one held read.
     - P0 before P1, every header answered once.
   * - ``slot_reuse``
     - Park 255 headers with their reads held. P (slice 0) sends P0 and
       misses. Answer P's read, and send Q0, Q1 (new peer of slice 0) and
       P1 back to back so that they reach the slice while P0 replays.
     - Q0 before Q1, P0 before P1, every header answered once.
   * - ``error_park``
     - P sends P0 and misses. Its read is answered with SLVERR, and P1
       follows 0 to 15 cycles after the R beat, in sixteen runs.
     - Error results for P0 and then P1. P2, sent after both results, starts
       a new read.
   * - ``miss_back_to_back``
     - P sends P0 and P1 in consecutive cycles, P not cached.
     - One AR for P, P0 then P1.
   * - ``replay_tail_gap``
     - P0 misses. After its read answer, P1 is sent 0 to 15 cycles after
       the R beat, in sixteen runs.
     - One AR for P, P0 then P1, no hang.
   * - ``fill_pair``
     - Three peers of one set are cached. New peers P and Q of the same set
       miss, and their reads are answered in consecutive cycles.
     - Every later header of the five peers checks against its newest
       context, and each evicted context is written back once.
   * - ``buffer_gap``
     - Cached peer P sends PSN 1000 and then 1001 exactly 4 cycles later,
       with nothing in between. Repeat with gaps of 1 to 8 cycles.
     - Both in order, the second with expected 1002.
   * - ``bound_retry``
     - A stream of hits whose lines all map to one context SRAM, with
       repeated headers of one peer inside it.
     - Each peer's results in order while the rate drops.
   * - ``busy_replay``
     - P0 misses, and P sends a header in every cycle for 20 cycles from
       the read answer on.
     - All of P's results in order and P's entry freed.
   * - ``requeue_pass``
     - Cached peer P of slice 0 is evicted by a fill, and the memory holds
       the B response of its write-back for 200 cycles. P then sends a
       header, and four new peers of slice 0 send one header each in consecutive
       cycles.
     - The four new peers are read while P waits. P is read once, after its
       B response, and every header is answered once and in order.

Runs
----

The last ``make model`` gave these figures on two threads.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Outcome
   * - ``messages``
     - 2,831,200
     - 92 s
     - no error, every cover in reach reached, liveness proved
   * - ``messages-requeue``
     - 2,509,049
     - 58 s
     - no error, every cover in reach reached, liveness proved
   * - ``pipeline``
     - 1,836,103
     - 30 s
     - no error, every cover in reach reached
   * - ``pipeline-two-ways``
     - 453,114
     - 9 s
     - no error, every cover in reach reached
   * - ``pipeline-buffer-bounds``
     - 1,962,089
     - 35 s
     - no error, every cover in reach reached
   * - the eleven fault runs
     - up to 0.8 million
     - up to 11 s
     - each finds its own error

In ``messages-requeue`` the cover of a requeued miss that goes behind
another peer's miss was reached 96 times, and in ``messages`` the cover of a
miss that goes round behind its own write-back 17,868 times. A fault run
stops at its first error, and its state count changes from run to run
because the two threads race to it (the run before gave up to 1.5 million
states). Each verifier takes about ten seconds to build, and the whole
script takes six and a half minutes. An earlier version of the message model
with three headers per peer ran past five minutes, and so did the pipeline
model with two ways and three peers of two headers each, so both were cut to
the sizes above.
