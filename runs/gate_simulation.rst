Gate-level scan shift and reset simulation
==========================================

Two gate-level checks run in the simulator on the netlists of both levels,
with the kit's cell models, no timing and every register starting unknown.
The scan shift check pushes a pattern through every chain and compares what
comes out. The reset check applies the three resets to the top from an
unknown state and watches every control output. Both are make targets in
``flow/gate_sim.mk``, and the simulator's command line is in ``tools/``.

=======================  =====================================================
target                   what it runs
=======================  =====================================================
``gate_scan_bank``       scan shift through the bank's 4 chains
``gate_scan_top``        scan shift through the top's 36 chains, banks included
``gate_reset_top``       the three resets on the top from an unknown state
``gate_*_bad``           each of the three on a netlist with a planted fault,
                         which must fail
``gate_sim``             all six
=======================  =====================================================

The netlists are ``GATE_BANK_NETLIST`` and ``GATE_TOP_NETLIST``. They default
to each level's routed netlist once it exists, and otherwise to a netlist
written from the placed database (``make gate_netlists``). The top's eight
``l1d_bank`` instances run the bank's netlist, and the SRAMs the models in
``tb/macros``.

How the checks work
-------------------

The chain tracer (``tb/gate/trace_scan_chains.py``) follows each chain in the
netlist from ``scan_in`` through buffers, inverters and lockup latches to the
next scan input, into a bank's ``scan_in`` and out of its ``scan_out``, up to
``scan_out``. It fails a chain that breaks, forks, loops or ends on another
port, and a top chain ``4b+c`` that does not run through chain ``c`` of bank
``b``. It writes each chain's length and number of inversions, which the
testbench reads, so neither is assumed. Every scan flop has only a QN output,
so a chain inverts once at each stage.

The testbench holds ``scan_en`` and ``test_mode`` at 1, clocks ``clk`` and
``hclk`` from one 100 MHz shift clock, and keeps the TAP in reset. It shifts a
0011 pattern and then a random one, each 16 bits longer than the longest
chain, and flushes the random one out. Every bit that leaves a chain of
length ``L`` must equal the bit shifted in ``L`` cycles earlier, inverted
when the chain has an odd number of inversions. A chain that fails is
reported with its first bad bit, and with the length at which its output
would match, if any.

The reset testbench runs ``clk`` at 1.176 ns, ``hclk`` at 2.5 ns and ``tck``
at 20 ns with unrelated phases, asserts ``rst_n``, ``hresetn`` and ``trst_n``
from time zero, and releases them after 24 ``clk`` cycles. ``test_mode`` and
``scan_en`` are 0 and every other input is idle. The outputs are sampled in
the middle of every cycle of their own clock.

====================================  ========================================
outputs                               rule
====================================  ========================================
``l2_link_up``, readies, drained      known from the first ``clk`` edge of
                                      reset and 0 in reset. The link rises 256
                                      to 280 cycles after release, and then
                                      the readies and drained are 1.
every valid and credit output         known from the second ``clk`` edge of
                                      reset and 0 in reset. The link's rise
                                      is followed by 4 probe and 8 fill
                                      credits.
load response status, data and id     known, and 0 while ``resp_valid`` is low
``ahb_hreadyout``, ``ahb_hresp``      known from the start, 1 and OKAY in
                                      reset
``tdo``                               known from the start, 0 in reset
other data outputs                    printed only, because the interface
                                      gives them no value without their valid
====================================  ========================================

The other data outputs are the wake id, the fields of the L2 request and
writeback channels, ``ahb_hrdata`` and ``scan_out``.

Cell models
-----------

The kit's Verilog models are copied into ``build/gate_sim/models`` at run
time, once for each threshold flavour (R, L, SL), because the kit ships the
RVT models only. In the copy every register and latch output is delayed by
10 ps. Clock buffers and clock gates take no time in this simulation, and the
delay keeps a register from taking its neighbour's new value at an edge that
reaches it through more buffers. The bank's clock-tree netlist (``4_cts.odb``
of 21:19) also passed without the delay, so it is a guard rather than a fix.

Results
-------

The routed netlists of both levels were run with ``make gate_sim`` (seed 1):
the bank's ``6_final.v`` of 21:38 (sha256 ``88d16208ec0c``, 19,301 cells) and
the top's ``6_final.v`` of 21:58 (``84db7a623711``, 46,466 cells of its own,
eight banks). The six targets took 64 s together.

======================  ============================================  ======  =======
run                     result                                        time    verdict
======================  ============================================  ======  =======
``gate_scan_bank``      chains 1,256, 1,257, 1,256 and 1,257 long,    2 s     pass
                        every one of the 5,026 scan flops on a
                        chain, at least 2,562 bits checked on each
``gate_scan_top``       chains 0 to 31 as in the bank, 32 to 34 of    5 s     pass
                        1,576 flops, 35 of 1,575 with one lockup
                        latch; all 46,511 scan flops on a chain,
                        at least 3,200 bits checked on each
``gate_reset_top``      no control output unknown once reset has      3 s     pass
                        acted, link up 261 cycles
                        after release, 4 probe and 8 fill credits
======================  ============================================  ======  =======

The same six targets were run again on the netlists that the whole sign-off
runs judge (run ``gate-final2``, 83 s): the bank's ``6_final.v`` of 22:38
(sha256 ``35f23b59090e``), which has the renamed scan nets and the scan port
buffers, and the top's ``6_final.v`` of run ``top-resetor-m45`` (``c1cda4af7013``),
built from the RTL with the reset synchronizer's OR bypass. Every chain has
the same length as above, all three checks pass, and each bad case fails as
it must. Chain 35 still starts at ``u_south.u_ahb.u_status_sync.first_stage[4]``,
a synchronizer's first stage, which the scan stitching allows at a chain's
start but not at its end.

The times are those of the simulation. Tracing takes another 2 s on the bank
and 18 s on the top. Each chain has as many inversions as flops, with no
inverter on any chain, so the odd chains (the bank's 1 and 3, the top's 35)
come out inverted. The lockup latch of chain 35 follows
``u_south.u_ahb.u_access_ack_sync.second_stage``, the last ``hclk`` flop.

In reset every control output is at its value from the interface::

    reset:   core_ld0_ready = 0 (control)
    reset:   core_st_drained = 0 (control)
    reset:   l2_prb_credit = 0 (control)
    reset:   l2_link_up = 0 (control)
    reset:   ahb_hreadyout = 1 (control)
    reset:   ahb_hresp = 0 (control)
    reset:   tdo = 0 (control)
    reset:   scan_out = fXXXXXXXX (data, may be unknown)

Only ``scan_out`` stays partly unknown, because its last flops hold data
that no reset clears. Every other data output was 0 as well.

The same three runs also passed on earlier netlists: the placed ones (bank
``3_place.odb`` of 21:17, top ``3_6_place_repair_timing.odb`` of about
21:20), the clock-tree netlists of both levels (``4_cts.odb`` of 21:19 and
21:27), and a trial route of the top (``5_route.odb`` of 21:33) with the
routed bank of 21:30. The chain lengths were the same in all of them.

Faults
------

Each check was seen to fail on a copy of the netlist with one planted fault
(``tb/gate/break_netlist.py``):

======================  ==============================================  ===========================
target                  fault                                           result
======================  ==============================================  ===========================
``gate_scan_bank_bad``  flop 600 of chain 2 with its scan enable tied   chain 2 fails at bit 0,
                        low                                             the others pass
``gate_scan_top_bad``   flop 1,000 of chain 35 with its scan enable     chain 35 fails at bit 0,
                        tied low                                        the others pass
``gate_reset_top_bad``  the ``l2_link_up`` register fed from its own    ``l2_link_up`` unknown from
                        output, so that it never resets                 1.5 ns and never rises
======================  ==============================================  ===========================

These are the results on the routed netlists. The tracer still passes the
two broken scan netlists, because their wiring is intact, so it is the
simulation that catches them::

    scan: chain 2 length 1256 inversions 1256 FAIL at bit 0 (0011 pattern, expected 0, got x), 1521 of 2563 bits wrong
    scan: chain 2 output matches no chain length
    reset: l2_link_up did not rise within 400 cycles of release
    reset: l2_link_up unknown in 441 samples, first at 1.476 ns

The tracer itself fails a chain whose scan input is tied off (seen once on a
copy of the placed bank, by hand): ``chain breaks after
u_store_queue.data[2][14]$_DFFE_PP_ (stage 943)``.

Notes and gaps
--------------

The bank's netlist names about 200 of its ``scan_en`` tree buffers and
their output nets alike (``scan_en_band_0``, ``scan_en_tile_6_4_1``,
``scan_en_root``). The simulator warns and goes on, but a stricter reader
can reject a net and an instance of one name in the same module.

Neither check uses timing, so hold on the chains and the lockup latch is
left to the timing runs of the shift mode. The capture cycle of scan, the TAP beyond its
reset, and resets asserted in the middle of traffic are not covered here.

After the top's grid was rebuilt and the SLVT swap added (commit ``abb8f2f``),
``gate_scan_top`` and ``gate_reset_top`` were run on the top's new
``6_final.v`` of 04:14 (run ``gate-eco``, sha256 ``ef8f7a097066``) with the same
bank netlist. All 36 chains shift intact with the lengths above, no control
output is unknown after reset, and the link rises 261 cycles after release.
The bad cases were not run again on this netlist.
