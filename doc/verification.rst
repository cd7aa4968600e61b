Verification
============

The cache is verified at the top level by the testbench ``l1d_tb``, which
drives every port of ``l1d_top`` the way the core, the L2, the AHB-Lite fabric
and a JTAG controller would, and checks what comes back against the reference
model in ``model/l1d_model.sv``. The testbench is written from
``doc/interface.rst`` alone. It runs in Verilator with ``--binary --timing``,
once for each of twelve runs, and a run passes when its last line is
``BENCH PASS``.

Testbench
---------

=====================  =======================================================
file                   contents
=====================  =======================================================
model/l1d_model.sv     reference model (package ``l1d_model_pkg``)
tb/l1d_tb.sv           top module ``l1d_tb``: clocks, resets, the design as
                       ``dut``, and the runs and directed cases
tb/l1d_tb_pkg.sv       common state, error reporting, random numbers
tb/l1d_tb_core.sv      core driver: two load ports, the store port, wakes,
                       and the traffic generators
tb/l1d_tb_l2.sv        L2 and directory model on the four L2 channels
tb/l1d_tb_ahb.sv       AHB-Lite master with pipelined transfers
tb/l1d_tb_tap.sv       TAP driver, which also generates ``tck``
tb/tb.mk               build and run targets
tb/faults/             planted RTL faults for ``make bench-bad``, one sed
                       script each
tb/l1d_bank_tb.sv      testbench of one bank alone (``l1d_bank_tb``), for
                       bank port rules that the top cannot show
=====================  =======================================================

The clocks are ``clk`` at the period given by ``+period_ns`` (1.176 ns),
``hclk`` at 2.5 ns and ``tck`` at 20 ns, with unrelated phases. ``rst_n`` is
asserted and released at a random point inside a ``clk`` cycle, ``hresetn``
is released 0.1 ns after an ``hclk`` edge, and ``trst_n`` is held low over
two ``tck`` cycles at power-up and pulsed with ``tck`` stopped in the TAP
case. The power-up hold matters because a flop whose asynchronous reset is
already low at time zero sees no reset edge in simulation, and from some
random start states the TAP then kept a start request from before reset,
which the MBIST controller refused. The core and L2 models drive from clocked processes. The
AHB-Lite master and ``hresetn`` change 0.1 ns after the edge, because
Verilator can run a task resumed by an edge before the design's processes of
that edge, which would then sample its new values. The TAP driver changes
``tms`` and ``tdi`` at the falling edge of ``tck``.

The core driver keeps each load port busy from its own queue or from a
generator. It retries a replay in the next cycle and a miss after the wake of
its id, where a wake at the edge of the miss response counts. The store port
works the same way from its own queue.

The L2 model returns as many request and writeback credits as a run asks for
(1 to 15, random in the random runs), spends the cache's 4 probe and 8 fill
credits, and returns a credit for every beat after a random delay. It answers
GetS with E, or with S when the run has other sharers, and GetM with M. It
holds fills back when a run asks for it, sends probes to lines the cache holds
or not, and writes, as another agent, lines that the cache cannot hold. It
takes WbData and PrbData for a line granted E or M. A request for a line that
the directory lists as held means that the cache has dropped it, so a WbData
for that line arriving after the request is an error. It drops its directory,
its credits and every open request when ``l2_link_up`` falls, and never sends
a fill for a request cancelled that way. When the link falls without
``rst_n`` (the sweep after an MBIST run), the directory must show no line
held, no request open and no store unperformed, because a run may only start
with every bank empty. It normally holds a fill while a probe of its line is
open. In ``probe_before_fill`` it does not, and a probe response that comes
ahead of the line's FillAck is then taken as having met the pending line, so
the grant stands.

Running it
----------

From the repository root, ``make bench`` builds the testbench once into
``build/tb/`` and runs all twelve entries with ``+period_ns=1.176``. It prints
each run's verdict, its wall time and its figures, and fails if any run fails.
To repeat one run, give its plusargs:

.. code-block:: sh

   make bench-one TEST="+test=races"
   make bench-one TEST="+test=random +seed=2 +show_l2 +show_core"

``+show_l2`` prints every L2 message with its edge, and ``+show_core`` every
accepted access and load response. Edges are numbered from time zero, edge
``k`` falling at ``(k + 0.5)`` clock periods. A run stops after eight errors.

To run the testbench on another copy of the RTL, for example one with a
mutant applied by hand, set ``TB_RTL_DIR`` and give the build its own folder:

.. code-block:: sh

   make bench TB_RTL_DIR=/tmp/mutant/rtl TB_BUILD=build/tb_mutant

``make bench-bad`` shows that checks which the RTL never trips still work. For
each sed script in ``tb/faults/`` it copies ``rtl/`` into ``build/tb_bad/``,
applies the script to the file that the script names, builds the testbench
on the copy and runs the run that the script names. It passes only if the
error that the script expects is printed, and fails if the script changes
nothing. Every fault needs its own build of about 7 minutes on one thread, so
the target is not part of ``make ci``.

``make bench-bank`` builds ``l1d_bank_tb`` into ``build/tb_bank/`` (about
20 s) and runs it twice. ``+test=reset`` resets an idle bank for four, two
and three edges and checks after every reset edge that ``mbist_sweeping`` is
high, that ``fill_ready``, ``prb_ready`` and ``st_credit`` are low while it
is, and that no valid output is high. It also checks that the sweep ends
256 to 258 cycles after release and that the ports open after it.
``+test=zero_mask_store`` makes a line pending with a load miss, stores bytes
0 to 3 of one word, then sends a store with a zero mask and a store of bytes
4 to 7 of the same word in consecutive cycles. After the fill the word must
hold both stores. The bank testbench drives the ports directly, with
``miss_ready`` and ``wb_ready`` held high and every wake granted.

``make unit`` runs two unit testbenches (about two minutes, and first in
``make ci``). ``tests/bank`` drives one bank at the configured staging depth
through basic, random, victim, load-store, fill-rate, peak and MBIST runs.
``tests/south`` checks the TAP, the AHB-Lite slave and the MBIST controller
of the south strip against a model of the eight banks' MBIST ports, and
fails on a test name it does not know.

``make unit-counters`` runs the event counter testbench
(``tests/counters``) on the frozen counters of revision 1 and on the patched
copy of revision 2 with STORE_STALLS, in about a second each. It sets the
counters near 2\ :sup:`32` from the bench, because counting there would take
2\ :sup:`32` cycles, and checks every counter each cycle against a model
that adds modulo 2\ :sup:`32` one edge after the event. It steps through the
wrap by 1, 2 and 3, clears and resets while counting, and fails unless every
counter wrapped, was cleared and was reset. The bench takes a 2-bit event as
a count, and it models the clear as the RTL does: the event already
registered at the clear's edge is lost, and the one sampled at that edge is
counted after it. ``make unit-counters-bad`` runs it on four copies of
revision 2 with a planted fault (a STORE_STALLS counter that saturates, one
that adds its event a cycle early, a WRITEBACKS counter that ignores the
clear, and a LOAD_MISSES counter that adds 1 for 2) and passes only if each
is caught. Both run in ``make ci``.

The gate-level benches in ``tb/gate`` run on the final netlists: scan shift
through every chain of both levels, a four-state reset of the top, and MBIST
started and read back through the TAP on one macro and on all 80, with and
without a planted fault (``flow/gate_sim.mk``, records in the runs folder's
gate simulation page).

Reference model
---------------

The model holds two images of every line that a run touches: the L2's copy,
and the settled view of the core, which holds every performed store. Accepted
stores that are not yet known to be performed are kept in order for each
line. A store becomes settled when a later load of its word hits, when
``core_st_drained`` is seen high, or when line data that include it reach the
L2. The value a load hit must return is the settled view with every pending
store of its line applied, taken at the edge that accepts the load. A load
accepted at the same edge as a store does not see it.

Line data that leave the cache (WbData, PrbData) must equal the settled view
plus some prefix of the line's pending stores, because stores to one line are
performed in order. The model also keeps the directory that the L2 expects:
I, S, or E/M for each line, at most one open request per id, the fill and
FillAck of each request, and at most one open probe per line. Another agent
may write a line only while the directory shows it invalid, no request or
probe for it is open and no store to it is unpublished.

A core-domain reset loses every line, so at the link's fall the settled view
returns to the L2's copy and every pending store is dropped.

Checks
------

==========================  ==================================================
check                       rule
==========================  ==================================================
load data                   every hit returns the model's word
lost lines                  no load hits a line that the L2 lists as not
                            held (after PrbInv, WbData or a core reset)
                            unless a request for it is open or a store to
                            it was accepted since
latency and count           every accepted load has exactly one response, in
                            order, at the sixth edge after the one that
                            accepted it, and outputs are zero without
                            ``resp_valid``
same-bank loads             a port 1 load taken at the edge of a port 0 load
                            to its bank is answered with replay
miss id and wake            a miss carries ``{bank, set}`` of its address,
                            and a wake of its id follows within 400 cycles of
                            the fill arriving
drained                     ``core_st_drained`` is low for four edges after a
                            store with a nonzero mask is accepted, and while
                            the L2 has a request without its fill
credits                     no beat without a credit in either direction, and
                            the cache returns its 4 probe and 8 fill credits
                            within 20 cycles of the link rising
message order               fills, WbData and PrbData have two beats with
                            nothing between them, PrbAck and FillAck one beat
                            without data
protocol at the L2          one request per id until its FillAck, FillAck
                            only after a fill, WbData and PrbData only for a
                            line held in E or M and never after a request for
                            that line, a probe response only for an open
                            probe
no byte lost                at the end of each random and reset run every
                            word is read back, every held line is probed out,
                            and the L2's copy must equal the model
reset behaviour             core ports and responses are quiet from the
                            second edge of ``rst_n``, the link rises 256 to
                            280 cycles after release, STATUS bit 1 is high
                            only while ``rst_n`` is asserted, and
                            ``hreadyout`` is high with OKAY in ``hresetn``
MBIST start and sweep       a run starts only with every bank empty (the link
                            check above), a refused start keeps the last
                            result and reopens the ports, and after a run
                            the link is low for 248 to 280 cycles with STATUS
                            showing the sweep
AHB-Lite                    ERROR responses are two cycles long, and a
                            core-domain register answers within 16 wait
                            states
==========================  ==================================================

Runs
----

The twelve runs are the plusargs strings below, in the order that
``make bench`` runs them. The runs of MBIST plant their stuck bit through the
macro models' plusargs, and ``+mbist_expect_macro`` tells the testbench the
macro number it must report.

==  ==============================================================  =============
#   plusargs                                                        covers
==  ==============================================================  =============
1   ``+test=workload``                                              DR-11, power
2   ``+test=fill_burst``                                            DR-05
3   ``+test=random +seed=1``                                        DR-01 to 04
4   ``+test=random +seed=2``                                        DR-01 to 04
5   ``+test=races``                                                 DR-01 to 04,
                                                                    08, 09, 11,
                                                                    R2-1, 2, 4
6   ``+test=reset_core``                                            DR-06, R2-3
7   ``+test=reset_fabric``                                          DR-06
8   ``+test=mbist_one +mbist_fault=u_bank3.u_data2.u_macro          DR-07
    +mbist_fault_addr=91 +mbist_fault_bit=17 +mbist_fault_value=1
    +mbist_expect_macro=32``
9   ``+test=mbist_all +mbist_fault=u_bank6.u_tag1.u_macro           DR-07
    +mbist_fault_addr=19 +mbist_fault_bit=40 +mbist_fault_value=0
    +mbist_expect_macro=65``
10  ``+test=registers``                                             counters
11  ``+test=tap``                                                   TAP
12  ``+test=miss_stream``                                           DR-05
==  ==============================================================  =============

Every directed case fits in the one ``races`` run, so the twelfth run is the
sustained miss stream.

workload
   Every bank first takes in 32 lines (sets 0 to 7, four tags). The run then
   has 13 phases of 256 cycles. In each phase one group of four banks takes
   two loads and one store every cycle, and the other group merges fills. In
   cycle ``c`` port 0 loads from bank ``g(c mod 4)`` of the active group,
   port 1 from ``g(c+1 mod 4)`` and the store goes to ``g(c+2 mod 4)``. Loads
   go to resident words not stored in the last 600 cycles. One store in four
   goes to an absent line of sets 8 to 31, 15 per bank and phase, so that
   the bank has misses to merge in its next phase, where the L2 sends their
   fills back to back. The window is phases 1 to 12 (3,072 cycles, about
   3.6 us). It prints ``accesses_per_cycle`` (load hits and accepted stores
   per cycle, replays not counted), ``load_hit_latency`` (the largest number
   of edges from acceptance to the edge at which the hit is sampled),
   ``load_replays_per_cycle``, and ``workload_start_ns`` and
   ``workload_end_ns``, which bound the window for the power analysis.
   The run fails when ``accesses_per_cycle`` is below 3.0, the limit that
   the specification sets for the top and that DR-11 is verified by.
fill_burst
   Eight loads miss in every bank while the L2 holds the fills, then the 64
   fills go back to back, one bank after another, and the run prints
   ``fill_beats_per_cycle`` over the beats from the first to the last.
random
   Loads and stores with random masks over 48 lines (4 banks, 2 sets each, 6
   tags), which forces evictions, for 20,000 cycles. The L2 grants S to a
   third of GetS, sends probes at random legal times, lets other agents write
   lines the cache does not hold, delays credits and fills and leaves gaps
   between fill beats. Stores pause for 150 cycles in every 900 so that
   drained rises. The run ends by reading back every word and probing every
   held line out.
races
   The directed cases of the review findings and of the mutant survivors,
   listed below, one after another, then the final probe-out.
   ``r2_fill_after_reset`` is part of ``reset_core``.
reset_core
   Two rounds of random traffic, each cut by ``rst_n`` while an AHB read of
   LOADS is in progress and while the L2 holds the fill of a request. It
   checks the ERROR response, the link's fall at the second edge, ERROR for
   core-domain registers and the reset bit of STATUS while ``rst_n`` is low,
   ERROR and the sweeping bit of STATUS during the sweep, the link's rise, the
   credits, and that a load on each port and a store waiting in reset are
   taken at the first edge at which the ports are ready.
   Case ``r2_fill_after_reset`` follows.
reset_fabric
   MBIST on macro 12 is started, BYPASS is loaded, ``tck`` is stopped low and
   ``trst_n`` pulsed. STATUS must still show MBIST running, the data register
   must give IDCODE after the TAP restarts, and the run must end without a
   fault. Then ``hresetn`` is asserted during a LOADS read in mid-traffic.
   The transfer in the first ``hclk`` cycle after release must be taken, and
   every counter must match the testbench's counts after the traffic.
mbist_one
   MBIST on the macro with the planted fault must report it at its macro and
   address, in MBIST_STAT and MBIST_RESULT. During the run the core ports are
   not ready, the link stays up and a probe gets PrbAck. After the run the
   link falls for the sweep, STATUS shows the sweep without the reset bit, and
   the cache issues its initial credits again. A run on another
   macro of the bank reports no fault. A run cut by ``rst_n`` leaves both
   results clear. Random traffic away from the faulty bank follows.
mbist_all
   MBIST on all 80 macros reports the planted fault. After the sweep every
   first load misses. A start with lines present is refused (MBIST_STAT,
   STATUS bit 6, MBIST_RESULT), the last run's result stays, and those lines
   still hit afterwards. Case ``dr07_start_with_store_in_flight`` follows.
registers
   ID, STATUS, MBIST_RESULT and CONTROL at idle, then every counter after a
   clear, during traffic (within the testbench's bounds) and after it.
   Writes of 0 to CONTROL and writes to read-only registers change nothing
   and get OKAY. Addresses outside the map and sizes other than a word get
   the two-cycle ERROR. Pipelined NONSEQ and SEQ transfers, an IDLE transfer
   and a transfer without ``hsel`` are answered correctly, and a write of 1
   to CONTROL clears every counter.
miss_stream
   A sustained stream of misses to new lines, at most 32 loads outstanding
   and a store to a new line every other cycle, so that evictions leave
   clean lines (loaded) and modified ones (stored). After 1,500 cycles it
   prints ``miss_stream_beats_per_cycle`` over 3,000 cycles, which has no
   bound, and checks that modified victims were written back.
tap
   IDCODE after reset and through its instruction, the IR capture pattern
   ``01``, BYPASS and every code without a register of its own acting as
   BYPASS, MBIST_STAT before, during and after a run (256 and 32 words), a
   start refused while a run is in progress without stopping it, a start
   naming no macro (90), and reset by TMS from Run-Test/Idle and from
   Shift-DR.

The top-level testbench does not reach the counters' wrap at 32 bits,
because it needs 2\ :sup:`32` events. The counter unit testbench checks the
wrap instead.

Directed cases
--------------

Every case checks its own outcome as well as the scoreboard, and waits for
the cache and the L2 to be quiet before the next case.

================================  =======  ===========================================
case                              finding  what it does and checks
================================  =======  ===========================================
dr01_byte_stores_one_word         DR-01    Eight byte stores to one word in
                                           consecutive cycles, on a modified line and
                                           on a pending one. The word read back holds
                                           all eight bytes.
dr01_store_before_fill            DR-01    A partial store 0 to 5 cycles before the
                                           fill of its line is released, with E and S
                                           grants. The stored bytes survive the merge,
                                           and an S grant is followed by one GetM.
dr01_store_before_probe           DR-01    A partial store 0 to 5 cycles before a
                                           PrbInv or PrbShared of its modified line.
                                           The PrbData holds the store, or a GetM
                                           follows, and the word reads back new.
dr02_two_misses_one_line          DR-02    Two loads to one absent line in consecutive
                                           cycles on one port, on both ports, and in
                                           one cycle. Only one GetS is sent.
dr02_two_misses_one_set           DR-02    Two misses to two lines of one set in
                                           consecutive cycles, by loads and by a store
                                           and a load. Each line gets one request, the
                                           second after the first line's FillAck.
dr03_store_held_in_top            DR-03    16 stores to a bank that merges four fills
                                           back to back, then a store to an idle bank
                                           and a load of its word. The load returns
                                           the held store's data.
dr04_three_stores_around_merge    DR-04    Three stores to one word before, during and
                                           after a merge, to different bytes and to
                                           the whole word, at three spacings. The last
                                           store wins.
dr05                              DR-05    The ``miss_stream`` run and its figure.
dr06                              DR-06    The ``reset_core`` and ``reset_fabric``
                                           runs.
dr07                              DR-07    The ``mbist_one`` and ``mbist_all`` runs.
dr07_start_with_store_in_flight   DR-07    Sixteen MBIST starts, each after a core
                                           reset, with six stores to absent lines and
                                           a load miss pushed 12 to 42 cycles (in
                                           steps of 2) after Exit1-DR of the start.
                                           The start must be refused with the result
                                           left clear and the ports reopened, or run
                                           with no line, request or store in the
                                           cache. Every word is read back. Part of
                                           ``mbist_all``.
dr08_merges_end_together          DR-08    Merges in banks 2 and 6 whose fills are
                                           released 0 to 21 cycles apart. Every miss
                                           gets its wake and every load completes.
dr09_staging_credits              DR-09    200 stores to one bank while it merges six
                                           fills back to back. Every store is taken
                                           and every word reads back right.
dr11_store_then_loads             DR-11    A store to bank 4, then 40 loads to bank 4
                                           every other cycle (no replay allowed) and
                                           every cycle (at most 4 replays). The store
                                           is then seen.
r2_victim_probe                   R2-1     The cache's writeback credits are used up,
                                           a fifth line evicts a modified one, and all
                                           four old lines are probed. The victim gets
                                           PrbAck after its WbData, the others
                                           PrbData.
r2_polling_store                  R2-2     A store to bank 0 (a modified line, then an
                                           absent one) with loads to bank 0 on both
                                           ports every cycle. Drained rises, or the
                                           GetM reaches the L2, within 64 cycles.
r2_fill_after_reset               R2-3     A request whose fill the L2 holds when
                                           ``rst_n`` pulses. No fill is sent for it,
                                           and the next miss of the line gets one
                                           request, one fill and the right data.
r2_sequential_loads               R2-4     Port 0 reads words 0 to 7 of a resident
                                           line in successive cycles while port 1 does
                                           the same in another bank. Every load hits
                                           without replay.
held_requests_full_address        mutant   32 misses, four in every bank, with the
                                           L2's request credits held for 150 cycles,
                                           so that requests wait in the banks. Tags
                                           and sets hold ones and zeros in every bit.
                                           Every line gets exactly one GetS with its
                                           own address and every load its own data.
load_near_queued_store            mutant   In every bank, a store to a line whose tag
                                           differs from a resident twin's in one bit
                                           (3, 0, 17 or 31), then eight loads of the
                                           stored word and of the twin's word, 0 to 2
                                           cycles after the store. Then stores to one
                                           word of the line, of its twin and of the
                                           line again in consecutive cycles, behind
                                           loads that keep the bank busy, and a load
                                           and a store of one word in the same cycle
                                           with the queue empty. Every hit carries
                                           the model's word.
probe_beside_merge                mutant   In every bank, two held misses in sets 14
                                           and 15 are filled back to back, and the M
                                           lines already in those sets are probed 0 to
                                           32 cycles after the release. Both fills
                                           then hit, a line left by PrbInv misses,
                                           and a line left S by PrbShared hits and
                                           upgrades with GetM on a store.
probe_before_fill                 mutant   In every bank, a PrbInv or PrbShared to a
                                           pending line (with stored bytes in half of
                                           them) and to an M line of its set, then the
                                           line's fill 0 to 10 cycles after the probe,
                                           while the probe is still open. Afterwards
                                           each line must hit if the directory lists
                                           it as held and miss otherwise.
victim_after_hits                 mutant   In every bank, four lines fill an empty
                                           set (none may be evicted), are written in
                                           order, and the oldest is then hit three
                                           times. A fifth line must evict exactly one
                                           of the others, never the line hit last.
lost_line_misses                  mutant   In every bank, a load of a tag 0 line in
                                           sets 28 to 30 (the tag that the sweep
                                           leaves in every way) must miss. Then four
                                           lines fill set 30, are probed (PrbInv, or
                                           PrbShared in banks 3 and 7), and after
                                           PrbInv one word of each is changed by
                                           another agent. Each line must miss after
                                           PrbInv and hit after PrbShared, with the
                                           L2's data, and a store to an invalidated
                                           line is then seen.
invalid_way_first                 mutant   In every bank, three lines fill an empty
                                           set, the second is hit twice, and a
                                           fourth line misses. All four must hit
                                           afterwards, because a miss takes an
                                           invalid way first.
stores_to_pending_word            mutant   In every bank, a line is made pending by
                                           a load miss or a store miss with its fill
                                           held, and two partial stores (bytes 0 to
                                           3, then 4 and 5) go to one word 0 to 6
                                           cycles apart, with and without loads to
                                           the bank. Every stored byte must survive
                                           the fill.
store_beside_victim               mutant   In banks 0 and 4, twelve rounds: four M
                                           lines fill set 31, twelve stores go to a
                                           line of another set, one to the oldest
                                           line, and three cycles later a load
                                           misses in set 31 with twelve loads to the
                                           bank behind it. The rounds put the store
                                           in every store queue entry. The store
                                           must be in the line's WbData or stay in
                                           the cache.
victim_behind_acks                mutant   In bank 2, with the writeback credits
                                           used up, PrbAcks fill the east hub and
                                           one waits on the bank's port. A miss
                                           then evicts a modified line, a probe of
                                           an absent line gets a PrbAck that waits
                                           beside the victim's read-out, and loads
                                           of the four old lines follow. The
                                           credits come back one every 40 cycles.
                                           Every probe gets exactly one PrbAck, and
                                           the victim is requested again only after
                                           its WbData.
================================  =======  ===========================================

Because the testbench cannot override parameters, ``dr09_staging_credits``
runs at the staging depth set in ``rtl/lib/l1d_config.vh`` rather than at 4.

Mutant survivors
----------------

The sign-off mutant check of the previous testbench left six survivors. Each
has a case in ``races`` written from the behaviour at the ports. The mutant
column names the instance and the term that the check changed.

==========================================  ============================  ==============
mutant                                      case                          on the mutant
==========================================  ============================  ==============
``u_bank5.u_miss.spare_addr[18]``           held_requests_full_address    caught
stuck at 0
``u_west_hub.u_store_queue``                load_near_queued_store        not observable
``same_cycle_load`` stuck at 1
``u_bank4.u_store_queue.match``, bit 11     load_near_queued_store        survives
of the entry address stuck at 0
``u_bank5.u_pipeline.pr_hold``,             probe_beside_merge,           survives
``m_next_set`` compare stuck at 0           probe_before_fill
``u_bank3.u_pipeline.plru_update_valid``    victim_after_hits             caught
load hit term stuck at 0
``u_bank2.u_pipeline.pr_hold``,             probe_beside_merge,           survives
``fb_slot_sets`` compare inverted           probe_before_fill
==========================================  ============================  ==============

With the spare entry's address bit stuck, a request that waited in the bank
reached the L2 with another line's address, so one line got no GetS and its
load returned the other line's data. Without the replacement update on load
hits, the line hit last was chosen as the victim.

The bank store queue's address bit (tag bit 3 of a queued store) stuck at 0
was not caught. Loads of the stored word were replayed for about 12 cycles
after the store with and without the mutant, and back-to-back stores to the
word and to its twin were written to the right lines. The west hub appears to
keep comparing a load with a store until the bank has written it, so a load
never depends on the bank's own compare. What remains is a false match: a
load of the twin's word is replayed while the store waits in the bank. The
interface lists the replay causes, and a different word of a resident line
is not one of them, so a load of the twin's word, sent every other cycle
after a store to a modified line (as in ``dr11_store_then_loads``), should
never replay. That check has not been written yet.

The west hub's ``same_cycle_load`` stuck at 1 cannot be seen at the ports. The
hub then holds every store that finds its queue empty for one cycle, not only
one that meets a load of its word in the same cycle. Stores stay in order and
loads of the word are still replayed until it is written, so the only effect
is one more cycle before the store is written and before ``core_st_drained``
rises. The interface bounds neither, and the workload gives 3.000 accesses
per cycle with and without the mutant.

The two ``pr_hold`` terms make a probe wait while a fill of its set waits in
the fill buffer or is the next to merge. Two kinds of probe can meet such a
fill. A probe to another line of the set was answered the same with and
without the hold at every offset tried (``probe_beside_merge``). A probe to
the pending line itself can only be sent before its fill, and the cache may
then act on it as on a pending line (PrbAck ahead of the FillAck, the grant
stands) or after the merge (the response follows the FillAck). Both leave the
cache and the directory in agreement, and ``probe_before_fill`` accepts
either. The L2 may not probe the line once its fill is sent. No legal
sequence that shows the hold at the ports was found, so these two are
treated as not observable rather than as missing tests.

Bank mutants
~~~~~~~~~~~~

The bank's own sign-off check draws its mutants inside ``l1d_bank`` and
applies each to all eight banks. On the testbench before the four cases
``lost_line_misses`` to ``store_beside_victim`` and the two new checks, it
caught 22 of 30 mutants over all modules and 13 of 20 in control logic. Each
survivor was applied through the sign-off command's mutated bank (by its
number), and mutant 6 also by hand in a copy of the RTL.

======  ========================================  ==========================  ======
number  change                                    answered by                 result
======  ========================================  ==========================  ======
28      a tag match on an invalid line hits       lost lines check,           caught
        (way 3)                                   ``lost_line_misses``
21      an invalid way is not taken first         ``invalid_way_first``       caught
17      ``tw_prev_benign`` stuck at 0             workload bound              caught
110     a store write ignores pending loads       workload bound              caught
94      forwarded valid flag of one store queue   ``stores_to_pending_word``  caught
        entry inverted
6       one store queue entry's set query reads   ``store_beside_victim``     caught
        its neighbour's address
======  ========================================  ==========================  ======

On the mutants the runs failed as follows. With 28 a load of a tag 0 line
after the sweep hit and returned the data macro's word. With 21 a line of the
set missed after the fourth line was filled. With 17 and 110 the workload gave
2.974 and 2.669 accesses per cycle. With 94 the bytes of the older of two
stores to a pending word were lost at the fill. With 6 a miss evicted the
oldest line while a store to it had looked up but not written, so the WbData
lacked the store and a later load of the word returned the L2's old data.

After the new cases the bank's check caught 26 of 30 over all modules and 15
of 20 in control logic, one of them by a hang (``build/mut_bank2``). The
top's check on the same testbench caught 28 of 30 and 18 of 20
(``build/mut_top2``), as before. With the new cases ``make bench`` takes
7.5 s for all twelve runs, ``races`` 3.8 s of it, and the figures are
unchanged (``accesses_per_cycle`` 3.000, ``load_hit_latency`` 6,
``fill_beats_per_cycle`` 1.000, ``miss_stream_beats_per_cycle`` 0.577).

The bank's whole sign-off run on the frozen RTL (``build/signoff_bank``)
left 4, 7, 8 and 26 over all modules and 95 (the same change as 8), 97, 104,
105 and 106 in control logic. Mutant 97 lets a writeback read-out start in
the cycle that a PrbAck is loaded onto the bank's writeback port. When the
channel is stalled for more than about ten cycles, the read-out's first beat
then overwrites the PrbAck, which is lost. ``victim_behind_acks`` stalls the channel in just that
way. With 97 applied by hand in a copy of the RTL, the fifth absent line
never got its PrbAck and ``races`` failed with the L2 not quiet and one
probe open. The case passes on the RTL.

The other survivors cannot be seen at the ports of the top. Each argument
below rests on the states that the top can bring the bank into. Mutants 4
and 104 do change the bank's own outputs, and the bank testbench catches
both. Applied by hand in a copy of the RTL, 4 made ``+test=reset`` fail with
``fill_ready`` high while sweeping after the first reset edge, and 104 made
``+test=zero_mask_store`` read ``2222222200000003`` instead of
``2222222211111111``, because the store behind the zero-mask store lost the
valid flags of the older bytes and the fill overwrote them. Both runs pass on
the RTL.

- Without its reset, ``fill_ready`` (4) takes its running value at the
  bank's first reset edge and falls at the second, once the sweep has
  started. It is high for one cycle while ``mbist_sweeping`` is high, which
  the bank port rules forbid. The east hub's fill queue is reset one edge
  before the bank, because the bank's reset passes through one more
  register, so ``fill_valid`` is low in that cycle.
- Without its reset, the upgrade request (105) can stay set after the
  bank's first reset edge. At the second edge the miss port, its spare
  entry, the FillAck slot and the pipeline are already reset and the sweep
  holds back the merge end, so the request clears itself while the reset
  still holds ``miss_valid`` low. In functional use the bank always sees at
  least two reset edges, because the synchronizer holds the core reset for
  two edges after ``rst_n`` rises and the bank's reset register adds one.
  No output of the bank changes.
- The replacement bits of a set (8 and 95) are read only when all four ways
  are valid, since an invalid way is taken first. After a reset every way is
  invalid, and every allocation writes the root bit and the bit of its half
  (ways 0 and 1, or ways 2 and 3). The allocations that fill a set have
  therefore written all three bits before they are first read. The sweep
  after MBIST resets them in neither design.
- The sweep writes bit 21 of every miss record (7) as 1, which lies in the
  tag field of a record whose busy bit is clear. The tag field is used only
  when the busy bit is set, by a fill that is accepted or by a store that
  meets the set's pending line, and the allocation that sets the busy bit
  writes the whole record. A set whose record has not been written since
  the sweep holds no valid or pending line.
- With tag macro 0 enabled in every cycle (26), it is also read in cycles in
  which no load, store or probe reads the tags, and the sweep writes zeros
  eight times to each of its words instead of once. Such read data reach the
  B3 registers only behind a fill, whose decision uses the miss record and
  the conflict terms alone, and every lookup reads the macro again in its
  own cycle.
- The ``sq_done_noop`` term of the store forward (104) needs a store with a
  zero mask in the bank's queue. The west hub accepts such a store from the
  core but never queues it, so no bank receives one.
- The forwarded valid flag gathered from older entries at one entry of the
  forward chain (106) matters only when two entries of one address are
  marked as the latest store. A completing store clears the mark of the
  entry it forwarded from, and the store just ahead of it is taken through
  the same-address bypass, so at most one entry of an address ever forwards.

With ``victim_behind_acks`` the sign-off check (``--only
lock,design,bench,mutants -j 3``, output in ``build/tests4_mut_bank``) drew
the same mutants and caught 26 of 30 over all modules and 16 of 20 in control
logic. Mutants 97 and 109 count as caught by a hang. On 97 the ``races`` run
ends only at its watchdog, because the L2 model waits for the lost PrbAck. A
copy of the configuration with the
bank testbench added as an extra bench (``build/tests4_mut_bank_extra``) also
caught 4 (``test=reset``) and 104 (``test=zero_mask_store``), which gives 27
of 30 and 17 of 20. The design's own testbench alone, which is what counts at
a release, caught 86.7% and 80.0% in that run. The bank's sign-off
configuration does not list the bank testbench yet. It needs an
``[[extra_bench]]`` entry with top ``l1d_bank_tb``, the file
``tb/l1d_bank_tb.sv`` and the plusargs ``+test=reset`` and
``+test=zero_mask_store``. With the new case ``make bench`` took 7.1 s for
all twelve runs (``races`` 3.8 s), against 8.1 s just before on the same busy
machine, and the figures are unchanged. The case adds about 1 us of simulated
time to ``races``.

Results
-------

The table gives ``make bench`` on the RTL of about 19:46 (the MBIST
controller, the east hub and the top as modified in the working tree after
the commit that settled the MBIST start), built with the flags of the
sign-off command. Wall times
are for one run on one core.

=====================  =======  ======  ======================================
run                    verdict  time    figures
=====================  =======  ======  ======================================
workload               pass     0.16 s  accesses_per_cycle 3.000,
                                        load_hit_latency 6,
                                        load_replays_per_cycle 0.000
fill_burst             pass     0.02 s  fill_beats_per_cycle 1.000
random, seed 1         pass     0.39 s
random, seed 2         pass     0.29 s
races                  pass     1.52 s
reset_core             pass     0.10 s
reset_fabric           pass     0.14 s
mbist_one              pass     0.20 s
mbist_all              pass     0.73 s
registers              pass     0.09 s
tap                    pass     0.57 s
miss_stream            pass     0.17 s  miss_stream_beats_per_cycle 0.566
=====================  =======  ======  ======================================

All twelve runs together took 4.7 s, and the build with one thread about 8 minutes. Beyond the twelve, random seeds 3 to 12 and ``reset_core`` seeds 2
to 6 pass with the new L2 model on the RTL of 19:20, before the east hub
edit.

On the RTL of 19:20, in ``dr07_start_with_store_in_flight`` every start whose
first store was taken up to 34 edges after Exit1-DR was refused, the result
stayed clear and every store read back. From a lead of 34 cycles on, the ports
had closed before the stores, which were taken after the run. The case also
passes on the RTL of 18:45 and of 19:46.

The sign-off command (``--only lock,design,bench,mutants -j 3``, output in
``build/tb2_check``) gives these mutant results on the same testbench.

==========================  ===============  ==================================
draw                        caught           survivors
==========================  ===============  ==================================
all modules (30)            27 (1 proved     ``same_cycle_load`` (5), store
                            equivalent)      queue bit 11 (6), a reset value
                                             in ``u_miss_grant_column`` (15)
control logic (20)          18 (2 proved     both ``pr_hold`` terms (92, 108)
                            equivalent)
==========================  ===============  ==================================

Survivor 15 is new in this draw and comes from the top's edit at 19:45
(bit 0 of the reset value of a request grant pipeline stage inverted). The
spare address bit (2) and the replacement update (102) are caught by
``races``.

The top's whole runs on the final layouts (``top-final`` and the release
run) draw the same 30 mutants and leave 5, 15, 92 and 107 alive, where 107
is the ``fb_slot_sets`` compare of ``u_bank2.u_pipeline.pr_hold`` (108 in
the table above). The argument for 15, which was not written before, rests
on the RTL of ``l1d_top`` and ``l1d_bank_miss`` and was not run as a proof:

- The mutant resets bit 0 of ``gen_column[2].u_miss_grant_column`` to 1, so
  ``miss_ready[2]`` is high in the cycles after an edge at which
  ``core_rst_n`` is low, and takes the hub's grant at the first edge after
  ``core_rst_n`` rises, as without the mutant.
- At the edge that first sees ``core_rst_n`` low, ``u_bank_reset`` takes
  bank 2's reset low as well. In the one cycle after it, bank 2's miss port
  may still hold a request, which then meets ``miss_ready[2]`` high. The
  east hub takes a request only where its own grant register is set
  (``taken_now = grant_q & miss_valid`` in ``l1d_east_request_arbiter``),
  and that register was reset at the same edge, so the hub takes nothing.
  At the next edge the bank's spare entry, ``miss_valid`` and upgrade
  request are reset, so the request that the bank counted as sent is gone
  in both designs. In the later cycles of the reset ``miss_valid[2]`` is
  low and the ready is not read.
- So no transfer is made that survives the reset, and the ports of the top
  are the same with and without the mutant. A test cannot catch it, and none
  was added.

The sign-off coverage check (``build/tb2_coverage``, run before the store pairs
were added to ``load_near_queued_store``) gives 98.7% of lines (1,460 of
1,479) and 96.5% of branches (780 of 808). Most of what is missed is in the
TAP (Pause-DR, Pause-IR and Exit2, which the driver never enters, and
Capture to Exit1 without a shift), the AHB-Lite slave's handshake timeouts
and reset paths, and a few bank branches (a fill buffer discard, a store
lookup with an empty mask, a default case). The check reports a failure only
because the pending row for coverage no longer fails.

The checks were seen to fail on earlier states of the RTL, which is how they
are known to work: ``core_st_drained`` high at the edge after a store
(``races``), a request sent one edge before the FillAck of the previous
request of its id (``random`` seed 1), a store that was not performed while
loads to its bank came every cycle (``r2_polling_store``), load data and
WbData that lacked stores during a rewrite of the bank, and a workload that
replayed a third of its loads (2.665 accesses per cycle). All of them have
passed since.

The directed case ``fillack_order``, which ends the ``test=races`` run and
runs alone with ``+test=fillack_order``, settles the request ordering on the
frozen RTL. Each step makes a miss whose fill grants
S, then a second request of the same id (a GetM for the line, or a GetS for
another line of its set), and moves one event an edge at a time around the
FillAck of the first request. On the bank's own timing the core's store or
load is moved from 14 edges before to 10 edges after the FillAck with every
credit free (``bank_store``, ``bank_load``). On the top's paths a credit is
released from 6 edges before to 14 edges after the FillAck's own edge, while
the FillAck waits in the east hub's writeback queue (``hub_wb``) or behind
three PrbAcks on its bank's writeback port (``bank_port`` with an upgrade,
``bank_port_load`` with a load of another line), or while the request waits
for a request credit (``hub_req``). Of the 140 steps, those of ``hub_wb`` and
``bank_port`` place the FillAck from 5 edges before to 12 and 15 edges after
the earliest edge at which the next request of its id could leave. The L2
model judged every step and saw no request ahead of the FillAck of its id.
The closest were the GetMs that the hub held, 2 edges after their FillAck (17
requests came within 4 edges, all in ``hub_wb``). The bank testbench's
``fillack_then_request`` (``+test=fillack_then_request``, 80 steps) watches
the bank's ports directly, with ``wb_ready`` held low to keep the FillAck on
the port, and saw the next request of a set 2 edges after its FillAck left
the bank at the earliest. So the frozen RTL keeps the rule.

Both cases fail on copies of the RTL that break it. Without the hold in
``l1d_east_request_arbiter``, ``hub_wb`` sent a GetM one edge ahead of its
FillAck, the symptom once seen with seed 1, and the L2 model reported
``second request for id c7 (line 000010853e) before FillAck of line
000010853e``. Without the wait for ``fillack_busy`` before an upgrade in
``l1d_bank_miss``, the bank testbench reported ``request for line 0008000020
at edge 309 before the FillAck of set 0 left the bank`` in every step of
``port``. Without ``fa_set_busy`` in the allocation check of
``l1d_bank_pipeline``, it failed in the 12 steps of ``port_load`` where the
FillAck waited longest, and the top's run failed in ``bank_port_load`` with
``second request for id 6e (line 0000116b73) before FillAck of line
0000116a73``. The cases do not cover a probe, a core reset or MBIST during a
step, or other traffic in the bank, and they run at the built queue depths
only.

The testbench's own faults found on the way were an AHB master that
drove its address phase at the edge it sampled (every read came one transfer
late), directory updates on a request while a probe of its line was open,
a fill held for a whole bank while a new request in that bank was awaited,
and counter comparisons made while the L2 still sent probes. A stuck bit
planted in a data macro under the workload, and a wrong expected macro in
``mbist_one``, both make the run fail.

The new cases were seen to fail on their mutants: ``held_requests_full_address``
on the stuck spare address bit (a load returned another line's data) and
``victim_after_hits`` on the missing replacement update (the line hit last
was the victim).

The RTL never makes the two protocol errors that the L2 model checks last,
so ``make bench-bad`` plants one fault for each (``build/tests4_bad``, on the
frozen RTL). Both were caught.

=======================  ======================================  ===============================
fault                    planted change                          first error of the L2 model
=======================  ======================================  ===============================
request_for_victim       a miss that evicts a modified line      ``WbData for line 0002000003
                         requests the victim's line instead of   after a request for it``
                         its own, ahead of the victim's WbData   (``miss_stream``)
start_with_lines         MBIST starts whether or not the banks   ``the link fell after an MBIST
                         are empty                               run with line 0000100200
                                                                 granted to the cache``
                                                                 (``mbist_all``)
=======================  ======================================  ===============================

In ``mbist_all`` the testbench's own check of the refused start failed first
on that fault, and the L2 model's check followed at the link's fall. The
target itself was seen to fail on a script that matched nothing in its file
and on one that changed only the file's title comment (``miss_stream``
passed, so the expected error was missing).

What is not checked: the counters' wrap through the register block (the
counter unit testbench checks it on the counters alone), the exact cycles of
the initial credits, ``dr09_staging_credits`` at a staging depth other than the built
one, and the twin-word replay described under the mutant survivors.


Revision 2
----------

The testbench of revision 2 is the one above with the patch
``eco/l1d_top_rev2_tb.patch``, which make applies to a copy under
``build/l1d_top_rev2/src`` together with the RTL patch (``make
l1d_top_rev2_bench``). It changes the expected ID and IDCODE, moves the
unmapped-address checks of ``registers`` from 0x030 to 0x034 and 0x03C, and
adds a reference count of STORE_STALLS to the core model: a stall is counted
at an edge where ``rst_n`` is high, ``core_st_valid`` is high,
``core_st_ready`` is low and ``core_ld0_ready`` is high, since the load ready
falls with the same closure as the store port. Counts are compared exactly at
quiet points and within bounds during traffic.

Sign-off takes at most twelve bench runs, so the six cases below run in the
``registers`` run, each from a core reset and a TAP reset, and then the
register test itself. They also run alone by name.

========================  ====================================================  ===============================
case                      what it does and checks                               counts seen
========================  ====================================================  ===============================
store_stalls_merge        stores every cycle to a bank merging six fills, to    219, 281, 203 and 215 stalls,
                          the pending lines, and to two banks in turn           register equal
store_stalls_credit       an idle bank's stores blocked behind a bank without   88, 371, 688 and 1,092 stalls,
                          credits, loads holding a bank, L2 request credits     exact
                          held, writeback credits held
store_stalls_clear        CONTROL written with 0 clears nothing; with 1 at a    217, 217, 0, then 262 within
                          quiet point gives 0; with 1 during stalls stays in    246 to 268, then 496 exact
                          bounds; counting is exact again after
store_stalls_closure      a store held through MBIST on macro 13 and its        2,844, 261 and 261 cycles held
                          sweep, through a core reset, and stalled when the     closed, 0 counted each time
                          reset comes; ERROR while the core is in reset
store_stalls_resets       ``hresetn``, ``trst_n`` and ``rst_n`` in mid-traffic  OKAY within bounds after
                          and the link reset after MBIST, with a read of 0x030  ``hresetn`` and ``trst_n``,
                          in the first cycle after each; exact afterwards       ERROR after ``rst_n`` and at
                                                                                the first read after each link
                                                                                rise
revision                  ID 0x4C314402 over AHB-Lite and IDCODE 0x21D1C001     212 stalls, unchanged by writes
                          from the TAP; 0x030 readable as a word only, writes
                          ignored with OKAY, 0x031, 0x034, 0x038 and 0x03C
                          answer ERROR; pipelined reads around it
========================  ====================================================  ===============================

Each case was seen to fail on copies of the RTL. Without the closure term the
counter read 2,844 after MBIST and 259 after a reset, the figures of the
review's ECO-04. Counting during the MBIST closure gave 2,588 where 0 was
expected, using the hub's hold in place of the delayed closure added one stall
at each end of a closure, an event stuck at 0 failed every counting case, a
mapped 0x034 and a write that clears the counter failed ``revision``, and
core registers that answered during reset failed the first-cycle reads. The
1.0 RTL fails all six cases, and the 1.0 testbench on the patched RTL fails
only ``registers``, ``tap`` and ``reset_fabric``, on the ID, the IDCODE and
0x030. The cases were first written as a module of their own; in one process
with the main sequence the bench took over 35 minutes to compile, and in a
process of its own about 14.

The gate-level run ``gate_store_stalls`` holds stores to one bank at the port
of the revised top's routed netlist with the L2 silent after its initial
credits, counts 383 cycles with ``core_st_valid`` high and ``core_st_ready``
low, and reads 383 from STORE_STALLS and 0x4C314402 from ID. On the 1.0
netlist the same bench gets ERROR at 0x030 and fails, as ``gate_store_stalls_bad``
requires.

Not checked in revision 2: the 32-bit wrap through the register block (the
counter unit testbench checks STORE_STALLS's wrap on the counters alone),
and a link reset without ``rst_n`` in mid-traffic (it follows only an MBIST
run, which needs empty banks). Up to three ERROR reads are accepted after a
link rise, because of the status synchronizer, and one was seen each time.
The bench's own checks that stalls occurred and that the store waited, and
the IDCODE check after ``trst_n`` in ``store_stalls_resets``, were not seen
to fail. The same IDCODE check in ``revision`` was.

Bank ECO
--------

The bank ECO's testbench is the one of revision 2 with the patch
``eco/l1d_bank_eco_tb.patch``, which make applies to the same copy after the
RTL patches. It adds the case ``merge_hold`` to the top's testbench, run at
the end of the ``races`` run from a core reset and alone by name, and a case
of the same name to the bank-alone testbench.

``merge_hold`` makes three fills merge back to back in one bank while no
writeback message can leave, so that the first FillAck waits, the second
merge's end waits for the FillAck slot, and the third merge, that of a line
with a stored word, reaches its last word with nowhere to end. In the top's
testbench, four lines of set 17 are made M, the fills of two load misses to
other sets are held, the writeback credits are held back and spent on
PrbAcks, with four more PrbAcks to fill the east hub, which takes two beats
without a credit, and a whole-word store to a new line of set 17 sends its M
victim to the writeback buffer. The L2 model then sends the three fills (E,
M with a gap between its beats, and the stored line's M) and returns the
credits 200 cycles later. The case loads the stored word and another word,
checks ``core_st_drained``, and probes the line out to check the stored word
in its PrbData. It runs three rounds:

==================  ========================================================  ============================
round               what it does and checks                                   on the 1.0 bank
==================  ========================================================  ============================
word 7, bank 5      the stored word is the merge's last                       fails: the load and the
                                                                              PrbData carry the fill word
word 3, bank 2      the stored word is not the last                           passes
S grant, bank 6     word 7 stored while the line waits on a GetS, granted S,  passes
                    so the merge keeps the valid bits; one GetM follows
==================  ========================================================  ============================

Every round also checks that the three FillAcks leave only after the credits
return. The bank-alone case fills four lines back to back with ``wb_ready``
low, so that the first FillAck waits on the port, the second in the FillAck
slot and the third merge end in the end record, and the fourth merge is that
of a line with a stored word 7, with a round for word 3 as a control.

On the 1.0 bank both cases fail on word 7, at staging depths 12 and 8, with
the fill word in place of the stored one:

::

   ERROR 1109.556 ns (edge 943): merge_hold word 7: load of word 7 of 000010418d returned
     6336c60ed28fe632, expected the stored b81a390cd950a46f (the fill word is 6336c60ed28fe632)
   ERROR 582.808 ns: merge_hold: word 7 of set 14 is f111000e00000007, expected the stored
     c0de000b5a5a0007 (the fill word is f111000e00000007)

On the patched bank both pass, with ``merge_hold_fill_span 8`` (cycles from
the first fill beat of the three to the last) and ``merge_hold_fillack_wait
217`` (cycles from the stored line's last fill beat to its FillAck). The
twelve runs pass on the patched RTL with the figures of revision 2. The bank
ECO's sign-off configuration plants the 1.0 merge in the patched copy
(``tests/faults/merge_hold_dropped.patch``) and requires the bench to fail.

The case has three weaknesses. The top's testbench sees only the ports, so a
merge that waits in the end record and one held at its last word look the
same to its FillAck check. The top's case relies on the east hub holding no
more than about three writeback beats, and a deeper hub would let it pass on
a faulty bank, which the bank-alone case does not depend on. The S grant
round passes on the 1.0 bank as well, so it guards only the valid bits of the
patched merge. The cases ran on the RTL in Verilator, not at gate level.
