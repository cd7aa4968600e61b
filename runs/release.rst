Release runs
============

A release is signed off by one run of ``make signoff`` from a clean
checkout. Each run below was made in a fresh clone of the named commit, with
``build`` pointing at an empty folder, as one command::

    make signoff SIGNOFF_BANK_JOBS=7 SIGNOFF_TOP_JOBS=11

``signoff/pending`` listed nothing at every commit below, so every whole run
was made with ``--release`` and its ``record`` check compared the figures
with ``runs/signoff.csv``.

Release 1.0
-----------

First run (release-a)
~~~~~~~~~~~~~~~~~~~~~

Run ``release-a`` on commit ``08f3761`` rebuilt both levels from the RTL and
passed every step but the last. Its times come from the start of the command
and the dates of the files each step wrote.

===================  ==========  ===============  ==========================================
step                 verdict     ended            figures
===================  ==========  ===============  ==========================================
bank layout          built       3 min            the bank to GDS and its abstract
``signoff_bank``     PASS        30 min           29 passed, record 22 of 22, 1,658 s
top layout           built       16 min           flow setup +31.8 ps SS, hold +5.2 ps FF
``signoff_top``      PASS        111 min          30 passed, record 23 of 23, 4,817 s
``flat_timing``      pass        112 min          setup +27.8 ps SS, hold +5.2 ps FF
``clock_report``     pass        113 min          top registers 630.8 to 703.5 ps SS
``signoff_targets``  pass        113 min          0 failing at either level
gate simulations     pass        114 min          36 chains, reset, MBIST one and all
``views``            failed      114 min          stopped at the top's SS Liberty view
===================  ==========  ===============  ==========================================

The views step stopped after writing the top's SS view::

    mv build/views/l1d_top/l1d_top_ss.lib.new build/views/l1d_top/l1d_top_ss.lib
    /bin/sh: 1: Syntax error: Unterminated quoted string
    make[2]: *** [flow/views.mk:151: build/views/l1d_top/l1d_top_ss.lib] Error 2
    signoff: failed: views

The views step writes a note of each view's source for its manifest, quoted
in single quotes, and the note of the top's Liberty views reads "with
sign-off's SS.spef". The apostrophe ended the quote. The note came in with
the commit that added the views to ``make signoff`` (``5c7bd53``), and the
views recorded in ``doc/views.rst`` were built before it. Commit
``d15488a`` quotes each apostrophe in a note. With that change ``make
views`` in the same folder built all 24 views and the manifest. Since the
run had failed, it was repeated whole on the fixed commit.

The bank of this run served the further DRC draws of ``runs/drc_windows.rst``.

Release run (release-b)
~~~~~~~~~~~~~~~~~~~~~~~

Run ``release-b`` on commit ``d15488a`` passed every step in 127 minutes and
printed ``signoff: every step passed``. The top's whole run took longer than
in ``release-a`` because four DRC draws of the bank ran beside it on four
cores.

===================  ==========  ===============  ==========================================
step                 verdict     ended            figures
===================  ==========  ===============  ==========================================
bank layout          built       3 min            the bank to GDS and its abstract
``signoff_bank``     PASS        34 min           29 passed, record 22 of 22
top layout           built       14 min           flow setup +31.8 ps SS, hold +5.2 ps FF
``signoff_top``      PASS        122 min          30 passed, goals 4 of 4, record 23 of 23
``flat_timing``      pass        124 min          setup +27.8 ps SS, hold +5.2 ps FF
``clock_report``     pass        125 min          top registers 630.8 to 703.5 ps SS
``signoff_targets``  pass        125 min          0 failing at either level
gate simulations     pass        126 min          36 chains, reset, MBIST one and all
``views``            pass        127 min          24 views and the manifest, 763 MB
===================  ==========  ===============  ==========================================

The verdicts of the whole runs::

    PASS  drc          3 of 3 items passed, 5281 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS l1d_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS l1d_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

MBIST from the TAP on the top's signed-off netlist, with a planted fault::

    mbist_top_tb.dut.u_bank3.u_data2.u_macro: stuck-at-1 fault at address 91 bit 17
    mbist: start on macro 32 (bank 3, macro 2 of the bank), expecting a fault at macro 32 address 91
    mbist: MBIST_STAT after the run: running 0 done 1 refused 0 fail 1 macro 32 address 91, read 3469 cycles after the start
    mbist: result fault at macro 32 address 91, as expected
    mbist: PASS

The figure lines of both runs (whole runs, flat timing, clock report, target
checks, chains, reset and MBIST, 111 lines in all) are the same in
``release-a`` and ``release-b``, and equal those of the runs on ``fd98d42``
in the table of runs. Under ``--release`` the bank's mutant and coverage
checks count the design's testbench alone: 26 of 30 and 16 of 20 mutants
(86.7% and 80%), and 98.6% of lines and 98.1% of branches, against 27 of 30,
17 of 20, 99.0% and 98.4% with the bank-alone testbench in ``bank-final``.
The top's figures are the same either way.

The release's bank, netlists and abstract equal those of ``release-a`` byte
for byte, and its GDS differs only in the dates of the stream's library and
cell records (KLayout's layout comparison finds them equal).

Not done in the release run: the protocol models (``make model``) and the
testbench's bad cases, which are not steps of ``make signoff``. CI passed on
a clean clone of ``d15488a`` with an empty home folder in 27 minutes, beside
this run.

Release 1.1
-----------

Release 1.1 is revision 2: ``make signoff`` rebuilds the 1.0 bank and top,
runs the ECO stage on the routed 1.0 top, and signs off the bank and the
revised top (``signoff/l1d_top_rev2.toml``). ``signoff/pending`` listed
nothing at each commit below, so both whole runs were made with
``--release``.

First run (release-c)
~~~~~~~~~~~~~~~~~~~~~

Run ``release-c`` on commit ``2243673`` took 105 minutes and failed. Its
layouts were built as in 1.0: the bank in 2 minutes, and the 1.0 top, its
bumps and the ECO stage in 13 minutes (223 cells added, none removed, 355
nets routed again by the stage, flow setup +31.8 ps at SS and hold +5.8 ps
at FF).

===================  ==========  ===============  ==========================================
step                 verdict     ended            figures
===================  ==========  ===============  ==========================================
bank layout          built       2 min            the bank to GDS and its abstract
``signoff_bank``     FAIL        27 min           every check but ``record``: 21 of 22
top layout           built       15 min           ECO: 223 added, 0 removed, 355 nets
``signoff_top``      FAIL        101 min          17 passed, DRC 4,456 s, ``lvs``,
                                                  ``frozen`` 11 of 11, ``slack``, ``clocks``;
                                                  ``design`` and 13 later checks failed
``flat_timing``      pass        102 min          setup +27.8 ps SS, hold +5.8 ps FF
``clock_report``     pass        103 min          top registers 630.8 to 703.5 ps SS
``signoff_targets``  fail        103 min          the top's IR drop unknown
gate simulations     4 failed    104 min          ``gate_store_stalls`` passed (383 of 383);
                                                  scan, reset and MBIST found no gate bench
``views``            pass        105 min          24 views and the manifest
===================  ==========  ===============  ==========================================

It had two causes.

- The bank's ``record`` check found three figures of its bench missing from
  ``runs/signoff.csv``: ``bench_fillack_order_offsets``,
  ``bench_fillack_order_close`` and ``bench_fillack_order_min_gap``. The
  bank's bench runs the design's testbench, and the FillAck ordering sweep
  added to its ``races`` run writes these three figures, but the bank's
  record had been written before it. Commit ``6ef80ae`` records the bank's
  whole run again with ``--record`` on the same layout (SIGNOFF PASS, 28
  checks passed, ``record`` not applicable), which adds the three rows.
- The layout steps of ``make signoff`` built the ECO's GDS and the flow's
  timing of the revised top, but neither the patched sources
  (``build/l1d_top_rev2/src``) nor the patched RTL's synthesis
  (``build/l1d_top_rev2/synth/l1d_top.v``). In the working folders these had
  been built by earlier targets, so no run had missed them. In a clean
  checkout the revised top's ``design`` check, and with it the bench,
  coverage, mutants, size, equivalence, power, IR, levels, goals and record
  checks, had nothing to read, the target checks found no IR drop for the
  top, and the scan, reset and MBIST simulations no gate-level bench.
  Commit ``b482007`` adds ``l1d_top_rev2_sources`` and
  ``l1d_top_rev2_synth`` to the top's layout steps. In the same folder, with
  these two targets built, ``signoff run --only design,size`` on the revised
  top passed both, and ``make gate_reset_top`` passed.

Second run (release-d)
~~~~~~~~~~~~~~~~~~~~~~

Run ``release-d`` on commit ``b482007`` did not end: its machine was shut
down during the top's whole run. Its last reading, 70 minutes after the
start, showed the bank's whole run passed (SIGNOFF PASS with ``--release``,
29 passed) and the top's past its ``ir`` check with DRC still running. Its
build folder was lost with the machine, and none of its figures are used
here.

Release run (release-e)
~~~~~~~~~~~~~~~~~~~~~~~

Run ``release-e`` on commit ``b482007`` passed every step in 57 minutes and
printed ``signoff: every step passed``. It ran on a new machine, in a fresh
clone with an empty home folder, with ``build`` pointing at an empty folder;
its steps ran faster than on the machine of the earlier runs (the top's DRC
took 2,308 s against 4,456 s in ``release-c``). The times come from the start
of the command and the dates of the files each step wrote.

===================  ==========  ===============  ==========================================
step                 verdict     ended            figures
===================  ==========  ===============  ==========================================
bank layout          built       1 min            the bank to GDS and its abstract
top layout           built       7 min            1.0 top, bumps, patched sources and
                                                  synthesis, ECO (223 added, 0 removed,
                                                  355 nets), flow setup +31.8 ps SS,
                                                  hold +5.8 ps FF
``signoff_bank``     PASS        16 min           29 passed, goals 1 of 1, record 25 of 25
``signoff_top``      PASS        55 min           31 passed, ``frozen`` 11 of 11,
                                                  goals 6 of 6, record 28 of 28
``flat_timing``      pass        56 min           setup +27.8 ps SS, hold +5.8 ps FF,
                                                  slew +25.9 ps, capacitance +8.9 fF
``clock_report``     pass        56 min           top registers 630.8 to 703.5 ps SS
``signoff_targets``  pass        56 min           0 failing at either level
gate simulations     pass        57 min           36 chains, reset, MBIST one and all,
                                                  STORE_STALLS 383 after 383 counted
``views``            pass        57 min           24 views and the manifest, 765 MB
===================  ==========  ===============  ==========================================

The verdicts of the whole runs::

    PASS  frozen       11 of 11 items passed, 250 s
            note: clock_tree: frozen.except allows 35 changes
    PASS  mutants      2 of 2 items passed, 844 s
    PASS  drc          3 of 3 items passed, 2308 s
            note: the deck ran on 397 of the die's 1984 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS l1d_top_rev2: 31 passed; not applicable: antenna, rebuilt, faults

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS l1d_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure that the two whole runs wrote to their ``report.json`` and that
``runs/signoff.csv`` holds (23 of the bank, 26 of the revised top) equals the
file's value to the six digits it keeps, so the revised top's figures are
those of ``rev2-final`` on ``afe3b3f``, whose layout inputs are those of
``b482007`` (the commits between them change documents, run records and
``flow/signoff.mk``). The flat timing, clock report, target and gate-level
figures equal those of ``flat-rev2``, ``clock-rev2``, ``targets-rev2`` and
``gate-rev2``.

The 1.0 databases were rebuilt exactly: the bank's sign-off netlist has the
sha256 (``04402c13be21``) of ``signoff_bank`` in ``release-b``, and the 1.0
top's routed netlist that of run ``top-v8`` (``12cfcc4bb5b4``), as listed in
``gate_simulation.rst``. The revised top's routed netlist has sha256
``138ccdaeb65c`` and its sign-off netlist ``373cacbc4a4d``.

Not done in the release run: the protocol models (``make model``), the
testbench's bad cases and the bank-alone testbench, which are not steps of
``make signoff``.

Release 1.2
-----------

Run ``release-f`` on commit ``0dcf22d`` (the bank ECO and revision 2) passed
every step in 52 minutes, from 11:39 to 12:31, and printed ``signoff: every
step passed``.

===================  ==========  ==========================================
step                 verdict     figures
===================  ==========  ==========================================
bank layout          built       the 1.0 bank, the patched sources, the
                                 bank ECO to GDS and its abstract
``signoff_bank``     PASS        bank ECO, 31 passed, ``[frozen]`` 6 of 6,
                                 goals 3 of 3, record 29 of 29, the planted
                                 1.0 merge caught
top layout           built       the 1.0 top, revision 2's ECO, its GDS with
                                 the bank ECO merged, flow timing
``signoff_top``      PASS        31 passed, ``[frozen]`` 11 of 11, goals 6
                                 of 6, record 30 of 30
``flat_timing``      pass        setup +27.8 ps SS, hold +5.8 ps FF, slew
                                 +25.9 ps, capacitance +8.9 fF
``clock_report``     pass        mean 666.8 ps SS, 387.1 ps FF over 6,275
                                 top registers
``signoff_targets``  pass        0 failing; 198,782 placed instances
gate simulations     pass        36 chains, reset (424 cycles), MBIST one
                                 and all, STORE_STALLS
``views``            pass        24 files and the manifest
===================  ==========  ==========================================

Both whole runs gave SIGNOFF PASS with ``--release``. The routed netlists of
the 1.0 bank (``9b55c3a7fbf1``), the 1.0 top (``12cfcc4bb5b4``) and the
revised top (``138ccdaeb65c``) have the sha256 of ``release-e``'s, and the
bank ECO's (``d07b31f3b4fc``) that of the runs of ``runs/l1d_bank_eco.rst``.
The protocol models and the testbench's bad cases are not steps of the
release run and were not run on this commit.
