Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, by reviewers who had no part in it. Each finding below was shown
with a failing case. The DR rows come from the first review of the plan, and
the R2 rows from a second review of the changed plan. The ECO rows come from a
review of the plan for revision 2, made as an ECO on the released 1.0 top, and
from a review of the bank ECO's change to the fill merge. Every fix is written
into the specification, and no requirement was eased. A covering run marked
planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-01
     - high
     - Two partial stores to one word in consecutive cycles. The second reads
       the word before the first writes it and writes the old byte back. A
       merge or probe read that starts between a store's read and write
       overwrites the stored byte or leaves it out of PrbData.
     - Rule 10. A store takes the pending word of an earlier store to its
       word. A merge, probe read or eviction waits for its line's pending
       store write, which goes ahead of loads.
     - Pipeline model. ``dr01_byte_stores_one_word``,
       ``dr01_store_before_fill``, ``dr01_store_before_probe``.
   * - DR-02
     - high
     - Two misses to one set in consecutive cycles, to one line or to two
       lines. Both find the miss record free, allocate two ways and send two
       GetS with one id, and the fill merges into the wrong way.
     - Set interlock (rule 9). A request whose set was written during or
       after its macro read is replayed or held in B3.
     - Pipeline model. ``dr02_two_misses_one_line``,
       ``dr02_two_misses_one_set``, each checking one GetS per id.
   * - DR-03
     - high
     - A store waiting in the west hub's input queue behind a full bank is not
       seen by a younger load of the same word in another bank, which returns
       the old value.
     - The west hub compares each load with every store it holds until the
       bank's queue can compare against it, and replays the load.
     - ``dr03_store_held_in_top``.
   * - DR-04
     - high
     - A store queue and a separate staging buffer drain in either order, so
       three stores to one word around a merge end with an older value.
     - Staging is the bank's one in-order store queue, and a merge stops its
       head.
     - ``dr04_three_stores_around_merge``. The pipeline model checks store
       order with two stores only, because three ran past its time limit.
   * - DR-05
     - medium
     - A merging bank that replays every load cannot take the lookup of the
       next miss, so a sustained miss stream gets at most 16/17 of a fill beat
       per cycle, and less with dirty victims.
     - Tag and miss-record lookups go on during a merge, and a load that
       misses allocates and sends GetS. The target is measured over a burst
       to outstanding misses, and the sustained figure is recorded.
     - ``test=fill_burst`` (``FIGURE fill_beats_per_cycle``).
       ``test=miss_stream`` with clean and dirty victims.
   * - DR-06
     - high
     - ``rst_n`` in mid-traffic with the L2 live loses or doubles credits and
       fill beats, a fill meets a cleared miss record and never gets FillAck,
       and the L2 keeps the cache as owner. An AHB read of a core-domain
       register stalls while ``rst_n`` is held. A transfer in the first
       ``hclk`` cycle after ``hresetn`` is lost behind a synchronizer.
       ``trst_n`` with TCK stopped does not reset the TAP.
     - Link reset on ``l2_link_up``, with initial credits issued again by
       both sides. ERROR response from core-domain registers during core
       reset. ``hresetn`` used directly. TAP reset asynchronously by
       ``trst_n``.
     - ``test=reset_core``, ``test=reset_fabric``, ``test=tap``, each with an
       access in the first cycle after reset. Message model (link reset).
       Four-state reset simulation with TCK held low.
   * - DR-07
     - high
     - MBIST started with a GetM outstanding and modified lines present. A
       fill merged during the March test gives a false failure or meets a
       cleared record, and modified data are lost.
     - MBIST starts only when every bank has been empty since its last sweep,
       and is refused otherwise. Probes get PrbAck during the run, and the
       banks sweep afterwards.
     - ``test=mbist_one``, ``test=mbist_all``, with a refused start, an
       injected fault reported at its address, and traffic afterwards.
   * - DR-08
     - high
     - Two merges that end in one cycle give two wakes on one OR-collected
       port, and the loads waiting on both ids never retry.
     - A pending-wake bit per set in each bank, and one bank granted per cycle
       by the west hub.
     - ``dr08_merges_end_together``, with the bench assertion that every miss
       is followed by its wake.
   * - DR-09
     - high
     - A registered full flag from a bank reaches the west hub two or three
       cycles late, and stores sent meanwhile overflow the staging.
     - The west hub holds one store credit per queue entry of each bank.
     - ``dr09_staging_credits`` at the built ``STAGING_DEPTH`` (12), with
       back-to-back fills to one bank and a store to it every cycle. The bench
       cannot override the parameter, so depth 4 is not run.
   * - DR-10
     - high
     - Each bank's own return bus, collected in the west hub, puts about 1,280
       wires along the 12 um spine, which has 437 tracks on M4 and M6.
     - Load returns and wakes are OR-chained along the spine, one OR stage
       per bank column, so 256 wires run in it (59%).
     - Global route of the placed top with no overflow in the spine, and the
       return cycle's timing. Planned.
   * - DR-11
     - high
     - A partial store's write slot, reserved two cycles after its read,
       replays a load to that bank although the three requests of each cycle
       go to different banks. A random conflict-free stream gets about 2.5
       accesses per cycle.
     - The store keeps its merged word in its queue entry and writes in a
       cycle without a load. Only a write that has waited 4 cycles, or that a
       merge, probe or eviction waits on, goes ahead of loads.
     - ``test=workload`` (``FIGURE accesses_per_cycle``, at least 3.0).
       ``dr11_store_then_loads``.
   * - DR-12
     - high
     - The bank grid as first drawn has horizontal M1 rails and M6 straps and
       M5 only over the macros, so the rails never connect. A rail fed only
       at the macro columns drops about 2% against the bank's 0.8%.
     - M1 and M2 rails, M5 straps a few um apart across the whole bank, and
       M6 straps as the supply pins.
     - Bank sign-off ``grid`` and ``ir`` checks. Planned.
   * - DR-13
     - medium
     - An outline of 120 x 96 um leaves 0.113 um2 per instance after the
       macros. With scan flip-flops, about 1,000 SRAM hold buffers and a
       staging depth of 12, utilization reaches 56%.
     - The outline is sized from the trial synthesis count at the chosen
       depth. At depth 12 with clock gates the bank is 121.176 x 106.92 um
       and places at 54.0%. Hold buffers come with the clock tree and are
       not in yet.
     - Utilization check of ``scripts/check_floorplan.py`` on the placed
       bank, in CI, and the synthesis counts per depth in
       ``runs/l1d_bank_synthesis.rst``.
   * - R2-1
     - high
     - A probe to an M victim that has been allocated but not yet read out
       finds the new P line in its way and gets PrbAck ahead of the victim's
       WbData. The L2 then receives WbData from a cache that it no longer
       lists as owner.
     - The victim's address stays in the writeback buffer until its WbData
       has been sent, and a probe to it is held until then. A miss that would
       evict another M line meanwhile is replayed or held (rule 6).
     - Message model. ``r2_victim_probe``.
   * - R2-2
     - high
     - Store lookups have no priority over loads. A polling loop whose loads
       go to the bank of its own pending store keeps that store from ever
       looking up, so two cores that each wait for the other's store hang.
     - The store queue head's lookup, like its write, goes ahead of loads
       after waiting 4 cycles, and the loads replay (rule 8).
     - Pipeline model. ``r2_polling_store``.
   * - R2-3
     - high
     - A fill for a request made before a core-domain reset arrives after the
       link rises, meets a new miss record with the same id, and is merged
       into a different line.
     - When ``l2_link_up`` falls, the L2 cancels every request it has
       accepted from the cache and never sends a fill for one after the link
       rises (rule 4).
     - Message model (link reset). ``r2_fill_after_reset`` in
       ``test=reset_core``.
   * - R2-4
     - high
     - The set interlock counted replacement updates, so every load hit
       blocked its set for two cycles, and sequential loads to one line
       replayed two of every three.
     - Replacement updates are left out of the interlock. A request is
       replayed or held only if an older request wrote its set's tags or miss
       record during or after its macro read (rule 9).
     - Pipeline model. ``r2_sequential_loads``. ``test=workload``.

   * - ECO-01
     - high
     - With a single event register, the 130 to 380 um wire from the west hub
       to the south strip lies in front of the 32-bit incrementer, already
       the top's latest path at synthesis, so the counter misses at SS.
     - The stall event is registered in the west hub and again in the south
       strip before the adder, as the STORES event is.
     - Flow timing of the revised top at SS, +31.8 ps overall and +70.0 ps
       at ``store_stalls[7]``, the latest counter bit. Slack of the revised
       top's whole run.
   * - ECO-02
     - high
     - Patching by copying whole fan-in cones replaces the read multiplexer,
       the AHB decode and the TAP constants under new names, so the removed
       cells fail ``[frozen]`` placement and added and removed cells together
       pass 1% of the top.
     - The ECO patches the D inputs of the changed registers only, and the
       bound counts added, removed and resized cells together.
     - ``[frozen]`` and the goals ``eco_cells_changed`` and
       ``eco_cells_moved_not_resized`` of the revised top's whole run: 224
       added, 0 removed, 0 resized, 0 moved.
   * - ECO-03
     - medium
     - A ``[frozen]`` hold on the grid's M5 to M7 fails on the new event net
       and on the neighbours that the router moves, since signals share
       those layers with straps.
     - ``[frozen]`` layers hold M8, M9, V7 and V8 only. The lower grid is
       held by the grid, IR and LVS checks.
     - ``[frozen]`` layer items, and the grid, ir and lvs checks of the
       revised top.
   * - ECO-04
     - medium
     - The store ready is low during a reset sweep and an MBIST run, so a
       store held at the port adds about 259 after a reset and about 2,870
       during MBIST, and the counter no longer measures staging back-pressure.
     - Count only while the hub is not holding the port closed, timed to
       match the registered ready.
     - ``test=store_stalls_closure`` (held through MBIST, its sweep and a
       core reset, 0 counted), ``test=store_stalls_merge`` and
       ``test=store_stalls_credit`` (exact counts).
   * - ECO-05
     - medium
     - If the directed FillAck case finds the ordering gap in the bank, its
       fix changes the bank, while the top's ECO reads the 1.0 bank run, so
       its levels check fails.
     - A bank fix gets a bank ECO of its own, which the top's ECO then reads
       as its level below.
     - ``test=fillack_order`` and the bank's ``test=fillack_then_request`` on
       the frozen RTL both pass, so the FillAck ordering needs no bank ECO.
   * - ECO-06
     - high
     - Two merges end while no writeback message can leave, so the first
       FillAck and the second merge's end wait. The third merge, of a line
       with a stored word 7, holds at the write of its last word and writes
       it again every cycle from the macro outputs. Its first write cleared
       the valid bits, so from the third cycle the fill word overwrites the
       stored bytes and the store is lost.
     - The merge holds at the read of its last word while the end record
       waits, so each word is written once (rule 3). A merge that meets a
       waiting end record costs one or two cycles more. Built as a bank ECO on
       the routed 1.0 bank, three cells at the D pin of ``u_merge.count[0]``,
       which the revised top reads as its level below.
     - ``test=merge_hold`` in the ``races`` run and in the bank-alone
       testbench, which fail on the 1.0 bank. The bank ECO's whole run
       (``equiv``, ``rtl``, ``[frozen]`` and the planted 1.0 merge).

The directed cases named above are part of the ``test=races`` run. The models
are the message model and the pipeline model, which ``make model`` runs. The
runs ``test=random,seed=1`` and ``test=random,seed=2`` check every row again
under random traffic with the same scoreboard, and ``test=registers`` covers
the register block.
