Sign-off excerpts
=================

These lines come from one run of ``make ci`` on a fresh clone of commit
``b0b5fcc`` (21 minutes, all steps passed). The clone stood alone, so the
lock check printed N/A there; in CI it compares the locked limits. The lines
are cut at the end, and the floorplan check's expected failures on its bad
case are left out.

Function at both levels::

    signoff run signoff/l1d_bank.toml --only lock,design,bench --out build/ci/bank_function
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 81 s
    figures: bench_accesses_per_cycle=3 bench_load_hit_latency=6 bench_load_replays_per_cycle=0 ...
             bench_fill_beats_per_cycle=1 bench_miss_stream_beats_per_cycle=0.566
    signoff run signoff/l1d_top.toml --only lock,design,bench,mutants -j 4 --out build/ci/top_function
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        17 of 17 items passed, 105 s
    PASS  mutants      2 of 2 items passed, 840 s
            note: survivor 5 (all): rtl/top/l1d_west_store_queue.v:154: ... same_cycle_load stuck at 1 ...
            note: survivor 6 (all): rtl/bank/l1d_bank_store_queue.v:98: bit 11 of 'addr[g]' stuck at 0 ...
            note: survivor 15 (all): rtl/top/l1d_pipe_stage.v:16: bit 0 of a constant inverted ...
            note: survivor 92 (control): rtl/bank/l1d_bank_pipeline.v:376: 'm_next_set == pr_addr[4:0]' stuck at 0 ...
            note: survivor 108 (control): rtl/bank/l1d_bank_pipeline.v:373: 'fb_slot_sets[4:0] == pr_addr[4:0]' inverted ...

Early sign-off of the placed bank and of the top's synthesized netlist::

    signoff run signoff/l1d_bank.toml --early build/l1d_bank/l1d_bank_placed.def --out build/ci/bank_early
    PASS  placement    2 of 2 items passed, 6 s
    PASS  exceptions   3 of 3 items passed, 119 s
    PASS  constrained  26 of 26 items passed, 119 s
    PASS  sdc          29 of 29 items passed, 121 s
    figures: timed_endpoints=34262 exceptions=8 excepted_endpoints=0
    signoff run signoff/l1d_top.toml --early build/l1d_top/synth/l1d_top.v --out build/ci/top_early
    N/A   placement    a netlist has no taps to judge
    PASS  exceptions   3 of 3 items passed, 107 s
    PASS  constrained  26 of 26 items passed, 108 s
    PASS  sdc          31 of 31 items passed, 109 s
    figures: timed_endpoints=33843 exceptions=13 excepted_endpoints=38264 max_delays_ns=31.176

Layout checks on the placed databases, outside CI (``--only placement,macros,grid``
and ``--only placement,grid``), after the scan cells were tied to the supplies::

    l1d_bank: PASS  placement    4 of 4 items passed, 6 s
              FAIL  grid         7 of 8 items passed, 24 s
                      fail pending/*: nothing fails under the pending row l1d_bank:grid: remove the row
              FAIL  macros       15 of 16 items passed, 26 s
                      fail pending/*: nothing fails under the pending row l1d_bank:macros: remove the row
    l1d_top:  PASS  placement    4 of 4 items passed, 19 s
              FAIL  grid         7 of 8 items passed, 300 s
                      fail pending/*: nothing fails under the pending row l1d_top:grid: remove the row

The top's excepted endpoints are the core-domain registers behind the reset
synchronizer's test-mode path, which the bound on ``rst_n`` covers with
hold dropped. The only failures of the layout checks were pending rows under
which nothing failed, and those rows are removed.
