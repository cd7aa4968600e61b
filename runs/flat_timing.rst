Flat timing across the hierarchy
================================

The last run on this page (``flat-final``) reads the final netlists and the
parasitics that the whole sign-off runs of both levels extracted. The four
runs before it were made while the layouts were being built, on netlists and
parasitics written from the flow's own databases, and their figures are
estimates, because the top's parasitics were estimated in each of them. Each
run used ``make -f flow/signoff.mk flat_timing`` with the ``FLAT_*``
variables set to the inputs below, at two threads, in six sessions of 10 to
35 s each.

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

Not run
-------

Slew, capacitance and fanout were reported but not judged in any run. The
``make signoff`` target has not been run from a clean checkout as one
command; its steps were run one by one as named on this page and in the run
records.
