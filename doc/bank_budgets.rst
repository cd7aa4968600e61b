Bank port budgets
=================

Every port of ``l1d_bank`` but ``clk`` and ``test_mode`` crosses to or from a
register of the top, in the same ``clk`` cycle. The bank registers each input
at its pins (stage B0) and drives each output from a register, so the wire
across the top takes most of the cycle and the bank keeps a small share. The
budgets below split the 1,176 ps period between the two levels. Both sides
count from the mean clock arrival at the bank's registers, which
``at_mean_arrival clk`` gives the port delays once the clock tree is built.

Derivation
----------

The farthest bank register lies about 480 um from the top register that
feeds it or that it feeds. Load requests are broadcast from the west hub
along the spine, and load responses and wakes return through the OR chain,
one OR stage at each of the four bank columns. Store, fill, probe, miss and
writeback traffic runs on trunks in the margins, which have pipeline
registers, so their last hop is no longer than the spine's. You can take the
following delays at the slow corner (SS, 0.63 V, 100 C), with the 5% derate
already added:

=========================================  ===========  ============
item                                       input (ps)   output (ps)
=========================================  ===========  ============
clock to output of the sending register    60           (bank)
480 um of repeated wire                    380          380
OR chain, or the broadcast taps            40           105
setup of the receiving register            (bank)       35
top's share, needed                        480          520
top's share, budgeted                      600          760
top's margin for its own skew              120          240
bank's share (period, less 35 ps and the   541          381
top's share)
=========================================  ===========  ============

Inside the bank an input needs its port buffer, up to about 60 um of wire
and the setup of the B0 register (about 150 ps in all), and an output needs
clock to output, the output buffer and the wire to its pin (about 150 ps).
The 541 ps and 381 ps shares leave room for the clock skew between those
registers and the mean arrival, and for the synchronous reset's and
``scan_en``'s buffer trees.

Budgets
-------

The constraints in ``constraints/l1d_bank`` set these delays on every port,
arranged by interface (spine, store port, L2 channels, MBIST bus, reset and
scan). The same numbers hold in the ``func``, ``shift`` and ``mbist`` modes.

==========================  ==============  ==============
delay                       minimum (ps)    maximum (ps)
==========================  ==============  ==============
functional input            80              600
reset and scan input        40              600
output                      0               760
==========================  ==============  ==============

The routed top showed two of the derivation's figures to be wrong, and the
budgets were moved to what the layouts measure.

- The top's repeated wire is slower than the 380 ps assumed for 480 um. The
  writeback select from a bank output into the east hub took about 780 ps
  in the routed top of 6dff8d4, so the top's share of an output path is
  760 ps. The bank drives each output from a register near its pin and had
  over 200 ps to spare at 640 ps, so its share of 381 ps still holds the
  register's clock to output, the output buffer and the wire to the pin.
- The minimum input delay of 40 ps made the bank pad 287 input paths with
  hold buffers, while no functional input is driven from nearer than 100 um
  of bus. In the flat timing of the top of 5dd7b0f the least hold slack at a
  functional bank input was 56.6 ps with a budget of 40 ps, so the budget is
  80 ps. The reset and scan inputs keep 40 ps, because a bank's scan input
  can come straight from another bank's scan output.

The minimum output delay of 0 ps asks only that a bank output does not
change before the clock edge, because the top's own wire and the clock to
output of the bank's registers (about 25 ps at FF) give the top's capturing
registers their hold time.

Each input is driven by ``BUFx4_ASAP7_75t_R``, the top's last repeater, and
each output drives 5 fF, a repeater's input and about 20 um of wire. The
abstract's timing views for SS, TT and FF are written without the driving
cell, because a view would otherwise add the driver's delay to every arc.
Each view is written in a session that loads only its own corner, because
with several corners loaded the fast view takes the slow delays.

Note that the top must balance its registers on these paths to the bank's
mean clock latency, which the abstract's timing view gives, or it spends its
margin on skew.
