Top IR drop
===========

The whole run ``signoff_top`` (commit f84d77e) failed the static IR check on
both nets, against a limit of 1.6% from the bumps to the bank pins::

    FAIL  ir           0 of 2 items passed, 3049 s
            fail drop/VDD: 6.4091 % (at most 1.6), 44.9 mV at u_bank1 (243.423, 226.266)
            fail drop/VSS: 7.5674 % (at most 1.6), 53 mV at u_bank3 (505.98, 217.89)

Diagnosis
---------

The check's current file (``ir/VDD.current.csv``) showed two causes.

The banks take 302 of the 323 mW, and the solver takes a hardened block's
current at the centre of each of its pin shapes. Each M6 supply strap of the
bank was one pin shape, 119 um long, so each bank's 54 mA entered the grid at
11 points on its centre line. From there it ran 5 um along the 0.288 um strap
to the nearest M7 strap (``u_bank4``: 2 to 3.5 mA on each M6 piece beside the
centre, 6.8 mA in the busiest V6 cut). The bank's cells draw their current all
along the strap, so this path does not exist in the silicon, but in the
analysis it cost 16 to 20 mV.

The top's own cells dropped up to 2.8% (``clkbuf_6_1_0_clk`` in the spine,
0.680 V), so the grid above the banks was too weak as well. The bumps of one
net stand 70 um apart, and M8 and M9 had one pair of 1.6 um straps every
25 um, so the current spread from each bump through straps of 6.3 ohm a
square taken over the pitch.

Fix
---

- M8 and M9 carry pairs of 2 um straps every 6.25 um (the rule deck allows no
  wider strap), one pair centred under each column and row of bumps. Each pad
  then covers two or three straps of its net.
- ``scripts/bump_sources.py`` puts the five feed points of a bump on every
  strap of its net under the pad, not on the nearest one alone, since a pad is
  joined to all of them.
- The bank's abstract splits each M6 supply pin into pieces one M7 pitch long,
  each centred on a pair of the top's M7 straps
  (``scripts/segment_supply_pins.py``). The bank's metal and GDS are the same.

A trial with 24 M7 pairs per bank column instead of twelve left 634 shorts on
M7 in the spine after eight rounds of detailed routing (at x = 254 um, where
vertical buses cross the spine between two strap pairs), and was stopped;
twelve pairs stay.

Trials on the routed layout of ``signoff_top``, with the grid built again and
the same solver as sign-off, before the layout was rebuilt:

==========================================  =========  =========
grid                                        VDD (%)    VSS (%)
==========================================  =========  =========
first grid (as sign-off)                    6.41       7.57
M8 and M9 every 6.25 um                     3.03       3.79
same, bank pins in pieces                   0.76       0.71
first M8 and M9, bank pins in pieces        2.20       2.08
==========================================  =========  =========

The layout tool's own analysis spreads a block's current along its pin
shapes. With whole bank pins it read 3.62% and 3.34% on the first grid and
1.06% and 0.95% with M8 and M9 every 6.25 um, so the denser grid meets the
limit without the split pins too. The trial script was not kept in the
project, so these rows are estimates; the figures that count are sign-off's
below.

Result
------

The whole run of the rebuilt top (``signoff_top``, commit ``5dd7b0f``, which
adds only the SLVT swap of ``l1d_top_routing.rst`` to the grid of
``98e6e5d``)::

    PASS  ir           2 of 2 items passed, 1972 s
            note: static, with ideal supplies: VDD at the 360 points of power.sources; VSS at the 345 points of power.sources

=================  ==================  ==================
net                before (f84d77e)    after (5dd7b0f)
=================  ==================  ==================
VDD, worst         6.41% (44.9 mV)     0.60% (4.18 mV)
VDD, bank pins     6.41% (u_bank1)     0.48% (u_bank5)
VSS, worst         7.57% (53.0 mV)     0.67% (4.69 mV)
VSS, bank pins     7.57% (u_bank3)     0.40% (u_bank5)
=================  ==================  ==================

The worst places are now top cells at the edges of the die, far from the
first bump rows (``clkbuf_leaf_26_clk`` in the west hub at (14.2, 192.5) on VDD and
``clkbuf_leaf_168_clk`` at (604.6, 271.6) on VSS). The run ``signoff_top_grid``
of ``98e6e5d`` read 0.60% on VDD before it was stopped. With the bank's own
0.50% and 0.55%, the worst of the two levels add to 1.09% and 1.22% against
2.4%. The whole run ended in SIGNOFF PASS.

Not checked: current density (the kit's LEF gives no limits), and the drop
under the 1.25 times peak load, which the budget covers by scaling.
