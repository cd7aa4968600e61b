Top floorplan
=============

The top ``l1d_top`` places eight instances ``u_bank0`` to ``u_bank7`` of the one
bank abstract in two rows of four. Banks 0 to 3 form the north row at R0 and
banks 4 to 7 the south row at MX, west to east, so column ``k`` holds banks
``k`` and ``k+4``. Both rows turn their load edge to the horizontal spine
between them and their L2 edge to the outer margin. The west hub sits at the
west end by the spine with the core ports, the east hub at the east end with
the L2 ports, and the south strip (AHB-Lite slave, MBIST controller, TAP and
reset synchronizers) lies below the south row.

Every size below is derived from the bank outline, which the flow reads from
the abstract's LEF, so the outline follows the bank when the bank changes. The
figures are those of the placed bank's abstract, 121.176 x 111.78 um.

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
core height          55 (south) + 2 x 111.78 + 12 (spine) + 35    325.62
die                  core + 2 x 1.08                              617.328 x 327.78
aspect               617.328 / 327.78                             1.88
===================  ===========================================  ===============

The core width and height are rounded up to whole sites (0.054 um) and rows
(0.27 um). The bank grew from the planned 100 um to 111.78 um in height when
its staging depth was chosen, which brings the aspect from 2.0 down to 1.88.
The margins are not shrunk to make up for it, because they are set by their
wires (below).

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
south row, y       56.16      core edge + 55, on the row grid
north row, y       179.82     south row + 111.78 + 12, rounded down to a row
spine              11.88      179.82 - 56.16 - 111.78
north margin       35.10      core top - (179.82 + 111.78)
south margin       55.08      south row - core edge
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
writeback chain, valids, readies, last  308
miss requests                           160
probe broadcast, valids and readies     46
store broadcast, valids and credits     120
MBIST bus and fail bits                 100
scan chains, test mode and scan enable  34
total                                   1040
======================================  =====

The north margin's 35.1 um give 731 M4 and 548 M6 tracks, 1279 in all, so the
buses use 81% of them. The south margin is 55 um deep because the south strip
shares it with the same buses (1147 and 860 tracks).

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

The registers of the west hub, the east hub and the south strip are fenced
in inclusive regions, so the gates between them follow, while other cells
(chain stages, trunk repeaters) may still use the space:

============  ==============================================
region        area
============  ==============================================
west hub      west 50 um of the core, over the two bank rows
east hub      east 50 um of the core, over the two bank rows
south strip   between the hubs, the lower half of the south
              margin
============  ==============================================

The placer keeps other cells out of a region while its own cells fit, so the
regions leave the corners and the upper half of the south margin free for the
repeaters and pipeline registers of the margin buses.

Power grid
----------

Supply enters from bumps on a 50 um grid. Bump ``(i, j)`` is centred at
``(25 + 50i, 25 + 50j)`` um on the die and is VDD where ``i + j`` is even, else
VSS. With 16 um pads inside the die this gives 12 columns by 6 rows, 36 bumps
of each net. Under every
column and row of bumps lies a VDD and VSS pair of straps, so that each bump
lands on a strap of its own net, and a second pair lies halfway between.

=====  ==========  ========  ===========  ==================================================
layer  direction   width um  pitch um     purpose
=====  ==========  ========  ===========  ==================================================
M9     vertical    1.6       25 (pairs)   bump straps, 2 um apart in a pair, pins of the top
M8     horizontal  1.6       25 (pairs)   bump straps
M7     vertical    0.544     10.944       twelve pairs per bank column, over the banks' M6
                             (pairs)      supply pins
M6     horizontal  0.288     5.4          hubs, margins and channels
M5     vertical    0.12      5.4          hubs, margins and channels
M1,M2  rails       0.018     0.54         cell rows
=====  ==========  ========  ===========  ==================================================

The M7 straps meet each bank's M6 supply pins in the same places, because the
column pitch is twelve M7 pitches. V6 cuts are spaced 0.078 um apart and V8
cuts 0.114 um apart, which the rule deck needs and the grid generator does not
choose by itself.

The bump grid does not follow the bank pitch. The first bump column inside
each bank column lies 23.6, 42.3, 10.9 and 29.6 um east of its west side, and
the first bump row lies 45.2 um above the lower edge of a north bank and
18.8 um above that of a south bank, with the net of each bump alternating.
Every bank therefore sees its own pattern of feed points, and the bank grid
must meet its share of the drop under all eight.

Building
--------

The make include ``flow/l1d_top.mk`` builds the top from the repository root
into ``build/l1d_top``, against the bank abstract in
``build/l1d_bank/abstract``. A stage runs again only when the content of its
inputs changes. The tools that run each step are listed in ``tools/``.

=====================  ===============================================================
target                 result
=====================  ===============================================================
``l1d_top_synth``      the top's own logic, with the bank as a library cell
``l1d_top_floorplan``  outline, banks, pin regions, regions, taps and power grid
``l1d_top_place``      placement with scan flops swapped in and stitched, setup repair
``l1d_top_timing``     ``reports/timing_func_ss.txt``, func mode at SS
``l1d_top_def``        ``l1d_top_placed.def``, for the early sign-off
``l1d_top_image``      ``l1d_top_placed.png``
=====================  ===============================================================

Checks
------

``scripts/check_top_floorplan.py`` reads the placed DEF and the bank LEF. It
checks the aspect (1.8 to 2.2), the eight banks and their rows and
orientations, every channel and the spine (at most 12 um) and the edges of
the core, L2, AHB-Lite, TAP and test pins. Run it as::

    python3 scripts/check_top_floorplan.py build/l1d_top/l1d_top_placed.def build/l1d_bank/abstract/l1d_bank.lef
