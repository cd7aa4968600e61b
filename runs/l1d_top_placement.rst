Top placement at the 106.92 um bank
===================================

The top was floorplanned again for the final bank outline (121.176 x
106.92 um), synthesized with the banks as library cells, placed with scan
flops swapped in and stitched, and timed in func mode at SS against the bank's
SS abstract, with 5% on-chip variation, 35 ps of setup uncertainty and an
ideal clock (run ``top-wires``, ``make -f flow/l1d_top.mk l1d_top_timing
l1d_top_route_check``). The RTL is the working tree of rtl/top as it stood
during these runs. The worst setup slack at placement is +54.1 ps against a
target of -59 ps, with no failing end. A global route of the same placement
shows that the routed wires are slower, and the paths that carry that loss
are in the RTL.

Outline
-------

==========================  ==================================================
item                        value
==========================  ==================================================
die                         617.328 x 313.47 um, aspect 1.97
column channels             10.152 um
spine                       11.88 um
north and south margins     39.96 and 45.63 um (the south one holds the
                            5.4 um south strip)
hub regions                 west 40 x 66.4 um, east 40 x 210.1 um, 25% full
scan chains 32 to 35        1,502, 1,502, 1,502 and 1,500 flops, one lockup
                            latch ahead of the ``clk`` flops of chain 35
clock gates                 4 (AHB-Lite registers), test enable on ``scan_en``
==========================  ==================================================

The derivation of every size is in the top floorplan document.

Cell counts
-----------

=========================================  ===========
item                                       count
=========================================  ===========
cells after synthesis, the top's own       23,632
registers after synthesis                  6,089
placed instances, the top's own            57,343
of these: taps                             13,790
buffers and inverters                      25,108
other logic                                12,324
flip-flops (6,006 of them scan flops)      6,089
clock gates, lockup latch, ties            4, 1, 27
placed instances in all (+ 8 x 19,703)     214,967
cell area, the top's own, taps included    6,230 um2
=========================================  ===========

No SLVT cell is used (41,899 RVT and 15,444 LVT instances). The 83 flip-flops
without a scan twin are the TAP's and the reset synchronizers'.

Results
-------

=======================================  =================================
figure (func, SS, ideal clock)           value
=======================================  =================================
setup WNS and TNS at placement           +54.1 ps and 0 ps
the same, under the platform's wire      +14.6 ps and 0 ps
figures
hold WNS at placement                    +21.7 ps
setup WNS, TNS on the global routes,     -232.2 ps, -49.3 ns, 671 ends
before any repair
global route congestion                  33 tracks over on 33 gcell edges
placement density overflow               0.0942
floorplan check                          passes (``l1d_top_check``), and
                                         fails the bad case
=======================================  =================================

The worst paths at placement::

    u_bank0/wb_data[0] -> writeback chain -> u_east_hub.u_writeback.u_queue.stage_data_q[0]   +54.1
    rst_n -> u_south.u_mbist.link_up_q (bound of one core period)                             +80.9
    u_bank2 -> u_east_hub.u_writeback.u_queue.stage_data_q[20]                                +81.2
    u_east_hub.u_fill.send_turn_q -> u_bank5/fill_valid                                       +82.0

The first starts with the bank's 558 ps falling clock-to-output on
``wb_data[0]`` and runs the writeback chain from column 0 to the east hub. On
the global routes the same group ends at -232.2 ps, because the grant
``u_east_hub.u_writeback.grant_q[5]`` now gates the chain at column 1 and the
beat comes back in the same cycle (1,331 ps of arrival). The fill trunk to
column 0 (-185 ps), the miss requests of columns 0 and 1 (-124 ps) and the
probe trunk (-100 ps) follow. These are written up, with fixes, for the RTL.

Runs
----

=============  ====================================================  =========  ========  =======  ==============  =========
run            change                                                WNS (ps)   TNS (ps)  hold     route overflow  WNS route
=============  ====================================================  =========  ========  =======  ==============  =========
top-first      bank 111.78 um, regions held registers only           -154.7     -102,567  +30.2    not run         not run
top-flat       bank 106.92 um, margins 40 and 45.4 um, regions       +77.2      0         +23.9    337,801         -449.4
               hold every cell of their unit
top-chains     chain nets kept in synthesis                          +45.3      0         +22.6    11,317          -142.8
top-syncs      synchronizer borders kept in synthesis                +41.4      0         +19.0    1% of the die   -544.3
top-gap        hub regions 10 um from the banks, 25% full            +63.6      0         +21.2    1               -166.2
top-wires      wire estimates from the routed layer mix              +54.1      0         +21.7    33              -232.2
=============  ====================================================  =========  ========  =======  ==============  =========

``top-first`` is the earlier placement at the taller bank, with the earlier
top RTL. Its regions took only the registers, because the flat netlist gave
the gates made-up names, so the gates, about three quarters of the cells,
spread into the channels and margins and the regions looked empty. From ``top-flat`` on, synthesis keeps
every cell under the path of its module and the regions take all of a unit's
cells, and the DEF shows every one of them inside.

``top-flat`` met timing at placement but could not route. Synthesis had merged
the OR stages of the load-return and writeback chains into the hubs' logic,
so each bank's 67-bit return and 296-bit writeback bus ran to its hub alone,
and 18% of the die was over capacity. Keeping the chain nets (``top-chains``)
restored the wire counts on which the spine and margins are sized. The
remaining overflow lay along the east edge of banks 3 and 7, where the east
hub region abutted the banks and every bus turning into the hub had to pass.
``top-syncs`` kept the borders of the synchronizer wrappers, so that no logic
is merged into them. In ``top-gap`` the hub regions moved 10 um away from the
banks and grew to 25% fill, and the overflow fell to one track.

The wire estimate used M4 and M5 for every signal net until ``top-gap``. The
route of ``top-gap`` put the long nets (over 150 um) 19% on M2, 12% on M3, 27%
on M4, 11% on M5, 21% on M6 and 10% on M7, which weighs 0.0245 ohm and
0.175 fF per um, against 0.0198 ohm for M4 and M5. ``top-wires`` estimates with
that mix, and its placement WNS fell from +63.6 to +54.1 ps. The route of that
placement ends at -232.2 ps. The long paths are slower on their routes than
under either estimate, and this check runs no repair on the routes.

The early sign-off passes every check that it runs, on the placed DEF and on
the synthesized netlist (SIGNOFF PARTIAL, 5 and 4 checks). Log lines of these
runs are in ``tools/logs/l1d_top_placement.txt``.

The two steps that CI runs for the top took 29.7 s (``l1d_top_synth`` on 4
threads pinned to 4 cores) and 197 s (the early sign-off on the synthesized
netlist, 6 cores), while other jobs shared the machine. Floorplan, placement,
timing, DEF and route check took 12.5, 78.2, 2.9, 2.5 and 19.2 s on 6 threads.

Per-column grants
-----------------

The route of ``top-wires`` named three paths of the RTL: the writeback
collection (-232 ps), whose grant left the east hub and gated the chain in the
same cycle, the fill trunk (-185 ps), whose bus started behind a 2:1 mux, and
the miss requests (-124 ps), which met in an 8:1 mux at the hub. The RTL now
keeps a copy of the writeback and miss grant registers at each column, decided
a cycle ahead from registers only, collects misses over two OR chains kept
as written, and drives every fill bus bit from a flip-flop. The bank was
placed again with its scan tree tied to the supplies (``supply-d12``) and its
views written anew before this run (``top-grants``, ``make l1d_bank_abstract
l1d_top_timing l1d_top_def l1d_top_check l1d_top_route_check``).

====================================  ============  ============
figure (func, SS)                     top-wires     top-grants
====================================  ============  ============
setup WNS at placement                +54.1 ps      +56.0 ps
hold at placement (SS)                +21.7 ps      +21.5 ps
setup WNS after global route          -232.2 ps     -163.6 ps
failing ends after global route       671           387
placed instances, the top's own       57,343        57,057
placed instances in all               214,967       211,953
====================================  ============  ============

The worst routed path is now the column grant register of column 1 into the
east hub's writeback stage register (-163.6 ps), because that register is not
yet placed by its column. Placing the grant copies by their columns is the
next step for this path.

Not checked
-----------

The clock is ideal and no tree is built, so skew, the banks' insertion delay
and the gates' enable slack after the tree are open. Hold was timed at SS
only, not at FF. The route check has no repair on the routes, so its slack is
a bound on what the routing stage must recover, not a result. Nothing is
detailed-routed, so there is no DRC count. The bank views carry the bank's own
5% and 10% derates and the top derates the bank's arcs by 5% again, so paths
into and out of the banks are 10 to 20 ps pessimistic. The SRAMs inside the
banks have only typical views, so every slack here is an estimate. The grid
was built but not analysed for drop, and the scan chains were not flushed in
simulation.
