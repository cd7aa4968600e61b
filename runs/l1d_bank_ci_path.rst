Bank steps of the CI path
=========================

CI builds the bank from an empty build folder on every landing. The steps
below were timed one make target at a time, from a removed copy of the build
folder (``BANK=build/ci_bank``), on 8 threads pinned to 8 cores, at
``STAGING_DEPTH`` 12 with clock gating (run ``ci-d12``). The early sign-off
ran on the draft of the bank's configuration, which names the same modes,
budgets and macros as ``signoff/l1d_bank.toml``. Every step passed.

=====================================  ===================================  ========
step                                   make target                          wall (s)
=====================================  ===================================  ========
synthesis                              ``l1d_bank_synth``                   19.1
floorplan, scan flops, gate enables    ``l1d_bank_floorplan``               17.6
global placement and scan stitching    ``l1d_bank_place``                   15.9
repair and detailed placement          ``l1d_bank_place``                   10.6
placement report                       ``l1d_bank_place``                   5.4
DEF                                    ``l1d_bank_def``                     0.4
floorplan check                        ``l1d_bank_check``                   1.7
floorplan check, bad case              ``l1d_bank_check_bad``               0.4
equivalence                            ``l1d_bank_equivalence``             12.5
early sign-off                         ``l1d_bank_early``                   155.6
total                                                                       239.2
=====================================  ===================================  ========

The three rows of ``l1d_bank_place`` split its 31.9 s by the stock flow's
own stage times: 1.5 s for the first global placement, 1.3 s for the pins,
13.1 s for global placement with the chains, 5.7 s for repair and 5.0 s for
detailed placement. The rest is the report session. Detailed placement
therefore fits in CI, and the placed database matched the one in
``build/l1d_bank`` cell for cell. The early sign-off takes two thirds of the
bank's time, most of it in its timing checks of the three modes.

The times rest on one run, while other jobs shared the machine. The
equivalence took 11 to 13 s in each run with clock gating and its hints. The
proof of the earlier netlist without gates took 4 minutes.
