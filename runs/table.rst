Runs
====

Slacks are at the slow corner, hold at the fast corner, with an ideal clock
up to placement and a built tree after it. Area is cells and macros, taps
included. For placed rows the overflow column is the global placer's density
overflow; for routed rows it is the global route's overflow after the
adjusted capacity, and DRC is the router's violation count.

===========  ========================================================  ========  ========  =====  ========  ===  ==========
run          stage                                                     WNS (ps)  TNS (ps)  hold   overflow  DRC  area (um2)
===========  ========================================================  ========  ========  =====  ========  ===  ==========
first-d8     synthesis, depth 8, first RTL (estimate)                  +1        n/a       n/a    n/a       n/a  5,902
sweep-d12    synthesis, depth 12 (estimate)                            +3        n/a       n/a    n/a       n/a  6,315
leaves-d8    detailed placement, depth 8, 121.2 x 99.4 um              +44.4     0         +10.3  0.10      n/a  6,585
outline-d12  detailed placement, depth 12, 121.2 x 111.8 um            -3.1      -3.1      +12.7  0.099     n/a  7,029
sized-d12    same, scan flops free for sizing                          +24.0     0         +11.5  0.099     n/a  7,035
newer-d12    same, newer RTL (20,782 cells)                            +29.6     0         +12.8  0.099     n/a  7,042
ungated-d12  synthesis, depth 12, committed RTL (estimate)             +1        n/a       n/a    n/a       n/a  6,435
gated-d12    synthesis, depth 12, clock gating (estimate)              +2        n/a       n/a    n/a       n/a  6,024
gated-d8     detailed placement, gated, depth 8, 121.2 x 101.0 um      +31.8     0         +13.3  0.0995    n/a  6,351
gated-d10    detailed placement, gated, depth 10, 121.2 x 103.7 um     +22.3     0         +13.4  0.0992    n/a  6,545
gated-first  detailed placement, gated, depth 12, 121.2 x 111.8 um     +10.5     0         +14.0  not kept  n/a  6,731
ungated-d12  detailed placement, no gates, depth 12, 121.2 x 106.9 um  +33.7     0         +12.8  0.0999    n/a  7,162
gated-d12    detailed placement, gated, depth 12, 121.2 x 106.9 um     +24.3     0         +11.5  0.0997    n/a  6,731
ci-d12       same, from an empty build folder                          +24.3     0         +11.5  0.0997    n/a  6,731
supply-d12   same, scan_en tree tied to the supplies, fixed RTL        +22.9     0         +13.5  0.0996    n/a  6,719
top-first    top placement, bank 111.78 um, registers in regions       -154.7    -102,567  +30.2  0.094     n/a  not kept
top-flat     top placement, bank 106.92 um, flat chains                +77.2     0         +23.9  0.0962    n/a  not kept
top-chains   same, chain nets kept                                     +45.3     0         +22.6  not kept  n/a  not kept
top-syncs    same, synchronizer borders kept                           +41.4     0         +19.0  not kept  n/a  not kept
top-gap      same, hub regions 10 um from the banks                    +63.6     0         +21.2  not kept  n/a  7,001
top-wires    same, wires estimated by the routed layer mix             +54.1     0         +21.7  0.0942    n/a  6,230
top-grants   same, per-column grant copies, fill output register       +56.0     0         +21.5  0.0935    n/a  not kept
bank-cts     bank clock tree, SRAM clocks on own leaf buffers          +84.4     0         +15.0  n/a       n/a  not kept
bank-route   bank routed on M2 to M6, final, extracted (flow)          +98.8     0         +12.6  0         0    6,893
bank-whole   same, sign-off's whole run                                +105.1    0         +12.5  0         0    6,893
top-strips   top routed, grant copies in strips (sign-off slack)       -151.6    n/a       +7.8   28 edges  0    not kept
top-routed   same, repair on the extracted routes (sign-off slack)     -11.5     n/a       +9.8   28 edges  0    not kept
top-res-m45  RTL 8dc7f4f, second routed repair at 45 ps (sign-off)     +9.8      0         +9.8   28 edges  0    not kept
bank-pass    same layout, bench with the survivor cases: PASS          +105.1    0         +12.5  0         0    6,893
top-whole    top-res-m45 whole run, stopped in DRC (sign-off)          met       0         met    28 edges  0    not kept
bank-again   bank-pass layout, whole run on 7d5574d: PASS              +105.1    0         +12.5  0         0    6,893
top-grid     M8 and M9 every 6.25 um, split bank pins (sign-off)       -8.8      -8.8      +7.8   9 edges   0    not kept
top-eco      same, SLVT swap on the failed path (sign-off)             +19.0     0         +7.8   9 edges   0    not kept
top-pass     top-eco streamed with the SLVT LEF, whole run: PASS       +19.0     0         +7.8   9 edges   0    not kept
bank-extra   same bank, bank-alone testbench added (44f2d22): PASS     +105.1    0         +12.5  0         0    6,893
bank-tall    bank 121.2 x 109.1 um, 80 ps input hold budget (6dff8d4)  +81.9     0         +13.6  not kept  0    not kept
top-v2       top 617.3 x 317.8 um on bank-tall, routed (flow)          -58.8     -6,583.7  +10.1  not kept  0    not kept
bank-v3      760 ps output budget (aabe9c0), routed (flow)             +110.2    0         +13.5  86 edges  0    6,864
bank-v3-so   same, whole run: failed sdc only (signoff_bank_v3)        +119.1    0         +13.6  86 edges  0    6,864
top-v3       top on bank-v3, routed (flow)                             +15.7     0         +10.3  not kept  0    not kept
top-v7       SLVT in repair, swap within 60 ps (OpenROAD extraction)   +25.1     0         +6.9   not kept  0    6,774
top-v7-so    same, whole run: failed power, ir, levels (no bank run)   +25.7     0         +6.9   not kept  0    6,774
bank-final   bank-v3 rebuilt (fd98d42), whole run: PASS                +119.1    0         +13.6  86 edges  0    6,864
top-v8       RVT and LVT repair, SLVT only in the swap (fd98d42)       +31.8     0         +5.2   40 edges  0    6,978
top-final    top-v8, whole run with --record (fd98d42): PASS           +32.1     0         +5.3   40 edges  0    6,978
release-a    make signoff in a clean clone of 08f3761: all but views   +32.1     0         +5.3   40 edges  0    6,978
release-b    make signoff in a clean clone of d15488a: every step      +32.1     0         +5.3   40 edges  0    6,978
rev2-a       revision 2 ECO, patch at the core period: flow timing     -366.0    -2,303.0  +5.2   n/a       0    n/a
rev2-b       ECO, faster patch: sign-off logic, timing, layout, lvs    +32.1     0         +5.9   n/a       0    n/a
rev2-eco     final ECO on afe3b3f: flow timing                         +31.8     0         +5.8   n/a       0    7,007
rev2-final   whole sign-off run of the revised top, afe3b3f            +32.1     0         +5.3   n/a       0    7,007
release-c    make signoff in a clean clone of 2243673: failed          +32.1     0         +5.3   n/a       0    7,007
release-d    make signoff in a clean clone of b482007: cut off         n/a       n/a       n/a    n/a       n/a  n/a
release-e    make signoff in a clean clone of b482007: every step      +32.1     0         +5.3   n/a       0    7,007
rev2-drc     six DRC draws of the revised top, b482007 rebuilt         n/a       n/a       n/a    n/a       0    7,007
bank-eco     bank ECO on the routed 1.0 bank, whole run, --record      +119.1    0         +13.6  n/a       0    6,864
bank-eco-d7  DRC draw of the bank ECO on seed 7                        n/a       n/a       n/a    n/a       0    6,864
rev2-eco-b   revised top over the bank ECO, whole run, --record        +32.1     0         +5.3   n/a       0    7,007
release-f    make signoff in a clean clone of 0dcf22d: every step      +32.1     0         +5.3   n/a       0    7,007
===========  ========================================================  ========  ========  =====  ========  ===  ==========

The ``rev2`` rows are the ECO of revision 2 on the routed 1.0 top
(``l1d_top_rev2_eco.rst``); ``rev2-b`` failed the electrical and clocks
items that the record describes, and ``rev2-final`` passed every check.
``release-a`` to ``release-e`` are the clean-checkout runs of ``make
signoff`` in ``release.rst``, with the top's sign-off slack (of the 1.0 top
in ``release-a`` and ``release-b``, of the revised top after them).
``release-b`` signed off version 1.0 and ``release-e`` version 1.1;
``release-c`` failed the bank's record and the revised top's checks that
read the patched RTL, and ``release-d`` was cut off by a machine shutdown.
``rev2-drc`` rebuilt the layouts of ``b482007`` in a clean clone (the
revised top's routed netlist equal to ``release-e``'s) and drew the revised
top's DRC six times, 84 of the 99 windows that the ECO changed
(``drc_windows.rst``); its DRC column is the deck's violations.
``bank-eco``, ``bank-eco-d7`` and ``rev2-eco-b`` are the bank ECO's runs
on ``33b8815`` (``l1d_bank_eco.rst``), the first two with the bank's slack and
area, and ``release-f`` signed off version 1.2. ``bank-eco`` and
``rev2-eco-b`` wrote the bank ECO's rows of ``runs/signoff.csv`` and the
revised top's again.
``bank-final`` and ``top-final`` are runs of the folders ``signoff_bank``
and ``signoff_top`` on commit ``fd98d42``, which wrote ``runs/signoff.csv``
in ``ff3af05``; earlier rows name older runs of the same folders. The
revised top's rows of that file come from ``rev2-final``, and the bank's
were written again in ``6ef80ae`` by a whole run with ``--record`` on the
bank of ``release-c``, which adds the three figures of the FillAck ordering
sweep.

Records: ``l1d_bank_synthesis.rst`` (cell counts, clock gating and staging
depth), ``l1d_bank_placement.rst`` (outline, utilization and timing at
placement), ``l1d_bank_ci_path.rst`` (times of the bank's CI steps) and
``l1d_top_placement.rst`` (the top's outline, regions, chains and timing at
placement, with the global route check of each run), ``l1d_bank_routing.rst``
and ``l1d_top_routing.rst`` (trees, routing, GDS and the runs that closed
them), ``l1d_bank_outline.rst`` (the bank sized for its routed content),
``l1d_top_closure.rst`` (the top on that bank, the SLVT swap and the top's
instances by kind), ``l1d_top_correlation.rst`` (the flow's slack against
sign-off's), ``gate_simulation.rst`` (scan shift, four-state reset and MBIST
from the TAP), ``flat_timing.rst``, ``l1d_top_ir.rst`` (the top's IR drop
and its grid), ``l1d_top_rev2_eco.rst`` (the ECO of revision 2), ``l1d_bank_eco.rst`` (the bank ECO), ``drc_windows.rst`` (the DRC windows drawn) and ``release.rst`` (the
clean-checkout runs of ``make signoff``). Each names
the runs of its rows. The top's placed rows time the top with the bank's SS
abstract, and the routed rows hold at FF. Their area is the top's own cells
and taps, without the banks.

``signoff.csv`` is written by the sign-off command itself (``signoff run
... --record``) from a whole run of each level, and is not edited by hand.
