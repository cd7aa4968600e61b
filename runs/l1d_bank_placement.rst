Bank placement at 1,176 ps
==========================

The bank was carried through floorplan, global placement, scan stitching,
repair and detailed placement at ``STAGING_DEPTH`` 12, with 273 clock gates,
scan flops, 5% on-chip variation, 10% on the SRAMs and 35 ps of setup
uncertainty in the constraints (run ``gated-d12``, ``make -f flow/l1d_bank.mk
l1d_bank_place`` in ``build/l1d_bank``). The clock is still ideal, since no
tree is built yet. The worst setup slack at the slow corner is +24.3 ps,
against a target of -59 ps, and the worst hold slack at the fast corner is
+11.5 ps.

Outline
-------

The height was sized for 54% utilization from a first placement of the gated
netlist at the earlier outline (121.176 x 111.78 um, run ``gated-first``),
which gave the growth from synthesis to placement. Utilization counts cells,
taps and macros over the core. The macros' LEF area is used, since their
Liberty area is smaller.

==============================================  ==============
item                                            value
==============================================  ==============
cells after synthesis, macros left out          2,620 um2
growth to placement (scan flops, taps, port,    x 1.233
repair and ``scan_en`` buffers)
cells expected after placement                  3,230 um2
macros                                          3,501 um2
core for 54%                                    12,464 um2
core width, kept for the top's bank pitch       119.016 um
core height, 388 rows                           104.76 um
die, with 1.08 um around the core               121.176 x 106.92 um
==============================================  ==============

The row count is even, so a copy placed at MX shows the same rails at its
edges. The width is unchanged, because the top's grid and bank pitch rest on
it. The height fell from 111.78 um, which was sized for the ungated netlist.

Results
-------

==================================  ==========================================
figure                              value
==================================  ==========================================
placed instances                    19,703 (1,781 taps and end caps, 1,791
                                    buffers, 273 clock gates, 10 macros)
flip-flops                          5,026, all scan flops
cell area                           3,231 um2
utilization                         54.0%
setup WNS and TNS, SS               +24.3 ps and 0 ps
worst path but ``scan_en``'s        +89.1 ps
worst clock-gate enable             +189.6 ps
hold WNS, SS and FF, ideal clock    +35.9 ps and +11.5 ps
global placement overflow           0.0997
scan chains                         1,256, 1,257, 1,256 and 1,257 flops
equivalence with the RTL            proved (``l1d_bank_equivalence``)
early sign-off                      SIGNOFF PARTIAL, every check run passes
                                    (``signoff/l1d_bank.toml``)
floorplan check                     passes (``l1d_bank_check``)
==================================  ==========================================

The worst setup path runs from the ``scan_en`` port through three ``BUFx4``
levels of its tree (415 ps) to the test enable of ``clockgate$_264``, whose
setup is 81.5 ps. The layout constraints leave ``scan_en`` free at the
functional period so that shift paths get hold repair, so this path stands
for no real constraint. In the ``shift`` mode the period is 10 ns. The worst
path but those of ``scan_en`` runs 14 cells from the store queue's
``next_issue`` index into the address of ``u_tag2``, through the issue
address multiplexer and the B1 arbitration. The worst hold paths end on the
SRAMs' inputs, which need 50 ps of hold, from ``u_mbist.mode`` through one
gate.

Abstract
--------

``make -f flow/l1d_bank.mk l1d_bank_abstract`` writes ``l1d_bank.lef`` and a
timing view for each of SS, TT and FF into ``build/l1d_bank/abstract``. Each
view is written in a layout session that loads only its own corner, from
``flow.sdc`` without the input driver. The clock to ``wake_set[3]`` reads
234, 153 and 109 ps in the three views at the smallest load, so each view
carries its own corner's delays. The views include the constraints' 5% and
10% derates, so a top that derates the bank's arcs again counts them twice.

Runs
----

======================  ================  =====  =====  ===========  ========  ========  =============
run                     die (um)          depth  gates  utilization  WNS (ps)  TNS (ps)  scan_en (ps)
======================  ================  =====  =====  ===========  ========  ========  =============
first-tree-d8           121.176 x 99.36   8      none   56.4%        +16.3     0         +16.3
leaves-d8               121.176 x 99.36   8      none   56.9%        +44.4     0         +50.1
outline-d12             121.176 x 111.78  12     none   53.9%        -3.1      -3.1      +34.1
sized-d12               121.176 x 111.78  12     none   53.9%        +24.0     0         +37.1
newer-d12               121.176 x 111.78  12     none   54.0%        +29.6     0         +29.6
gated-first             121.176 x 111.78  12     273    51.6%        +10.5     0         +10.5
ungated-d12             121.176 x 106.92  12     none   57.4%        +33.7     0         +33.7
gated-d12               121.176 x 106.92  12     273    54.0%        +24.3     0         +24.3
======================  ================  =====  =====  ===========  ========  ========  =============

The first five rows are earlier runs on earlier RTL (17,580 to 20,782 cells
after synthesis), so they differ by more than their names suggest.
The last three rest on the committed RTL. Partial blockages along the data
columns first covered the end caps beside the macros and were removed, and
the scan flops were freed for sizing, which took a failing ``miss_ready``
path from -3.1 ps to +24.0 ps. The ``scan_en`` tree leaves drive 24 test
enables at most, after 67 loads on one leaf gave a 305 ps slew.

Not checked
-----------

Timing here has an ideal clock and estimated wires, and the SRAMs have only
typical views, so every slack is an estimate. No tree is built behind the 273
gates yet, and the tree builder is known to balance gated branches against
free ones coarsely, so the skew and the gates' enable slack after the tree are
open. Hold is repaired only after the tree. The grid was neither checked
nor analysed for drop in these runs. Nothing is routed, so there is no DRC count. Log lines are in
``tools/logs/l1d_bank_place_gated.txt`` and, for the earlier rows,
``tools/logs/l1d_bank_place_depth12.txt``.
