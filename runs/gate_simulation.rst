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
``gate_sim``             all six, and the three MBIST targets below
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

MBIST from the TAP
------------------

``tb/gate/mbist_top_tb.sv`` runs MBIST on the top's netlist and uses the TAP
alone to start it and read the result. Clocks and resets are those of the
reset testbench, and the core, L2 and AHB-Lite ports stay idle. Once
``l2_link_up`` has risen, the testbench resets the TAP with TMS, reads IDCODE
and MBIST_STAT, shifts a start into MBIST_CTRL and polls MBIST_STAT until
done is set and running is clear. The stuck bit is planted through the macro
models' plusargs, as in the RTL testbench. The models drop the escapes of
the netlist's flattened names (``\u_data2.u_macro``), so the same path
(``u_bank3.u_data2.u_macro``) names the macro at both levels.

=========================  ===================================================
plusargs                   meaning
=========================  ===================================================
``+mbist_macro=N``         run on macro ``N`` (``10b + m``)
``+mbist_all``             run on all 80 macros
``+mbist_expect=pass``     the run must report no fault
``+mbist_expect=fail``     the run must report a fault at exactly the macro of
                           ``+mbist_expect_macro`` and the address of
                           ``+mbist_expect_addr``
``+mbist_fault=PATH``      a stuck bit in the macro model whose instance path
                           ends in ``PATH``, at ``+mbist_fault_addr``,
                           ``+mbist_fault_bit`` and ``+mbist_fault_value``
``+mbist_limit_cycles=N``  time-out in ``clk`` cycles after the start (8,000,
                           about three times a run on all macros)
=========================  ===================================================

A run fails on a time-out, a TAP that returns the wrong IDCODE or a nonzero
MBIST_STAT before the start, a ready core port or a low link at the first
poll that finds MBIST running, a link that is not low for 248 to 280 cycles
after the run, a refused start, and any result other than the expected one.
A run without an expected outcome fails too.

=======================  =====================================================
target                   what it runs
=======================  =====================================================
``gate_mbist_one``       macro 32 (bank 3, data way 2) without a fault, then
                         with bit 17 of address 91 stuck at 1
``gate_mbist_all``       all 80 macros without a fault, then with bit 40 of
                         address 19 of macro 65 (bank 6, tag way 1) stuck at 0
``gate_mbist_one_bad``   the fault run of ``gate_mbist_one`` told to expect a
                         pass, which must fail on the reported fault
=======================  =====================================================

The netlists are ``GATE_MBIST_TOP_NETLIST`` and ``GATE_MBIST_BANK_NETLIST``,
which default to ``layout/final.v`` of the top's and the bank's whole
sign-off runs (``SIGNOFF_TOP_OUT`` and ``SIGNOFF_BANK_OUT``).
``gate_mbist_one`` and ``gate_mbist_all`` are steps of ``make signoff``.

Run ``gate-mbist`` (build folder ``build/gate_h2_mbist``, seed 1) ran the
three targets on the top's ``final.v`` of 04:43 from ``signoff_top`` (sha256
``aa7b6ab9f2b2``) and the bank's ``final.v`` of 02:46 from ``signoff_bank``
(``2ddf87b47140``). Each run compiles the netlists again, and the times
include that.

==============================  ===========================================  ======  ===============
run                             MBIST_STAT after the run                     time    verdict
==============================  ===========================================  ======  ===============
macro 32, no fault              done, no fault                               8 s     pass
macro 32, fault                 done, fault at macro 32, address 91          7 s     pass
all macros, no fault            done, no fault                               7 s     pass
all macros, fault               done, fault at macro 65, address 19          8 s     pass
macro 32, fault, pass expected  done, fault at macro 32, address 91          6 s     fails, as it must
==============================  ===========================================  ======  ===============

The targets took 15 s, 15 s and 6 s. The run on all 80 macros is no longer
than the run on one data macro, because both step through 256 addresses.
The log of the fault run on all macros reads::

    mbist_top_tb.dut.u_bank6.u_tag1.u_macro: stuck-at-0 fault at address 19 bit 40
    mbist: resets released at 50.750 ns
    mbist: l2_link_up rose 260 cycles after release
    mbist: IDCODE 11d1c001
    mbist: MBIST_STAT before the run: running 0 done 0 refused 0 fail 0 macro 0 address 0
    mbist: start on all 80 macros, expecting a fault at macro 65 address 19
    mbist: running 578 cycles after the start, core ports ready 000, link 1
    mbist: MBIST_STAT after the run: running 0 done 1 refused 0 fail 1 macro 65 address 19, read 3469 cycles after the start
    mbist: l2_link_up fell 2588 cycles after the start and stayed low for 256 cycles
    mbist: result fault at macro 65 address 19, as expected
    mbist: PASS

Every run printed the same cycle counts. The start is counted from the TAP's
return to Run-Test/Idle after the update of MBIST_CTRL. Each poll of
MBIST_STAT takes about 580 ``clk`` cycles, so the length of the run shows in
the fall of the link rather than in the last poll. The bad case reports::

    mbist: FAIL, a pass was expected, MBIST reported a fault at macro 32 address 91

Two more checks were seen to fail once, by overriding the fault plusargs on
the make command line. With the stuck bit of ``gate_mbist_one`` moved to
address 92, the target failed with ``mbist: FAIL, a fault at macro 32
address 91 was expected, MBIST reported macro 32 address 92``. With
``+mbist_limit_cycles=1000`` the fault run of ``gate_mbist_all`` failed with
``mbist: FAIL, time-out, the run had not ended 1000 cycles after the start``.

These runs do not cover a refused start, a start during a run, or a reset
during a run, which the RTL testbench's ``mbist_one``, ``mbist_all`` and
``tap`` runs check. Only macros 32 and 65 are shown to report a fault, so the
runs without a fault do not show that every macro takes part. No 32-word
macro is run alone. No timing is simulated, so MBIST at the core clock rests
on the timing runs of the ``mbist`` mode.

Final netlists
--------------

Run ``gate-final`` (``make gate_scan_bank gate_scan_top gate_reset_top
gate_mbist_one gate_mbist_all``, 69 s in all) ran the scan, reset and MBIST
targets on the layouts of commit ``fd98d42``: the bank of aabe9c0 rebuilt
byte for byte, and the top of run ``top-v8``. The scan and reset runs read the
flow's ``6_final.v`` of each level (top sha256 ``12cfcc4bb5b4``), and the
MBIST runs the ``final.v`` of the whole sign-off runs ``signoff_bank``
(``04402c13be21``) and ``signoff_top`` (``870f85dadbaa``).

=======================  ==================================================  =======
run                      result                                              verdict
=======================  ==================================================  =======
bank scan shift          4 chains of 1,256 and 1,257, 5,026 scan flops       pass
top scan shift           36 chains, 46,511 scan flops, 32 bank chains of     pass
                         1,256 and 1,257, chains 32 to 34 of 1,576 and
                         chain 35 of 1,575, at least 3,200 bits each
four-state reset         no control output unknown, link up 261 cycles       pass
                         after release, 424 cycles checked
MBIST, macro 32          pass without a fault, fault at macro 32 address 91  pass
MBIST, all 80 macros     pass without a fault, fault at macro 65 address 19  pass
=======================  ==================================================  =======

The fault run on all 80 macros printed::

    mbist: start on all 80 macros, expecting a fault at macro 65 address 19
    mbist: running 578 cycles after the start, core ports ready 000, link 1
    mbist: MBIST_STAT after the run: running 0 done 1 refused 0 fail 1 macro 65 address 19, read 3469 cycles after the start
    mbist: l2_link_up fell 2588 cycles after the start and stayed low for 256 cycles
    mbist: result fault at macro 65 address 19, as expected
    mbist: PASS

and the run without a fault on macro 32::

    mbist: start on macro 32 (bank 3, macro 2 of the bank), expecting a pass
    mbist: MBIST_STAT after the run: running 0 done 1 refused 0 fail 0 macro 0 address 0, read 3469 cycles after the start
    mbist: result pass, as expected
    mbist: PASS

The cycle counts equal those of ``gate-mbist``. The bad cases
(``gate_scan_bank_bad``, ``gate_scan_top_bad``, ``gate_reset_top_bad`` and
``gate_mbist_one_bad``, 50 s) then ran on the same netlists, and each failed
as it must::

    gate_scan_bank_bad: chain 2 failed, as it must
    gate_scan_top_bad: chain 35 failed, as it must
    gate_reset_top_bad: l2_link_up stayed unknown, as it must
    gate_mbist_one_bad: the fault at macro 32 address 91 failed the run, as it must

Revision 2
----------

Run ``gate-rev2`` (commit ``afe3b3f``, ``make ... GATE_BUILD=build/gate_sim_rev2``)
ran the gate-level benches of the patched copy on the revised top's routed
netlist, the MBIST runs on the netlist of ``rev2-final``, and the bank's
signed-off netlist. Every run passed. The 35 new flops were stitched into
chains 32 and 33::

    trace: 32      1578       1578       0  u_west_hub.u_load0.resp_id_q[1]$_SDFF_PP0_ ... u_south.u_mbist.bank_first[12]$_DFF_P_
    trace: 33      1609       1609       0  u_south.u_mbist.bank_first[19]$_DFF_P_ ... u_east_hub.u_fill.trunk0_beat_q[159]$_SDFFE_PP0P_
    trace: 36 chains, 46546 scan flops, lengths 1256 to 1609
    scan: PASS, all 36 chains shift intact
    reset: PASS, no control output unknown after reset acted, 424 clk cycles checked
    mbist: IDCODE 21d1c001
    mbist: result fault at macro 65 address 19, as expected

``gate_store_stalls`` holds stores to bank 5 at the port, with the L2 silent
after returning its initial credits, and reads STORE_STALLS and ID over
AHB-Lite::

    stalls: core_st_ready fell 17 cycles after the first store, 17 stores taken
    stalls: counted 383 cycles with core_st_valid high and core_st_ready low, 17 stores taken
    stalls: STORE_STALLS read after the stores gives 383 after 9 wait states, as counted
    stalls: ID 4c314402
    stalls: PASS, STORE_STALLS matches the 383 stall cycles counted

On the 1.0 netlist the same bench fails as ``gate_store_stalls_bad``
requires::

    stalls: FAIL, STORE_STALLS read after the stores answered ERROR
    gate_store_stalls_bad: the 1.0 top answered ERROR for STORE_STALLS, as it must

The other bad cases were not run again on the revised netlist.
