Top routing
===========

The top was taken from placement to a routed, filled database and to a GDS
with the bank's own GDS merged in, with ``make -f flow/l1d_top.mk l1d_top_gds
l1d_top_routed_timing l1d_top_routed_image l1d_top_bumps NUM_CORES=4``. The
last run, ``top-resetor-m45``, passes the sign-off check of slack and
electrical limits (``signoff run ... --only slack,electrical``) in every mode
and corner, with +9.8 ps of setup and +9.8 ps of hold, and the router ends
with no violation. It was built from the RTL of commit 8dc7f4f (the reset
synchronizer's bypass written as an OR) and the routed bank's views of 22:38.

Timing figures marked "own" come from ``flow/l1d_top/report_stage.tcl``,
which reads one corner in a session of its own with
``constraints/l1d_top/func.sdc`` and the layout tool's extraction. Figures
marked "flow" are the flow's own, on both corners with the layout
constraints. Figures marked "sign-off" come from the sign-off check.

Grant copies
------------

At the start of the session the worst path after a global route ran from a
column's copy of the writeback grant to the east hub::

    gen_column[1].u_wb_grant_column.stage_q[1] -> u_east_hub.u_writeback.u_queue.stage_data_q[50]   -163.6

That register stood at x = 416 um, while column 1 spans 183 to 304 um. Its D
input comes from the next-grant logic in the hub, and the placer pulled it
halfway there, so the grant crossed the row again before it gated the chain.
Each copy was then fenced at the bank pins of its channel (``top-fences``),
and the grant copies left the list of worst paths. Their D inputs then became
the long part, because the next-grant logic takes 12 cells before the
450 um to column 1::

    u_east_hub.u_request.u_queue.head_data_q[36] -> gen_column[1].u_miss_grant_column.stage_q[1]/D   -112.7

In ``top-strips`` the copies of one column and row share a strip along the
bank's L2 edge, and the placer chooses the place within it. The same path
ended at -61.3 ps on the global routes. The wake registers of each column and
the banks' reset registers were already placed by their columns and were
left free.

Crosstalk buffering
-------------------

The first global route with repair (``top-cts1``) inserted 40,913 buffers
into 35,089 nets. The layout tool's repair buffers nets that run over or into
the banks against crosstalk, which no sign-off limit asks for, and the
incremental route that followed overflowed by 94,042 tracks. The run was
stopped, and that part of the repair is turned off in ``tools/l1d_top.mk``.
Placement lost some slack by it (+77.9 to -7.3 ps), because these buffers had
also cut the long nets, which setup repair now does on its own.

The same run held ``test_mode`` by case analysis, so its net to the eight
banks was never buffered and reached 2.5 ns of slew. The layout constraints
(``constraints/l1d_top/flow.sdc``) now leave ``test_mode`` and ``scan_en`` free.

Bank views and the clock tree
-----------------------------

With the placed bank's views the banks' ``clk`` pins had 1.25 pF each, because
the placed bank has no tree. The top's tree reached 800 to 1,000 ps with
206 ps of skew and 1 ns slews at the banks, hold repair added 8,883 buffers,
and setup ended at -192 ps after the tree. These figures say nothing about the
top, so the runs waited for the routed views, whose pin is 7.5 to 9.4 fF and
whose tree paths are about 157 to 259 ps at SS.

In ``top-views-a`` the layout constraints also clocked the bank pins
210.9 ps early before the tree. The placer already takes that from the views,
so the latency was counted twice::

    u_bank0/clk  clock network delay (ideal)  -367.0    (= -210.9 - 156.1)

The line was taken out. From ``top-views-b`` on, the tree builder clocks the
bank pins at about 260 to 280 ps (SS) against 504 to 614 ps at the top's
registers, depending on the run.

The SDC that the flow saves between stages drops ``set_timing_derate``. The
hooks before placement repair, after the tree, before global routing and after
detailed routing therefore read ``flow.sdc`` again.

Repair settings
---------------

The layout tool's setup repair stopped early on the global routes because, by
its own message, further steps gained less than they cost in area, with
76,000 um2 of the core free. From ``top-views-b`` on it may spend more area on
setup, and long late nets on the global routes get wider wires
(``tools/l1d_top.mk``). The global route of ``top-views-b`` ended at -108.8 ps
(flow) against -194.1 ps in ``top-views-a``, but the latency fix came in the
same run, so the share of each is not known.

Repair on the extracted routes
------------------------------

``top-strips`` ended at -149.2 ps (own) on the extracted routes with 97
failing ends, worse than on its global routes. A few fill bus wires kept
repeaters 250 um apart, which the extracted routes read slower::

    u_east_hub.u_fill.out_beat_q[137] -> u_bank4/fill_data[137]   -149.2
      load_slew17316/Y (BUFx12f)  43.9 fF  137.4 ps
      load_slew17317/Y (BUFx12f)  24.4 fF  151.1 ps

``top-routed`` adds the layout tool's repair on extracted parasitics after
detailed routing (``flow/l1d_top/post_route.tcl``, with the step itself in
``tools/l1d_top.mk``). It took three rounds and 100 s, rerouting what it
changed each time, and brought the flow's figure from -148.2 to +5.2 ps and
the slew misses from 7 pins to none. The sign-off check still read -11.5 ps
on two ends, and on ``top-twocalls`` -20.7 ps against +20.1 ps (own)::

    u_west_hub.u_load1.word_q[40] -> u_bank7/ld1_addr[37]   -20.7 (sign-off)

The same report script, given the sign-off check's own SPEF, reads -20.8 ps
on that layout, so the whole gap is in the extraction: the layout tool's
reads these long wires 5 to 10% lighter. A margin in the same call made the
repair stop early (``top-margin25``, -61.5 ps). A second call with a margin,
after the first has closed its own view, keeps what the first reached and
adds a round, and ``top-resetor-m45`` passes the sign-off check with it.

Runs
----

Setup is at SS and hold at FF, in ps. "placed" and "route check" use an ideal
clock as in the placement record, GRT is the global route after its repair,
final is the extracted detailed route.

================  ===================================  =======  =============  ==========  ===================  ======================  =================  ============
run               change                               placed   route check    tree (SS)   GRT setup, ends      final setup, ends       final hold         sign-off
================  ===================================  =======  =============  ==========  ===================  ======================  =================  ============
top-grants        before this session                  +56.0    -163.6, 387    not built   not run              not run                 not run            not run
top-fences        grant copies fenced at their pins    +77.9    -164.7, 378    not built   not run              not run                 not run            not run
top-cts1          first tree and global route          +77.9    -164.7, 378    800-1000    stopped              not run                 not run            not run
top-nocures       crosstalk buffers off, test pins     -7.3     -295.4, 366    811-1021    -372.3 (flow)        not run                 not run            not run
                  free, placed views
top-views-a       routed views, latency twice          -7.2     -248.1, 869    368-672     -194.1, 750 (flow)   not run                 not run            not run
top-views-b       latency once, repair settings        -53.0    -223.2, 526    388-676     -120.7, 258          -112.9, 65              +8.9               not run
top-strips        grant copies in strips               -37.8    -261.8, 307    352-644     -95.4, 392           -149.2, 97              not run            -151.6 / +7.8
top-routed        repair on the extracted routes       -37.8    -261.8, 307    352-644     -95.4, 392           +9.5, 0                 +10.1              -11.5 / +9.8
top-margin25      the same with a 25 ps margin         -37.8    -261.8, 307    352-644     -95.4, 392           -61.5, 46               not run            not run
top-twocalls      second repair call with 20 ps,       not run  not run        377-643     -160.4, 363          +20.1, 0                +7.6               -20.7 / +6.5
                  bank views of 22:38
top-resetor       RTL 8dc7f4f                          -0.7     -182.4, 715    350-626     -174.0, 360          +13.0, 0                +10.3              not run
top-resetor-m45   second call with 45 ps               -0.7     -182.4, 715    350-626     -174.0, 360          +12.4, 0                +10.3              +9.8 / +9.8
top-grid24        M8 and M9 every 6.25 um, 24 M7       not run  not run        not kept    -142.4 (flow)        stopped, 641 router     not run            not run
                  pairs per bank column                                                                  violations
top-grid          commit 98e6e5d: M8 and M9 every      not run  not run        414-680     -188.5, 212          +22.6, 0                +9.3               -8.8 / +7.8 
                  6.25 um, split bank supply pins
top-eco           commit abb8f2f: SLVT swap on the     not run  not run        414-680     -188.5, 212          +22.6, 0                +9.3               +19.0 / +7.8
                  path to u_bank4/fill_data[24]
================  ===================================  =======  =============  ==========  ===================  ======================  =================  ============

The tree column gives the tree builder's range of latency at SS, bank pins
included, before repair. The sign-off column gives setup and hold, the worst
over the three modes and corners. ``top-margin25`` and ``top-twocalls`` were
built from the placement of ``top-strips`` and of the 22:38 bank views in turn.
GRT and final figures are own unless marked. ``top-grid24`` and ``top-grid``
come from the IR fix in ``l1d_top_ir.rst``. The detailed route of
``top-grid24`` stayed at 641 violations, 634 of them shorts between signal
wires on M7 where vertical buses cross the spine near x = 254 um, from its
second round to its eighth, and was stopped; with twelve M7 pairs the router
ended clean.

The whole run of ``top-grid`` (run ``signoff_top_grid``, stopped after its
slack, IR and mutant checks) missed setup on one endpoint::

    FAIL  slack        70 of 72 items passed, 658 s
            fail setup/func/SS: -0.00876 ns (at least 0), u_east_hub.u_fill.out_beat_q[24]$_SDFF_PP0_/QN
                 to u_bank4/fill_data[24]; 1 of 16914 endpoints miss, by 0.00876 ns in all

The flow's own final report gave that path +26.6 ps. Both read nearly the
same parasitics (32.1 and 31.6 fF on the last net), but sign-off's delays are
larger at each of its 16 stages and its launch clock arrives 10 ps later. The
path runs 500 um from the east hub to the south-west bank through 14
repeaters. The step after the routed repair (``top-eco``) swapped its 16 data
cells to SLVT: the flow then times it at +128.2 ps, and its worst setup slack
stays +22.3 ps and hold +10.5 ps. No hold swap was taken back.

The trial detailed route of ``top-nocures`` was run on its global routes to
learn the router's time on this floorplan. It went from 10,788 violations in
the first pass to none in about five minutes on four threads.

Before and after
----------------

=========================================  ======================  ==============================
figure                                     top-grants (placed)     top-resetor-m45 (final)
=========================================  ======================  ==============================
setup WNS and TNS at SS                    -163.6 ps, -17.5 ns     +12.4 ps, 0 (own);
                                           (global route, no       +9.8 ps (sign-off)
                                           repair, ideal clock)
hold WNS at FF                             not run (+21.5 ps at    +10.3 ps (own); +9.8 ps
                                           SS, placed)             (sign-off, all modes)
clk at the top's registers, SS             ideal                   503.9 to 560.1 ps, mean 532.8
clk at the top's registers, FF             ideal                   283.8 to 332.1 ps, mean 309.1
clk at the banks' pins, SS                 ideal                   about 260 ps, registers inside
                                                                   157 to 259 ps later
tree skew, banks' insertion counted        not built               43.1 ps (tree builder, SS)
global route overflow                      not recorded            28 gcell edges over the
                                                                   adjusted capacity after the
                                                                   last incremental route, all
                                                                   with free tracks
router violations                          not routed              0
antenna violations                         not routed              0 (the kit has no rules)
slew, capacitance (sign-off)               not run                 no pin over its limit
placed instances, the top's own            57,057                  61,062 (13,790 taps, no fill)
fill cells                                 none                    294,667
=========================================  ======================  ==============================

The stages of ``top-resetor-m45`` took 63 s (global placement), 23 s
(placement repair), 64 s (tree and repair), 67 s (global route and repair),
287 s (detailed route with both repair calls on the extracted routes), 22 s
(fill and final report) and 30 s (GDS merge) on four threads. The detailed
route peaked at 3.4 GB. Synthesis and floorplan take under a minute together.

The final report's own drop analysis, fed over every M9 strap and not from the
bumps, read 6.1 mV on VDD and 6.7 mV on VSS. The sign-off figure from the bump
feed points in ``signoff/l1d_top_bumps.toml`` comes with the whole run.

Paths for the RTL
-----------------

On the global routes of ``top-strips`` the worst ends fell in these groups.
They are met on the extracted routes now, but with little in hand, and each
is a wire of 450 to 530 um inside one cycle.

================================================  ======  ====  ====================================================
ends                                              worst   ends  proposed change
================================================  ======  ====  ====================================================
``u_bank0``, ``u_bank4`` ``fill_data``,           -95.4   130   a register stage for the fill bus at column 1 or 2,
``fill_set``, ``fill_grant``, ``fill_valid``                    with ``fill_valid`` delayed to match (the credits
                                                                cover one more cycle)
``u_east_hub.u_writeback.u_queue.stage_data_q``   -82.6   43    register the collected beat at column 2, or
                                                                register ``wb_valid`` at the bank pins (498.6 ps
                                                                from the bank's clock pin in the routed view)
``u_bank0`` ``prb_addr``                          -77.9   15    a register stage for the probe trunk at column 1
``u_bank3``, ``u_bank7`` ``st_data``,             -66.2   5     a register stage for the store broadcast at
``st_addr``                                                     column 2
``gen_column[k].u_miss_grant_column`` D           -61.3   2     decide the next miss grant from fewer levels (12
                                                                cells before the 450 um wire)
================================================  ======  ====  ====================================================

The load address broadcast into ``u_bank7`` (-20.7 ps at sign-off in
``top-twocalls``) is of the same kind as the store broadcast.

Not checked
-----------

Only func mode was timed by the flow's own reports. Shift and mbist were timed
only by the sign-off check. drc, lvs, power and the drop from the bumps were
not run on ``top-resetor-m45``. The tree's spread inside the bank (157 to
259 ps) costs the top in both directions, and the top cannot change it.
Crosstalk is not analysed, so turning off the crosstalk buffers is not judged
by any check. The repair on extracted routes works on the layout tool's own
extraction, which reads long wires lighter than sign-off's, so its margin
(45 ps) is set by the runs above and not derived.
