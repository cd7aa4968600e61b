Flat timing across the hierarchy
================================

The last three runs on this page (``flat-final``, ``flat-eco`` and
``flat-top-reference``) read the final netlists and the parasitics that the
whole sign-off runs of both levels extracted. The four runs before them were
made while the layouts were being built, on netlists and parasitics written
from the flow's own databases, and their figures are estimates, because the
top's parasitics were estimated in each of them. Each of those four used
``make -f flow/signoff.mk flat_timing`` with the ``FLAT_*`` variables set to
the inputs below, at two threads, in six sessions of 10 to 35 s each.

================  ==========================================  ==========================================
run               bank (eight instances, read with -path)     top
================  ==========================================  ==========================================
placed            ``3_place.odb``, parasitics estimated from  ``3_6_place_repair_timing.odb``,
                  the placement with the platform's wire      parasitics estimated from the placement
                  figures, ideal clocks                       with ``flow/l1d_top/wire_rc.tcl``
first tree        ``5_1_grt.odb`` (tree and global route),    ``4_cts.odb``, its tree built against the
                  parasitics estimated from the global        placed bank's views, parasitics estimated
                  routes                                      from the placement
routed bank       ``6_final.v`` and ``6_final.spef`` of the   as in the first-tree run
                  routed bank, extracted by the flow's final
                  report
rebuilt tree      as in the routed-bank run                   ``4_cts.odb``, its tree built again
                                                              against the routed bank's views,
                                                              parasitics estimated from the placement
================  ==========================================  ==========================================

All runs but the first propagate the clocks. Each netlist and estimate was
written by ``write_verilog`` and ``estimate_parasitics -spef_file`` in a
layout session on a copy of the database. By sha256 the netlists are
``c97c2c66`` (bank) and ``4b04ce61`` (top) in the placed run, ``1f853555`` and
``e1558a7f`` in the first-tree run, ``295ae4ad`` for the routed bank and
``b17dc0a4`` for the top with the rebuilt tree. The same SPEF served both
corners, because the estimates have no corner of their own and the flow's
extraction wrote one file.

Results
-------

Each cell gives the WNS of all paths, then that of the register-to-register
paths alone, in ps.

===================  ==================  ==================  ==================  ==================
check                placed              first tree          routed bank         rebuilt tree
===================  ==================  ==================  ==================  ==================
func setup, SS       +56.0 / +56.0       -277.8 / -162.4     -280.0 / -195.4     -11.5 / -11.5
func setup TNS, SS   0                   -102,915 (1,564     -114,696 (1,704     -50.3 (9 ends)
                                         ends)               ends)
func hold, SS        +21.5 / +42.1       -244.9 / -110.2     -254.9 / -114.4     -9.0 / +28.7
func hold, FF        +3.3 / +13.5        -157.1 / -76.5      -160.0 / -81.3      -20.5 / +10.0
func hold TNS, FF    0                   -85,179 (1,139      -90,340 (1,149      -5,281 (514 ends)
                                         ends)               ends)
shift setup, SS      +4,799.9 /          +4,641.4 /          +4,641.4 /          +4,624.4 /
                     +4,888.4            +4,866.4            +4,866.4            +4,862.1
===================  ==================  ==================  ==================  ==================

The ``mbist`` mode gives the ``func`` figures, because its constraints set
the same periods and test pin values, and shift hold equals func hold. With
ideal clocks the flat design meets both checks, and its worst setup path is
the top's own (+56.0 ps, the east hub's request queue to a miss grant column
register), as in the top's placed run.

Clock skew between the levels
-----------------------------

With the first trees, every path between a bank and the top missed, in both
directions, because the top's tree reached the hub registers about 450 ps
after the banks' tree reached the bank registers (first-tree run)::

    u_west_hub.u_store_queue.send_data_q[49] -> u_bank3/u_store_queue.staged_data[49]  setup SS
        clock network delay 1007.8 (launch)   551.2 (capture)   slack -162.4
    u_bank7/u_writeback.wb_kind[0] -> u_east_hub.u_writeback.u_queue.stage_data_q[297]  hold SS
        clock network delay  550.3 (launch)   998.4 (capture)   slack -110.2
    u_bank0/u_pipeline.ld1_resp_data[46] -> u_west_hub.u_load1.resp_data_q[46]          hold FF
        clock network delay  304.8 (launch)   557.4 (capture)   slack -76.5

The expanded clock path of the first of these shows where the skew came
from. The top's tree reached the clock pin of ``u_bank3`` at 368.4 ps, and
the bank's own tree added 182.8 ps from there to its register. The top's hub
register was reached at 1,007.8 ps, through 21 levels of clock buffers, and
the top's clock tree report gave its sinks at 810.8 to 1,020.7 ps. That tree
was built against the timing view of the placed bank, whose clock pin is a
load of 1,246 fF with no tree behind it (its clock tree path is 0 ps), so the
tree builder balanced the hub registers to a slow arrival at eight heavy
pins. In the flat design each bank's clock pin drives only the root buffer
of the bank's tree. The routed bank with its extracted parasitics changed
nothing (-195.4 ps on the same store broadcast into ``u_bank3``), so the
bank's estimates were not the cause.

The views written from the routed bank give a clock tree path of 158.6 to
305.3 ps at SS and a clock pin of 9.4 fF. With the top's tree built again
against them, its sinks lie at 368.0 to 671.6 ps, and the register paths
between the levels close to within 11.5 ps of setup, with +28.7 ps of hold at
SS and +10.0 ps at FF. The worst setup paths left are those from the banks of
column 0 to the east hub queues, the longest wires of the top::

    u_bank0/u_writeback.wb_valid -> u_east_hub.u_writeback.u_queue.stage_data_q[99]    setup SS
        clock network delay  633.8 (launch)   591.4 (capture)   slack -11.5
    u_bank0/u_miss.miss_valid -> u_east_hub.u_request.u_queue.stage_data_q[35]          setup SS  -5.6

Those nine ends are for the top's timing repair after routing, which has not
run on this database.

Port paths
----------

The remaining hold misses are port paths (-20.5 ps at FF from
``l2_prb_addr[8]`` into ``u_east_hub.u_probe.in_addr_q[8]``, 514 ends). Their
delays count from the mean arrival over every register of the flat design,
and the eight banks' registers pull that mean early. In this run the
reference register is clocked at 316.9 ps at FF and the capturing hub
register at 398.0 ps, while the top's own sign-off counts from the top's
registers alone. These port figures are therefore not the top's port budgets,
which the top's sign-off run judges.

Final layouts
-------------

Run ``flat-final`` (``make flat_timing NUM_CORES=2``, 4 minutes for six
sessions) read the final netlists and the extracted parasitics of the whole
sign-off runs: the bank's ``build/signoff_bank`` of commit ``f84d77e`` (the
bank of 22:38) and the top's ``build/signoff_top`` of run ``top-resetor-m45``,
with each bank's SPEF read under its instance path. Clocks are propagated.

=================  ================  ================  =============
mode, check        all paths (ps)    failing ends      register paths
=================  ================  ================  =============
func setup, SS     -24.4             93 (TNS -817.2)   +8.7
func hold, SS      +2.1              0                 +32.7
func hold, FF      -13.0             31 (TNS -85.7)    +9.8
shift setup, SS    +4,589.1          0                 +4,866.9
shift hold, SS     +2.1              0                 +32.7
shift hold, FF     -13.0             31                +9.8
mbist setup, SS    -24.4             93                +8.7
mbist hold, SS     +2.1              0                 +32.7
mbist hold, FF     -13.0             31                +9.8
=================  ================  ================  =============

Every register-to-register path across the hierarchy meets setup and hold in
every mode, the closest being +8.7 ps of setup and +9.8 ps of hold at FF.
The misses are all port paths, which count from the mean clock arrival over
every register of the flat design, banks included, and so are not the top's
port budgets (see above). The top's own whole run judges those ports against
its own registers. The worst of them::

    u_west_hub.u_load1.resp_data_q[39] -> core_ld1_resp_data[39]      setup SS  -24.4
    u_west_hub.u_wake.wake_id_q[6] -> core_ld_wake_id[6]              setup SS  -21.3
    core_ld1_addr[26] -> u_west_hub.u_load1.word_q[23]                hold FF   -13.0
    l2_fill_data[54] -> u_east_hub.u_fill.port_beat_q[54]             hold FF    -7.7

The reports are ``build/flat_timing/MODE_CORNER.rpt`` of that run.

Rebuilt top grid and SLVT swap
------------------------------

Run ``flat-eco`` (``make flat_timing NUM_CORES=2 FLAT_OUT=build/flat_timing_s4
SIGNOFF_TOP_OUT=build/signoff_top_eco1``) read the top of commit ``abb8f2f``
(denser M8 and M9, split bank pins, SLVT swap) as extracted by sign-off in
run ``signoff_top_eco1``, whose layout the whole run of commit ``5dd7b0f``
rebuilt unchanged but for the GDS, with the bank of ``build/signoff_bank``
(commit ``7d5574d``).

=================  ================  ================  =============
mode, check        all paths (ps)    failing ends      register paths
=================  ================  ================  =============
func setup, SS     -34.6             142 (TNS -2,067)  +15.3
func hold, SS      -8.3              5 (TNS -17.5)     +31.6
func hold, FF      -22.8             402 (TNS -3,294)  +9.9
shift setup, SS    +4,753.9          0                 +4,866.0
shift hold, SS     -8.3              5                 +31.6
shift hold, FF     -22.8             402               +9.9
mbist setup, SS    -34.6             142               +15.3
mbist hold, SS     -8.3              5                 +31.6
mbist hold, FF     -22.8             402               +9.9
=================  ================  ================  =============

Register paths across the hierarchy meet setup by 15.3 ps and hold by 9.9 ps
at FF in every mode. The misses are again port paths counted from the mean
arrival over every register, banks included::

    u_west_hub.u_load1.resp_data_q[42] -> core_ld1_resp_data[42]      setup SS  -34.6
    l2_prb_addr[9] -> u_east_hub.u_probe.in_addr_q[9]                 hold FF   -22.8
    l2_fill_data[182] -> u_east_hub.u_fill.port_beat_q[182]           hold FF   -22.6

Reference at the top's registers
--------------------------------

Runs ``flat-eco`` and ``flat-final`` counted port delays from the mean clock
arrival over every register of the flat design, so their port misses were
not the top's port budgets. Run ``flat-top-reference`` counts them from the
mean arrival at the top's own registers, as the top's sign-off does, and
judges every path, ports included, with slew, capacitance and fanout. It ran
the flat timing script of the commit that adds this section::

    make -f flow/signoff.mk flat_timing NUM_CORES=3 FLAT_OUT=build/flat_h1_final

on the default inputs, the bank of ``build/signoff_bank`` (run
``bank-again``, commit ``7d5574d``) and the top of ``build/signoff_top`` (run
``top-pass``, commit ``5dd7b0f``), in 135 s for six sessions. These are the
layouts of ``flat-eco``. For a comparison on the same inputs, the script of
commit ``6dff8d4`` was run again for ``func`` at SS and FF in
``build/flat_h1_before``, and it gave the ``flat-eco`` figures exactly.

The reference pins are the same in every mode:

======  =====  ================================================================  =========  =========
corner  clock  reference pin                                                     arrival    top mean
======  =====  ================================================================  =========  =========
SS      clk    ``u_mbist_fail_stage0.stage_q[4]$_SDFF_PP0_/CLK``                 616.7 ps   616.7 ps
SS      hclk   ``u_south.u_ahb.ahb_hrdata[29]$_SDFFE_PP0P_/CLK``                 157.2 ps   157.4 ps
SS      tck    ``u_south.u_tap.status_mirror[15]$_DFFE_PN0P_/CLK``               145.9 ps   145.9 ps
FF      clk    ``u_west_hub.u_store_queue.gen_entry[3].word_q[33]$_SDFFE_PP0P_   353.8 ps   353.8 ps
               /CLK``
FF      hclk   ``u_south.u_ahb.u_status_sync.first_stage[1]$_DFF_P_/CLK``        82.6 ps    82.6 ps
FF      tck    ``u_south.u_tap_reset_sync.second_stage$_DFF_PN0_/CLK``           74.9 ps    74.7 ps
======  =====  ================================================================  =========  =========

The means of ``clk`` and ``hclk`` equal the clock arrivals of run
``top-pass`` to 0.1 ps. Its reference pins for ``hclk`` are the same at
both corners, and for ``clk`` at SS. At FF it chose another register of the
west hub for ``clk`` (``u_west_hub.u_load1.word_q[38]``), against the same
mean. The mean
of ``tck`` is 1.1 ps (SS) and 1.3 ps (FF) below that of ``top-pass``, because
the helper, as the layout tool runs it, averages the 65 rising-edge ``tck``
registers only, where the sign-off's timer also counts the 14 falling-edge
ones. The TAP's port budgets are 5 to 10 ns, so this does not matter.

======================  =====================  ===================================
check, all paths        before (``6dff8d4``)   after (``flat-top-reference``)
======================  =====================  ===================================
func setup, SS          -34.6 ps, 142 ends     +15.3 ps, 0 ends
func hold, SS           -8.3 ps, 5 ends        +31.6 ps, 0 ends
func hold, FF           -22.8 ps, 402 ends     +7.6 ps, 0 ends
output setup, SS        -34.6 ps               +19.1 ps
input hold, FF          -22.8 ps               +7.6 ps
======================  =====================  ===================================

=================  ===========  ===========  =============  =====================
mode, corner       setup WNS    hold WNS     failing ends   slew, cap, fanout
=================  ===========  ===========  =============  =====================
func, SS           +15.3 ps     +31.6 ps     0 of 100,824   0, 0, 0
func, FF           not judged   +7.6 ps      0 of 100,824   0, 0, 0
shift, SS          +4,753.9 ps  +31.6 ps     0 of 100,821   0, 0, 0
shift, FF          not judged   +7.6 ps      0 of 100,821   0, 0, 0
mbist, SS          +15.3 ps     +31.6 ps     0 of 100,824   0, 0, 0
mbist, FF          not judged   +7.6 ps      0 of 100,824   0, 0, 0
=================  ===========  ===========  =============  =====================

Every TNS is 0. The worst slew slack is +26.2 ps at SS and +32.8 ps at FF,
and the worst capacitance slack +9.8 fF at both. No pin has a fanout limit,
in the Liberty or the constraints, so the fanout count is 0 by default. No
path fails. The closest ones::

    u_east_hub.u_fill.out_beat_q[163] -> u_bank0/u_fill_buffer.staged_data[163]    setup SS  +15.3
    u_west_hub.u_load1.resp_data_q[42] -> core_ld1_resp_data[42]                  setup SS  +19.1
    l2_prb_addr[9] -> u_east_hub.u_probe.in_addr_q[9]                              hold FF    +7.6
    u_west_hub.u_store_queue.gen_entry[2].word_q[12] -> gen_entry[3].word_q[12]    hold SS   +31.6

The hold path from ``l2_prb_addr[9]`` reads +7.8 ps in run ``top-pass``. The
output path to ``core_ld1_resp_data[42]`` reads +75.3 ps there, 56.2 ps more
than here, on the same reference pin. Here the required time counts from the
pin's early arrival (576.6 ps) and takes 24.1 ps of reconvergence pessimism
back. The figure of ``top-pass`` is what the late arrival (656.8 ps) gives
without that credit, since 19.1 + 80.2 - 24.1 = 75.2, but its report has no
expanded path to confirm it. Flat timing is the stricter of the two on output
setup.

The worst register paths between the levels, from the ``.rpt`` files:

===============  ==========  =========  =========
direction        setup, SS   hold, SS   hold, FF
===============  ==========  =========  =========
top to bank      +15.3 ps    +149.0 ps  +56.6 ps
bank to top      +48.7 ps    +74.8 ps   +23.5 ps
===============  ==========  =========  =========

Clock insertion and skew
------------------------

Run ``clock-levels`` measured the clocks of the same inputs in the functional
mode, with the bank's abstract of ``build/l1d_bank_727/abstract``, which is
identical by sha256 to the views that run ``top-pass`` read, in 54 s::

    make -f flow/signoff.mk clock_report NUM_CORES=3 FLAT_OUT=build/flat_h1_final \
        CLOCK_OUT=build/clock_h1_final CLOCK_BANK_ABSTRACT=build/l1d_bank_727/abstract

=====  ======  =====  ===============  ======  =======  =======  =======  =======
level  corner  clock  sinks            pins    min      max      mean     skew
=====  ======  =====  ===============  ======  =======  =======  =======  =======
bank   SS      clk    registers         5,026   188.8    218.6    199.0     29.8
bank   FF      clk    registers         5,026   104.3    121.5    110.9     17.2
top    SS      clk    top registers     6,240   586.9    679.0    616.7     92.1
top    SS      clk    bank clock pins       8   371.2    373.7    372.9      2.5
top    SS      hclk   top registers        67   155.2    160.3    157.4      5.1
top    SS      tck    top registers        79   143.8    152.7    147.0      8.9
top    FF      clk    top registers     6,240   324.2    394.7    353.8     70.5
top    FF      clk    bank clock pins       8   213.2    216.2    214.2      3.0
top    FF      hclk   top registers        67    79.3     85.0     82.6      5.7
top    FF      tck    top registers        79    72.7     82.6     76.0      9.8
flat   SS      clk    top registers     6,240   586.9    679.0    616.7     92.1
flat   SS      clk    bank registers   40,208   545.5    577.8    556.9     32.2
flat   SS      clk    all registers    46,448   545.5    679.0    564.9    133.4
flat   SS      clk    bank clock pins       8   373.3    375.8    374.9      2.4
flat   SS      hclk   top registers        67   155.2    160.3    157.4      5.1
flat   SS      tck    top registers        79   143.8    152.7    147.0      8.9
flat   FF      clk    top registers     6,240   324.2    394.7    353.8     70.5
flat   FF      clk    bank registers   40,208   311.3    331.3    318.8     20.0
flat   FF      clk    all registers    46,448   311.3    394.7    323.5     83.4
flat   FF      clk    bank clock pins       8   215.4    218.5    216.4      3.0
flat   FF      hclk   top registers        67    79.3     85.0     82.6      5.7
flat   FF      tck    top registers        79    72.7     82.6     76.0      9.8
=====  ======  =====  ===============  ======  =======  =======  =======  =======

All figures are in ps. The top's tree reaches the eight bank clock pins 244 ps
before the mean of its own registers at SS (140 ps at FF), on purpose, since
each bank's own tree follows. In the flat design that tree adds 182 ps at SS
(102 ps at FF) on average. That is 17 ps (SS) and 8.5 ps (FF) less than in
the bank alone, whose constraints drive ``clk`` with a BUFx4. The bank registers are therefore clocked 60 ps
before the top's registers at SS and 35 ps before them at FF, on average.

That offset is what the paths between the levels pay. Setup from the top into
a bank and hold from a bank into the top lose it, and are the closer of each
pair above (+15.3 against +48.7 ps of setup at SS, +23.5 against +56.6 ps of
hold at FF). The port paths paid it only through the old reference. The mean
over all registers (564.9 ps at SS, 323.5 ps at FF) is weighted by the 40,208
bank registers and lies 51.8 ps (SS) and 30.3 ps (FF) before the top's mean.
The worst output setup path gained 53.7 ps and the worst input hold path
30.4 ps when the reference moved to the top's registers, and the input hold
path now agrees with the top's sign-off to 0.2 ps. With the top's reference,
the port paths pay nothing for the banks' earlier clock.

Final layouts of fd98d42
------------------------

Run ``flat-v8`` (``make flat_timing clock_report NUM_CORES=2``, 6 min 20 s
for six timing and six clock sessions) read the whole runs ``signoff_bank``
and ``signoff_top`` of commit ``fd98d42``: the bank of aabe9c0 and the top
of run ``top-v8``. Every check passed::

    func ss setup WNS 27.8 ps, TNS 0.0 ps, 100823 ends, 0 failing
    func ss setup path 27.8 ps from u_east_hub.u_fill.out_beat_q[194]$_SDFF_PP0_/QN to u_bank4/u_fill_buffer.staged_data[194]$_DFF_P_/D
    func ff hold WNS 5.2 ps, TNS 0.0 ps, 100823 ends, 0 failing
    func ff hold path 5.2 ps from core_ld0_addr[38] to u_west_hub.u_load0.word_q[35]$_SDFF_PP0_/D
    flat timing: every check passed

=================  ===========  ===========  =============  ======================
mode, corner       setup WNS    hold WNS     failing ends   slew, cap slack
=================  ===========  ===========  =============  ======================
func, SS           +27.8 ps     +19.7 ps     0 of 100,823   +26.0 ps, +8.9 fF
func, FF           not judged   +5.2 ps      0 of 100,823   +28.1 ps, +8.9 fF
shift, SS          +4,776.2 ps  +19.7 ps     0 of 100,820   +26.0 ps, +8.9 fF
shift, FF          not judged   +5.2 ps      0 of 100,820   +28.1 ps, +8.9 fF
mbist, SS          +27.8 ps     +19.7 ps     0 of 100,823   +26.0 ps, +8.9 fF
mbist, FF          not judged   +5.2 ps      0 of 100,823   +28.1 ps, +8.9 fF
=================  ===========  ===========  =============  ======================

The port paths count from the top's own registers, whose mean arrival of
``clk`` is 666.8 ps at SS and 387.1 ps at FF, with the reference pins
``u_east_hub.u_fill.out_beat_q[141]`` (SS) and
``u_west_hub.u_store_queue.gen_entry[2].word_q[13]`` (FF). The closest hold
path is an input port path at FF, and the closest setup path runs from the
east hub into ``u_bank4``.

The clock report of the same run, in ps:

=====  ======  =====  ===============  ======  =======  =======  =======  =======
level  corner  clock  sinks            pins    min      max      mean     skew
=====  ======  =====  ===============  ======  =======  =======  =======  =======
bank   SS      clk    registers         5,026   185.7    213.5    198.0     27.8
bank   FF      clk    registers         5,026    98.7    118.1    108.8     19.4
top    SS      clk    top registers     6,240   630.8    703.5    666.8     72.8
top    SS      clk    bank clock pins       8   434.1    443.0    438.7      9.0
top    FF      clk    top registers     6,240   359.8    411.4    387.1     51.6
top    FF      clk    bank clock pins       8   257.0    272.0    264.6     15.0
flat   SS      clk    bank registers   40,208   606.3    643.4    622.8     37.1
flat   SS      clk    all registers    46,448   606.3    703.5    628.7     97.2
flat   FF      clk    bank registers   40,208   349.9    384.4    367.6     34.5
flat   FF      clk    all registers    46,448   349.9    411.4    370.2     61.5
=====  ======  =====  ===============  ======  =======  =======  =======  =======

The banks' registers are clocked 44.0 ps (SS) and 19.5 ps (FF) before the
top's on average, less than the 55.2 and 31.2 ps of top-v7, while the spread
of the top's own registers grew from 43.1 to 72.8 ps at SS. Both trees are
the tree builder's with the same settings, and the cause of the difference
was not analysed. Sign-off's clocks
check, which holds the port registers to within 58.8 ps of their mean,
passes in ``signoff_top``.

Bad inputs
----------

``make -f flow/signoff.mk flat_timing_bad`` and ``clock_report_bad``, each
with the variables of the clock report above, failed every bad case as they
must (28 s and 1 s). The session with the constraints of
``flat_bad_limits`` gave::

    flat timing: func ss: setup WNS -384.7 ps, TNS -3938807.2 ps, 26642 failing ends
    flat timing: func ss: max_slew 572776 failing pins
    flat timing: func ss: max_capacitance 48712 failing pins
    flat timing: func ss: max_fanout 11198 failing pins

The six bad summaries failed with no end line, an unread line, two slew
violations, no hold line, an empty summary and no summary. The clock report
stopped on the missing parasitics file and on the bank netlist without
registers (``has no registers for clk``).

Not run
-------

Slew, capacitance and fanout were reported but not judged before run
``flat-top-reference``. The fanout check has no limit to judge on these
layouts, and only the bad case shows that it counts. Only the layout tool ran
the flat timing script, so the branch of the narrowed register search that
serves OpenROAD's own timer was not exercised. The bad cases are not among
the steps of ``make signoff``. Flat timing and the clock report are, and the
release run ``release-b`` (``runs/release.rst``) gave the figures of run
``flat-v8`` again from a clean checkout.

Revision 2
----------

Run ``flat-rev2`` (commit ``afe3b3f``) timed the revised top with its eight
banks from the netlists and parasitics of ``rev2-final`` and ``release-b``'s
bank. Every check passed::

    func ss setup WNS 27.8 ps, TNS 0.0 ps, 100893 ends, 0 failing
    func ff hold WNS 5.8 ps, TNS 0.0 ps, 100893 ends, 0 failing
    func ss max_slew worst slack 25.9 ps, 0 failing
    func ss max_capacitance worst slack 8.9 fF, 0 failing
    flat timing: every check passed

The reference arrival is unchanged (``clk`` mean 666.8 ps at SS and 387.1 ps
at FF), now over 6,275 top registers. Run ``clock-rev2`` gave the same clock
figures as ``flat-v8`` for the top's registers and the banks.
