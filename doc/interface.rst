Interface
=========

This page gives every port and register of ``l1d_top`` and of the bank
partition ``l1d_bank`` in revision 2 (release 1.1), with the behaviour that is
seen at them. It is written so that you can verify the cache from it alone.
Sizes and the pipeline behind the ports are in the specification. Revision 1
(release 1.0) answered ERROR at 0x030, and its ID and IDCODE values were
0x4C314401 and 0x11D1C001.

Conventions
-----------

All three clocks (``clk``, ``hclk``, ``tck``) are asynchronous to each other.
Every signal on a port is sampled or driven on the rising edge of its clock
(``tdo`` changes on the falling edge of ``tck``, as IEEE 1149.1 requires). A
transfer on a valid/ready port takes place at a rising edge at which both are
high. A one-bit ``*_credit`` signal returns one credit for every cycle in which
it is high.

Addresses are byte addresses ``a[45:0]``. They are split as follows.

========  =========  ===========================================
field     bits       use
========  =========  ===========================================
byte      a[2:0]     byte within the 64-bit word
word      a[5:3]     word within the 64-byte line
bank      a[8:6]     bank (partition) number
set       a[13:9]    set within the bank
tag       a[45:14]   32-bit tag
========  =========  ===========================================

A line address is ``a[45:6]`` (40 bits). A miss identifier (id) is the 8-bit
value ``{bank, set}``. Word data are little-endian: byte ``i`` of a word is
bits ``8i+7:8i``, and mask bit ``i`` enables byte ``i``. A 256-bit fill or
writeback beat holds four words, lowest word in bits 63:0. Beat 0 carries
words 0 to 3 and beat 1 carries words 4 to 7.

Top ports
---------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==============  ===  =====  ==================================================
port            dir  width  function
==============  ===  =====  ==================================================
clk             in   1      core clock, 850 MHz
rst_n           in   1      core-domain reset, active low, asserted
                            asynchronously, released through a synchronizer
hclk            in   1      AHB-Lite clock, 400 MHz
hresetn         in   1      AHB-Lite reset, active low, released synchronously
                            to ``hclk`` by the system
tck             in   1      TAP clock, 50 MHz
trst_n          in   1      TAP reset, active low, asynchronous
tms, tdi        in   1      TAP mode select and data in
tdo             out  1      TAP data out
test_mode       in   1      1 during scan test; 0 in functional and MBIST use
scan_en         in   1      scan shift enable
scan_in         in   36     scan chain inputs
scan_out        out  36     scan chain outputs
==============  ===  =====  ==================================================

Scan chain ``4b+c`` (``c`` = 0 to 3) runs through chain ``c`` of bank ``b``.
Chains 32 to 35 hold the top's own ``clk`` and ``hclk`` flip-flops. The TAP
and the reset synchronizers are not on any chain. In functional use
``test_mode`` and ``scan_en`` are held at 0.

Load ports
~~~~~~~~~~

There are two identical load ports, ``core_ld0_`` and ``core_ld1_``. Port
``p`` has:

========================  ===  =====  ========================================
port                      dir  width  function
========================  ===  =====  ========================================
core_ldp_valid            in   1      load request
core_ldp_addr             in   46     byte address; a[2:0] are not used, the
                                      whole word is returned
core_ldp_ready            out  1      the port takes a load at this edge
core_ldp_resp_valid       out  1      response
core_ldp_resp_status      out  2      0 hit, 1 miss, 2 replay
core_ldp_resp_data        out  64     the word, valid with a hit
core_ldp_resp_id          out  8      ``{bank, set}``, valid with a miss
========================  ===  =====  ========================================

``core_ldp_ready`` comes from a register. It is low while the core domain is
in reset, while any bank sweeps and while MBIST runs, and high otherwise. When
a sweep ends it rises one cycle after ``l2_link_up``. A load that cannot be
served is answered with replay, never held.

Every accepted load gets exactly one response, in order and at a fixed
latency. A load accepted at edge 0 has its response sampled by the core at
edge 6 (``core_ldp_resp_valid`` is high in the cycle between edges 5 and 6).
Outputs other than ``resp_valid`` are zero when ``resp_valid`` is low. The
responses mean:

hit
  ``resp_data`` holds the word, including every store accepted before the load.
miss
  The line is absent, or pending with some byte of the word not yet valid.
  Retry after a wake with ``resp_id``. A wake that is reported in the same
  cycle as the miss response, or later, covers it.
replay
  The load could not be looked up (bank conflict, a store or probe or fill
  merge holding the bank, a set interlock, or an older store to the same word
  still held in the cache). Retry at once.

Two loads accepted in the same cycle to one bank: port 0 is looked up, port 1
is answered with replay. A load accepted in the same cycle as a store is older
than that store and does not see it.

Load wake port
~~~~~~~~~~~~~~

=====================  ===  =====  ==========================================
port                   dir  width  function
=====================  ===  =====  ==========================================
core_ld_wake_valid     out  1      a line has been filled and merged
core_ld_wake_id        out  8      its id ``{bank, set}``
=====================  ===  =====  ==========================================

One wake is reported in each cycle at most. Every miss response is followed
by, or coincides with, a wake of its id. A wake with no load waiting on it is
allowed and is harmless.

Store port
~~~~~~~~~~

=====================  ===  =====  ==========================================
port                   dir  width  function
=====================  ===  =====  ==========================================
core_st_valid          in   1      store request
core_st_addr           in   46     byte address; a[2:0] are not used
core_st_data           in   64     the word, aligned
core_st_mask           in   8      bytes to write; a zero mask is accepted,
                                   changes no line and sends no request
core_st_ready          out  1      the port takes a store at this edge
core_st_drained        out  1      no store is buffered and no line is
                                   pending
=====================  ===  =====  ==========================================

``core_st_ready`` comes from a register. It is low in reset, during a sweep or
MBIST, and while the store input queue cannot take another store. When a
sweep ends it rises one cycle after ``l2_link_up``. Accepted stores are never
lost or answered: a store is performed (written to its line) within a bounded
time, and a later load of the same word sees it. Stores to one line are
performed in the order accepted. Stores to different lines may become visible
to the L2 in any order. Fences use ``core_st_drained``, which comes from a
register and is high only when every accepted store has been performed and no
line is pending.

L2 channels
~~~~~~~~~~~

Each channel carries one beat per cycle, under credits. The sender may send a
beat only while it holds a credit, and spends one credit for every beat. The
receiver returns one credit for every beat that it has taken out of its input
queue.

=====================  ===  =====  ==========================================
port                   dir  width  function
=====================  ===  =====  ==========================================
l2_req_valid           out  1      request beat
l2_req_kind            out  1      0 GetS, 1 GetM
l2_req_addr            out  40     line address a[45:6]
l2_req_id              out  8      ``{bank, set}``
l2_req_credit          in   1      credit from the L2
l2_prb_valid           in   1      probe beat
l2_prb_kind            in   1      0 PrbInv, 1 PrbShared
l2_prb_addr            in   40     line address
l2_prb_credit          out  1      credit to the L2
l2_fill_valid          in   1      fill beat
l2_fill_id             in   8      id of the request
l2_fill_grant          in   2      1 S, 2 E, 3 M (0 is not allowed)
l2_fill_last           in   1      0 on beat 0, 1 on beat 1
l2_fill_data           in   256    beat data
l2_fill_credit         out  1      credit to the L2
l2_wb_valid            out  1      writeback channel beat
l2_wb_kind             out  2      0 WbData, 1 PrbAck, 2 PrbData, 3 FillAck
l2_wb_addr             out  40     line address, with FillAck the filled
                                   line
l2_wb_id               out  8      id, with FillAck
l2_wb_last             out  1      last beat (1 on PrbAck and FillAck)
l2_wb_data             out  256    beat data (zero on PrbAck and FillAck)
l2_wb_credit           in   1      credit from the L2
l2_link_up             out  1      the cache is ready for the L2
=====================  ===  =====  ==========================================

WbData and PrbData have two beats, beat 0 first, with no other message
between them. The two beats of a fill carry the same id and grant, beat 0
first, and no beat of another fill comes between them, though a gap may.

Link reset
~~~~~~~~~~

``l2_link_up`` is low while the core domain is in reset and while the banks
sweep after it. When it falls, the L2 must:

- drop the cache from its directory, because the cache has lost every line,
  modified lines included;
- discard every message in flight to the cache and every credit it held;
- cancel every request that it has accepted from the cache, and never send a
  fill for one of them after the link rises.

The cache discards credits and ignores messages while the link is low. When
the link rises, each side issues its initial credits again: the cache returns
4 probe credits and 8 fill credits, one on each cycle, starting in the second
cycle in which ``l2_link_up`` is high. The L2 returns as many request and
writeback credits as it has room for (1 to 15 of each).

Protocol seen at the L2
~~~~~~~~~~~~~~~~~~~~~~~

- The cache sends at most one request for each id until the fill for it has
  been acknowledged with FillAck. A GetS whose fill grants S may be followed
  by a GetM for the same line (an upgrade), sent after the FillAck.
- The L2 must send no probe for a line between sending its fill and receiving
  its FillAck, and no fill for a line while a probe that it sent to the cache
  for that line is unanswered, because the probe and fill channels are not
  ordered with each other.
- A probe is answered on the writeback channel: PrbData (two beats, the
  line's data) when the line is modified, PrbAck otherwise. PrbInv leaves the
  line invalid. PrbShared leaves a valid line shared. A pending line keeps its
  stored bytes and its request under either probe. Answers to probes of
  different lines may leave in any order.
- The writeback channel is in order. A modified line that is evicted is sent
  as WbData. A probe that meets a line being evicted is answered only after
  the line's WbData has been sent, so the PrbAck follows the data.
- Clean lines are evicted silently. A miss takes an invalid way of its set
  first, and otherwise the way that the pseudo-LRU bits name.
- A line granted E becomes M at the first store to it without a message, so
  the L2 must accept WbData and PrbData for a line that it granted E.
- The cache sends no GetS or GetM for a line before the WbData of an earlier
  eviction of the same line has been sent on ``l2_wb_``, so the L2 can take
  the two channels in the order in which their beats arrive.
- Fills, probes and writebacks never wait for core requests. Only the core
  ports are back-pressured.

Conflicts on one address or resource
------------------------------------

=======================================  =====================================
requests that meet                       outcome
=======================================  =====================================
two loads, one bank, same cycle          port 0 is looked up; port 1 replays
two loads, one word                      both return the same value if both
                                         hit
load and store to one word, same cycle   the load is older and returns the
                                         old value
load after a store to its word, store    replay until the store is performed
not yet performed
store and a fill merge, one line         the store waits in the bank's store
                                         queue; no stored byte is ever
                                         overwritten by fill data
two stores to one word                   performed in accepted order; the
                                         second merges onto the first
probe and fill, one line                 cannot meet: the L2 sends no probe
                                         before the FillAck
probe and a merge, one line              the probe waits until the merge ends
probe and an eviction, one line          the probe waits until the WbData is
                                         sent, then gets PrbAck
probe and a store write, one line        the store is written first
two merges ending in one cycle           both wakes are reported, one cycle
                                         apart or more
load miss while a line of its set is     miss with that set's id; no second
pending                                  request is sent
a fill, a probe and a store lookup in    fill beats and probes never wait for
one bank                                 core requests; the order among them
                                         is free
=======================================  =====================================

AHB-Lite port
-------------

The register block is a 32-bit AHB-Lite slave on ``hclk``.

===============  ===  =====  ================================================
port             dir  width  function
===============  ===  =====  ================================================
ahb_hsel         in   1      slave select
ahb_haddr        in   12     byte address within the block
ahb_htrans       in   2      transfer type (IDLE, BUSY, NONSEQ, SEQ)
ahb_hwrite       in   1      write
ahb_hsize        in   3      transfer size; only 2 (word) is allowed
ahb_hwdata       in   32     write data
ahb_hready       in   1      previous transfer done, from the bus
ahb_hreadyout    out  1      this slave's ready
ahb_hresp        out  1      0 OKAY, 1 ERROR
ahb_hrdata       out  32     read data
===============  ===  =====  ================================================

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high. Registers of the ``hclk`` domain answer with no wait state. A register
of the core domain is read or written across a handshake synchronizer and
inserts wait states (at most 16 ``hclk`` cycles). An access to an address
that is not in the table, or with a size other than a word, gets a two-cycle
ERROR response. An access to a core-domain register while the core domain is
in reset gets an ERROR response too, and so does one that is in progress when
the core domain enters reset. The core domain counts as in reset from the
assertion of ``rst_n`` until ``l2_link_up`` is high again, as STATUS shows it.
Core-domain registers also answer ERROR while the banks sweep after an MBIST
run.

======  ==============  ====  ====  =========================================
offset  register        dom.  acc.  contents
======  ==============  ====  ====  =========================================
0x000   ID              hclk  R     0x4C314402
0x004   STATUS          hclk  R     see below
0x008   MBIST_RESULT    clk   R     see below
0x00C   CONTROL         clk   W     bit 0: write 1 to clear every counter
0x010   LOADS           clk   R     loads accepted
0x014   LOAD_HITS       clk   R     load responses with hit
0x018   LOAD_MISSES     clk   R     load responses with miss
0x01C   LOAD_REPLAYS    clk   R     load responses with replay
0x020   STORES          clk   R     stores accepted
0x024   FILLS           clk   R     fill messages received (counted on the
                                    last beat)
0x028   WRITEBACKS      clk   R     WbData messages sent
0x02C   PROBES          clk   R     probes received
0x030   STORE_STALLS    clk   R     cycles in which a store waited at an
                                    open store port (see below)
======  ==============  ====  ====  =========================================

Reads of CONTROL return 0. Writes to read-only registers are ignored and get
OKAY. The counters are 32 bits wide and wrap.

STORE_STALLS counts the cycles that end at an edge ``e`` at which
``core_st_valid`` is high and ``core_st_ready`` is low, and at whose start
(edge ``e-1``, the edge that loaded ``core_st_ready``) the west hub was not
holding the core ports closed for a bank sweep or MBIST. The load readies are
loaded from the same closure at the same edge, so at the ports a cycle counts
exactly when ``core_st_valid`` and ``core_ld0_ready`` are high and
``core_st_ready`` is low at its end. A store held at the port through a sweep
or an MBIST run therefore adds nothing, and only the back-pressure of the
store input queue and the bank credits is counted. A cycle that ends at edge
``e`` is added to the counter at edge ``e+2``, as a store accepted at edge
``e`` is added to STORES.

STATUS bits are synchronized from the core domain one by one, so the register
can be read at any time. Because each bit crosses on its own, bits that change
at one ``clk`` edge can disagree within one read. Running and refused change
together when a start is refused as MBIST takes the macros, and running and
done at the end of a run, so one read can look like a finished run that
passed.

===  ==================================================================
bit  meaning
===  ==================================================================
0    ``l2_link_up``
1    ``rst_n`` is asserted, as seen through its synchronizer
2    a bank is sweeping
3    MBIST is running
4    the last MBIST run has ended
5    the last MBIST run found a fault
6    the last MBIST start was refused
7    ``core_st_drained``
===  ==================================================================

MBIST_RESULT holds, from bit 0: done (1 bit), fail (1), refused (1), a zero
bit, the failing macro (7 bits, 4 to 10), a zero bit, and the failing address
(8 bits, 12 to 19). The macro and address are those of the first failing read.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. After reset
the instruction is IDCODE. The TAP has no boundary-scan register, because the
block has no pads, so EXTEST and SAMPLE/PRELOAD are not implemented and select
the bypass register.

===========  ======  =====  ==================================================
instruction  code    DR     contents
===========  ======  =====  ==================================================
IDCODE       0001    32     0x21D1C001 (version 2, part 0x1D1C, manufacturer
                            field 0, for the chip to set)
MBIST_CTRL   1000    9      bit 0 start, bit 1 all macros, bits 8:2 macro
MBIST_STAT   1001    19     bit 0 running, 1 done, 2 refused, 3 fail,
                            10:4 failing macro, 18:11 failing address
BYPASS       1111    1      other codes select BYPASS too
===========  ======  =====  ==================================================

A run is started at Update-DR of MBIST_CTRL with bit 0 set. MBIST_STAT is
loaded at Capture-DR from the controller's status. ``trst_n`` puts the TAP in
Test-Logic-Reset at once, even with ``tck`` stopped. After ``trst_n`` is
released the TAP stays in Test-Logic-Reset for two more rising edges of
``tck``.

Macros are numbered ``10b + m`` for macro ``m`` of bank ``b``:

===  ==================================  =====
m    macro                               words
===  ==================================  =====
0-3  data, ways 0 to 3 (256x64)          256
4-7  tag and state, ways 0 to 3 (32x46)  32
8    byte valid (256x32)                 256
9    miss record (32x46)                 32
===  ==================================  =====

MBIST
-----

MBIST runs March C- on one macro, or on all 80 at once, with solid data
backgrounds (all zeros, all ones):
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
A run on all macros steps through 256 addresses, and a 32-word macro takes
part only at addresses 0 to 31. A run on one 32-word macro steps through its
32 addresses only.

A run performs ten operations at each address, so a run on all macros takes
about 2,600 ``clk`` cycles and a run on one 32-word macro about 350, and the
sweep after either takes 256 more.

A start is refused, and MBIST_STAT reports refused, unless every bank has had
no line allocated and no miss outstanding since its last sweep, the link is
up, and no run is in progress. A start with bit 1 clear and a macro number of
80 or more enables no macro: it steps through the addresses and ends with no
fault. A refused start leaves the last run's result (done, fail, macro,
address) as it was and does not disturb a run in progress. The next accepted
start clears refused. A start that reaches the controller during a core reset
is refused when the reset ends.

When a start is accepted the core ports close first. The TAP's request
crosses into the core domain, so the ports close within 10 ``clk`` cycles of
Update-DR. Eight cycles later MBIST takes the macros, but only if no store is
buffered and every bank is still empty; otherwise the start is refused.

While MBIST runs, the core ports are not ready, the cache answers every probe
with PrbAck, and ``l2_link_up`` stays high. When the run ends every bank
sweeps again (256 cycles), so the contents are empty. ``l2_link_up`` is low
during that sweep, as after a reset, and the cache issues its initial credits
again when it rises. The result stays in MBIST_STAT and MBIST_RESULT until the
next start or a core-domain reset.

Resets
------

=========  ===================================================================
reset      effect of that reset alone
=========  ===================================================================
rst_n      The whole core domain resets: both hubs, every bank, the MBIST
           controller and the counters. ``l2_link_up``, every core ready and
           ``core_st_drained`` fall at the first ``clk`` edge after assertion.
           Every line is lost, modified ones too (see link reset). After
           release, two ``clk`` edges of synchronizer and the 256-cycle sweep
           pass, then the link rises, and the core ports become ready one
           cycle later. AHB reads of core-domain registers get ERROR
           meanwhile; the TAP is unaffected, but an MBIST run in progress is
           abandoned and its result cleared.
hresetn    The AHB-Lite slave resets. ``ahb_hreadyout`` is high and
           ``ahb_hresp`` is OKAY during reset. A transfer in the first
           ``hclk`` cycle after release is taken. The cache and the counters
           are not affected, but a CONTROL write in progress when
           ``hresetn`` is asserted may or may not clear the counters.
trst_n     The TAP resets to Test-Logic-Reset. An MBIST run in progress goes
           on, and its result can be read after the TAP leaves reset.
=========  ===================================================================

No port accepts a transfer while the logic behind it is in reset: the core
ports are not ready, the cache returns no L2 credit and ignores L2 messages
while the link is low, and the TAP stays in Test-Logic-Reset.

Bank partition ports
--------------------

``l1d_bank`` is the partition placed eight times. It does not know its own
number: the top adds the bank bits. Every output comes from a register. A
valid/ready handshake on a bank port has the ready driven from a register on
the other side. Addresses at the bank are ``{tag, set}`` (37 bits) or
``{tag, set, word}`` (40 bits).

==================  ===  =====  ==============================================
port                dir  width  function
==================  ===  =====  ==============================================
clk                 in   1      core clock
rst_n               in   1      synchronous reset from the top
test_mode           in   1      scan test
scan_en             in   1      scan shift enable
scan_in, scan_out   in,  4      four scan chains
                    out
ld0_valid           in   1      load of port 0 for this bank
ld0_addr            in   40     ``{tag, set, word}``, shared by all banks
ld0_resp_valid      out  1      this bank answers port 0
ld0_resp_status     out  2      0 hit, 1 miss, 2 replay
ld0_resp_data       out  64     the word
ld1_*               ...  ...    the same for port 1
wake_valid          out  1      a pending wake bit is set
wake_set            out  5      its set
wake_grant          in   1      the top takes that wake
st_valid            in   1      store for this bank
st_addr             in   40     ``{tag, set, word}``
st_data             in   64     word
st_mask             in   8      bytes
st_credit           out  1      one store queue entry freed
fill_valid          in   1      fill beat for this bank
fill_set            in   5      set from the id
fill_grant          in   2      grant
fill_last           in   1      beat 1
fill_data           in   256    beat data
fill_ready          out  1      the bank takes a fill beat
prb_valid           in   1      probe for this bank
prb_kind            in   1      0 PrbInv, 1 PrbShared
prb_addr            in   37     ``{tag, set}``
prb_ready           out  1      the bank takes a probe
miss_valid          out  1      request to the L2
miss_kind           out  1      0 GetS, 1 GetM
miss_addr           out  37     ``{tag, set}``
miss_ready          in   1      the top takes the request
wb_valid            out  1      writeback channel beat
wb_kind             out  2      as ``l2_wb_kind``
wb_addr             out  37     ``{tag, set}``
wb_last             out  1      last beat
wb_data             out  256    beat data
wb_ready            in   1      the top takes the beat
mbist_mode          in   1      MBIST owns the macros
mbist_valid         in   1      a March operation
mbist_write         in   1      1 write, 0 read and compare
mbist_addr          in   8      word address
mbist_data          in   1      background bit, written to every bit
mbist_enable        in   10     macros of this bank that take part
mbist_fail          out  10     a read of that macro did not match
mbist_empty         out  1      no line allocated and no miss outstanding
                                since the last sweep
mbist_sweeping      out  1      the bank is sweeping
==================  ===  =====  ==============================================

Bank port timing:

- A load sampled at ``ldp_valid`` on edge ``e`` is answered on the response
  ports from edge ``e+3`` to ``e+4``. All response outputs are zero when the
  bank does not answer, so the top can OR the banks' responses.
- ``wake_valid`` and ``wake_set`` name one pending wake. The top grants one
  bank a cycle and never the same bank in two cycles running. The bank clears
  the bit at the edge at which it samples ``wake_grant`` high. Its outputs may
  change at that edge and are valid again one edge later.
- The top holds ``STAGING_DEPTH`` store credits for each bank and spends one
  for each store sent. The bank pulses ``st_credit`` once for each store that
  it has written.
- A load sampled at edge ``e`` sees every store that the bank sampled at edge
  ``e+1`` or earlier. A store sampled later is younger and is not seen.
- ``mbist_fail`` shows the result of a read that the bank sampled at its pins
  three edges earlier, and is zero otherwise.
- The bank sweeps for 256 cycles after ``rst_n`` is released and after
  ``mbist_mode`` falls. ``mbist_sweeping`` is high from reset until its sweep
  ends, and ``fill_ready``, ``prb_ready`` and ``st_credit`` stay low meanwhile.
