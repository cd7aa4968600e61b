Sign-off flow
=============

The cache is signed off as two levels. The bank ``l1d_bank`` is signed off
once, and the top ``l1d_top`` is signed off with its eight bank instances
read as that bank's abstract. The sign-off command judges each level on its
own, so three kinds of result are measured outside it: timing across the
hierarchy with every bank instance flat, the targets of the specification
that the command does not measure, and the gate-level simulations of the
final netlists. ``make signoff`` runs all of them after rebuilding both
levels to GDS.

The levels that ``make signoff`` judges are those of release 1.2: the bank
ECO and the revised top of revision 2 over it. Make rebuilds the 1.0 bank and
top from the checkout, since the RTL, constraints and scripts of 1.0 are
unchanged. The bank ECO's stage then builds the patched bank on the routed
1.0 bank, and revision 2's stage builds the revised top on the routed 1.0
top, whose GDS merges the patched bank. The bank ECO is signed off with
``signoff/l1d_bank_eco.toml`` into ``build/signoff_bank``
(``SIGNOFF_BANK_CONFIG`` and ``SIGNOFF_BANK_OUT``), and the revised top with
``signoff/l1d_top_rev2.toml`` into ``build/signoff_top_rev2``
(``SIGNOFF_TOP_CONFIG`` and ``SIGNOFF_TOP_OUT``).

Running it
----------

Run it from the repository root, outside CI, once nothing else is using most
of the machine::

    make signoff

It takes these steps. The two layout steps must pass, since every later step
reads their results. The later steps all run even when one of them fails, and
the last line names every step that failed.

===================  ==========================================================
step                 what runs
===================  ==========================================================
bank layout          ``l1d_bank_final``, ``l1d_bank_final_def`` and
                     ``l1d_bank_abstract``: the 1.0 bank to GDS and its
                     abstract; ``l1d_top_rev2_sources``: the patched RTL and
                     testbenches of revision 2 and the bank ECO;
                     ``l1d_bank_eco_synth``, ``l1d_bank_eco_final`` and
                     ``l1d_bank_eco_abstract``: the patched bank's synthesis
                     (the reference of equivalence), the ECO stage to the
                     patched bank's GDS, the DEF and netlist that sign-off
                     reads, and its abstract (``SIGNOFF_BANK_LAYOUT``)
``signoff_bank``     ``signoff run signoff/l1d_bank_eco.toml`` into
                     ``build/signoff_bank``, started as soon as the bank is
                     built and run beside the top's layout
top layout           ``l1d_top_gds``, ``l1d_top_bumps``,
                     ``l1d_top_rev2_sources``, ``l1d_top_rev2_synth``,
                     ``l1d_top_rev2_gds`` and ``l1d_top_rev2_timing``: the
                     1.0 top to its merged GDS and the bump feed points, the
                     patched RTL and testbenches and the patched RTL's
                     synthesis (which the revised top's sign-off and the
                     gate-level simulations read), then the ECO stage to the
                     revised top's GDS with the patched bank merged, and the
                     flow's own timing of the revised top at SS and FF, which
                     fails on negative slack (``SIGNOFF_TOP_LAYOUT``)
``signoff_top``      ``signoff run signoff/l1d_top_rev2.toml`` into
                     ``build/signoff_top_rev2``
``flat_timing``      flat timing of the top with the eight banks, every mode,
                     setup at SS and hold at SS and FF
``clock_report``     insertion delay and skew of both levels and the flat
                     design
``signoff_targets``  ``scripts/check_targets.py`` on both levels
gate simulations     scan shift of both levels, the four-state reset, MBIST
                     from the TAP on one macro and on all 80, and a read of
                     STORE_STALLS after counted stall cycles
                     (``gate_store_stalls``), on the bank ECO's and the
                     revised top's netlists with the gate-level testbenches
                     of the patched sources (``SIGNOFF_GATE_SIMS``)
``views``            the hand-off views of the bank ECO and the revised top (see
                     the views document)
===================  ==========================================================

Each step is also a make target of its own. The top's whole run starts only
after the bank's has ended, because its ``power``, ``ir`` and ``levels``
checks read the bank's report (``build/signoff_bank/report.json``, named in
the top's ``[[macro]]`` entry), and a run empties its folder when it starts.
``SIGNOFF_BANK_JOBS`` (6) and ``SIGNOFF_TOP_JOBS`` (13) set the cores of the
two whole runs, and ``SIGNOFF_STEPS`` lists the steps that follow the bank's.
For release 1.0, the whole of ``make signoff`` took 127 minutes from a clean
checkout with ``SIGNOFF_BANK_JOBS=7 SIGNOFF_TOP_JOBS=11`` (run ``release-b``
in ``runs/release.rst``), most of it in the top's DRC. For release 1.1 it
took 57 minutes from a clean checkout with the same settings (run
``release-e``), on a faster machine, the top's DRC again the longest step.

The 1.0 levels are still signed off on their own, the bank first, since the
1.0 top reads the 1.0 bank's report from ``build/signoff_bank``::

    make signoff_bank SIGNOFF_BANK_CONFIG=signoff/l1d_bank.toml
    make signoff_top SIGNOFF_TOP_CONFIG=signoff/l1d_top.toml SIGNOFF_TOP_OUT=build/signoff_top

Flat timing, the clock report and the target checks read the top's run from
``SIGNOFF_TOP_OUT``, so ``SIGNOFF_TOP_OUT=build/signoff_top`` points them at
the 1.0 top.

The revised top's ECO stage and the flow's own timing of it read the 1.0
bank's abstract, so that the revised top rebuilds as released. The bank
ECO's LEF is byte for byte the 1.0 bank's. Its Liberty views differ a little,
by the area of three cells, by at most 0.24 ps in the arcs of the SS and FF
views, and in some table indices of the TT view. Sign-off,
flat timing, the clock report and the views read the bank ECO's.

When ``signoff/pending`` lists nothing, both whole runs apply the release
bars (``--release``). Their ``record`` check then compares each run's main
figures with ``runs/signoff.csv``, within 2%. Write that file beforehand with
``make signoff_record``, which runs both levels with ``--record``, one after
the other because each rewrites the file, and commit it.

Flat timing
-----------

``flow/flat_timing.tcl`` reads the kit's libraries of one corner, the bank's
and the top's final netlists (``layout/final.v`` of each sign-off run), links
``l1d_top``, and reads the top's parasitics and then the bank's once for each
instance under its path (``read_spef -path u_bankN``). The parasitics are
those that each sign-off run extracted (``parasitics/SS.spef`` and
``parasitics/FF.spef``). The mode's SDC is read from the repository root as
sign-off reads it, with the clock tree counted as built, and the clocks are
propagated. The SRAMs inside the banks get the same 10% derate as in the
bank's own constraints, because their Liberty is a typical view only.

Port delays count from the same reference as in the top's own sign-off,
which is the mean clock arrival at the top's registers. The constraints take
it from ``at_mean_arrival`` in the sign-off's SDC helper, and that helper
averages every register that it finds. In the flat design it would also
average the bank registers, which the tree reaches earlier than the top's
registers. The script therefore narrows the helper's register search to
registers outside the ``u_bankN`` instances each time an SDC reads the
helper, and the constraints stay as they are. The helper then gives every
port delay of a clock the top register nearest that mean as its
``-reference_pin``. A session stops if a propagated clock gets no reference
pin, or one inside a bank. The summary states each reference pin and its
arrival, midway between early and late, which is the arrival that chip
integration balances the core's registers to.

Each mode and corner runs in a session of its own, six sessions in all. Setup
is judged at SS, and hold at SS and at FF, in the modes ``func``, ``shift``
and ``mbist``, over every path with the ports included. Each session also
counts the pins over the Liberty's and the constraints' limits of slew,
capacitance and fanout. The sequential libraries are read from copies in
``build/flat_timing/liberty`` (``FLAT_LIBERTY``), in which the condition on
the clock gates' falling arc is removed. With that condition, a timer can
leave every register behind a clock gate untimed in shift mode, where the
gate's SE is held at 1.

=============================  =================================================
file in ``build/flat_timing``  contents
=============================  =================================================
``MODE_CORNER.txt``            the summary of one session, as below
``MODE_CORNER.rpt``            the inputs, the parasitic annotation, the
                               reference pins with their early and late
                               arrivals, the 20 worst paths of each path group
                               for each check, the worst register paths
                               between the levels each way, and the worst pin
                               and every violation of each electrical limit
``summary.txt``                every summary line
=============================  =================================================

===============  ================================================================
summary line     example
===============  ================================================================
reference        ``func ss reference clk 616.7 ps at PIN, mean 616.7 ps of 6240
                 top register pins, 40288 bank pins left out``
setup, hold      ``func ss setup WNS 15.3 ps, TNS 0.0 ps, 100824 ends, 0
                 failing``
worst path       ``func ss setup path 15.3 ps from START to END``
slew,            ``func ss max_slew worst slack 26.2 ps, 0 failing``, and
capacitance,     ``max_fanout no limit, 0 failing`` where no pin has a limit
fanout
end              ``func ss end``, written last
===============  ================================================================

Once all six sessions have run, ``make flat_timing`` checks each summary with
``flow/flat_check.awk``. The target fails on a negative WNS or any failing end
or pin. It also fails when a summary is missing or empty, lacks its end line
or the line of any check, or holds a line that the check cannot read. A
session that stops fails the target too.

The make variables ``FLAT_BANK_NETLIST``, ``FLAT_TOP_NETLIST``,
``FLAT_BANK_SPEF_ss``, ``FLAT_BANK_SPEF_ff``, ``FLAT_TOP_SPEF_ss`` and
``FLAT_TOP_SPEF_ff`` name other inputs, for example netlists and estimated
parasitics written from earlier stages. A layout without a clock tree needs
``FLAT_CLOCK=ideal``, because the latency of an unbuffered clock net means
nothing, and its port delays then have no reference pin. Figures from such
inputs are estimates and must be recorded as such. ``FLAT_EXTRA_SDC`` names
constraints that each session reads after the mode's own.

``make flat_timing_bad`` shows that the check fails. It runs the check on
each summary in ``tests/cases/flat_bad_summary``, which must fail with the
message that the case's ``expected_failures`` gives. It then runs one
session, ``func`` at SS on the default inputs, with the constraints of
``tests/cases/flat_bad_limits``, and the check must fail on every check
listed there. It takes about 30 s.

======================  ========================================================
case                    contents
======================  ========================================================
``truncated.txt``       a summary cut off after its first hold line
``unread.txt``          a setup line whose WNS is not a number
``electrical.txt``      two pins over the slew limit
``no_hold.txt``         a summary without its hold line
``empty.txt``           an empty file
``absent.txt``          no file at all
``flat_bad_limits``     400 ps more setup uncertainty on ``clk``, and limits of
                        30 ps slew, 5 fF and a fanout of 8 on the whole design
======================  ========================================================

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

``make clock_report`` runs ``flow/clock_report.tcl`` in six sessions, one
for each level at SS and at FF. Each reads the same netlists, parasitics and
libraries as flat timing, with the functional mode's constraints of its
level, and propagates the clocks. The insertion delay of a register is the
arrival of its active clock edge at its clock pin, midway between early and
late, as in the port reference. Only edge-triggered registers count, so
SRAMs, macros and clock gates are left out. Skew is the latest insertion
less the earliest.

=========  ============================================  ===========================
level      read                                          sinks
=========  ============================================  ===========================
``bank``   the bank's netlist and parasitics,            ``clk`` registers
           ``constraints/l1d_bank/func.sdc``
``top``    the top's netlist and parasitics, the bank's  ``clk``, ``hclk`` and
           abstract (``CLOCK_BANK_ABSTRACT``, by         ``tck`` registers, and the
           default ``build/l1d_bank/abstract``),         eight bank clock pins
           ``constraints/l1d_top/func.sdc``
``flat``   as in flat timing, ``func`` mode              as for the top, and also
                                                         the bank registers and all
                                                         registers
=========  ============================================  ===========================

The results go to ``build/clock_report`` (``CLOCK_OUT``). ``clock_report.txt``
has one line for each level, corner, clock and group of sinks, with the
number of pins and the least, greatest and mean insertion and the skew in ps.
``clock_report.csv`` holds the same rows. A session stops, and the target
fails, when an input file is missing or a group has no sinks.
``make clock_report_bad`` runs the bank level at SS on the two cases in
``tests/cases/flat_clock_bad``, a missing parasitics file and a bank netlist
without registers (``l1d_bank.v``, with an SPEF of one net), and passes only
if each fails with the message that ``expected_failures`` gives.

Target checks
-------------

``scripts/check_targets.py`` reads each level's final DEF
(``layout/final.def``), its ``report.json``, its IR drop files
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``), the level's limits file
and, for the bank, the flow settings and the kit's LEF files. It prints one
line per target with the figure, the bound and PASS or FAIL, and exits with 1
when a target fails or when any input is missing or cannot be read. Run it on
one level as::

    python3 scripts/check_targets.py bank --signoff build/signoff_bank \
        --limits signoff/l1d_bank.limits.toml --liberty TT.lib --config flow/l1d_bank/config.mk

``make signoff_targets`` runs it on both levels and keeps the output in
``build/targets``.

========================  ==============================================  ======================================
target                    figure                                          bound
========================  ==============================================  ======================================
bank utilization          cells, taps and macros over the core, which     53.5 to 54.5%
                          the layout's rows give and ``CORE_AREA`` must
                          match; fill and decap left out
bank pin sides            spine ports (``ld0_*``, ``ld1_*``, ``wake_*``,  every pin on its edge
                          ``clk``, ``rst_n``) on the south edge, the
                          other ports on the north edge
bank SLVT share           SLVT cells over standard cells, fill, decap     at most 25%
                          and taps left out
bank placed instances     sign-off's ``placed_cells``                     19,100 within 10%
top aspect                die width over height                           1.8 to 2.2
top channels              gap between neighbouring banks in a row         more than 0 and at most 12 um
top spine                 gap between the two rows of banks               more than 0 and at most 12 um
top north margin          core top to the north row                       at least 39.5 um
top south margin          south row to the core bottom                    at least 44.9 um
top pin sides             ``core_*`` and ``clk`` west, ``l2_*`` east,     every pin on its edge
                          the AHB-Lite, TAP, reset, scan and test pins
                          and ``hclk`` south
top SLVT share            as for the bank, the top's own cells            at most 25%
SLVT share in all         the top's cells and eight banks                 at most 25%
top placed instances      sign-off's ``placed_cells`` of the top's own    45,600 within 10%
                          cells
placed instances in all   the top's and eight banks' ``placed_cells``     208,000 within 10%
IR drop per rail          worst drop of a cell or macro in                bank 0.8%, top 1.6% (the limits files)
                          ``ir/NET.voltage.csv``, over the supply of the
                          power corner
IR drop of both levels    the bank's and the top's drop on one rail,      at most 2.4%
                          added
========================  ==============================================  ======================================

The margins are the widths that the top floorplan derives for the buses of
each row (39.5 um), and the south strip's 5.4 um below the south row. The
instance counts leave out fill, decap and taps, as the planning figures do.
The specification plans about 208,000 instances without stating a
tolerance, and the check allows 10% either way. The drop of each rail is
computed again from the voltage file and must agree with the figure in the
report, to within 0.01 points plus 1% of the figure. The supply is the ``nom_voltage`` of
the power corner's Liberty, which is the typical corner unless
``SIGNOFF_POWER_CORNER`` says otherwise. The 2.4% for both levels is the
requirement's 3% at 1.25 times the peak workload.

Bad cases
---------

``make signoff_targets_bad`` runs the check on three cases in ``tests/cases``
and passes only if each fails on every target that its
``expected_failures`` lists:

=========================  ===================================================
case                       contents
=========================  ===================================================
``targets_bad_bank``       a nearly empty bank with a spine port on the L2
                           edge, 40% SLVT, 50,000 placed instances, 1.2% drop
                           on VDD and no VSS voltage file
``targets_bad_top``        a top at 2.5 to 1 with a 14.5 um channel, a 13 um
                           spine, a 35 um north margin, a core port on the
                           south edge, 50% SLVT, 40,000 instances, 2% drop on
                           VDD and a VSS drop that its report understates,
                           over the bad bank
``targets_bad_missing``    a sign-off folder with no layout
=========================  ===================================================

DRC windows
-----------

The sign-off DRC of ASAP7 checks a sample of each die's 10 um windows, and
``--seed N`` draws another sample. Draw more of the bank with::

    signoff run signoff/l1d_bank.toml --only drc --seed N -j 3 --out build/drc_bank_seedN

``make drc_windows`` tallies the windows that the whole runs and the folders
``build/drc_bank_seed*`` and ``build/drc_top_seed*`` drew, with each run's
DRC verdict, and lists the bank's windows that none drew. It places each
window from the box around its vias, since the clipped layout keeps every
shape that touches the window whole. ``make drc_windows_probe
DRC_PROBE_SEEDS="..."`` starts a DRC run of the bank for each seed, stops it
once its windows are clipped, and lists the windows that the seed would
draw, so that you can choose draws that cover the die. ``make
drc_windows_bad`` runs the tally on five bad cases, written by
``tests/cases/drc_windows_bad/make_cases.py``, and passes only if each stops
it with the message that ``expected_failures`` gives.

For the revised top, ``make drc_rev2_probe DRC_REV2_PROBE_SEEDS="..."
DRC_REV2_PROBE_OUT=FOLDER`` lists each seed's sample and the windows that the
ECO changed within it, and ``make drc_rev2_windows DRC_REV2_RUNS="..."``
tallies the changed windows that a set of runs drew. Draw with::

    signoff run signoff/l1d_top_rev2.toml --only drc --seed N -j 5 --out build/drc_top_rev2_seedN

Run one ``make`` command at a time in a build folder: each refreshes the
layout steps' stamps first, and commands side by side race on them.
