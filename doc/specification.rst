cudweed-l1d specification
=========================

The cudweed-l1d block is the 64 KB level-one data cache of a server core. It
is 4-way set associative and write-back, with 64-byte lines, and it is kept
coherent with the L2 over four credit-controlled channels. A store to a line
that the core does not own yet is written at once under a per-byte valid mask
while the ownership request is outstanding. The returning fill is merged under
that mask, so no stored byte is ever overwritten by fill data.

The cache is built in ASAP7 for 850 MHz at the slow corner (SS, 0.63 V,
100 C). It is split into eight identical banks, interleaved by set. The bank is
hardened once as the partition ``l1d_bank`` and placed eight times
(``u_bank0`` to ``u_bank7``) under the top ``l1d_top``, which holds the
crossbars, the L2 channel queues, the register block, the MBIST controller and
the TAP. Every port, register and conflict outcome is given in the interface
specification, and you should read it first. This page gives the design behind
those ports.

Design
------

Banks and addresses
~~~~~~~~~~~~~~~~~~~

The bank number is address bits a[8:6], so consecutive lines go to consecutive
banks, and a[13:9] select one of the 32 sets within the bank. A bank holds
32 sets of 4 ways (8 KB), and the tag is the 32 bits a[45:14]. The miss
identifier (id) ``{bank, set}`` names a set of a bank, and because a set has at
most one outstanding miss it also names that miss.

The cache takes two loads and one store in every cycle in which they go to
three different banks, but a load of such a cycle still replays when a store
accepted earlier takes its bank's macros. The required 3.0 accesses per cycle
are measured on the peak workload. A fill merge holds its bank for 16 cycles,
so the eight banks together take one fill beat per cycle.

Memories
~~~~~~~~

Each bank contains ten single-port macros of the ASAP7 platform. They have no
write mask, so every partial write (a store, a merge, a valid-bit update) is a
read followed by a write of the whole word. Only typical timing views exist
for them, and every SRAM timing figure in this page is an estimate.

====================  =====  =============  ==================================  ===========
macro                 count  size (um)      contents                            address
====================  =====  =============  ==================================  ===========
``fakeram_256x64``    4      16.72 x 42.00  data, one macro per way             {set, word}
``fakeram_32x46``     4      6.08 x 11.20   tag (32 bits) and state (3 bits)    set
                                            of one way, other bits written 0
``fakeram7_256x32``   1      8.36 x 42.00   byte valid bits, 8 for each way     {set, word}
``fakeram_32x46``     1      6.08 x 11.20   miss record of the set              set
====================  =====  =============  ==================================  ===========

The miss record holds a busy bit, the way of the pending line, the request
kind (GetS or GetM), the upgrade flag and the merge state. Replacement is
tree pseudo-LRU, kept in flip-flops (3 bits per set).

After reset, and after every MBIST run, each bank sweeps its tag, valid and
miss-record macros to zero in 256 cycles. Until the sweep ends no core port is
ready and no L2 credit is returned. A line's valid bits are zero whenever the
line is not pending. The merge keeps them so by clearing them as it writes each
word.

Line states and the L2 protocol
-------------------------------

======  ================================================================
state   meaning
======  ================================================================
I       invalid
S       clean copy that other caches may also hold, every byte readable
E       exclusive clean, every byte readable
M       modified, every byte readable
P       pending: a GetS or GetM for the line is outstanding and the set's
        miss record holds it. Only bytes whose valid bit is set are
        readable, and a load of a P line hits only when all eight valid
        bits of its word are set.
======  ================================================================

A P line is called merging while the bank writes its fill. The messages,
their beats and the credit rules are given in the interface specification.
``l2_link_up`` is low while the core domain is in reset or sweeping. A
core-domain reset loses every line, modified lines included, so the L2 treats
a fall of the link as the loss of the cache.

The protocol follows these rules.

1. Each set has at most one miss record, so at most one P line. A load that
   misses in a set whose record is busy gets a miss response with that set's
   id and sends no request. A store that needs a new line in such a set waits
   at the head of its store queue until the record is free.
2. A store to an I or S line writes its bytes at once, sets their valid bits,
   moves the line to P and sends GetM. A store to a P line writes its bytes
   and sets their valid bits, and when the outstanding request is a GetS it
   also sets the upgrade flag. A store to an E or M line leaves it M.
3. A fill is merged under the mask, so a byte with its valid bit set keeps the
   stored value. On an E or M grant the merge clears the valid bits and the
   line becomes M, or E when no byte was stored. On an S grant with no byte
   stored the line becomes S. On an S grant to a line with stored bytes (the
   upgrade flag is set) the line stays P with its valid bits, and a GetM
   follows the FillAck. A GetM is always granted M. The bank sends FillAck
   when the merge ends. Each word is read and then written once. A merge
   whose end must wait for an earlier merge's end to leave holds at the read
   of its last word, never at a write.
4. The L2 must send no probe for a line between its fill and the FillAck,
   because the probe and fill channels are not ordered with each other. When
   ``l2_link_up`` falls, the L2 must also drop the cache from its directory,
   discard the messages and credits in flight, and cancel every request it
   has accepted from this cache. It must never send a fill for a cancelled
   request after the link rises.
5. A probe to a P line is answered with PrbAck and leaves the line, its
   stored bytes and its request in place. A probe to an M line returns
   PrbData, and a probe to an I, S or E line returns PrbAck. PrbInv leaves a
   valid line I and PrbShared leaves it S. A probe to a merging line waits
   until the merge ends.
6. The writeback channel is in order end to end, so a PrbAck never passes an
   earlier WbData of the same line. S and E lines are evicted silently, M
   lines with WbData. P and merging lines are never victims. An M victim's
   address is kept in the bank's writeback buffer from its allocation until
   its WbData has been sent, and a probe to that address is held until then,
   so its PrbAck follows the data. While the writeback buffer holds a line, a
   miss that would evict another M line is replayed (load) or held (store).
7. Fills, probes and writebacks never wait behind core requests that have not
   yet looked up. Only the core ports are back-pressured.
8. Stores to one line are performed in the order accepted. Stores to
   different lines may become visible out of order, and ``core_st_drained``
   serves the core's fences. A load accepted in the same cycle as a store is
   older than that store. The head of a store queue goes ahead of loads, which
   then replay, once it has waited 4 cycles for its lookup or for its write,
   so every accepted store is performed within a bounded time.
9. Replacement (pseudo-LRU) updates are left out of the set interlock, so
   loads to one set can follow each other in every cycle. A request is
   replayed (load) or held (store) in B3 only if an older request wrote its
   set's tags or miss record during or after its own macro read. A load whose
   set's miss record was cleared in that window replays, so a miss response
   never follows the wake for it.
10. A store to a word whose earlier store has looked up but not yet written
    takes the pending word as its old value. A fill merge, a probe read or an
    eviction waits until its line has no store write pending, and that write
    then goes ahead of loads.

The protocol is model-checked before the bank's control RTL is written. One
Murphi model covers the messages (two caches, one L2, one address, two data
values) and one covers the bank pipeline cycle by cycle. You run both with
``make model``.

Bank pipeline
-------------

A bank has four stages. Every bank input is captured in a register at the pin
and every output leaves from one.

=====  ====================================================================
stage  work
=====  ====================================================================
B0     requests captured at the bank pins: two loads, the store queue
       head, a fill beat and a probe
B1     arbitration for the macros, same-word compare with the bank's store
       queue, macro address and write data driven
B2     all ten macros read, four-way tag compare into the way-hit register,
       the four data words registered
B3     way select, byte-valid check and set interlock, then hit, miss or
       replay decided and the response registered at the bank pin
=====  ====================================================================

A load accepted at the top on edge 0 moves as follows.

====  =====================================  ======================================
edge  register loaded                        work in the following cycle
====  =====================================  ======================================
0     west hub input register                compare with the stores held in the
                                             top, bank decode, broadcast on the
                                             spine
1     B0 registers at the bank pins          B1 arbitration, same-word compare,
                                             macro inputs
2     macro address and control              B2 macro read (218 ps), four-way
                                             compare
3     way-hit register and data words        B3 way select, byte-valid check,
                                             set interlock
4     response register at the bank pin      OR chain along the spine to the
                                             west hub
5     west hub output register               wire to the west pins
6     the core samples the response          
====  =====================================  ======================================

The load takes 6 of the 7 cycles that the requirements allow. The seventh is
held in reserve for the request or return crossing, and is spent only if
placed timing requires it, because it changes the latency in the interface
specification.

Load responses are in order and at a fixed latency per port. A load that the
top replays (a store to its word is still in the top) is not sent to a bank,
and the top answers it at the same latency. The top forms the miss id from the
load's own address.

Arbitration
~~~~~~~~~~~

The macros of a bank form two groups, the tag and miss-record macros and the
data and valid macros, and each group serves one operation per cycle. A load,
a store lookup and a probe lookup read both groups. A merge word and a store
write take only the data and valid macros, and a state write only the tag and
miss-record macros. B1 grants each group in this order:

#. the sweep after reset or MBIST
#. a state write, in the cycle after the B3 that decided it
#. a store write that a merge, probe or eviction waits on (rule 10)
#. the next word of a merge that has started
#. a probe lookup, or the next word of an eviction or probe read
#. the store queue head, if it has waited 4 cycles for its lookup or write
#. the loads, port 0 ahead of port 1
#. the store queue head in a cycle without a load

A request that does not get its groups waits, except a load, which replays.
A waiting probe or eviction read goes ahead of the start of the next merge, so
a probe waits for at most one merge. During a merge a load gets only the tag
and miss-record macros. It completes if it misses, allocating and sending its
GetS, and replays if it hits.

A state write is any change of a set's tags or miss record (a miss
allocation, a store's change of line state, the end of a merge, a probe, an
eviction). A store's data word and valid bits wait for its write slot. Rule 9
compares each request in B3 with the state writes to its set.

Replays
~~~~~~~

A load is replayed, and the core retries it at once, in these cases:

* another load to the same bank in the same cycle (port 1 replays)
* the bank's macros are taken that cycle by a store, a probe, an eviction
  read, a state write or the sweep, or the load hits a line during a merge
* the set interlock of rule 9
* an older store to the same word is still held in the top or in the bank's
  store queue

A miss response carries the id, and the core retries the load after
``core_ld_wake_`` reports that id. Each bank keeps a pending-wake bit per set,
which the end of a merge sets, and the west hub grants one bank's wake per
cycle, so two merges that end together lose no wake.

Store queue
-----------

Each bank has one in-order store queue of ``STAGING_DEPTH`` entries, which is
also the staging for stores to a merging line. The depth is planned at 8. The
requirements accept 4 to 12, chosen once trial synthesis gives the area. The
depth is set in ``rtl/lib/l1d_config.vh``.

A store passes through the queue in three steps.

#. It looks up, like a load, in a cycle in which its bank takes no load. The
   lookup reads all tag and data ways, the valid word and the miss record, and
   forms the merged word (the old word with the new bytes under the mask).
   The entry keeps the merged word and the way.
#. Any change of line state (rule 2) is written in the next cycle, and a GetM
   is sent when the line moves to P.
#. In a later cycle without a load, the merged word and its valid bits are
   written. The bank then pulses ``st_credit``.

The oldest entry that has not looked up, and the oldest that has not written,
each go ahead of loads once they have waited 4 cycles (rule 8). A fill merge
stops the head of the queue, so stores that reach a merging bank wait there in
order.

Interlocks
~~~~~~~~~~

The west hub holds ``STAGING_DEPTH`` store credits for each bank and sends a
store only to a bank with a credit. Its store input queue (four entries)
back-pressures the store port when the head store's bank has no credit.

The west hub compares each load with every store that it holds, from the
store's acceptance until the bank's store queue can compare against it, so a
load never passes a store in the margin trunk. Each bank compares every load
in B1 with the entries of its own queue. A load of a word that matches an
older store is replayed until that store has written. A store accepted in the
same cycle as a load is younger and is left out of that load's compare.

A store that needs a new line waits at the head while its set's miss record is
busy (rule 1), or while the writeback buffer is full and its victim is M
(rule 6). A store whose set changed during its lookup is held and looks up
again (rule 9).

Fills and merges
----------------

The east hub takes fill beats under the 8 fill credits and routes each by the
bank bits of its id. The two beats of a fill reach the bank in order. The
bank's fill buffer holds two lines, one being merged and the next arriving, so
a bank takes the next line's beats while a merge finishes. ``fill_ready`` is
high while the buffer has room for a whole line, which covers the beats in
flight in the trunk register.

A merge works one word at a time. It reads the word and the valid word, takes
each byte from the fill unless its valid bit is set, and writes the word back
with that way's valid bits cleared (or kept, on an S grant to a line with
stored bytes). The eight reads and eight writes hold the data and valid macros
for 16 cycles. At the end the bank writes the line's state and clears the miss
record (or keeps it for the GetM of an upgrade), sets the set's pending-wake
bit and queues FillAck on the writeback channel.

A merge waits for a store write pending on its line (rule 10), and for the
read of the victim in its way. With a burst of fills to misses outstanding in
every bank, eight banks each merge two beats every 16 cycles, which is one beat
per cycle (``FIGURE fill_beats_per_cycle``). A sustained stream of new misses
gets less, less again with dirty victims, and that figure is recorded but is
not a target.

Evictions and probes
--------------------

A miss chooses its victim by the pseudo-LRU tree among the ways that are not
P or merging. An S or E victim is overwritten without a message. An M victim's
address enters the writeback buffer (one line) at allocation. Its eight words
are read into the buffer in the following cycles, ahead of the loads, which
replay. WbData is sent in two beats when the east hub grants the writeback
channel. The address stays in the buffer until the second beat has been sent.

A bank takes one probe at a time from the east hub, which routes probes by
address bits a[8:6] and holds 4 probe credits. The probe looks up like a load.
For an M line it reads the eight words into the writeback buffer and sends
PrbData. A probe waits in these cases:

* its line is merging (rule 5)
* a store write is pending on its line, and that write goes first (rule 10)
* its address is that of the victim in the writeback buffer, until the
  WbData has been sent (rule 6)
* it needs PrbData while the writeback buffer holds another line

A bank sends its writeback messages (WbData, PrbAck, PrbData, FillAck) in the
order in which it makes them. The east hub grants the channel to one bank at a
time and keeps the grant for both beats of a message.

Top
---

=======================  =================================================================
unit                     contents
=======================  =================================================================
west hub                 load input skid buffers, store input queue and credits, request
                         broadcast, store-to-load compare, load-return and wake
                         collectors, wake arbiter, output registers
east hub                 L2 request and writeback arbiters, probe and fill queues with
                         routing by address or id, credit counters, link control
south strip              AHB-Lite slave and registers (``hclk``), MBIST controller
                         (``clk``), IEEE 1149.1 TAP (``tck``), reset synchronizers,
                         clock-domain crossings
trunk registers          pipeline registers on the fill, writeback, request, probe,
                         store and MBIST trunks, in the margins
=======================  =================================================================

The request broadcast sends one address bus per load port along the spine,
with a valid bit per bank. Load returns and the collected wake are OR-chained
along the spine through one OR stage at each bank column, since at most one
bank answers each load port in a cycle. The wake OR stage gates each bank's
``wake_set`` with that bank's grant. The wake arbiter grants one bank per
cycle in rotation and never the same bank in two cycles running. Ready
signals to the core come from registers.

Each row has its own store and fill buses in its margin, with a valid bit and
a ready or credit per bank. Writeback and request messages are collected along
the margin under the east hub's grant, which goes to one bank at a time. A
trunk register adds a cycle to a valid/ready port, so the sending hub reads a
ready as room for a whole message and the receiving bank keeps room for the
beats in flight.

When the link rises the east hub returns the cache's initial credits (4 probe
and 8 fill, one per cycle). While MBIST runs the east hub answers every probe
with PrbAck itself and ``l2_link_up`` stays high.

Test
----

The block follows the split of test methods described in "Research and Design
of SOC DFT", section 3: the memories are tested by MBIST, the random logic by
inserted scan chains, and the TAP starts the memory test and reads its result.
The block has no pads, so it has no boundary-scan register, and the TAP's
EXTEST and SAMPLE/PRELOAD codes select BYPASS (section 4 of that paper puts
boundary scan at the pads).

Scan
~~~~

Scan is full scan of the ``clk`` and ``hclk`` domains. In shift mode both
clocks run at 100 MHz and ``scan_en`` opens every clock gate. The reset
synchronizers and the TAP are left off the chains, because the TAP controls
test mode. While ``test_mode`` is 1 the reset synchronizer output follows the
``rst_n`` pin, so the tester controls the core-domain reset.

Each bank has four chains, and the top has four more (chains 32 to 35). Chains
32 to 34 hold the top's ``clk`` flip-flops and chain 35 its ``hclk``
flip-flops, so no chain crosses between the two clocks. The four chains of a
bank are balanced to within one flip-flop. Each bank's chains run straight to
top ports, which is the distributed test access of "Design for Testability of
System on Chip", section 3, so all banks shift at once. The banks have no test
wrapper. Patterns are generated on the flat netlist, so the wires between the
banks and the top are tested with the same patterns (section 2 of that paper
describes the wrapper modes that this makes unnecessary).

The shift time per pattern follows the arithmetic of "Research and Design of
SOC DFT", section 6. A bank is estimated at about 4,000 flip-flops, so a chain
holds about 1,000 and takes 10 us to load at 100 MHz. The lengths are taken
from the stitched netlist once it exists.

MBIST
~~~~~

The MBIST controller runs March C- on one macro or on all 80 at once, as the
interface specification gives it. It is started and configured through a TAP
data register and its result read through another, as in "Research and Design
of SOC DFT", section 5. That paper clocks its BIST from TCK. Here the
controller runs on ``clk`` so that the macros are tested at their functional
speed, and the start request and the status cross between ``tck`` and ``clk``.

The controller broadcasts each March operation to all banks over a pipelined
bus in the margins. Each bank compares its own read data and reports a fail
bit per macro three edges after its pins sampled the read. The controller is
the test source and each bank's comparator the test sink, in the terms of
"Design for Testability of System on Chip", section 2. A run takes 10
operations per address, 2,560 cycles for 256 addresses (about 3 us), and the
banks then sweep again.

An MBIST run destroys the cache contents. It starts only when every bank has
had no line allocated and no miss outstanding since its last sweep, and the
TAP otherwise reports it refused. The run must be shown working in simulation
on the final netlist (runs ``test=mbist_one`` and ``test=mbist_all``).

TAP and registers
~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its
instructions and data registers are given in the interface specification.
The event counters and status bits of the AHB-Lite register block give a
functional test through the bus, as "Research and Design of SOC DFT",
section 7 describes.

Clocks and resets
-----------------

=========  =========  ===========  ===========  ==================================
clock      func       mbist        shift        drives
=========  =========  ===========  ===========  ==================================
``clk``    1.176 ns   1.176 ns     10 ns        banks, hubs, MBIST controller,
                                                counters
``hclk``   2.5 ns     2.5 ns       10 ns        AHB-Lite slave and its registers
``tck``    20 ns      20 ns        20 ns        TAP
=========  =========  ===========  ===========  ==================================

The three clocks are asynchronous to each other. ``clk`` enters on the west
edge at the spine, and its trunk runs along the spine to each bank's clock pin
on the spine edge. The top's tree is balanced against each bank's own
insertion delay, as given by the bank's timing view. ``hclk`` and ``tck``
enter on the south edge and stay in the south strip.

Every flip-flop uses a synchronous active-low reset, because ASAP7 has no scan
flip-flop with an asynchronous reset. The exceptions are the reset
synchronizers and the TAP, which is off the chains.

===========  ===============================================================
reset        implementation
===========  ===============================================================
``rst_n``    asserted asynchronously into a two-flop synchronizer on
             ``clk``, released through it, then used as a synchronous
             reset. It reaches the hubs and the south strip directly, and
             each bank through one register in the top, so a bank leaves
             reset one cycle after the hubs.
``hresetn``  released synchronously to ``hclk`` by the system and used
             directly, so a transfer in the first ``hclk`` cycle after
             release is taken.
``trst_n``   resets the TAP asynchronously, even with ``tck`` stopped, and
             is released through a two-flop synchronizer on ``tck``.
===========  ===============================================================

What each reset does alone is given in the interface specification. Every
signal that crosses between clocks goes through one of these crossings.

=======================  ===================================  =======================================
from, to                 signals                              crossing
=======================  ===================================  =======================================
``tck`` to ``clk``       MBIST start, macro, all              toggle request through a two-flop
                                                              synchronizer, control held until taken
``clk`` to ``tck``       MBIST status                         two-flop synchronizer per bit. Macro
                                                              and address are written before done
                                                              rises and hold until the next start.
``hclk`` to ``clk``      AHB access to a ``clk`` register     request and acknowledge handshake,
and back                                                      address and data held, at most 16
                                                              ``hclk`` wait states
``clk`` to ``hclk``      STATUS bits, core domain in reset    two-flop synchronizer per bit
=======================  ===================================  =======================================

Floorplan and sizes
-------------------

Bank outline
~~~~~~~~~~~~

The bank's core area is set by its instance count and its macros at 54%
utilization. Utilization counts standard cells and taps and macros over the
core area, without fill or decap. You can recompute the outline with::

    A_core = (N * a + A_tap + A_macro) / 0.54

N is the instance count from trial synthesis at the chosen staging depth, plus
the hold buffers. The planning figures are 24,000 instances and about 1,000
SRAM hold buffers (each fakeram input needs 50 ps of hold), so N is 25,000.
The mean cell area a is 0.12 um2, which a scan-replaced netlist with one scan
flip-flop (0.36 um2) in five cells and the rest at about 0.06 um2 gives. When
the trial synthesis count is known, use its own cell area in place of N * a.

The macro area comes from the LEF sizes::

    A_macro = 4 * (16.72 * 42.00)     data        2,808.96 um2
            + 5 * (6.08 * 11.20)      tag, miss      340.48 um2
            + 1 * (8.36 * 42.00)      valid          351.12 um2
            = 3,500.56 um2

With about 2,000 tap and end cells (60 um2)::

    A_core = (3,000 + 60 + 3,500.56) / 0.54 = 12,149 um2

The width is the plan's 120 um rounded up to 120.96 um, a multiple of
0.432 um, so it falls on both the site grid and the M5 pitch. It leaves
83.52 um between the two data macro columns with their keep-outs and gives the
L2 edge room for its pins (below). The height is then 12,149 / 120.96 = 100.44 um, which is 372 rows. Keep the height a
multiple of 0.54 um (whole row pairs), so that a copy placed at MX shows the
same rails at its edges. The planned bank outline is 120.96 x 100.44 um at
54.0% utilization.

The target check holds the routed bank to 53.5% to 54.5%. The CI floorplan
check holds the placed bank 1.0 point lower (52.5% to 53.5%), which is what
the tree, hold buffers and clock-gate sizing add after placement. If
synthesis moves the count, recompute the height from the routed content and
keep the width.

Trial synthesis replaced the planning figures. With clock gates inferred on
every register group of 16 bits or more, the bank places 17,307, 18,454 and
19,703 instances at staging depths 8, 10 and 12, so ``STAGING_DEPTH`` is 12,
the depth nearest the planned 24,000. The counts are recorded in the runs
folder's synthesis record.

The first routed bank showed that the outline must be sized for the routed
content, not the placed one. The clock tree, the hold buffers and the resizing
of the clock gates add about 150 um2 after placement, 1.2 points of
utilization. The outline is therefore derived from the routed bank's cells,
taps and macros (6,867.5 um2 in the routed bank of the closure run, whose
growth is broken down in the runs folder's routing record)::

    A_core = 6,867.5 / 0.54 = 12,718 um2
    height = 12,718 / 119.016 = 106.86 um, rounded up to 106.92 um (396 rows)
    die    = (119.016 + 2 * 1.08) x (106.92 + 2 * 1.08) = 121.176 x 109.08 um
           = 13,218 um2

which is 53.97% utilization and meets the outline goal of 13,400 um2. Only
the height grows. The width is kept at 121.176 um, a multiple of the top's
0.432 um placement grid, because it sets the column pitch at the top
(131.328 um, the width and a 12 um channel rounded down to 6.912 um). A
wider bank would narrow the channels, which carry the buses to the far
columns. The bank's pins lie on its south and north edges, so a taller bank
only lengthens the paths across it by 2.16 um.

Instance counts
~~~~~~~~~~~~~~~

The planned sizes were estimates. The measured sizes replace them:

==============  ===========  ===========  ====================================
level           estimate     planned now  reason
==============  ===========  ===========  ====================================
``l1d_bank``    24,000       19,100       clock gating replaced about 4,400
                                          enable multiplexers, and 12 is the
                                          largest staging depth allowed
``l1d_top``     16,000       45,600       about 17,000 repeaters on the 500 um
                                          buses between the hubs and the far
                                          columns
all             208,000      198,300      eight banks and the top
==============  ===========  ===========  ====================================

The target check holds each level to its planned size within 10% and the
whole design to 208,000 within 10%, counting placed instances without taps
and fill. Nothing is added to reach the old figures and no function is
removed.

Bank arrangement
~~~~~~~~~~~~~~~~

The four data macros stand in two columns of two (84 um tall) at the bank's
east and west sides. The west column is placed at MY and the east column at
R0, so that their pins (all on one side of the macro, on M4) face inward. The
valid macro, the four tag macros and the miss-record macro stand in the
centre. Every macro has a 2 um placement keep-out. The load pipeline lies
toward the spine edge and the fill, store and writeback logic toward the L2
edge.

In the abstract the spine edge is the south edge. The north row of banks is
placed at R0 and the south row at MX, so that each bank's spine edge faces the
spine and its L2 edge faces the outer margin.

Pins per bank edge
~~~~~~~~~~~~~~~~~~

The bank's pins lie on its two horizontal edges, on M5. The counts come from
the bank port list in the interface specification.

==========  =====================================================  =====
edge        ports                                                  pins
==========  =====================================================  =====
spine       ``ld0_*`` (108), ``ld1_*`` (108), ``wake_*`` (7),      225
            ``clk``, ``rst_n``
L2          ``st_*`` (114), ``fill_*`` (266), ``wb_*`` (298),       802
            ``miss_*`` (40), ``prb_*`` (40), ``mbist_*`` (34),
            ``scan_in``, ``scan_out`` (8), ``test_mode``,
            ``scan_en``
==========  =====================================================  =====

An edge of 120.96 um has 2,520 M5 tracks at the 0.048 um pitch. Pins are
placed on every second track, so each has a free track beside it, and the M5
straps take up to a tenth of the tracks. That leaves about 1,130 pin places on
each edge. The L2 edge uses 802 of them (71%) and the spine edge 225 (20%).

Top outline
~~~~~~~~~~~

The top holds the banks in two rows of four with 12 um channels between
columns and a 12 um spine between the rows::

    width  = 50 (west hub) + 4 * 120.96 + 3 * 12 + 50 (east hub)   = 619.84 um
    height = 40 (north margin) + 100.44 + 12 (spine) + 100.44
             + 40 (south margin) + 15 (south strip)                = 307.88 um

That is 2.01 to 1 and 0.191 mm2. The bank pitch is 132.96 um across and
112.44 um between the rows. The farthest bank register lies about 480 um from
the west hub's registers.

With the routed bank (121.176 x 109.08 um) the top is 617.328 x 317.79 um
(196,178 um2, within the outline goal of 200,000 um2), 1.94 to 1, with
10.152 um column channels, an 11.88 um spine, a
39.96 um north margin and a 45.63 um south margin that holds the 5.4 um south
strip. The top floorplan page derives each of these figures.

The core ports are on the west edge at mid height by the spine, the L2 ports
on the east edge at mid height, and the AHB-Lite, TAP and test ports on the
south edge.

Spine
~~~~~

The spine runs east to west, so only the horizontal layers M4 and M6 carry
wires along it::

    M4: 12 / 0.048 = 250 tracks      M6: 12 / 0.064 = 187 tracks      437 in all

==============================================  =====
wires along the spine                           count
==============================================  =====
load request broadcast, 2 x (40 + 8 valid)      96
load returns, OR-chained, 2 x (1 + 2 + 64)      134
wakes: 8 valid, 8 grant, 6 collected            22
clock trunk and bank reset                      4
total                                           256
==============================================  =====

The spine is 59% full. Without the OR chains each bank's own return and wake
buses would cross it, about 1,240 wires (DR-10).

Margins
~~~~~~~

Each margin carries its row's L2-edge buses east and west on M4 and M6.

==================================================================  =====
wires in one margin                                                 count
==================================================================  =====
store: 40 + 64 + 8, with a valid and a credit per bank              120
fill: 5 + 2 + 1 + 256, with a valid and a ready per bank            272
writeback, collected: 2 + 37 + 1 + 256, with a valid and a ready    304
per bank
miss request: 1 + 37, with a valid and a ready per bank             46
probe: 1 + 37, with a valid and a ready per bank                    46
MBIST: 12 broadcast, 10 enable and 10 fail and 2 status per bank    100
scan: 8 per bank, ``scan_en``, ``test_mode``                        34
total                                                               922
==================================================================  =====

A 35 um margin has 729 M4 and 546 M6 tracks (1,275), which the functional
buses alone (788 wires) would fill to 62%, and all 922 wires to 72%. The
margins are therefore 40 um wide, with 833 + 625 = 1,458 tracks, 63% full. The
trunk registers stand in the margins, so they also need cell rows and via
stacks there.

Power
-----

The bank routes signals on M1 to M6. Its grid has M1 and M2 rails, M5 straps a
few um apart across the whole bank (over the macros too, where they meet the
macros' M4 supply pins) and M6 straps, which are its supply pins. The top
routes signals on M1 to M7. Its M7 straps cross the banks and join their M6
pins, and M8 and M9 straps carry the supply up to the bumps. M8 and M9 carry
only power. The bumps sit on a 50 um grid, alternating VDD and VSS, and their
pitch does not match the bank pitch, so each bank sees a different pattern.

Bump ``(i, j)`` is centred at ``(25 + 50i, 25 + 50j)`` um on the die and is VDD
where ``i + j`` is even. It is modelled as a 16 um square pad that lands on the
M9 straps of its own net beneath it, and the drop is taken from five feed points
on each of those straps within the pad, 3.2 um apart.

IR drop
~~~~~~~

The requirement is a static drop of at most 3% per rail at 1.25 times the
peak workload. Static drop scales with current, so at the workload's own
power the limit is::

    3% / 1.25 = 2.4%

The drops of the two levels add, so the 2.4% is divided as 1.6% in the top
(bumps to bank pins) and 0.8% in the bank (bank pins to cells). The top
carries the current of all eight banks over the longest path, so it gets the
larger part. Both figures stand in the locked limits of each level.

The workload makes two load hits and one store every cycle to four banks
while the other four merge fills, and rotates so that every bank does both.
Its power comes from the testbench's workload run, and the bank's from
``u_bank0`` in that run.

SRAM power
~~~~~~~~~~

The macros' power is added at the figure that the requirements give, as if
each macro were accessed every cycle. There are 32 data macros (four per
bank), not 40::

    data    32 * 1.6 mW = 51.2 mW
    valid    8 * 0.9 mW =  7.2 mW
    tag     40 * 0.4 mW = 16.0 mW    (32 tag and 8 miss record)
    total                 74.4 mW    (9.3 mW per bank)

Timing budgets
--------------

Uncertainty is 35 ps for setup and 8 ps for hold, with 5% OCV on cells and
nets and 10% on the SRAMs, which have only a typical view. Setup is closed at
SS and hold at SS and FF. SLVT cells are at most 25% of instances.

Top ports
~~~~~~~~~

The outside delay is the requirements' figure. The inside share is the rest of
the period, from which the setup uncertainty and the register's own setup
still come.

===========  ======  =======  ======  ============================================
ports        clock   outside  inside  note
===========  ======  =======  ======  ============================================
load         clk     765 ps   411 ps  input and output registers within about
                                      50 um of the west pins
store        clk     530 ps   646 ps
L2 channels  clk     590 ps   586 ps  registers in the east hub
AHB-Lite     hclk    1.1 ns   1.4 ns
===========  ======  =======  ======  ============================================

Paths inside the top
~~~~~~~~~~~~~~~~~~~~

The request broadcast and the load return each get one cycle for about 480 um
from the west hub to the farthest bank register. A repeated wire of that
length takes about 360 ps at SS, which leaves room for the four OR stages of
the return chain. The margin trunks have one register stage at mid-row, so
each segment is shorter than 480 um.

The tag path in B2 is the main timing risk of the bank. The macro's
clock-to-output is 218 ps in its typical view, 240 ps with the 10% derate.
The four-way compare and the way-hit register must fit in the rest of the
1.176 ns cycle.

Bank port budgets
~~~~~~~~~~~~~~~~~

The bank's port budgets are derived from the top's pipeline. Each bank input
arrives from a top register and each output goes to one, across at most about
480 um of wire, so a bank port gets the register's clock-to-output and that
wire's delay, and the rest of the cycle belongs to the bank. The bank budgets
page derives the split: every bank input may arrive up to 600 ps after the
clock edge, and every output must leave at least 760 ps before the next one,
both counted from the mean clock arrival at the bank's registers, which leaves
the bank 541 ps for an input and 381 ps for an output after the 35 ps of
uncertainty.

Protocol models
---------------

The message model and the pipeline model (``make model``) pass, and the
protocol models page gives their contents, sizes and run times. Their
counterexamples settled these rules, which the sections above follow:

- A probe to a line whose WbData has not been sent waits for it, so the
  PrbAck follows the data (the victim hazard).
- The L2 must wait for the FillAck before it probes a line that it has
  filled (rule 4), and after a link reset it must drop every request it had
  accepted.
- A store write makes any miss in B2 or B3 whose victim is that line replay,
  so the eviction never sends data older than the store (rule 10).
- A store write forwards its word into younger stores of the same word in B2
  or B3, so no older byte is written back over a newer one (rule 10).
- The final tag and miss-record write of a merge counts as a request in B3
  for the set interlock, so no load answers miss after its wake (rule 9).

The message model lets the L2 probe a requester that it lists as owner. The
cache also never sends a request for a line before the WbData of its earlier
eviction, so an L2 that takes the channels in arrival order is served too.
The pipeline model runs in three cut-down configurations and checks store
order with two stores only, so three stores around a merge rest on the
testbench case ``dr04_three_stores_around_merge``.

Sign-off
--------

Each level has its configuration ``signoff/NAME.toml``, which includes the
locked ``signoff/NAME.limits.toml``. The bank is tested where it stands, by
the top's testbench, with its power taken from ``u_bank0``. The limits are the
specification's and are never relaxed.

=======================  ==============  ==============
limit                    ``l1d_bank``    ``l1d_top``
=======================  ==============  ==============
instances, at most       48,000          32,000 (own)
static IR drop           0.8%            1.6%
routing layers           M1 to M6        M1 to M7
top supply layer         M6              M9
accesses per cycle       none            at least 3.0
fill beats per cycle     none            at least 1.0
load hit latency         none            at most 7
=======================  ==============  ==============

The project's own scripts cover what the sign-off command does not: flat
timing of the top with all eight banks, a shift simulation through every scan
chain, a short four-state simulation in which no control output is unknown
after reset, and the floorplan check ``scripts/check_floorplan.py``
(utilization, keep-outs, pin sides, macro orientation, chains, routing layers,
channel widths, SLVT share and instance count).

CI runs the lock, design and bench checks, the flow through global placement
of the bank, the early check of each level, and an equivalence proof of the
last netlist against the RTL. ``make signoff`` rebuilds every level from a
clean checkout to GDS outside CI. Until one such run passes at every level,
each miss is listed in ``signoff/pending`` with its figure. The release run
of version 1.0 is recorded in ``runs/release.rst``. The tools that run
each step are listed in ``tools/README.rst``.

Revisions
---------

=========  =======  =================================  ==================================
revision   release  what changed                       how it was built
=========  =======  =================================  ==================================
1          1.0      first release                      full flow
2          1.1      STORE_STALLS counter at 0x030, ID  functional ECO on the routed 1.0
                    0x4C314402, IDCODE 0x21D1C001      top, banks unchanged
=========  =======  =================================  ==================================

STORE_STALLS tells the architects how often the staging of a merging bank
fills and back-pressures the store port, so the cycles in which the port is
closed for a sweep or MBIST are left out. Its exact rule is in the interface
specification. Like the STORES event, the stall event is registered in the
west hub and again in the south strip before the adder, because the wire
between them must have a cycle of its own. The 1.0 RTL, constraints and flow
scripts stay as they were, so make still rebuilds the 1.0 databases. The RTL
change is the patch ``eco/l1d_top_rev2_rtl.patch``, which make applies to a
copy of the sources, and the patched top is synthesized as the reference for
equivalence. The ECO stage ``flow/l1d_top_rev2/eco.tcl`` then brings only the
changed logic into the routed 1.0 top, at the D inputs of the changed
registers, and places, routes and repairs it with every released cell locked.
The revised top has its own sign-off configuration,
``signoff/l1d_top_rev2.toml``, which includes the same locked ``l1d_top``
limits, reads the bank's signed-off run as its level below, and holds the
ports, outline, placement, clock tree and supply layers of the routed 1.0 top
as they were.
