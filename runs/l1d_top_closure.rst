Top closure on the new bank
===========================

The bank grew by two row pairs (121.176 x 109.08 um) and its functional
inputs got an 80 ps hold budget (commit 6dff8d4). The top's outline follows
the bank's abstract, so it became 617.328 x 317.790 um (196,178 um2, 1.94:1),
with the channels, spine, margins, column pitch, M7 strap positions and bump
grid unchanged in x. Every top run here was built by
``make -f flow/l1d_top.mk l1d_top_gds l1d_top_bumps NUM_CORES=8`` and took
about 13 minutes from synthesis to the merged GDS.

First top on the new bank
-------------------------

The first top (run ``top-v2``, bank of 6dff8d4) missed setup after the routed
repair in the flow::

    final_func_slow.txt: setup wns -58.8 ps, setup tns -6583.7 ps, setup failing ends 265

The failing ends, sorted by where their paths start and end:

=================  ======  ===========  =================================================
paths              ends    worst (ps)   worst path
=================  ======  ===========  =================================================
bank to top        196     -53.6        ``u_bank0/wb_valid`` to the east hub's writeback queue
top to bank        32      -58.8        ``u_east_hub.u_probe.trunk_addr_q[26]`` to ``u_bank0/prb_addr[26]``
top to ports       33      -21.1        ``u_west_hub.u_load1.resp_data_q[41]`` to ``core_ld1_resp_data[41]``
top to top         4       -47.8        writeback grant to ``gen_column[1].u_wb_grant_column``
=================  ======  ===========  =================================================

Most were bank outputs. The bank's slow view gave ``wb_valid`` a clock to
output of 466 ps at 2.3 fF, where the view of 727e95c gave 374 ps, because the
new placement put the register further from its pin. The bank still met its
budget with room (an output delay of 640 ps), but the top's select logic and
wire from the bank's pins into the east hub take about 780 ps, more than the
640 ps share that the budget gave the top. The old top had passed only
because the old bank's outputs were faster than their budget asked.

Fixes
-----

- The bank's output budget is now 760 ps (commit aabe9c0), which the bank
  meets with its registers near their pins. The slow view's ``wb_valid`` fell
  to 342 ps, and the routed bank kept +110.2 ps of setup at SS.
- The top's repair may use SLVT cells (``ASAP7_USE_VT = RVT LVT SLVT``),
  since the buses' repeated wire is what leaves the paths across the die
  short at SS. Flops and clock buffers stay RVT.
- The flow's final reports now time the layout on OpenROAD's extraction, as
  sign-off does, and fail on negative slack (``runs/l1d_top_correlation.rst``).
  The routed repair re-reads the constraints after extracting, so that the
  port budgets' reference register is chosen on the routed wires.

Swap after routing
------------------

The SLVT swap after the routed repair used to take only the endpoints that
sign-off had failed on an earlier layout. It now also takes the worst path to
every endpoint within ``L1D_TOP_ECO_MARGIN`` of failing on the flow's own
extraction, which reads the long wires up to 37 ps lighter than sign-off's,
and takes a swap back wherever hold falls under ``L1D_TOP_ECO_HOLD_MARGIN``
(10 ps). Only cell masters change, so no route moves.

=======  ======  ========================  =====================  ================================
run      margin  endpoints, cells swapped  flow's own extraction  OpenROAD extraction (as sign-off)
=======  ======  ========================  =====================  ================================
top-v4   none    0, 0                      +27.5 / +10.3 ps       +4.7 / +6.9 ps
top-v5   40 ps   12, 62                    +40.3 / +10.3 ps       +4.7 / +6.9 ps
top-v6   60 ps   170, 919                  +56.2 / +0.4 ps        not run (hold under its margin)
top-v7   60 ps   170, 848 (71 taken back)  +56.1 / +10.1 ps       +25.1 / +6.9 ps
=======  ======  ========================  =====================  ================================

Figures are setup at SS and hold at FF. At 40 ps the worst end under
sign-off's extraction (``u_bank0/fill_data[41]``) was not among the 12, so a
margin of 60 ps was taken, and top-v6 showed that the take-back must hold
the hold margin, not zero.

Result
------

=================================  ==============  ==============  ==============
figure                             top-v2          top-v3          top-v7
=================================  ==============  ==============  ==============
bank                               6dff8d4         aabe9c0         aabe9c0
top flow                           5dd7b0f         aabe9c0         f70b8e7
flow setup WNS at SS, routed       -58.8 ps        +15.7 ps        +25.1 ps
flow hold WNS at FF, routed        +10.1 ps        +10.3 ps        +6.9 ps
sign-off slack check, setup at SS  not run         +10.3 ps        see below
sign-off slack check, hold at FF   not run         +7.0 ps         see below
flat timing, setup at SS           not run         not run         +20.3 ps
flat timing, hold at FF            not run         not run         +6.9 ps
=================================  ==============  ==============  ==============

The flow's figures of top-v2 and top-v3 are on its own extraction, those of
top-v7 on OpenROAD's (``l1d_top_routed_timing``). Flat timing of top-v7
(``build/flat_v7``, with the bank's run ``signoff_bank_v3``) passes every
mode, ports included, with no slew, capacitance or fanout violation.

SLVT only in the swap
---------------------

Top-v7 met timing, but 17,153 of its 48,397 own placed instances were SLVT
(35.4%), against the specification's 25%, because the routed repair took
SLVT for 13,823 of its repeaters. The whole design stood at 8.6%, but the
target check judges each level, and SLVT repeaters on 500 um buses cost
leakage at every corner for little gain, since the wire dominates their
paths. In top-v8 the repair takes RVT and LVT only (``ASAP7_USE_VT = RVT
LVT``), and SLVT cells come only from the swap after routing, whose LEF and
layout are now named in the routing settings.

=====================================  ================  ================
figure (flow)                          top-v7            top-v8
=====================================  ================  ================
flavours in repair                     RVT, LVT, SLVT    RVT, LVT
setup WNS at SS, global route          -221.7 ps         -93.1 ps
swap: endpoints within 60 ps           170               204
swap: cells swapped, taken back        848, 71           2,022, 94
setup WNS at SS, OpenROAD extraction   +25.1 ps          +31.8 ps
hold WNS at FF, OpenROAD extraction    +6.9 ps           +5.2 ps
own placed instances, without taps     48,397            48,023
SLVT cells of the top                  17,153 (35.4%)    1,975 (4.1%)
=====================================  ================  ================

Both were built by ``make l1d_top_gds l1d_top_bumps l1d_top_routed_timing``
on the bank of aabe9c0. Top-v8 gave the same DEF at 6 and 8 threads. The
global-route figures are before the routed repair. Why top-v8 reads better
there than top-v7 was not analysed.

Instances of the top
--------------------

``scripts/instance_kinds.py`` on the final DEF of top-v8:

====================  ========  =========
kind                  cells     um2
====================  ========  =========
registers             6,386     2,329.4
logic                 18,517    1,753.9
repeaters             17,675    2,002.7
port buffers          1,168     89.9
hold buffers          3,595     300.6
clock buffers         677       92.9
clock gates           4         1.0
scan lockup           1         0.2
placed, without taps  48,023    6,570.6
taps                  13,966    407.2
====================  ========  =========

Most repeaters lie on the buses between the hubs and the far columns. The
fill, store, probe and writeback trunks cross up to 500 um, and the worst
probe path of top-v2 alone had 14 repeaters between the east hub and
``u_bank0``.

Clock of both levels
--------------------

``make clock_report`` on the layouts of top-v7 and the bank of aabe9c0
(``build/clock_v7``, from ``signoff_top_v7_pre`` and ``signoff_bank_v3``)
gives, in ps, midway between early and late arrival:

=====  ======  ======================  ======  ==============  =====  =====
level  corner  sinks                   pins    insertion       mean   skew
=====  ======  ======================  ======  ==============  =====  =====
bank   SS      registers               5,026   185.7 to 213.5  198.0  27.8
bank   FF      registers               5,026   98.7 to 118.1   108.8  19.4
top    SS      top registers           6,240   619.5 to 662.6  644.1  43.1
top    SS      bank clock pins         8       387.3 to 414.3  404.1  27.0
top    FF      top registers           6,240   356.7 to 396.9  378.6  40.2
top    FF      bank clock pins         8       230.7 to 252.5  244.2  21.8
flat   SS      bank registers          40,208  559.7 to 614.9  588.9  55.2
flat   SS      all registers           46,448  559.7 to 662.6  596.3  103.0
flat   FF      bank registers          40,208  323.7 to 365.1  347.4  41.4
flat   FF      all registers           46,448  323.7 to 396.9  351.6  73.2
=====  ======  ======================  ======  ==============  =====  =====

The wide spread of the top's sinks (387 to 663 ps at SS) is the bank clock
pins against the top's registers, and it is intended: the tree reaches each
bank's pin early by the bank's own insertion. What remains is an offset of
55 ps at SS (31 ps at FF) by which the banks' registers are clocked before
the top's. The port paths no longer pay for it, since their budgets count
from the top's own registers. The paths from the top into the banks do, and
they are the tightest paths of the flat design (+20.3 ps at SS, from
``u_east_hub.u_fill.out_beat_q[41]`` to ``u_bank0``), while the paths from
the banks into the top gain it. All pass, so the top's clock structure was
left as the tree builder makes it. Clocking the bank pins later by that
offset, by a trunk or by delay at the pins, would give it to the top-to-bank
paths and take it from the bank-to-top paths, which are the ones that failed
first on this bank.
