Top floorplan
=============

The top ``l1d_top`` places eight instances ``u_bank0`` to ``u_bank7`` of the one
bank abstract in two rows of four. Banks 0 to 3 form the north row at R0 and
banks 4 to 7 the south row at MX, west to east, so column ``k`` holds banks
``k`` and ``k+4``. Both rows turn their load edge to the horizontal spine
between them and their L2 edge to the outer margin. The west hub sits at the
west end by the spine with the core ports, the east hub at the east end with
the L2 ports, and the south strip (AHB-Lite slave, MBIST controller, TAP and
reset synchronizers) lies along the bottom of the south margin.

Every size below is derived from the bank outline, which the flow reads from
the abstract's LEF, so the outline follows the bank when the bank changes. The
figures are those of the routed bank's abstract, 121.176 x 109.08 um.

Outline
-------

The core is the sum of the banks, the channels, the hubs and the margins. The
die adds an edge band of 1.08 um on every side, which holds the pins and
keeps the grid away from them.

===================  ===========================================  ===============
dimension            sum                                          um
===================  ===========================================  ===============
core width           2 x 50 (hubs) + 3 x 131.328 (column pitch)   615.168
                     + 121.176
core height          45.4 (south) + 2 x 109.08 + 12 (spine)       315.63
                     + 40 (north)
die                  core + 2 x 1.08                              617.328 x 317.79
aspect               617.328 / 317.79                             1.94
===================  ===========================================  ===============

The core width and height are rounded up to whole sites (0.054 um) and rows
(0.27 um). The margins are set by their wires and the south strip by its cells
(below), and the aspect follows from them.

Bank placement
--------------

The bank columns start at the west hub's edge and step by the column pitch.
The pitch is the bank width plus the 12 um channel, rounded down to a
multiple of 6.912 um, which is both a multiple of 0.432 um (the site width
and the M3 and M5 pitches, so that the bank pins stay on the top's tracks in
both orientations) and twelve M7 strap pitches. Rounding down keeps every
channel within its 12 um limit.

=================  =========  =============================================
quantity           um         source
=================  =========  =============================================
column pitch       131.328    19 x 6.912
column channel     10.152     131.328 - 121.176
south row, y       46.71      core edge + 45.4, rounded up to a row
north row, y       167.67     south row + 109.08 + 12, rounded down to a row
spine              11.88      167.67 - 46.71 - 109.08
north margin       39.96      core top - (167.67 + 109.08)
south margin       45.63      south row - core edge
west hub           50.33      first column - core edge
east hub           49.68      core edge - last column's east side
=================  =========  =============================================

Channels and spine
------------------

The spine runs the load broadcast west to east and the load-return and wake
chains east to west, with one OR stage and one wake register at each column
(see the specification's top pipeline). Its horizontal tracks, on M4 (0.048 um)
and M6 (0.064 um), are 247 and 185 over 11.88 um, 432 in all. The wires that
run along it are:

======================================  =====
bus                                     wires
======================================  =====
load addresses, both ports              80
load valids, one per bank and port      16
load-return chains, both ports          134
wake chain, valids and grants           22
bank resets                             8
total                                   260
======================================  =====

This is 60% of the tracks, which leaves room for the clock trunk and for the
pins of the banks' load edges, which enter the spine on M3 and M5.

The counts hold only while each chain stays one bus. A flat synthesis merges
the OR stages into the hubs' own logic and sends every bank's return and
writeback buses to its hub on their own wires, 1,072 return wires along the
spine and 1,184 writeback wires in each margin. Synthesis therefore keeps the
chain nets as written (see ``tools/``).

The column channels carry no bus along them. They hold taps, repeaters for
the few wires that pass between the margins and the spine, and the banks'
halo, so their width is set by the 12 um limit and the pitch grid alone.

Margins
-------

Each outer margin carries the buses of its row along the banks' L2 edges:

======================================  =====
bus (north row, four banks)             wires
======================================  =====
fill broadcast, valids and readies      272
writeback chain, valids and readies     304
miss requests                           160
probe broadcast, valids and readies     46
store broadcast, valids and credits     120
MBIST bus and per-bank signals          100
scan chains, test mode and scan enable  34
total                                   1036
======================================  =====

The buses are held to at most 72% of the M4 and M6 tracks, because the M6
straps take 12% of M6 and the grid's via stacks and the trunk registers'
own wiring need the rest. M4 and M6 give 36.46 tracks per um, so a margin
needs 1036 / (0.72 x 36.46) = 39.5 um, which is rounded to 40 um. The north
margin's 39.96 um give 832 M4 and 624 M6 tracks, and the buses use 71% of
them.

The south margin carries the same buses above the south strip, so it is
40 um plus the strip's 5.4 um. The strip's own cells, about 580 um2 after
the scan flops are swapped in, fill its 515 x 5.4 um to 21%, and its depth is
one M5 and M6 strap pitch.

Pins
----

================================================  ==========  =================================
ports                                             edge        span
================================================  ==========  =================================
``clk``                                           west        spine centre, 2 um
``core_*``                                        west        spine centre +/- 45 um
``l2_*``                                          east        spine centre +/- 75 um
``rst_n``, TAP, ``test_mode``, ``scan_en``        south       west hub edge + 10 to + 130 um
``scan_in``, ``scan_out``                         south       west hub edge + 130 to + 370 um
``ahb_*``, ``hclk``, ``hresetn``                  south       west hub edge + 380 um to the east hub
================================================  ==========  =================================

The pin placer puts pins on M4 and M6 on the west and east edges and on M5 on
the south edge, at least two tracks apart.

Regions
-------

Each unit of the top is fenced in an inclusive region that holds all of its
cells, gates as well as registers. Synthesis writes every cell under the path
of its module (``u_west_hub.*``, ``u_east_hub.*``, ``u_south.*``), so the
floorplan finds a unit's cells by name and sizes its region from their area.
The placer keeps other cells out of a region while its own cells fit, and
repair buffers on a unit's nets join its region.

============  ==============================  ============  =============================
region        box                             cells (um2)   rule
============  ==============================  ============  =============================
west hub      x 1.08 to 41.08,                663           40 um wide, area / 0.25,
              y 126.09 to 192.51                            centred on the spine
east hub      x 576.25 to 616.25,             2,100         40 um wide, area / 0.25,
              y 54.27 to 264.33                             centred on the spine
south strip   x 51.08 to 566.25,              579           between the hubs, the bottom
              y 1.08 to 6.48                                5.4 um of the south margin
============  ==============================  ============  =============================

Each column's copies of the east hub's writeback and miss grants
(``gen_column[k].u_wb_grant_column`` and ``u_miss_grant_column``) are fenced
by their banks, because they gate their column's chains where the banks are.
Left free, the placer pulled them halfway back to the next-grant logic in the
hub, and the grant crossed the die again in the cycle that collects the chain.
Bit 0 of a copy serves the north bank and bit 1 the south bank, and the copies
of one column and row share a fence: a strip two rows (0.54 um) deep, 1.08 um
beyond the bank's L2 edge, as long as the bank plus half a channel on each
side. Within it the placer weighs the grant's way in from the hub against its
way out to the chain. Smaller fences (5 x 2.16 um) at the bank pins of each
channel left the next-grant path into column 1 at -112.7 ps on the global
routes, against -61.3 ps in the strips. The fences are made with the bank
placement (``flow/l1d_top/place_banks.tcl``).

The hub regions fill a quarter of their area at the floorplan, which leaves
room for the repair buffers and for the hubs' own wiring. Each hub region
stays 10 um away from its bank column (``L1D_HUB_GAP``). A region that abuts
the banks overflowed in global routing along the banks' edge, because every
bus that turns from a margin or the spine into the hub has to pass there. The
west hub region lies within 40 um of the west edge and inside the span of the
core pins, so the load port registers stay close to their ports, which have
411 ps inside the top.

Power grid
----------

Supply enters from bumps on a 50 um grid. Bump ``(i, j)`` is centred at
``(25 + 50i, 25 + 50j)`` um on the die and is VDD where ``i + j`` is even, else
VSS. With 16 um pads inside the die this gives 12 columns by 6 rows, 36 bumps
of each net. M9 and M8 carry VDD and VSS pairs of straps every 6.25 um, with
one pair centred under every column and row of bumps, so that each pad lands
on two or three straps of its own net.

=====  ==========  ========  ===========  ==================================================
layer  direction   width um  pitch um     purpose
=====  ==========  ========  ===========  ==================================================
M9     vertical    2.0       6.25 (pairs) bump straps, 1.125 um apart in a pair, pins of the
                                          top
M8     horizontal  2.0       6.25 (pairs) bump straps
M7     vertical    0.544     10.944       twelve pairs per bank column, over the banks' M6
                             (pairs)      supply pins
M6     horizontal  0.288     5.4          hubs, margins and channels
M5     vertical    0.12      5.4          hubs, margins and channels
M1,M2  rails       0.018     0.54         cell rows
=====  ==========  ========  ===========  ==================================================

The M7 straps meet each bank's M6 supply pins in the same places, because the
column pitch is twelve M7 pitches. V6 cuts are spaced 0.078 um apart and V8 cuts
0.114 um apart, which the rule deck needs and the grid generator does not
choose by itself. M8 and M9 straps are 2 um wide, the widest that the rule
deck allows, so the grid is made stiffer by more straps, not wider ones.

The first grid had pairs of 1.6 um straps every 25 um on M8 and M9 and twelve
M7 pairs per bank column. It dropped 6.41% on VDD and 7.57% on VSS, against
1.6%, most of it in spreading the current over M8 and M9 between bumps of one
net that stand 70 um apart, and in the banks' own M6 straps (see
``runs/l1d_top_ir.rst``).

The bump grid does not follow the bank pitch. The first bump column inside
each bank column lies 23.6, 42.3, 10.9 and 29.6 um east of its west side, and
the first bump row lies 9.5 um above the lower edge of a north bank and
28.3 um above that of a south bank, with the net of each bump alternating.
Every bank therefore sees its own pattern of feed points, and the bank grid
must meet its share of the drop under all eight.

Bank supply pins
----------------

The IR solver takes the current of a hardened block at the centre of each of
its pin shapes. With each M6 supply strap of the bank written as one pin
shape, the bank's 54 mA per net entered the top's grid at 11 points on the
bank's centre line, and had to run up to 5 um along a 0.288 um strap to the
nearest M7 strap. The bank's cells draw their current all along those straps,
so that path does not exist in the silicon. The bank's abstract therefore
splits each M6 supply pin into pieces one M7 pitch long, each centred on a
pair of the top's M7 straps (``scripts/segment_supply_pins.py``, run by the
abstract step). The metal and the bank's GDS are unchanged. The solver still
joins all pieces of one net inside the bank to one node, which takes the
bank's own straps as stiffer than they are; the bank's own drop (0.8% budget)
is judged in its own run.

Bumps and feed points
---------------------

Each bump is modelled as a 16 um square pad centred on its grid point. The
pad covers the M9 straps beneath it and is joined to every one of its own
net, so every bump feeds two or three straps over a 16 um length. Sign-off
takes five feed points on each of those straps, 3.2 um apart and centred in
the pad. The drop is read from these points and not from the whole length of
every strap, which would show almost none.

``scripts/bump_sources.py`` reads the routed DEF, finds the straps of the
right net under every pad, stops if one pad has none, and writes the points
to ``signoff/l1d_top_bumps.toml``, which ``signoff/l1d_top.toml`` includes. Run
it again (``make -f flow/l1d_top.mk l1d_top_bumps``) whenever the grid or the
die changes.

Clock tree and routing
----------------------

The clock enters at the west edge by the spine and reaches the top's own
registers at 504 to 560 ps at SS (284 to 332 ps at FF). Each bank's ``clk``
pin is a sink whose view states the tree inside the bank (157 to 259 ps at SS),
and the tree builder clocks the pin earlier by that much, so that the bank's
registers line up with the top's. Under an ideal clock the placer does the
same from the view, so the layout constraints need no latency on the bank
pins.

The layout reads ``constraints/l1d_top/flow.sdc``, which leaves ``scan_en`` and
``test_mode`` free, so that both nets are buffered and the shift paths get hold
repair. The constraints are read again after the tree, before global routing
and after detailed routing, because the copies that the flow saves between
stages lose the derates. Signals are routed on M2 to M7, the clock on M4 to
M7, and M8 and M9 carry only the grid. Timing is repaired at SS and FF after
the tree, on the global routes and once more on the extracted detailed
routes.

Sign-off times the long buses from the hubs to the far banks up to 40 ps
slower than the flow's own extraction does. Each endpoint that sign-off
fails is listed in ``flow/l1d_top/eco_endpoints.txt``, with the run that
showed it, and after the routed repair the worst path to it gets SLVT cells
(``flow/l1d_top/eco_vt.tcl``). An SLVT cell has the footprint and pins of its
LVT and RVT twins, so no cell moves and no wire changes. A swap is taken back
if a hold path through it fails. The repairs before it never use SLVT cells,
since the flow loads their views only for this step and the final reports.

Building
--------

The make include ``flow/l1d_top.mk`` builds the top from the repository root
into ``build/l1d_top``, against the bank abstract in
``build/l1d_bank/abstract``. A stage runs again only when the content of its
inputs changes. The tools that run each step are listed in ``tools/``.

=========================  ===============================================================
target                     result
=========================  ===============================================================
``l1d_top_synth``          the top's own logic, with the bank as a library cell
``l1d_top_floorplan``      outline, banks, pin regions, regions, taps and power grid
``l1d_top_place``          placement with scan flops swapped in and stitched, setup repair
``l1d_top_timing``         ``reports/timing_func_ss.txt``, func mode at SS
``l1d_top_route_check``    ``reports/route_check_func_ss.txt`` and ``congestion.rpt``, a
                           global route of the placed top and its timing on the routes
``l1d_top_def``            ``l1d_top_placed.def``, for the early sign-off
``l1d_top_image``          ``l1d_top_placed.png``
``l1d_top_check``          the floorplan check below on the placed DEF
``l1d_top_check_bad``      the same check on ``tests/cases/l1d_top_bad``, which must fail
``l1d_top_cts``            clock tree, then setup and hold repair at SS and FF
``l1d_top_grt``            global route with repair on the routes, and antenna repair
``l1d_top_route``          detailed route on M2 to M7, antenna repair and filler cells
``l1d_top_final``          ``6_final.def``, netlist, parasitics and the final report
``l1d_top_gds``            ``6_final.gds``, the top with the bank's GDS merged in
``l1d_top_routed_timing``  ``reports/grt_func_*.txt`` and ``final_func_*.txt``, each corner in
                           a session of its own
``l1d_top_routed_image``   ``doc/images/l1d_top_routed.png``
``l1d_top_bumps``          ``signoff/l1d_top_bumps.toml``, the bump feed points
=========================  ===============================================================

Give the thread count on make's command line, as in ``NUM_CORES=4``; the flow
uses 4 otherwise. A trial can build in a folder of its own, as in
``L1D_TOP_BUILD=build/l1d_top_trial``, and leave ``build/l1d_top``, which the
sign-off configuration reads, as it is. The routed views of the bank must be in
``build/l1d_bank/abstract`` (its ``clk`` pin a few fF, not the placed bank's
1.25 pF), and its GDS at ``L1D_BANK_GDS``.

Timing at placement estimates signal wires with the layer mix that global
routing gives the top's long nets (``flow/l1d_top/wire_rc.tcl``). The route
check shows how far that estimate holds once the wires have routes.

Checks
------

``scripts/check_top_floorplan.py`` reads the placed DEF and the bank LEF. It
checks the aspect (1.8 to 2.2), the eight banks and their rows and
orientations, every channel and the spine (at most 12 um), the edges of the
core, L2, AHB-Lite, TAP and test pins, and that the west hub, east hub and
south strip regions exist and hold every cell of their groups. Run it as::

    python3 scripts/check_top_floorplan.py build/l1d_top/l1d_top_placed.def build/l1d_bank/abstract/l1d_bank.lef
