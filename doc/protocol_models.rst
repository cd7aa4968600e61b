Protocol models
===============

The coherence protocol between the cache and the L2, and the bank pipeline that reads and writes the
protocol's state, are checked in two Murphi models before the bank's control RTL is written. The
message model has two caches, one L2 directory and one address. The pipeline model has one bank,
cycle by cycle, with every table that the protocol touches. Both are explicit-state models checked
with rumur, and both are kept small enough that rumur visits every reachable state.

Running the models
------------------

``make model`` runs both models from the repository root. The target is defined in
``model/murphi/model.mk`` for the top Makefile to include, and ``make -f model/murphi/model.mk
model`` runs it on its own. It needs ``rumur`` (Debian package ``rumur``) and a C compiler on the path and
installs nothing. For each run it generates the verifier for 4 threads in ``build/model``, compiles
it with ``cc -O2 -mcx16``, runs it under a limit of 300 seconds and keeps its output in
``build/model/NAME.log``. The target fails when a run reports an error, a deadlock, a failed
invariant or assertion, or does not finish in time.

The pipeline model runs in three configurations, selected by its ``Configuration`` constant, which
the make file sets in a copy of the source. Run a single model with ``make model-messages`` or
``make model-pipeline_2``.

Message model
-------------

``model/murphi/messages.m`` holds two caches (a scalarset, so the pair is checked once up to
symmetry), one L2 and one line of two bytes, each byte holding one of two values (also a
scalarset).

.. list-table:: Message model contents
   :header-rows: 1

   * - Part
     - Model
   * - Cache line
     - state I, S, E, M, P or merging, two data bytes, a valid bit per byte, the request kind and the
       upgrade flag
   * - Writeback buffer
     - one victim with its data. An M eviction replaces the tag first and queues the WbData in a
       later step
   * - Request channel
     - one GetS or GetM per cache (a second one is an error)
   * - Probe and fill channels
     - one message each per cache, delivered in either order
   * - Writeback channel
     - FIFO of three messages per cache (WbData, PrbAck, PrbData, FillAck)
   * - L2
     - data copy, directory entry per cache (absent, sharer, owner), one transaction at a time
   * - Core
     - loads that miss, stores of byte 0, byte 1 or both with any values, evictions, link reset

The L2 serves one request at a time. It sends PrbInv to every other holder for a GetM and PrbShared
to an owner for a GetS, collects every answer, fills, and waits for the FillAck before it takes the
next request. WbData, PrbAck and PrbData are taken from the writeback channel at any time. A GetS
gets an S grant, or E or M when no other cache holds the line. A GetM gets M.

The model checks the following. A message that the receiving state does not expect stops the run
with an error.

.. list-table:: Message model checks
   :header-rows: 1

   * - Property
     - How it is checked
   * - Single writer
     - invariant that a cache in E or M excludes any other cache in S, E or M
   * - Data value
     - invariant that every byte of an S, E or M line equals the last value written in the global
       order, and every valid byte of a P line equals that cache's own last store
   * - No stale fill
     - the L2 stops with an error when it fills from a copy older than the last value written
   * - Rule 4
     - invariant that no probe is in flight to a cache that has a fill in flight or is merging
   * - Deadlock freedom
     - rumur's deadlock check, and a liveness property that from every state the system can reach
       one with no miss outstanding, no victim held and every channel empty

A store takes its place in the global order when it becomes visible, at once on an E or M line, and
on a pending line when its E or M fill merges. A link reset that loses a modified copy sets the
reference value back to the L2's copy, because the requirements accept that loss. For the liveness check the model can turn link resets off for good at any point, so a reset
never counts as the way out of a stuck state.

The message model leaves out credits (channel depths are fixed and overflow is an error), more than
one address, rules 1 and 9 (one line has no set conflicts), rule 10 and the bank's timing, the
fences of rule 8, and MBIST.

Pipeline model
--------------

``model/murphi/pipeline.m`` is one bank, advanced one clock edge per step, with the L2 and the
hubs acting between edges.

.. list-table:: Pipeline model contents
   :header-rows: 1

   * - Table
     - Model
     - RTL
   * - Sets and ways
     - 2 sets of 2 ways, one word of 2 bytes per line
     - 32 sets of 4 ways, 8 words of 8 bytes
   * - Tags, data, byte valids
     - per way, read at the B1 edge, tags written from B3
     - macros as in the architecture
   * - Miss record
     - one per set, with line, way, request kind and upgrade flag
     - one 32x46 macro
   * - Store queue
     - 2 entries, in order, each waiting, looking up or holding its merged word
     - ``STAGING_DEPTH`` entries
   * - Fill buffer and merge
     - one fill waiting and one merging. A merge holds the data and valid macros for 2 cycles
       (read, then write)
     - 16 cycles
   * - Writeback buffer
     - one victim with its address and data
     - depth not fixed by the plan
   * - Pending-wake bits
     - one per set, one wake delivered per cycle
     - one per set, one bank granted per cycle
   * - Replacement
     - one-bit pointer per set, moved on each eviction
     - tree pseudo-LRU

B0 is folded into the core's choice of the cycle, so a load chosen in a cycle drives its address in
B1 in that cycle. Every cycle the core can offer one load and one store, and B1 gives the tag and
data macros to one user in this order:

#. the merge's write cycle (a load still takes the tag macros),
#. a probe that is ready,
#. the start of a merge, with its read of the line's word (a load still takes the tag macros),
#. the head store's write when it has waited 4 cycles, or a probe or merge waits for it,
#. the head store's lookup when it has waited 4 cycles,
#. the load,
#. the head store's write,
#. the head store's lookup.

A load that loses the slot replays. A load behind a store to its word in the queue replays. A load
that hits while a merge holds the data macros replays. A request in B3 is replayed or held when a
write to its set's tags or miss record happened at or after its read (rule 9), and a store held in
B3 holds every younger lookup with it.

The L2 takes each request and answers it with a fill at any later time, with an S or M grant for a
GetS and M for a GetM (the bank treats E and M grants alike). It probes at any time that rule 4
allows, and takes every writeback-channel message as it is sent. The hub takes the victim's WbData
at any time.

.. list-table:: Pipeline configurations
   :header-rows: 1

   * - Configuration
     - Lines loaded
     - Lines stored and probed
     - Stores
     - Probes
   * - 1, eviction
     - A (both bytes), B and C (byte 0)
     - A
     - 1
     - 1
   * - 2, store order
     - A and B (both bytes)
     - A and B, stores only
     - 2
     - none
   * - 3, two sets
     - A (both bytes), B and D (byte 0)
     - A
     - 1
     - 1

Lines A, B and C share set 0 and D is in set 1. Loads are unbounded in number and may come every
cycle. Configuration 1 reaches evictions of a dirty A, with probes held behind the victim.
Configuration 2 reaches two stores to one word with fills, upgrades and merges between them.
Configuration 3 reaches a load that misses and allocates in one set while the other set merges
(DR-05).

.. list-table:: Pipeline model checks
   :header-rows: 1

   * - Property
     - How it is checked
   * - No stored byte overwritten by fill data, loads see the newest store
     - invariant that every readable byte equals the last store written to it, and a check that a
       load that hits returns the core's newest store to that byte in program order
   * - One miss per set (DR-02)
     - invariants that a P way exists exactly when its set's miss record names it, and that a line
       is in one way at most. A second GetS or GetM for an id that is still unfilled is an error
   * - Stores to one line in accepted order
     - stores write only from the queue head, and the data invariant fails when a later write puts
       back an older byte
   * - Every miss gets a wake
     - a load is answered miss only while its set's miss record is busy or a wake is pending, and a
       busy miss record always has its request, fill or merge in flight
   * - No deadlock
     - a fill, a probe that is not held behind a victim, or an urgent store write may wait at most 10
       cycles without progress
   * - Head store bounded under load
     - the head store is written within 20 cycles of reaching the head while no fill, probe or
       victim is in the bank and its lookup is never held for a busy miss record or victim buffer

The bound of 20 cycles is tight. In the slowest trace, found in configuration 2, the head store
loses 4 cycles to loads and then goes ahead of them, but is held in B3 because one of those loads
allocated in its set. It loses 4 more cycles, looks up again, loses 4 cycles before its write and
writes in the 20th cycle.

The pipeline model leaves out the second load port, the other banks and the hubs' arbitration,
lines of more than one word, staging deeper than 2 entries, three or more stores (so the case of
DR-04 with three stores to one word around a merge is not covered), more than one probe, probes to
lines other than A, pseudo-LRU updates on hits, channel credits, the link reset, the sweep and
MBIST. rumur's liveness check did not finish on this model in the time allowed, so progress is
checked with the counters and invariants above.

Results
-------

Figures from one run of ``make -f model/murphi/model.mk model`` from a clean build folder, with
rumur 2025.02.02 on 4 threads. The whole target took 4 minutes 55 seconds, of which generating and
compiling the four verifiers took about 1 minute 40 seconds.

.. list-table:: Model runs
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 167,416
     - 3,150,364
     - 15 s
     - no error
   * - pipeline_1
     - 1,636,366
     - 10,100,374
     - 50 s
     - no error
   * - pipeline_2
     - 1,403,571
     - 10,065,127
     - 66 s
     - no error
   * - pipeline_3
     - 1,866,838
     - 11,843,560
     - 67 s
     - no error

The checks were seen to fail on copies of the models with one rule removed or changed. The first six
rows of the message table and the first three of the pipeline table are the traces listed in
Protocol counterexamples.

.. list-table:: Message model with one change
   :header-rows: 1

   * - Change
     - Failure
   * - probe not held behind the victim
     - L2 fills from a stale copy
   * - L2 does not probe a requester listed as owner
     - L2 fills from a stale copy
   * - L2 does not wait for FillAck
     - no probe between fill and FillAck (with that invariant removed, a stale fill)
   * - link reset keeps the accepted request
     - fill to a line that is not pending
   * - link reset keeps the writeback channel
     - FillAck without a fill
   * - link reset keeps the request channel
     - request channel overflow
   * - merge writes over stored bytes
     - stored bytes survive fills and probes
   * - S grant ignores the upgrade flag
     - readable bytes hold the last value written
   * - probes to a pending line never answered
     - every miss completes and every channel drains (liveness)

.. list-table:: Pipeline model with one change
   :header-rows: 1

   * - Change
     - Configuration
     - Failure
   * - merge's tag write not in the rule 9 window
     - 1
     - miss response with no wake to come
   * - no write forwarding to younger stores
     - 2
     - readable bytes hold the newest written value
   * - eviction not replayed after a store write to its victim
     - 1
     - readable bytes hold the newest written value
   * - no rule 9 at all
     - 1
     - second GetS or GetM for one id
   * - store ignores an older pending word
     - 2
     - readable bytes hold the newest written value
   * - probe ignores a pending store write
     - 1
     - store write to a line that has left its way
   * - merge ignores a pending store write
     - 1
     - store write to a line that has left its way
   * - eviction ignores a pending store write
     - 1
     - store write to a line that has left its way
   * - probe not held behind the victim
     - 1
     - WbData for a line the L2 does not list as owned
   * - merge writes over stored bytes
     - 1
     - readable bytes hold the newest written value
   * - no waiting limit for the head store
     - 1
     - head store not performed within the bound
   * - valid bits left set after an E or M merge
     - 1
     - valid bits only on pending lines
   * - miss record kept after an E or M merge
     - 1
     - one pending line per set, held by its miss record
   * - upgrade GetM not sent
     - 1
     - every miss record has its request or fill in flight
   * - merge starts only with an empty store queue
     - 1
     - bank holds a fill, probe or store write without progress

The invariant that a line is held in one way was not seen to fail on its own, because a double
allocation trips the GetS check or the store-write check first. Letting store lookups go ahead while
a probe or fill waits (rule 7) failed nothing. With at most two stores the model cannot starve a
probe, so rule 7 is not demonstrated here.

Decisions
---------

The models needed the following rules, which the plan left open. Each one is part of the protocol
that the RTL and the testbench follow.

L2 and link
~~~~~~~~~~~

#. The L2 serves one request per line at a time. It collects every probe answer before it fills and
   takes the FillAck before it probes the line again.
#. The L2 sends PrbInv to a requester that its directory lists as owner, and fills only after the
   PrbAck. This covers an M line whose WbData is still in flight and an E line evicted silently.
#. A PrbAck to PrbShared leaves the cache listed as a sharer, since it may still hold S. A PrbAck or
   PrbData to PrbInv removes it.
#. A GetM after an S-granted fill with stored bytes leaves with the FillAck, and the two channels do
   not order them. The L2 must keep that GetM until it has the FillAck of the same id.
#. While ``l2_link_up`` is low, the L2 discards every message between itself and the cache in both
   directions, requests and writebacks included, and cancels the requests it accepted. A cancelled
   request still collects the other caches' probe answers before the L2 moves on. A probe waiting
   for the reset cache counts as answered without data.

Line states
~~~~~~~~~~~

#. A fill with an S grant to a line with stored bytes merges under the mask, keeps the valid bits,
   leaves the line P and turns the miss record into a GetM, which is sent. The fill's other bytes
   stay unreadable, so a load that wakes on this merge misses again and waits for the GetM's merge.
#. E and M grants are handled alike. A GetM gets M, and a GetS may get S, or E or M when no other
   cache holds the line.

Bank pipeline
~~~~~~~~~~~~~

#. The order of B1 users is the one given above. Store lookups wait while a probe or a fill waits,
   so that new stores cannot delay them (rule 7).
#. A store write is pending from the store's read in B1 until its write, through B2, B3 and its wait
   in the queue.
#. The waiting limit counts the cycles in which the head could have gone but a load took the slot.
   The count is kept across cycles lost to merges and probes.
#. A tag or miss-record write from B3 and a read in B1 share a clock edge, and the read returns the
   old contents. Rule 9 covers this because the writer is in B3 at the reader's read. The tag macros
   are single-port, so the RTL must give the B3 write this edge, for example by taking the slot from
   B1. The plan names no such stall.
#. The merge's final tag and miss-record write counts as a request in B3 for rule 9.
#. A store write forwards its word into younger stores to the same word in B2 or B3 and into the one
   reading in that cycle, and marks for replay every miss in those places whose victim is the
   written line.
#. A load that misses during a merge allocates only when its victim is not dirty, because the
   victim's data is in the held data macros. With a dirty victim it replays.
#. A probe that rule 9 marks in B3 is sent into B1 again. The probe register keeps it until it is
   answered.
#. The victim is the way under the set's replacement pointer if that way is invalid, else an invalid
   way, else the pointed way. It is chosen from the tags read in B1.
#. The hub delivers a wake at the earliest in the cycle after the merge, which is the hardest case
   for a miss answered late.

Plan rules found wrong
----------------------

Rule 10 as written has two gaps. An eviction that checks for a pending store write only when it is
decided can take a victim word read before that write (``cex_evict_after_store_write``). A store
that takes the pending word only from stores that are still pending misses an older store that
writes between its read and its merge (``cex_store_write_before_merge``). Rule 9 as revised names
only requests in B2 and B3, so the merge's final write escapes it (``cex_miss_after_wake``). The
fixes are in the decisions above. The message model found no fault in rules 1 to 8 or in the
rules for the victim hazard and the link reset, but the L2 must also follow decisions 1 to 5 of the
L2 and link list, which the plan does not state.
