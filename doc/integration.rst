Chip integration
================

``l1d_top`` is the 64 KB level-one data cache of one core, hardened as a
single block in ASAP7 for 850 MHz at the slow corner. It contains eight
placed and routed instances of the bank partition ``l1d_bank`` with their 80
SRAM macros, the west hub with the core ports, the east hub with the L2
channels, and the south strip with the AHB-Lite registers, the MBIST
controller, the IEEE 1149.1 TAP and the reset synchronizers. You place it once
per core as a hard macro. Its outline is 617.328 x 317.79 um
(run ``signoff_top`` of commit ``fd98d42``). The block that you integrate is
release 1.2, the top of revision 2 over the banks of the bank ECO.

The ports and registers, and what is seen at them, are specified in the
interface specification (``doc/interface.rst``), which also gives the rule of
the STORE_STALLS counter at AHB-Lite offset 0x030. The design behind them is
in the specification.

Revision 2
----------

Revision 2 is a functional ECO on the routed top of release 1.0, with the
banks unchanged. It keeps 1.0's pins, outline, placement, clock tree and
supply grid, so an integration of 1.0 carries over as it is. The only changes
that you can see at the ports are the new register and the two
identification values:

==============================  ===================  ====================================
item                            release 1.0          revision 2
==============================  ===================  ====================================
AHB-Lite 0x030                  not mapped (ERROR)   STORE_STALLS, read only
ID (AHB-Lite 0x000)             0x4C314401           0x4C314402
TAP IDCODE                      0x11D1C001           0x21D1C001
==============================  ===================  ====================================

The ECO added 223 cells to the top, 35 of them scan flip-flops, and moved
none of the released cells. The table compares the placed instances and the
flat timing of the two. The figures of 1.0 come from the runs on commit
``fd98d42``, and those of revision 2 from the runs named in the last column,
all on commit ``afe3b3f``.

==============================  ===================  ===================  ================
figure                          release 1.0          revision 2           run
==============================  ===================  ===================  ================
top's placed instances          48,023               48,246               ``rev2-final``
placed instances in all         198,535              198,758              ``rev2-final``
flat setup at SS                +27.8 ps             +27.8 ps             ``flat-rev2``
flat hold at FF                 +5.2 ps              +5.8 ps              ``flat-rev2``
flat slew slack, SS and FF      +26.0, +28.1 ps      +25.9, +28.1 ps      ``flat-rev2``
==============================  ===================  ===================  ================

On the revised netlist, a gate-level run read STORE_STALLS as 383 after 383
stall cycles that its testbench counted (run ``gate-rev2``).

Bank ECO
--------

Release 1.2 mends the banks' fill merge, which lost a store to the last word
of a line when three fills merged back to back while no writeback message
could leave. It is an ECO on the routed bank of 1.0: three cells beside the
merge count and nine rerouted nets, with the bank's pins, outline, placement,
clock tree and LEF abstract unchanged. Nothing changes at the ports but the
stored word that now survives, and ID and IDCODE stay those of revision 2.
The bank's timing, power and IR figures in this guide are those of the 1.0
bank, which the bank ECO's whole run equals (run ``bank-eco``,
``runs/l1d_bank_eco.rst``).

Views
-----

``make views`` builds the hand-off views of the bank and of the revised top
into ``build/views`` and lists them in ``MANIFEST.txt``. The views document
(``doc/views.rst``) gives the full list and the source of each file.

========  ==================================================================
view      contents
========  ==================================================================
GDS       the top with the eight banks and their SRAM macros merged in
LEF       the abstract of ``l1d_top``, blocked on M1 to M9 except at its pins
Liberty   SS, TT and FF for the top and the bank, estimates (see below)
netlist   the final Verilog of ``l1d_top`` and of ``l1d_bank``
SPEF      each corner, for the top and for the bank
SDC       one file for each mode (``func``, ``shift`` and ``mbist``)
========  ==================================================================

Placing the block
-----------------

The abstract blocks the layers from M1 to M9 over the whole outline, and the
block carries its supply straps on M8 and M9. Route no chip-level signal
or supply across it. Place it at R0, so that the core ports face the core on
the west edge, the L2 channels leave on the east edge, and the AHB-Lite, TAP
and test pins lie on the south edge. MX keeps the west and east edges and
moves the south pins to the north edge. In either orientation the block must
sit on the chip's bump grid as the supply section describes.

Pins
----

The signal pins lie on the die edge at least two tracks apart, and the north
edge has none. The table counts them in the final DEF of ``signoff_top``
(commit ``fd98d42``). The west edge has 377 pins and the east edge 673, and
the pin placer divides them between M4 and M6. Spans are in um from the
block's origin.

=====  =====  ================================================  ===============  ===============================
edge   layer  ports                                             pins             span (um)
=====  =====  ================================================  ===============  ===============================
west   M4     ``clk``, ``core_ld0_*``, ``core_ld1_*``,          236              y 116.7 to 181.7
              ``core_ld_wake_*``, ``core_st_*``
west   M6     ``core_ld0_*``, ``core_ld1_*``,                   141              y 116.6 to 181.6
              ``core_ld_wake_*``, ``core_st_*``
east   M4     ``l2_req_*``, ``l2_prb_*``, ``l2_fill_*``,        405              y 86.6 to 236.6
              ``l2_wb_*``, ``l2_link_up``
east   M6     ``l2_req_*``, ``l2_prb_*``, ``l2_fill_*``,        268              y 86.7 to 236.4
              ``l2_wb_*``
south  M5     ``scan_en``, ``test_mode``, ``rst_n``, ``tck``,   8                x 94.4 to 181.1
              ``tms``, ``tdi``, ``tdo``, ``trst_n``
south  M5     ``scan_in[35:0]``, ``scan_out[35:0]``             72               x 181.2 to 421.1
south  M5     ``ahb_*``, ``hclk``, ``hresetn``                  88               x 431.1 to 441.3
=====  =====  ================================================  ===============  ===============================

The supply pins are the ``VDD`` and ``VSS`` straps on M9, which run over the
full height of the block (see the grid note).

Clocks
------

The three clocks are asynchronous to each other, and each has a tree of its
own inside the block. ``clk`` enters by the spine between the bank rows and
reaches the hubs, the margins and each bank's clock pin. ``hclk`` and ``tck``
stay in the south strip.

=========  ================================  ========  ========  ========  ===================================
clock      pin                               func      mbist     shift     connect to
=========  ================================  ========  ========  ========  ===================================
``clk``    west, M4, y 160.9                 1.176 ns  1.176 ns  10 ns     the core's clock (850 MHz)
``hclk``   south, M5, x 435.6                2.5 ns    2.5 ns    10 ns     the fabric's AHB-Lite clock
                                                                           (400 MHz)
``tck``    south, M5, x 181.0                20 ns     20 ns     20 ns     the chip's test controller (50 MHz)
=========  ================================  ========  ========  ========  ===================================

The insertion delay below is measured from the clock pin to the clock pins of
the registers, midway between early and late arrival, with extracted
parasitics. The rows for the banks come from the flat netlist. The figures
are those of the clock report (``make clock_report``, run ``clock-rev2``) on
the final netlists and parasitics of ``rev2-final`` (commit ``afe3b3f``) and
of the bank's run in ``release-b``. The ``clk`` rows are the same as in 1.0.

========  ================  ======  ============================  =================  =================
clock     registers         corner  insertion (ps)                mean (ps)          skew (ps)
========  ================  ======  ============================  =================  =================
``clk``   top               SS      630.8 to 703.5                666.8              72.8
``clk``   top               FF      359.8 to 411.4                387.1              51.6
``clk``   banks             SS      606.3 to 643.4                622.8              37.1
``clk``   banks             FF      349.9 to 384.4                367.6              34.5
``hclk``  top               SS      163.6 to 171.7                169.0              8.1
``hclk``  top               FF      84.6 to 91.0                  87.3               6.4
``tck``   top               SS      117.4 to 123.0                118.8              5.6
``tck``   top               FF      60.4 to 64.1                  62.3               3.7
========  ================  ======  ============================  =================  =================

Reference arrival
~~~~~~~~~~~~~~~~~

The port budgets count from the mean arrival at the top's registers, outside
the banks, as the sign-off constraints take it. The same arrival is used in
the block's sign-off and in flat timing, whose figures are given below (run
``flat-rev2``, the same as in 1.0). The ``clk`` mean is taken over 6,275 top
registers, 35 more than in 1.0.

=========  ========  ========
clock      SS (ps)   FF (ps)
=========  ========  ========
``clk``    666.8     387.1
``hclk``   169.0     87.3
``tck``    118.4     62.1
=========  ========  ========

Balance the registers of the core and the L2 that drive or sample the block's
``clk`` ports to this arrival, so that the clock edge reaches them at its time
at the block's ``clk`` pin plus the figure above. Do the same for the
fabric's AHB-Lite registers on ``hclk`` and for the test controller on
``tck``. The top's 1,053 ``clk`` port registers lie within 36.6 ps of the
mean at SS and within 24.2 ps at FF, against a limit of 58.8 ps (the clocks
check of ``rev2-final``, commit ``afe3b3f``; 1.0 had 1,052 within 36.7 ps).

The SDC views name a register of the block, nearest to the mean, as the
reference of each port budget, and your timer then counts from the same
point. The Liberty views give a minimum and maximum clock tree path for each
clock pin, but the target for balancing is the mean above. Note that the
banks' registers see the edge 44.0 ps (SS) and 19.5 ps (FF) earlier than
the top's, so the mean over all registers, banks included, lies before the
reference and is not the arrival to balance to.

Port budgets
------------

The budgets come from ``constraints/l1d_top/l1d_top.sdc`` and are in ps from
the reference arrival. An input may change up to the input budget after the
edge. An output budget is the time that the receiver outside keeps before the
next edge. The minimum of 0 means that an input must not change before the
edge, and that the block holds each output until the edge. The last column
is what remains in the block for the same path, which also covers the 35 ps
of setup uncertainty.

===========  ======  ==========================================  ======  ======  =======  =======  ========
group        clock   ports                                       in max  in min  out max  out min  in block
===========  ======  ==========================================  ======  ======  =======  =======  ========
load         clk     ``core_ld0_*``, ``core_ld1_*``,             765     0       765      0        411
                     ``core_ld_wake_*``
store        clk     ``core_st_*``                               530     0       530      0        646
L2           clk     ``l2_*``                                    590     0       590      0        586
AHB-Lite     hclk    ``ahb_*``, ``hresetn``                      1100    0       1100     0        1400
TAP          tck     ``tms``, ``tdi`` in, ``tdo`` out            10000   0       5000     0
scan         clk     ``scan_in[34:0]``, ``scan_out[35:0]``       3000    0       3000     0
scan         hclk    ``scan_in[35]``                             3000    0
===========  ======  ==========================================  ======  ======  =======  =======  ========

The TAP budgets assume that the controller drives ``tms`` and ``tdi`` from the
falling edge of ``tck`` and samples ``tdo`` half a period after it changes.
The scan budgets are 30% of the shift period. The asynchronous resets have no
budget from a clock. The path from ``rst_n`` is bounded to 1,176 ps and the
path from ``trst_n`` to 20,000 ps, with no hold check on either. ``test_mode``
and ``scan_en`` are held constant in each mode and have no budget. Drive them
as static signals.

Resets
------

Each of the three resets belongs to one clock domain, and each can be asserted
alone at any time.

===========  ===============================================  ============================================
reset        what it resets and how it is released            effect when asserted alone
===========  ===============================================  ============================================
``rst_n``    Both hubs, every bank, the MBIST controller and  ``l2_link_up``, the core readies and
             the event counters. It is asserted               ``core_st_drained`` fall at the first
             asynchronously into a two-flop synchronizer on   ``clk`` edge. Every line is lost, modified
             ``clk`` and released after two ``clk`` edges.    lines too, and the L2 must follow the link
             The banks leave reset one edge later. The        rule below. An MBIST run in progress is
             registers take it as a synchronous reset, and    abandoned and its result cleared. AHB-Lite
             ``clk`` must run while it is low.                accesses to core-domain registers get ERROR
                                                              until the link rises. The TAP and the
                                                              AHB-Lite slave are not affected.
``hresetn``  The AHB-Lite slave alone. It has no              ``ahb_hreadyout`` is high with OKAY during
             synchronizer, and the system must release it     reset, and the transfer in the first
             synchronously to ``hclk``, as an AMBA system     ``hclk`` cycle after release is taken. The
             does. ``hclk`` must run while it is low.         cache, the counters and the TAP are not
                                                              affected.
``trst_n``   The TAP, at once, even with ``tck`` stopped. It  The TAP returns to Test-Logic-Reset with
             is released through a two-flop synchronizer on   IDCODE selected. An MBIST run in progress
             ``tck``, and through a second one on ``clk``     goes on, and its result can be read once the
             for the receiver of MBIST starts. The TAP stays  TAP has left reset.
             in Test-Logic-Reset for two rising ``tck``
             edges after release.
===========  ===============================================  ============================================

Reset sequence
~~~~~~~~~~~~~~

At power-up, bring the block out of reset as follows.

1. Start ``clk``, ``hclk`` and ``tck``, assert ``rst_n``, ``hresetn`` and
   ``trst_n``, and hold ``test_mode`` and ``scan_en`` at 0. The testbench and
   the gate-level reset run hold all three resets for 24 ``clk`` cycles.
   ``tck`` may stay stopped, since ``trst_n`` resets the TAP without it.
2. Release the resets in any order. ``rst_n`` and ``trst_n`` may rise at any
   time, and ``hresetn`` rises synchronously to ``hclk``.
3. After ``rst_n`` rises, the core domain leaves reset two ``clk`` edges later
   and the banks one edge after that. The banks then sweep their tags for 256
   cycles. ``l2_link_up`` rises when the sweep ends, 261 ``clk`` cycles after
   release in the gate-level reset run on the 1.0 netlist (run
   ``gate-final``).
4. The core ports become ready one cycle after the link rises. From the
   second cycle in which ``l2_link_up`` is high, the cache returns its 4 probe
   and 8 fill credits, one per cycle, and the L2 returns its request and
   writeback credits.
5. The AHB-Lite slave takes a transfer in the first ``hclk`` cycle after
   ``hresetn`` rises. Registers of the core domain answer ERROR until STATUS
   bit 0 (the link) reads 1.
6. The TAP follows ``tms`` from the third rising ``tck`` edge after
   ``trst_n`` rises.

The core and the L2
-------------------

The block relies on the rules below at its ports. The interface
specification gives the whole protocol.

The core must keep these rules.

* A transfer on a load or store port takes place at an edge at which valid
  and ready are both high. A request held valid through a reset is taken at
  the first edge at which the port is ready, which is after the link rises.
* A load accepted at edge 0 has its response sampled at edge 6. Retry a
  replay at once. Retry a miss after the wake of its id, where a wake in the
  same cycle as the miss response, or later, covers it.
* Stores get no response. Use ``core_st_drained`` for fences.
* Hold ``test_mode`` and ``scan_en`` at 0 in functional and MBIST use.

The L2 must keep these rules.

* Credits. The cache returns 4 probe and 8 fill credits, one per cycle,
  starting in the second cycle in which ``l2_link_up`` is high. The L2
  returns 1 to 15 request credits and 1 to 15 writeback credits in the same
  way, and then one credit for each beat that it takes out of its input queue.
  Send nothing before the credits for it have arrived.
* Writebacks. Take writeback beats without waiting for any later message
  from the cache, because a probe answer can wait behind a WbData. Accept
  WbData and PrbData for a line granted E, which becomes M at its first store
  without a message.
* Probes and fills. Send no probe for a line between sending its fill and
  receiving the FillAck, and no fill for a line while a probe for it is
  unanswered, because the two channels are not ordered with each other. Grant
  M to each GetM, and do not send grant 0.
* Link fall. When ``l2_link_up`` falls, drop the cache from the directory,
  discard the messages and credits in flight to it, and cancel the requests
  accepted from it. Send no fill for a cancelled request after the link
  rises. The link falls after each core reset and after each MBIST run, and
  the cache ignores messages and credits while it is low.

Supply
------

Bumps
~~~~~

Supply enters from bumps on a 50 um grid. In the block's coordinates bump
``(i, j)`` is centred at ``(25 + 50i, 25 + 50j)`` um, for ``i`` from 0 to 11
and ``j`` from 0 to 5, and is VDD where ``i + j`` is even and VSS otherwise.
This gives 12 x 6 bumps, 36 of each net, alternating along each row and
column (``signoff/l1d_top_bumps.toml``). Each bump is modelled as a 16 um
square pad joined to the two or three M9 straps of its net beneath it, with
five feed points on each strap within the pad.

Place the block with the chip's bumps on this pattern. At another offset each
pad still covers straps of both nets, because M9 has a pair every 6.25 um,
but the drop figures below do not hold until the feed points are written
again (``make -f flow/l1d_top.mk l1d_top_bumps``) and the IR run repeated.

Grid note
---------

The static drop is budgeted at 1.6% in the top (bumps to bank pins) and 0.8%
in the bank (bank pins to cells), at the power of the peak workload. Widths
and pitches are in um, and a pair is a VDD strap and a VSS strap side by side,
VDD first.

=====  =====  ==========  =====  ================  ==========================================
level  layer  direction   width  pitch             use
=====  =====  ==========  =====  ================  ==========================================
bank   M1,M2  horizontal  0.018  0.54 (rails)      cell rows
bank   M5     vertical    0.12   5.4 (pairs, 2.58  whole bank, from 1.2. Over the SRAMs a
                                 apart)            further strap every 1.08
bank   M6     horizontal  0.288  10.8 (pairs,      the bank's supply pins, from 2.7
                                 5.112 apart)
top    M1,M2  horizontal  0.018  0.54 (rails)      cell rows
top    M5     vertical    0.12   5.4 (pairs,       hubs, margins and channels
                                 0.072 apart)
top    M6     horizontal  0.288  5.4 (pairs,       hubs, margins and channels
                                 0.096 apart)
top    M7     vertical    0.544  10.944 (pairs,    twelve pairs per bank column, the first
                                 0.416 apart)      1 um inside the bank
top    M8     horizontal  2.0    6.25 (pairs,      bump straps, the first VDD strap centred
                                 1.125 apart)      23.438 from the block's south edge
top    M9     vertical    2.0    6.25 (pairs,      bump straps and the block's supply pins,
                                 1.125 apart)      the first VDD strap centred 23.438 from
                                                   the block's west edge
=====  =====  ==========  =====  ================  ==========================================

The bank's abstract writes each M6 supply strap as pieces one M7 pitch long,
centred on the top's M7 pairs. The IR solver then spreads each bank's
current over the crossings (``doc/top_floorplan.rst``).

The worst static drop of each level is given below in percent of 0.7 V, with
its place in um from that level's origin. The bank's figures come from its
run in ``release-b`` (commit ``d15488a``), and the top's worst drops from
``rev2-final``, in which they are the same as in 1.0. The drops at the pins
of ``u_bank5`` come from ``signoff_top`` of commit ``fd98d42``, and the sums
of both levels from the target check ``targets-rev2``.

=======  ====  ============================  ==================================================  =====
level    net   worst drop                    place                                               limit
=======  ====  ============================  ==================================================  =====
bank     VDD   0.50% (3.48 mV)               ``u_tag1.u_macro`` (56.986, 34.464)                 0.8%
bank     VSS   0.55% (3.82 mV)               ``u_missrec.u_macro`` (63.628, 85.872)              0.8%
top      VDD   0.61% (4.26 mV)               ``clkbuf_11_9__f_clk`` in the channel between       1.6%
                                             ``u_bank1`` and ``u_bank2`` (305.748, 199.530)
top      VSS   0.60% (4.23 mV)               ``clkbuf_leaf_12_clk`` in the west hub              1.6%
                                             (13.932, 127.980)
top      VDD   0.46% (3.22 mV)               at the pins of ``u_bank5``
top      VSS   0.37% (2.60 mV)               at the pins of ``u_bank5``
both     VDD   1.11%                         the two places above                                2.4%
both     VSS   1.15%                         the two places above                                2.4%
=======  ====  ============================  ==================================================  =====

The drops of the two levels add. The rows for both levels are the sum of the
worst of each level, which is what the target check judges
(``make signoff_targets``). Inside a bank the two levels add most in
``u_bank5``, whose pins see the top's worst drop, to at most
0.96% on VDD and 0.92% on VSS in 1.0.

Power
~~~~~

The power is that of the peak workload in the testbench, two load hits and
one store in each cycle to four banks while the other four merge fills, at TT
(run ``rev2-final``, with the bank's figure from its run in ``release-b``).
The whole block drew 321.7 mW in 1.0. The SRAMs count at the specified power
of a macro accessed every cycle.

================================  ======================
part                              power at TT
================================  ======================
whole block                       321.8 mW
eight banks                       301.2 mW
one bank                          37.65 mW
top outside the banks             20.6 mW
================================  ======================

Test access
-----------

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
``0001``. It has no boundary-scan register, because the block has no pads,
and EXTEST and SAMPLE/PRELOAD select BYPASS. Connect ``tck``, ``tms``, ``tdi``,
``tdo`` and ``trst_n`` to the chip's test controller, or chain the TAP with the
chip's other TAPs. ``tdo`` changes on the falling edge of ``tck``.

===========  ======  ====  ======================================================
instruction  code    bits  data register
===========  ======  ====  ======================================================
IDCODE       0001    32    0x21D1C001, selected after reset (version 2, part
                           0x1D1C). The manufacturer field is 0 in the netlist.
MBIST_CTRL   1000    9     bit 0 start, bit 1 all macros, bits 8:2 macro
MBIST_STAT   1001    19    bit 0 running, 1 done, 2 refused, 3 fail, 10:4
                           failing macro, 18:11 failing address
BYPASS       1111    1     the codes not listed select BYPASS too
===========  ======  ====  ======================================================

MBIST
~~~~~

MBIST runs March C- on one macro or on all 80 at once, at the core clock.
Macro ``10b + m`` is macro ``m`` of bank ``b``. Macros 0 to 3 of a bank hold the
data of ways 0 to 3, macros 4 to 7 their tags and state, macro 8 the byte
valids and macro 9 the miss records. You run it from the TAP as follows.

1. Start from an empty cache. Each bank must have had no line allocated and
   no miss outstanding since its last sweep, the link must be up, and no run
   may be in progress, or the start is refused. A run started after a core
   reset, once the link is up and before any traffic, meets this.
2. Load MBIST_CTRL and shift in bit 0 set, with bit 1 set for all macros or
   the macro number in bits 8:2. The run starts at Update-DR. The core ports
   close within 10 ``clk`` cycles and MBIST takes the macros 8 cycles later.
3. Load MBIST_STAT and read it until done is set. A run on all macros takes
   about 2,600 ``clk`` cycles. Meanwhile the link stays up and the cache
   answers each probe with PrbAck.
4. When the run ends, the banks sweep for 256 cycles and the link falls and
   rises again, as after a reset.

The result stays until the next start or the next core reset. The AHB-Lite
registers give it too. Take the result of a run from MBIST_STAT or
MBIST_RESULT, which are read whole. The STATUS bits cross one by one, so bits
that change at the same edge can disagree within one read of STATUS.

==========  ==========  ======================  ==============
field       MBIST_STAT  MBIST_RESULT (0x008)    STATUS (0x004)
==========  ==========  ======================  ==============
running     0                                   3
done        1           0                       4
refused     2           2                       6
fail        3           1                       5
macro       10:4        10:4
address     18:11       19:12
==========  ==========  ======================  ==============

The macro and address are those of the first failing read. On the final
netlist of ``rev2-final``, gate-level runs that start MBIST and read its
result through the TAP alone pass on one macro and on all 80, with and
without a planted fault, which is found at its macro and address (run
``gate-rev2``, in which the IDCODE reads 21d1c001). The testbench's MBIST
cases pass on the same netlist in sign-off's gate-level runs.

Scan
~~~~

Scan covers the flip-flops of the ``clk`` and ``hclk`` domains, with the
clock gates opened by ``scan_en``. The TAP and the reset synchronizers are not
on any chain. Each bank's chains run straight to top ports, and all banks
shift at once. To shift, set ``test_mode`` and ``scan_en`` to 1, clock ``clk``
and ``hclk`` from one 100 MHz shift clock and hold ``trst_n`` low. While
``test_mode`` is 1 the core-domain reset follows the ``rst_n`` pin directly,
which gives the tester control of it.

The chain lengths below are those of the chain tracer and the scan shift run
on the routed netlists (run ``gate-rev2``, with the revised top's
``6_final.v`` of commit ``afe3b3f``). The ECO stitched its 35 flip-flops into
chains 32 and 33, which held 1,576 each in 1.0. A scan flop has only an
inverted output, and a chain of odd length therefore comes out inverted at
``scan_out``.

============  ===============================================  ================================
chains        contents                                         flip-flops
============  ===============================================  ================================
``4b + c``    chain ``c`` of bank ``b`` (``b`` 0 to 7,         1,256 for ``c`` 0
              ``c`` 0 to 3)                                    and 2, 1,257 for 1
                                                               and 3
32            the top's ``clk`` flip-flops                     1,578
33            the top's ``clk`` flip-flops                     1,609
34            the top's ``clk`` flip-flops                     1,576
35            the top's ``hclk`` flip-flops, one lockup        1,575
              latch, then ``clk`` flip-flops
============  ===============================================  ================================

All 36 chains, 46,546 flip-flops in all, shift intact in that run.

What was not checked
--------------------

* DRC. The sign-off deck checks a sample of each die's 10 um windows. On
  the 1.0 layouts it ran on 397 of the top's 1,984 windows and, over
  27 draws, on 113 of the bank's 143 (``runs/drc_windows.rst``). Windows
  that were not drawn, most of them in the bank's two edge columns on each
  side, are not checked. Of the revised top, ``make drc_rev2_windows``
  tallies which windows that hold the ECO's cells and rerouted nets the
  draws reached: six draws reached 84 of those 99 windows and 841 of the
  1,984, and the 15 not reached are not checked either. Markers in
  rules that the kit's stock blocks break as well are not judged.
* LVS. ASAP7 has no LVS deck. LVS traced the GDS's metal and vias to the
  cells' pins and extracted no device. At the top the banks are traced to
  their pins and rest on the bank's run.
* SRAM timing. The SRAMs have a typical Liberty only, which stands in at
  each corner with a 10% derate. The Liberty views and each timing figure
  through an SRAM are therefore estimates. The SRAM power is the specified
  figure per macro, and power and IR drop are estimates too.
* IR drop. Only the static drop was analysed, with ideal supplies at the bump
  feed points. The package and the bumps are not modelled. The drop at
  1.25 times the peak workload is covered by scaling the limit. Current
  density is not checked, because the kit's LEF gives no limits.
* Scan. Only the shift through each chain was simulated, without timing. No
  test patterns were generated, and the capture cycle was not simulated.
