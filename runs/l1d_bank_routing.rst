Bank clock tree, routing and sign-off
=====================================

The placed bank was taken through its clock tree, repair at the slow and the
fast corner, global and detailed routing on M2 to M6, filler cells, the final
report and a GDS streamed with the platform's layer map. Its abstract for the
top is now written from the routed database. Every run below is on 8 threads
from ``make ... NUM_CORES=8`` in ``build/l1d_bank``. The final run reaches GDS
from the synthesized netlist in about 2 minutes, and its sign-off figures are
given at the end.

Flow
----

=========================  =================================================
target                     what it builds
=========================  =================================================
``l1d_bank_scan_check``    traces the four chains and the ``scan_en`` tree of
                           a database (``BANK_SCAN_DB``, the placed one by
                           default) and fails on a broken, unbalanced or
                           wrongly ended chain
``l1d_bank_cts``           ``4_cts.odb``: tree, SRAM clocks, repair at SS and
                           FF, detailed placement
``l1d_bank_grt``           ``5_1_grt.odb``: global route, repair on its
                           parasitics, antenna repair
``l1d_bank_route``         ``5_route.odb``: detailed route, antenna repair,
                           filler cells
``l1d_bank_final``         ``6_final.odb``, the final report and
                           ``build/l1d_bank/l1d_bank_final.gds``
``l1d_bank_final_def``     ``l1d_bank_final.def`` for sign-off and
                           ``l1d_bank_final.v``
``l1d_bank_abstract``      ``abstract/l1d_bank.lef`` and
                           ``l1d_bank_{ss,tt,ff}.lib``
``l1d_bank_routed_image``  ``doc/images/l1d_bank_routed.png``
=========================  =================================================

Each stage is keyed by the content of its inputs, as the earlier stages are.
``BANK_VIEWS_FROM`` selects the database that the abstract and the
equivalence netlist are written from. It is ``final`` unless set, and the CI
goals (``ci``, ``ci-bank``, ``ci-top``, ``ci-early``) set it to ``place``, so
that CI never routes. A CI run in ``build/l1d_bank`` therefore rewrites the
abstract from the placed bank, and the next ``make l1d_bank_abstract``
rewrites it from the routed one. ``make ci-bank`` in an empty folder
(``BANK=build/l1d_bank_ci``, 4 threads) took 87 s, proved the placed netlist
equal to the RTL and wrote the views from the placed bank.

The runs below were made one after another in ``build/l1d_bank``, so the
later runs overwrote the logs of the earlier ones. Their figures were taken
from the logs as each run ended, and the layout tools' own lines are kept in
``tools/logs/l1d_bank_routing.txt``.

Clock tree
----------

The SRAM clock pins are taken off ``clk`` before the tree is built
(``flow/l1d_bank/pre_cts.tcl``), so the tree is balanced over the 5,026
registers and 273 clock gates alone. After the tree, ``post_cts.tcl`` gives
each SRAM its own buffer beside its clock pin: a copy of the nearest leaf
buffer of the ungated tree, driven from that leaf buffer's input. The SRAM
is then clocked one buffer after the level that clocks its neighbours, like
those registers. Clock wires are estimated as on M5. ``post_cts.tcl`` then
sets ``::clock_tree_built``, reads ``flow.sdc`` again, so that port budgets
count from the tree's mean arrival, and repairs setup and hold at both
corners with a hold margin of 15 ps before detailed placement.

In the first try (run ``cts-leaf``) the SRAM pins were hung on the nearest
leaf nets themselves. A fakeram clock pin is 25 fF against 0.4 fF for a
flop, so it made every register on those leaves late, and the SRAM was
clocked late too. At FF, ``u_data2`` saw the clock at 167 ps, against 97 ps
at the register that launches into it. That run needed 2,799 buffers and
ended at +11.9 ps setup (SS). With a buffer of its own for each SRAM (run
``cts-sram``) it needed 2,614 and ended at +49.8 ps, with hold at +15.0 ps
(FF) in both.

The SRAMs are still clocked after the registers around them: in the final
layout their pins see 246 to 278 ps at SS against a register mean of 202 ps
(191 to 221 ps). ``u_data2`` and ``u_data3`` stand 33 to 41 um from the
nearest leaf of the ungated tree, and every SRAM buffer is a copy of a small
leaf buffer (``BUFx2`` or ``BUFx3``) driving 25 fF. Setup is met by a wide
margin, so this was left. It costs hold buffers on the SRAM inputs.

Routing
-------

The first global route (run ``grt-offtrack``) stopped in pin access, because
1,031 SRAM pins, every one of them, had no access point on their tracks.
Every fakeram signal pin is an M4 square 0.012 um above a multiple of the M4
track pitch (0.048 um) from the macro's origin. The macros had been put on
row edges (0.27 um), which are off that grid. ``macros.tcl`` now puts every
macro origin on a multiple of 0.048 um, and a lone macro on a multiple of
2.16 um, where row edges and M4 tracks meet.

The detailed route then left 14 violations (run ``route-abut``), all between
macros: the tags and the byte-valid and miss-record macros stood back to back
22 nm apart, and stacked tags 32 nm apart, where their obstructions break the
spacing rules on M1 to M4. With 0.54 um between neighbours (run
``route-gap``), 2 remained, both M4 spacing at the lowest pins of the upper
data macros, which sat on the lower macro's top edge. With the same gap in
the data columns (run ``route-clean``) the route ends with none.

Saved SDC files lose ``set_timing_derate``, so the global route stage would
have repaired without the 5% and 10% derates. ``pre_grt.tcl`` reads
``flow.sdc`` again ahead of it. In an earlier layout of the same netlist
(run ``route-ports``) global route then started at -14.5 ps (one end,
``u_writeback.state[1]``), which repair took to +114.0 ps. In the final one
it starts at +57.5 ps and needs only hold repair.

Global route reports 44 gcell edges over the adjusted capacity before repair
and 29 after, every one with free tracks, so no edge is short of tracks. The
tightest spot, 105% of what detailed routing can fill, lies just above the
byte-valid and miss-record macros, where the L2 edge's pins come down into
the centre column. Detailed routing was started on that, and converged in
seven passes.

Sign-off fixes
--------------

The quick sign-off (``--only slack,electrical``, ``build/signoff_bank_slack``)
on the first routed bank passed slack in every mode and corner, but failed
the port buffers:

::

    fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[0],
    scan_in[1], scan_in[2], scan_out[2], scan_out[3]

The ports were buffered before the chains were stitched. ``scan_chains.tcl``
now puts a ``BUFx4`` beside each scan port.

The first whole run could not read the final netlist (``structure``,
``equiv``, ``rtl``, ``crossings``, ``power``, ``ir`` and the gate-level runs
of the final netlist):

::

    final.v:103095: ERROR: Failed to detect width for identifier \scan_out_buffer_0!

The buffers that ``scan_chains.tcl`` adds for ``scan_en`` and the scan ports
had the same names as their nets, which Verilog forbids, and the same 261
nets had no parasitics in sign-off. Their nets are now named ``NAME_net``.
The second whole run read it, and found that synthesis had named a tie net
``scan_out[0]`` that also drives other constant inputs: after stitching, the netlist read it as the port's
own net, so ``structure`` saw two drivers on ``scan_out[0]`` and ``equiv``
a changed next state of ``u_merge.end_mrword[4]``, whose constant input is on
that net. ``scan_chains.tcl`` renames the tie net. ``structure`` also found
``test_mode`` unread. The bank's RTL never reads it, since the bank has no
synchronizer or test multiplexer, so it is listed under ``[[allow]]`` with
that reason.

The same run failed the supply drop inside the bank:

::

    fail drop/VDD: 2.1086 % (at most 0.8), 14.8 mV at u_tag1.u_macro (56.986, 34.464)
    fail drop/VSS: 2.0583 % (at most 0.8), 14.4 mV at u_tag2.u_macro (63.628, 22.704)

In the workload each tag macro draws 2.8 mW and each data macro 4.1 mW,
while the core's M5 straps (0.12 um every 5.4 um) crossed each tag only once
or twice. ``pdn.tcl`` now straps every SRAM on M5 every 1.08 um, joined to
its M4 supply pins below and to the M6 straps above. The run's own drop
script, given the new layout, reads 3.7 mV (0.53%) on VDD and 3.8 mV
(0.55%) on VSS, against 14.8 mV when given the old one. The extra straps
join two M6 strap pieces over the data columns to the supply pins, so the
LEF gained two rectangles, and the route stayed clean.

Results
-------

The figures are the make flow's reports (``build/l1d_bank/logs/report_*.log``
and the stage logs), setup at SS and hold at FF, with derates, after the
repair of each stage. The placed column is the placement report, with an
ideal clock. The routed column is read on extracted parasitics, at each
corner from its own ``read_spef``.

==============================  ============  ============  ============  ============
figure                          placed        clock tree    global route  routed
==============================  ============  ============  ============  ============
setup WNS, SS                   +18.2 ps      +84.4 ps      +57.5 ps      +98.8 ps
setup TNS, SS                   0             0             0             0
hold WNS, FF                    +10.8 ps      +15.0 ps      +15.1 ps      +12.6 ps
clock arrival at registers      ideal         199.2 to      \-            191.2 to
and SRAMs, SS                                 286.1 ps                    278.4 ps
mean insertion, SS and FF       ideal         208.8 and     \-            201.6 and
                                              114.4 ps                    111.9 ps
skew, setup SS and hold FF      ideal         147.1 and     \-            147.8 and
(``report_clock_skew``)                       -60.5 ps                    -61.6 ps
overflow                        \-            \-            0 (29 edges   \-
                                                            over the
                                                            adjusted
                                                            capacity)
router violations               \-            \-            \-            0
signal wire                     \-            \-            256,380 um    210,676 um
instances without fill          19,402        20,297        \-            20,878
filler and decap cells          \-            \-            \-            32,162
utilization                     53.9%         54.9%         55.3%         55.3%
run time, peak memory           17 s, 0.6 GB  16 s, 0.7 GB  11 s, 0.7 GB  6 s, 0.8 GB
==============================  ============  ============  ============  ============

The clock arrival figures above include the SRAM pins, which are the latest.
The registers alone lie from 191.2 to 221.4 ps at SS. The skew of
``report_clock_skew`` is between an SRAM and a clock gate's clock pin, and
the setup slack includes it. Repair at global route added 581 hold buffers.
Filler cells, the final report and the GDS take 1, 4 and 7 s more.

The scan check on the routed database (``make l1d_bank_scan_check
BANK_SCAN_DB=.../6_final.odb``) finds the four chains at 1,256, 1,257, 1,256
and 1,257 flops (0.08% apart), all 5,026 scan flops on them, no chain ending
on a synchronizer (the bank has none), and ``scan_en`` reaching its 5,299
enables through a root, 8 band buffers and 244 tile buffers, no net over 56
loads. It fails, as it must, on the floorplan database, which has no chains,
and on the placed bank with a chain's last flop named as a synchronizer
stage (``l1d_bank_scan_check_bad``). The routed netlist was proved equal to
the RTL (``make l1d_bank_equivalence``, 12 s).

Abstract
--------

``l1d_bank.lef`` keeps the placed bank's outline and pins, with the two M6
supply pieces above added. The timing views are written from
``6_final.odb`` with extracted parasitics and the propagated tree, from
``constraints/l1d_bank/abstract.sdc``, which sets no input driver, one corner
a session. Since the tree is now inside the views, clock to output is about
200 ps later at SS than in the placed views, and input setup about 160 ps
smaller. The clock pin carries the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` (157 and 259 ps at SS, smallest slew), which the
top's tree balances against.

============================  ==========  ==========  ==========
``clk`` to ``wake_set[3]``    SS          TT          FF
============================  ==========  ==========  ==========
placed views                  176 ps      114 ps      80 ps
routed views                  373 ps      256 ps      190 ps
============================  ==========  ==========  ==========

Sign-off
--------

The whole run ``signoff run signoff/l1d_bank.toml --out build/signoff_bank
-j 4`` on the final layout (``l1d_bank_final.def`` and ``.gds``, the
synthesized netlist as ``files.synth``) took 45 minutes and ended in
SIGNOFF FAIL. Every layout and timing check passes on its own items. The
checks below fail only on ``signoff/pending``, whose rows still describe the
unrouted bank and now match nothing ("nothing fails under the pending row
l1d_bank:X: remove the row"): gatesim, equiv, rtl, structure, crossings,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks
and electrical.

==============================  ===========================================
figure                          value
==============================  ===========================================
setup slack, SS (every mode)    +105.1 ps (func and mbist), +8,929 ps
                                (shift, 10 ns)
hold slack, FF and SS           +12.5 ps and +20.7 ps
mean clock arrival, SS and FF   199.0 ps and 110.9 ps
clock skew and port skew        29.8 ps and 14.6 ps
clock slew                      37.5 ps
power (workload, TT)            37.8 mW, of which 33.6 mW in the SRAMs
supply drop, VDD and VSS        0.50% (3.5 mV) and 0.55% (3.8 mV)
router violations               0
DRC markers judged              0 (18,879 in rules that stock blocks break)
wire length, vias               210,677 um, 237,131
placed cells, utilization       19,086 (no fill or taps), 55.3%
equivalence, RTL match          proved (``equiv``, ``rtl``)
gate-level runs                 24 of 25 items pass (synthesized and final
                                netlists; the 25th is the pending row)
==============================  ===========================================

Two checks fail on their own figures:

- ``mutants``: 22 of 30 mutants caught (73.3%, at least 85%) and 13 of 20
  in control logic (65%, at least 70%). The survivors are in the bank's RTL
  as the bench drives it through the top, such as the reset of
  ``u_plru.bits`` and the store queue's ``forward_wval``. This is a matter of the bench,
  not of the layout.
- ``record``: ``runs/signoff.csv`` has no row for ``l1d_bank`` yet. A whole
  run with ``--record`` writes it.

The earlier whole runs (``build/l1d_bank/signoff_full_run1.log`` and
``signoff_full_run2.log``) were stopped once their layout faults were known.
In the first, the gate-level runs of the synthesized netlist failed
``mbist_one``, ``mbist_all``, ``registers`` and ``tap`` from random starts.
Those were faults of the bench (the TAP's reset released before any
``tck`` edge, and a fault plusarg that missed the flattened macro name),
mended in ``tb`` between the runs. They pass in the third.

Open
----

- ``signoff/pending`` still lists the bank as unrouted: its rows for the
  sixteen checks named above should go, and ``mutants`` needs a row or more
  bench cases.
- DRC ran on 36 of the die's 143 windows of 10 um, as sign-off does for a
  die of this size. The other windows were not checked.
- The SRAMs are clocked 45 to 77 ps after the register mean at SS. Setup
  holds a margin of 105 ps, so this was left, but a larger buffer for each
  SRAM would save hold buffers.
- The power and drop of the SRAMs are estimates: their Liberty is a typical
  view with no supply current, and the limits file adds a fixed power to
  each.
- The timing views still carry the bank's 5% and 10% derates, so a top that
  derates the bank's arcs again counts them twice.
- No timing path of the routed bank fails, so no path with an RTL cause was
  found.
