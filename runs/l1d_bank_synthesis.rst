Bank synthesis, clock gating and staging depth
==============================================

Synthesis reads the bank's RTL with the slow corner's RVT and LVT cells, the
three SRAMs' views and ``constraints/l1d_bank/flow.sdc``. It gates the clock
of every group of 16 register bits or more that loads under one enable, with
``ICGx1_ASAP7_75t_R``. The gates' test enables come out tied low, and the
floorplan hook ``flow/l1d_bank/scan_insert.tcl`` moves them to ``scan_en``.
Every figure below comes from the committed RTL in ``rtl/bank``.

The first synthesis, on an earlier RTL at the settings header's depth of 8
and without gates, gave 17,580 cells, 4,043 of them flip-flops (run
``first-d8``). Its lines are
in ``tools/logs/l1d_bank_synth_first.txt``.

Clock gating
------------

At ``STAGING_DEPTH`` 12, synthesis put 273 gates in front of 4,062 of the
5,026 register bits (run ``gated-d12``). No gated enable kept its
multiplexer. The 964 bits left ungated either load in every cycle (the load
responses, the staged store and fill words, the B0 addresses) or form groups
under 16 bits, such as the store queue's valid, ready and way bits.

=====================================  ======  =====
registers                              bits    gates
=====================================  ======  =====
``u_fill_buffer.line``                 1,024   64
``u_store_queue.data``                 768     60
``u_store_queue.addr``                 480     36
``u_pipeline.b3_data``                 256     16
``u_writeback.wb_data``                256     16
``u_writeback.beat1``                  256     16
``u_pipeline.b3_tag``                  128     9
``u_store_queue.mask``                 96      12
stage, address and tag registers       798     44
=====================================  ======  =====

The same RTL was also synthesized and placed without gates, at the same
outline (run ``ungated-d12``). The gates replace the enable multiplexers of
4,062 bits. Synthesis gave 4,410 fewer cells, and the placed cell area fell
by 430 um2 (12%).

==============================  =============  ==========
figure, depth 12                without gates  with gates
==============================  =============  ==========
cells after synthesis           20,163         15,753
area after synthesis (um2)      6,434.6        6,024.5
placed instances                24,517         19,703
placed cell area (um2)          3,661.2        3,230.8
utilization, 121.176 x 106.92   57.4%          54.0%
setup WNS at SS (ps)            +33.7          +24.3
hold WNS at FF (ps)             +12.8          +11.5
==============================  =============  ==========

Every flip-flop behind a gate still became a scan flop at the floorplan
(5,026 of 5,026), and the four chains hold 1,256, 1,257, 1,256 and 1,257 of
them. In shift mode ``scan_en`` opens every gate. The floorplan check traces
each gate's test enable through the ``scan_en`` buffer tree to the port and
found all 273 there. The placed netlist was proved equal to the RTL in 11 s
(``l1d_bank_equivalence``), with the synthesis hints and the gates taken as
enables. A copy in which one gate took another gate's enable was found
different at ``miss_addr[10]``, so the proof does look at the gates.

Staging depth
-------------

Each depth was synthesized and placed in a build folder of its own, with the
depth given to make, as in ``make -f flow/l1d_bank.mk BANK=build/l1d_bank_d10
STAGING_DEPTH=10 l1d_bank_place``. Each was placed at 54% of its own outline,
with the width kept at 121.176 um and the height from the measured growth of
the depth 12 trial (see ``l1d_bank_placement.rst``). Placed instances are all
instances of the placed database: cells, taps and end caps, port, repair and
``scan_en`` buffers, and the ten macros.

=====  ==========  ======  ==========  =====  ======  ==========  =========  =====
depth  run         cells   flip-flops  gates  area    die height  placed     taps
                                              (um2)   (um)        instances
=====  ==========  ======  ==========  =====  ======  ==========  =========  =====
8      gated-d8    13,685  4,540       241    5,710   100.98      17,307     1,692
10     gated-d10   14,544  4,786       257    5,865   103.68      18,454     1,732
12     gated-d12   15,753  5,026       273    6,024   106.92      19,703     1,781
=====  ==========  ======  ==========  =====  ======  ==========  =========  =====

Every depth stays under the plan's 24,000 instances, and 12 comes nearest,
at 4,297 under. ``L1D_STAGING_DEPTH`` in ``rtl/lib/l1d_config.vh`` is
therefore 12, the deepest that the architects accept. The header also sets
the west hub's store credits, so the top now holds 12 credits for each bank.
Without gates, depth 12 would have placed at 24,517 instances.

Caveats
-------

At depth 12 synthesis warns that reads of the store queue's arrays by the
head, lookup and issue indexes can pass the end of the twelve entries, since
the four-bit indexes reach 15. The indexes wrap at 11, so the reads never
happen, but the equivalence reference holds x there, which the job lets take
any value. The ``worst slack`` line of the synthesis log is timed before any
repair, with wires by fan-out alone, and means nothing for the layout.

Each depth rests on one synthesis and one placement. An earlier sweep of
depths 4 to 12, without gates and on an earlier RTL, gave 15,392 to 20,653
cells and pointed to 12 as well (run ``sweep-d12`` at depth 12). Log lines
are in ``tools/logs/l1d_bank_synth_depths.txt``.

With the header at 12, the testbench's twelve runs pass on the RTL (``make
bench``), with 3.000 accesses and 1.000 fill beats per cycle and a load hit
latency of 6 cycles. The netlist was not simulated.
