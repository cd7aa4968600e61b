DRC windows
===========

The sign-off DRC of ASAP7 runs the kit's KLayout deck on a sample of the
die's 10 um windows, 36 or a fifth of them, whichever is more, and a run
with ``--seed N`` draws another sample. The bank has 143 windows (13 columns
by 11 rows) and the top 1,984 (62 by 32). ``make drc_windows`` tallies the
windows that a set of runs drew, from the clipped layout of each window in
the run's ``drc`` folder, and lists those of the bank that no run drew
(``scripts/drc_windows.py``). Its bad cases (``make drc_windows_bad``) stop
it on a window without a die boundary or without wiring, a run without
windows, and a report without a DRC check or without a report at all.

Draws on the bank
-----------------

All draws are on the routed bank of aabe9c0, rebuilt at commit ``fd98d42``,
with ``signoff run signoff/l1d_bank.toml --only drc --seed N -j 3 --out
build/drc_bank_seedN``.

==================  =========  ============  ===========  =======  ===========
run                 seed       windows       new          result   time
==================  =========  ============  ===========  =======  ===========
``signoff_bank``    default    36            36           pass     whole run
``drc_bank_seed4``  4          36            22           pass     26 min
``drc_bank_seed11`` 11         stopped       not counted  none     12 windows
==================  =========  ============  ===========  =======  ===========

The draws passed, with no violation outside the rules that the kit's stock
blocks break too (20,006 such markers in 11 rules in ``drc_bank_seed4``).
Together they cover 58 of the bank's 143 windows. Seed 11 was stopped after
12 of its windows to leave the cores to the top's whole run, and its windows
are not counted.

Each draw took about 26 minutes on three cores, far more than the whole
budget allows for the 20 or so random draws that it takes to reach every
window. The samples were therefore read in advance with ``make
drc_windows_probe DRC_PROBE_SEEDS="2 3 5 6 7 8 9 10 12 13 14 15 16"`` (run
``drc-probe``), which starts a DRC run for each seed, stops it as soon as its
windows have been clipped, and lists the windows that the seed would check.
With the default draw and seeds 4 and 11, the union of those 16 samples
reaches 103 windows. After the default draw and seed 4, the best order adds
14, 11, 7, 5, 3, 3, 1 and 1 new windows with seeds 14, 11, 12, 6, 5, 16, 2
and 7, so eight more draws of about 26 minutes each would reach 103 windows
and no more. Only 14 of the 44 windows in columns 0, 1, 11 and 12, along
the bank's west and east edges, appear in any of the 16 samples, so random
draws reach them rarely.

Windows not drawn
-----------------

``make drc_windows`` on ``signoff_bank`` and ``drc_bank_seed4`` lists the 85
windows that no passing draw checked, by row from the south edge::

    drc windows: 58 of 143 windows of 10 um drawn (13 columns, 11 rows)
    drc windows: row 0 not drawn in columns 0 1 2 3 5 6 7 8 11 12
    drc windows: row 1 not drawn in columns 0 1 4 7 8 9 10 11 12
    drc windows: row 2 not drawn in columns 1 2 5 6 7 8 9 10 11 12
    drc windows: row 3 not drawn in columns 0 1 3 5 6 8 9 10 11 12
    drc windows: row 4 not drawn in columns 0 1 2 6 11 12
    drc windows: row 5 not drawn in columns 0 1 8 10 11 12
    drc windows: row 6 not drawn in columns 0 1 2 9 11 12
    drc windows: row 7 not drawn in columns 0 1 3 5 10 11 12
    drc windows: row 8 not drawn in columns 0 1 2 6 8 9 10 11 12
    drc windows: row 9 not drawn in columns 0 1 2 8 10 11 12
    drc windows: row 10 not drawn in columns 0 1 3 10 12

The top was drawn only by its whole run (397 of its 1,984 windows). The
windows not drawn at either level are not checked for DRC.
