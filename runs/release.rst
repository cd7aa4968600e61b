Release runs
============

The release is signed off by one run of ``make signoff`` from a clean
checkout. Each run below was made in a fresh clone of the named commit, with
``build`` pointing at an empty folder, as one command::

    make signoff SIGNOFF_BANK_JOBS=7 SIGNOFF_TOP_JOBS=11

``signoff/pending`` listed nothing at both commits, so both whole runs were
made with ``--release`` and their ``record`` checks compared the figures with
``runs/signoff.csv``.

First run (release-a)
---------------------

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
-----------------------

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
