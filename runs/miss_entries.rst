Miss entries per slice
======================

The number of miss entries per slice is the plan's sizing parameter (24 to
48, planned at 32). It was set from the full-load phase of the bench's
workload run, which offers one header per cycle with 10% new peers, reads
answered after 1,000 cycles and writes within 200.

At 32 entries the unit took 86 to 89% of the offered headers. The bench
found the cause at the ports: a slice averages about 27 of its 32 entries in
use at full load, and about 44% of headers stall while their slice has all 32
reads outstanding, against 10 to 15% at 16 to 23::

    FIGURE full_load_rate_pct 86.18
    ERROR cycle 14386: full load took only 86.18 headers per 100 cycles

The read ID carried the entry in five bits, so more than 32 entries needed
an 8-bit ``axi_arid``. With that change the same RTL and bench gave:

.. list-table::
   :header-rows: 1

   * - Entries
     - Seed
     - Full-load rate (%)
     - Miss interval per slice (cycles)
   * - 32
     - 1
     - 86.18
     - 51.5
   * - 40
     - 1
     - 97.96
     - 40.3
   * - 48
     - 1
     - 96.76
     - 37.9
   * - 48
     - 2
     - 97.70
     - 39.2
   * - 48
     - 3
     - 96.32
     -

Forty entries give the same rate as 48 within the spread between seeds, at
about 2,500 fewer cells a slice, so the slice uses 40. Each entry costs about
310 cells. The rate is held at 95% by the bench's workload run.

Over more seeds
---------------

The choice of 40 rested on seed 1. Later workload runs at seeds 1 to 10
gave 91.52% to 97.46%, and four seeds failed the bench's 95% check. A
bench-side probe (a bind module outside the repository, not committed) gave
each refused cycle of the full-load window a cause, on the RTL before the
fetch's requeue (commit 021feaa), in cycles out of about 5,000:

====  =========  ========  ==================  ====================  ===========
Seed  Rate (%)   Refused   Miss entries full   Queue left after it   Other
====  =========  ========  ==================  ====================  ===========
3     91.52      424       252                 54                    118
6     94.84      258       73                  35                    150
9     92.70      365       173                 59                    133
10    94.04      298       168                 37                    93
1     97.42      129       0                   0                     129
2     97.06      147       5                   1                     141
====  =========  ========  ==================  ====================  ===========

"Other" is the floor that every seed has: in-flight entries with no queue,
fills with their empty slots, replays and resends taking dispatch slots,
and waiting parks. Every refusal is the in-flight table running out of
entries, and in the failing seeds behind it stand one or two hot slices
with all 40 entries in use. A miss entry lived about 1,123 cycles, of which
57 passed before its AXI read, because the fetch's lookup stage waited for
write-backs of recently evicted peers and stopped every slice's reads. With
that fixed (a miss behind its own write-back goes back to its queue), an
entry lives about 1,080 cycles. The probe's runs over 100 seeds each:

===============================  ===========  ==================  ===========
Build                            Mean (%)     Seeds below 95%     Lowest (%)
===============================  ===========  ==================  ===========
40 entries                       94.73        49                  87.22
40 entries, requeue              96.75        15                  88.10
48 entries                       96.94        1                   94.32
48 entries, requeue              97.99        0                   96.98
===============================  ===========  ==================  ===========

The hot slices take one miss every 33 to 36 cycles against an entry life of
about 1,080 cycles, so 27 to 33 entries are in use on average and bursts
reach 40. The requeue is in the RTL. More entries were not taken: each
costs about 310 cells, 48 entries would add about 2,500 cells a slice
against an outline fixed at freeze, and the match against every entry at
cycle 4 is on the slice's critical paths. With the requeue, the committed
bench gives 94.20% to 98.54% over seeds 1 to 10 (seeds 2 and 9 below 95%),
and the rate stays a pending item.
