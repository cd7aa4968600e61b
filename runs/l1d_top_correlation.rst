Top timing correlation
======================

The top's routed timing is read three ways. The layout flow's stock final
report times both corners in one session with the SDC that the flow saved and
the layout tool's own extraction. The own report
(``flow/l1d_top/report_stage.tcl``) times one corner a session with
``constraints/l1d_top/func.sdc`` read after the parasitics, on the same
extraction. Sign-off times one corner a session with OpenSTA on OpenROAD's
extraction of the DEF.

The comparison was made on the final layout of ``top-eco`` (commit
``5dd7b0f``, build folder kept as ``build/l1d_top_5dd``) and on its whole
sign-off run (``build/signoff_top``, same commit), which passed with +19.0 ps
of setup at SS and +7.8 ps of hold at FF. The own report gave +22.6 and
+9.3 ps. Before the SLVT swap the path to ``u_bank4/fill_data[24]`` read
+26.6 ps in the flow and -8.8 ps at sign-off. After the swap it reads
+128.2 ps in the flow and +92.5 ps at sign-off, the same gap of 36 ps.

Each reading was repeated in the layout tool on the same final database, with
one input exchanged at a time (parasitics, constraints, corners), on the 20
worst setup ends at SS and the 20 worst hold ends at FF of sign-off. The
re-timings reproduce the flow's figures (22.25 ps as in ``6_finish.rpt``, and
the own reports within 0.05 ps on 36 common ends). Scripts and outputs are in
``build/corr_h4`` (runs R1 to R8 and the wider runs W). All figures are in ps.

Cause
-----

The setup gap lies wholly in the parasitics. With sign-off's SPEF read in
place of its own extraction, the flow's timer reads every one of the 20 setup
ends within 0.4 ps of sign-off but one (see below), and the internal hold ends
exactly. The two extractions give a net nearly the same total resistance
(within 1%) and capacitance (the layout tool's is 2 to 4% more on nets over
20 fF), but not the same network. The layout tool cuts a wire into pieces of
about 48 ohm with the capacitance spread along them. OpenROAD's extractor
keeps one resistor for each straight wire between vias and hangs the wire's
coupling capacitance on its far end, so a long wire reads up to twice the
delay of the spread form. One net on the worst path shows it (``net17363``,
from ``load_slew17367`` to ``load_slew17368``):

=================  =========  ==========  ==========  ==========================
extraction         resistors  resistance  load        stage to load_slew17368/Y
=================  =========  ==========  ==========  ==========================
layout tool        40         1,836 ohm   35.8 fF     76.5
OpenROAD           9          1,843 ohm   35.2 fF     85.1
=================  =========  ==========  ==========  ==========================

The same stage in the flow's report and in sign-off's::

    flow      1   24.99   62.08   76.47 1381.13 ^ load_slew17368/Y (BUFx6f_ASAP7_75t_L)
    sign-off  1   24.6510 0.0619  0.0851  1.4046  ^ load_slew17368/Y (BUFx6f_ASAP7_75t_L)

On that path (``u_east_hub.u_fill.out_beat_q[163]`` to
``u_bank0/fill_data[163]``) sign-off's launch clock arrives 8.6 ps later, its
capture clock 8.9 ps later and its data 20.5 ps slower than the flow's, for a
slack of 19.0 against 40.5. The tree reads faster in the flow as a whole (mean
arrival at the top's registers 607.9 against 616.7 at SS, 345.8 against 353.8
at FF), but launch and capture move together. Over the 933 setup ends within
150 ps of failing at sign-off, the layout tool's extraction reads up to
36.8 ps more slack than OpenROAD's (17.0 at the 99th percentile). Over the
5,378 hold ends within 30 ps at FF it reads up to 8.4 ps more (6.4). Coarser
pieces in the layout tool's extraction (a limit of 1,000 ohm) still left up
to 27 ps, and its older extraction engines scattered from -22 to +13 ps.

The hold gap on input ports comes from the port budgets. The constraints count
input and output delays from the register nearest the mean clock arrival. The
flow's hooks read ``flow.sdc`` before any extraction, and the register that
the saved SDC holds (``u_east_hub.u_probe.gen_entry[0].probe_q[11]``) is
clocked 19.4 ps after the mean at SS and 9.7 ps after it at FF on the routed
top. The stock final report therefore reads input hold 9 to 13 ps optimistic,
and input setup up to 30 ps pessimistic (``u_west_hub.u_load1.word_q[34]``,
22.3 against 52.4). Sign-off chooses the register at each corner after reading
its SPEF (``u_mbist_fail_stage0.stage_q[4]`` at SS,
``u_west_hub.u_load1.word_q[38]`` at FF). The own report reads ``func.sdc``
after the parasitics and escapes this.

The other candidates were ruled out. The saved SDC and ``func.sdc`` carry the
same derates (5% early and late on cells and nets) and uncertainty (35 ps
setup, 8 ps hold), and exchanging them moves no setup end. The bank's views
are the files that sign-off read (same sha256 as in its ``report.json``), and
each corner has its own clock-to-output (``fill_ready`` 388 ps at SS and
199 ps at FF in the first entry of its table). The SRAMs sit inside the banks
and do not enter the top's timing. Both readings propagate the clocks. With
both corners loaded and the SDC read after the SPEF, one register serves both
corners and input hold reads 0.5 to 0.8 ps optimistic. With both corners
loaded the layout tool also passes by the FF arcs from A of XNOR2x2, XOR2x1
and XOR2x2 (``STA-1122``, 12 instances), which it keeps with one corner
loaded. One corner a session reads as sign-off.

=====================================================  ================  ================
reading (run)                                          setup at SS       hold at FF
=====================================================  ================  ================
stock final report (R1)                                +30.9 to -1.3     +12.6 to 0.0
same, sign-off's SPEF (R3)                             +0.1 to -10.2     +8.8 to 0.0
both corners, func.sdc after sign-off's SPEF (R5)      +0.1 to -10.2     +0.8 to 0.0
one corner, func.sdc after sign-off's SPEF (R4)        +0.1 to -10.2     0.0 to -0.4
own report, func.sdc after its own extraction (R2)     +30.9 to -1.3     +3.2 to 0.0
=====================================================  ================  ================

The columns give the most optimistic and the most pessimistic difference from
sign-off over the 20 ends. What remains with identical inputs is pessimistic.
``u_east_hub.u_request.u_queue.stage_data_q[37]`` reads 10.2 ps low because
the layout tool times inputs of a gate that carry one signal (an AO332 here)
as switching together, and 0.1 ps low with that timing off. Output ports read
6 to 56 ps below sign-off with identical parasitics and constraints, which was
not explained.

Fix
---

- ``flow/l1d_top/extract_routed.tcl`` reads ``6_final.def`` in OpenROAD, gives
  the cut layers the platform's via resistance (17.2 ohm on V1 to V3, 11.8 on
  V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9, as sign-off does), and
  extracts with the platform's rules into ``6_final_rcx.spef``. The file equals
  sign-off's ``SS.spef`` apart from its date line. It takes 2 minutes on two
  threads.
- ``flow/l1d_top.mk`` builds that file after the final DEF and hands it to the
  final reports in ``L1D_TOP_SPEF``, which ``report_stage.tcl`` now reads.
  ``l1d_top_routed_timing`` fails where setup or hold WNS in either final
  report is negative or missing. ``l1d_top_routed_check_bad`` runs the check on
  a report with -8.8 ps of setup and on one without its hold line, and both
  fail.
- ``flow/l1d_top/post_route.tcl`` extracts the routes before it reads
  ``flow.sdc``, so that the port budgets count from a register near the mean on
  the routed wires.

The repair on the extracted routes still works on the layout tool's
extraction. Its margins in ``tools/l1d_top.mk`` (45 ps setup, 10 ps hold)
cover the gaps measured here (36.8 and 8.4 ps). A repair that stops short of
its margin, as in ``top-grid``, would now show as a miss in the flow.

Result
------

The patched scripts were run on the same final database with
``make -f flow/l1d_top.mk l1d_top_routed_timing`` in a copy of the tree
(``build/corr_h4/tree``, the working tree on commit ``a6312ea`` with the
change, build folder ``build/corr_h4/tree/build/top``)::

    stage 6_final, corner slow, extracted, 6_final_rcx.spef
    setup wns 19.1 ps
    hold wns 31.6 ps
    clk arrival at the top's registers: 586.9 to 679.0 ps, mean 616.7 ps, 6240 registers
    stage 6_final, corner fast, extracted, 6_final_rcx.spef
    setup wns 186.7 ps
    hold wns 7.6 ps
    clk arrival at the top's registers: 324.2 to 394.7 ps, mean 353.8 ps, 6240 registers

Slack of each end, with the difference from sign-off in brackets. "final
report" and "own report" are the readings before the fix (R1, R2), "after" is
the patched own report. Register names are given without their ``$_SDFF``
suffixes.

==================================================  ========  ============  ============  ============
endpoint (setup at SS)                              sign-off  final report  own report    after
==================================================  ========  ============  ============  ============
u_bank0/fill_data[163]                              19.0      40.5 (+21.5)  40.5 (+21.5)  19.1 (+0.1)
u_bank7/st_data[19]                                 22.0      52.5 (+30.4)  52.5 (+30.4)  21.6 (-0.4)
u_bank4/fill_data[22]                               23.1      54.0 (+30.9)  54.0 (+30.9)  22.9 (-0.2)
u_bank0/fill_data[189]                              23.2      40.1 (+16.9)  40.1 (+16.9)  23.1 (-0.1)
u_bank0/fill_data[59]                               25.9      48.5 (+22.6)  48.5 (+22.6)  26.0 (+0.1)
u_bank0/prb_addr[12]                                33.0      49.3 (+16.4)  49.3 (+16.4)  32.9 (-0.1)
u_bank0/fill_data[32]                               35.5      43.7 (+8.2)   43.7 (+8.2)   35.7 (+0.2)
u_bank0/fill_data[77]                               36.1      47.5 (+11.4)  47.5 (+11.4)  35.8 (-0.3)
u_bank0/fill_data[221]                              37.2      47.6 (+10.4)  47.6 (+10.4)  37.0 (-0.2)
u_bank4/fill_data[51]                               37.6      60.3 (+22.7)  60.3 (+22.7)  37.6 (+0.0)
u_bank0/fill_data[58]                               39.2      49.0 (+9.8)   49.0 (+9.8)   38.9 (-0.3)
u_bank4/fill_data[44]                               39.9      53.6 (+13.8)  53.6 (+13.8)  39.7 (-0.2)
u_bank4/fill_data[123]                              42.3      50.1 (+7.8)   50.1 (+7.8)   42.2 (-0.1)
u_east_hub.u_fill.out_valid_q[4]/D                  43.5      55.5 (+12.0)  55.5 (+12.0)  43.1 (-0.4)
u_east_hub.u_fill.out_valid_q[5]/D                  43.9      52.8 (+8.9)   52.8 (+8.9)   43.6 (-0.3)
u_bank0/prb_valid                                   44.0      60.5 (+16.5)  60.5 (+16.5)  44.0 (+0.0)
u_bank4/prb_addr[35]                                45.0      44.7 (-0.3)   44.7 (-0.3)   44.6 (-0.4)
u_bank0/fill_data[41]                               45.3      44.0 (-1.3)   44.0 (-1.3)   45.1 (-0.2)
u_east_hub.u_writeback.u_queue.stage_data_q[192]/D  45.9      47.2 (+1.2)   47.2 (+1.2)   45.1 (-0.8)
u_east_hub.u_request.u_queue.stage_data_q[37]/D     46.1      47.4 (+1.3)   47.4 (+1.3)   35.9 (-10.2)
==================================================  ========  ============  ============  ============

===================================================  ========  ============  ===========  ===========
endpoint (hold at FF)                                sign-off  final report  own report   after
===================================================  ========  ============  ===========  ===========
u_east_hub.u_probe.in_addr_q[9]/D                    7.8       18.9 (+11.2)  9.6 (+1.8)   7.6 (-0.2)
u_east_hub.u_fill.port_beat_q[182]/D                 8.1       18.6 (+10.5)  9.3 (+1.1)   7.7 (-0.4)
u_east_hub.u_fill.port_beat_q[265]/D                 9.0       20.7 (+11.6)  11.3 (+2.3)  8.7 (-0.3)
u_east_hub.u_probe.in_addr_q[5]/D                    9.4       19.0 (+9.6)   9.7 (+0.3)   9.3 (-0.1)
u_east_hub.u_fill.gen_entry[3].beat_q[5]/SI          9.9       11.2 (+1.3)   11.2 (+1.3)  9.9 (+0.0)
u_west_hub.u_wake.wake_id_q[6]/SI                    10.1      10.7 (+0.6)   10.7 (+0.6)  10.1 (+0.0)
u_east_hub.u_fill.port_beat_q[256]/SI                10.1      10.7 (+0.6)   10.7 (+0.6)  10.1 (+0.0)
u_east_hub.u_writeback.u_queue.tail_data_q[94]/SI    10.3      10.5 (+0.2)   10.5 (+0.2)  10.3 (+0.0)
u_east_hub.u_writeback.u_queue.head_data_q[72]/SI    10.5      10.6 (+0.0)   10.6 (+0.0)  10.5 (+0.0)
u_east_hub.u_fill.gen_entry[4].beat_q[178]/SI        10.6      10.8 (+0.2)   10.8 (+0.2)  10.6 (+0.0)
u_east_hub.u_fill.port_beat_q[208]/D                 10.7      23.3 (+12.6)  13.9 (+3.2)  10.6 (-0.1)
u_east_hub.u_fill.gen_entry[4].beat_q[150]/SI        10.8      11.7 (+0.9)   11.7 (+0.9)  10.8 (+0.0)
u_east_hub.u_fill.gen_entry[2].beat_q[156]/SI        10.8      12.3 (+1.5)   12.3 (+1.5)  10.8 (+0.0)
u_east_hub.u_fill.port_beat_q[264]/D                 10.9      20.2 (+9.3)   10.8 (+0.0)  10.6 (-0.3)
u_east_hub.u_fill.port_beat_q[123]/D                 10.9      21.9 (+10.9)  12.5 (+1.6)  10.8 (-0.1)
u_east_hub.u_writeback.u_queue.stage_data_q[26]/SI   11.0      11.5 (+0.5)   11.5 (+0.5)  11.0 (+0.0)
u_east_hub.u_request.u_queue.stage_data_q[6]/SI      11.0      13.1 (+2.1)   13.1 (+2.1)  11.0 (+0.0)
u_east_hub.u_fill.trunk0_beat_q[85]/SI               11.1      11.3 (+0.2)   11.3 (+0.2)  11.1 (+0.0)
u_east_hub.u_fill.port_beat_q[162]/D                 11.1      22.8 (+11.6)  13.4 (+2.3)  10.9 (-0.2)
u_west_hub.u_store_queue.gen_entry[2].data_q[21]/SI  11.2      11.4 (+0.2)   11.4 (+0.2)  11.2 (+0.0)
===================================================  ========  ============  ===========  ===========

Not checked
-----------

The layout was not run again with the change, so its effect on the repair is
not known. The post-route change was tried only by re-timing (R7): with
``flow.sdc`` read after the layout tool's extraction, input hold in the stock
final report's reading moves from +9.3 to +12.6 ps optimistic to 0.8 to
4.1 ps pessimistic. The stock final report (``6_finish.rpt``) still reads the
layout tool's extraction on both corners and is not the figure to judge by.
Only func was compared (mbist gives the same sign-off figures on these ends),
and neither shift nor TT. The margins were compared on this one layout. The
pessimism on output ports and the dropped FF arcs of the 12 XOR and XNOR
cells were not looked into further. The SLVT swap still takes its ends from
sign-off, although the flow's own report could now give them.
