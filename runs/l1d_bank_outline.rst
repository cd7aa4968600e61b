Bank outline for the routed content
===================================

The bank signed off on 7d5574d (run ``signoff_bank``, layout of 727e95c) was
at 55.3% utilization routed against the specification's 54 +/- 0.5%. It was
placed at 53.9%, and the target check reads the routed layout. This record
breaks the growth down, removes the part that had no cause in the design,
and sizes a new outline for what remains. Every layout here was built by
``make -f flow/l1d_bank.mk ... NUM_CORES=8`` and reached GDS in about three
minutes.

Growth after placement
----------------------

``make -f flow/l1d_bank.mk l1d_bank_growth`` counts the placed and the routed
bank by kind (``scripts/instance_kinds.py``) and sorts the hold buffer
chains by what they drive (``flow/l1d_bank/hold_chains.tcl``). On the layout
of 727e95c (copied to ``build/l1d_bank_727``):

====================  =========  =========
kind                  cells      um2
====================  =========  =========
clock buffers         +128       +20.9
SRAM clock buffers    +10        +0.8
hold buffers          +1,501     +115.2
clock gates resized   0          +26.0
other repair          -163       +15.5
all                   +1,476     +178.4
====================  =========  =========

The 178.4 um2 over a core of 12,468 um2 are the 1.4 points between placement
and routing. The hold buffers are most of it. Their chains, counted at the
first buffer of each chain::

    hold chains: 1501 hold buffers in 53 kinds of chain
    hold chains: class   608 scan shift into a scan input
    hold chains: class   287 ports and register data inputs
    hold chains: class   216 SRAM inputs
    hold chains: class   142 internal logic

The scan chains are stitched by location, so each shift path runs from one
flop's QN to a neighbour's SI with little wire. Neighbours on different
leaves of the tree see up to 65 ps of skew at FF, so these paths need
delay. Each SRAM input needs 50 ps of hold. Both have a cause in the design.

The 287 chains on ports and register inputs had none. They padded the
functional inputs to the bank's minimum input budget of 40 ps, while the top
delivers far more: in the flat timing of the top of 5dd7b0f (run
``flat-eco``), the least hold slack at any functional bank input at FF was
56.6 ps (``mbist_enable[9]``), and most inputs had 85 ps or more, because
every one is driven from a hub register over 100 um of bus or more. The
functional inputs' minimum budget is now 80 ps
(``constraints/l1d_bank/bank_ports.sdc``), which leaves at least 16.6 ps at
the top. Reset and scan inputs keep 40 ps, because a bank's scan input can
come straight from another bank's scan output.

New outline
-----------

The outline is sized for the routed content, as the specification derives
it. Only the height grows, by two row pairs, so the top's column pitch of
131.328 um and its channels stay as they were. The first top built on this
bank then missed setup on paths from the bank's outputs
(``runs/l1d_top_closure.rst``), and the bank's output budget was raised from
640 to 760 ps (commit aabe9c0), which moved its registers nearer their pins
and left the content nearly unchanged.

=============================  =================  =================  =================
figure                         727e95c            6dff8d4            aabe9c0
=============================  =================  =================  =================
die                            121.176 x 106.92   121.176 x 109.08   121.176 x 109.08
die area                       12,956 um2         13,218 um2         13,218 um2
input budget, min / max        40 / 600 ps        80 / 600 ps        80 / 600 ps
output budget, max             640 ps             640 ps             760 ps
placed utilization             53.9%              52.7%              52.9%
routed utilization (target)    55.29%             53.97%             53.94%
hold buffers                   1,501              1,267              1,186
growth after placement         178.4 um2          155.9 um2          131.5 um2
placed instances               19,086             18,821             18,814
setup WNS at SS (flow)         +98.8 ps           +81.9 ps           +110.2 ps
hold WNS at FF (flow)          +12.6 ps           +13.6 ps           +13.5 ps
=============================  =================  =================  =================

On the layout of aabe9c0 the hold chains are 645 in scan shift, 178 into
SRAM inputs, 127 in internal logic and 10 into register data inputs. Its
whole sign-off run (``signoff_bank_v3``) passed every check but ``sdc``,
whose port budgets the configuration had not yet been told of (fixed in
be19982): setup +119.1 ps at SS, hold +13.6 ps at FF, utilization 53.94%,
die 13,218 um2 against the goal of 13,400, IR drop 0.50% on VDD and 0.55% on
VSS. The same layout was rebuilt byte for byte from a clean checkout of
fa225ab, and its whole runs there are listed in the table of runs.
