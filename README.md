# cudweed-l1d

The 64 KB level-one data cache of a server core: 4-way, write-back, 64-byte
lines, kept coherent with the L2 over four credit-controlled channels, with
stores to lines not yet owned written at once under a per-byte valid mask.
It is built in ASAP7 for 850 MHz at the slow corner as eight identical bank
partitions (`l1d_bank`, ten SRAM macros each) under one top (`l1d_top`),
with MBIST and scan under an IEEE 1149.1 TAP.

<img src="doc/images/l1d_top_routed.png" width="480" alt="routed l1d_top with its eight l1d_bank instances">

*The routed top, 617.3 x 317.8 um, with its eight banks in two rows of four
either side of the spine (layout of commit `fd98d42`, run `top-v8`). The
revised top of revision 2 looks the same at this scale: its 223 new cells lie
in the west hub and the south strip.*

<img src="doc/images/l1d_top_rev2_eco.png" width="640" alt="south strip of the revised top with the ECO cells highlighted">

*The south strip of the revised top from x = 325 to 450 um and y = 0 to 20 um,
with 206 of the ECO's 223 cells highlighted in green: the STORE_STALLS
counter and most of the patch logic at the D inputs of the changed registers
(layout of commit `b482007`, run `release-e`, drawn by `make
l1d_top_rev2_image`). Of the other 17, seven patch cells lie further west in
the strip, five in the west hub (the stall event register and the port
closure among them) with a repair buffer near it, and two repair buffers and
two counter cells on the strip's north edge.*

## Status

Version 1.2 is signed off and released: commit `0dcf22d`, run
`release-f`. It mends the banks' fill merge, which lost a stored word 7 when
three fills merged back to back while no writeback message could leave, as
an ECO on the routed 1.0 bank (three cells, nine rerouted nets), under the
revised top of revision 2 (1.1). One `make signoff` from a fresh clone of
`0dcf22d` into an empty build folder rebuilt both levels of 1.0, the bank
ECO and revision 2, and passed every step in 52 minutes: SIGNOFF PASS with
`--release` for the bank ECO (31 passed, `[frozen]` 6 of 6, goals 3 of 3,
record 29 of 29, the planted 1.0 merge caught) and the revised top over
it (31 passed, `[frozen]` 11 of 11, goals 6 of 6, record 30 of 30),
flat timing, the clock report, the target checks, the gate-level simulations
and the views (`runs/release.rst`). It rebuilt the 1.0 bank's and both tops'
routed netlists byte for byte. Versions 1.0 (`d15488a`, tag `v1.0`) and 1.1
(`b482007`, tag `v1.1`) stay buildable from their tags. What is not checked
is listed under "Closed and open".

## Targets and results

Each figure names its run and the commit of the layout it was measured on.
Every figure but the DRC draws comes from the release run `release-f` of
commit `0dcf22d`: the whole sign-off runs of the bank ECO (`signoff_bank`)
and of the revised top (`signoff_top`), and the steps `flat_timing`,
`clock_report`, `signoff_targets` and the gate-level simulations of `make
signoff`. They equal the figures of `release-e` (1.1) but for the placed
instances, the bank ECO's cells and the new merge case. The run records are
in `runs/` (`runs/table.rst` lists them, `runs/l1d_bank_eco.rst` gives the
bank ECO, `runs/l1d_top_rev2_eco.rst` revision 2 and `runs/release.rst` the
release runs), and excerpts of the sign-off reports are in
`runs/signoff_excerpts.rst`. The bank ECO's further DRC draw (run
`bank-eco-d7`) was made on its layout of `33b8815`, whose routed netlist
equals `release-f`'s, and the revised top's draws by run `rev2-drc` on its
layout rebuilt from `b482007`, equal to `release-f`'s (`runs/drc_windows.rst`).

| target | required | measured | run (commit) |
|---|---|---|---|
| accesses per cycle, peak workload | 3.0 | 3.000 | `release-f` bench `test=workload` of both whole runs (`0dcf22d`) |
| fill beats per cycle, 8 banks | 1.0 | 1.000 | `release-f` `signoff_top` bench `test=fill_burst` (`0dcf22d`) |
| load hit latency | at most 7 cycles | 6 | `release-f` bench `test=workload` of both whole runs (`0dcf22d`) |
| sustained miss stream, clean and dirty victims | recorded | 0.577 beats per cycle | `release-f` `signoff_top` bench `test=miss_stream` (`0dcf22d`) |
| request ordering against FillAck | no request before the FillAck of its id | 140 offsets of the FillAck on the top's paths, closest request 2 edges after it; 80 steps on the bank's port, closest 2 edges | `release-f` bench `test=races` of both whole runs and the bank-alone bench `fillack_then_request` of `signoff_bank` (`0dcf22d`) |
| stored bytes kept by a fill merge held behind waiting FillAcks | no stored byte overwritten | the stored word 7 survives three fills merged back to back with the writeback channel blocked; the 1.0 merge, planted back, fails the bench | `release-f` bench `test=races` (`merge_hold`) of both whole runs, bank-alone `merge_hold` and the fault `merge_hold_dropped` of `signoff_bank` (`0dcf22d`) |
| bank setup and hold, every mode and corner | met at 1.176 ns | setup +119.1 ps at SS, hold +13.6 ps at FF (bank ECO) | `release-f` `signoff_bank` (`0dcf22d`) |
| top setup and hold, every mode and corner | met at 1.176 ns | setup +32.1 ps at SS, hold +5.3 ps at FF | `release-f` `signoff_top` (`0dcf22d`) |
| flat timing, both levels, ports included | met | setup +27.8 ps at SS, hold +5.8 ps at FF, every mode; slew +25.9 ps, capacitance +8.9 fF | `release-f` `flat_timing` (`0dcf22d`) |
| bank IR drop | at most 0.8% | 0.50% VDD, 0.55% VSS | `release-f` `signoff_bank` (`0dcf22d`) |
| top IR drop, from the bumps | at most 1.6% | 0.61% VDD, 0.60% VSS | `release-f` `signoff_top` (`0dcf22d`) |
| IR drop of both levels together | at most 2.4% | 1.11% VDD, 1.15% VSS | `release-f` `signoff_targets` (`0dcf22d`) |
| power at the workload, TT | recorded | 321.8 mW (301.2 mW in the eight banks, 37.6 mW a bank alone) | `release-f` `signoff_top`, `signoff_bank` (`0dcf22d`) |
| DRC, LVS, router violations | clean | clean at both levels; DRC draws 113 of the 1.0 bank's 143 windows, 57 of the bank ECO's and both of the 2 windows that it changed, 841 of the revised top's 1,984 and 84 of the 99 windows that revision 2 changed | `release-f` `signoff_bank`, `signoff_top` (`0dcf22d`); the bank ECO's draw on seed 7, run `bank-eco-d7` (`33b8815`); the revised top's six draws (default, seeds 7, 37, 40, 43, 46) on its layout rebuilt from `b482007`, run `rev2-drc`; the 1.0 bank's further draws on the bank of `release-a`; draws in `runs/drc_windows.rst` |
| ECO cells added, removed and resized (goal) | at most 1% of the top (480) and of the bank (188) | top 223 added, 0 removed, 0 resized (0.46%); bank 3 added, 0 removed, 0 resized (0.02%) | `release-f` `signoff_top`, `signoff_bank` goals, `[frozen]` (`0dcf22d`) |
| cells of 1.0 moved by the ECOs (goal) | none but resized ones | 0 at both levels | `release-f` `signoff_top`, `signoff_bank` goals (`0dcf22d`) |
| `[frozen]` against the routed 1.0 levels | top: ports, pins, pin order, outline, placement, clock tree, M8, M9, V7, V8 unchanged; bank: ports, pins, pin order, outline, placement, clock tree unchanged | top 11 of 11, the 35 new flops excepted as new clock sinks; bank 6 of 6 | `release-f` `signoff_top`, `signoff_bank` (`0dcf22d`) |
| equivalence with the patched RTL | proved | `equiv` and `rtl` pass at both levels | `release-f` `signoff_top`, `signoff_bank` `equiv`, `rtl` (`0dcf22d`) |
| bank outline (goal) | at most 13,400 um2 | 13,218 um2 (121.2 x 109.1 um) | `release-f` `signoff_bank` goals (`0dcf22d`) |
| top outline (goal) | at most 200,000 um2 | 196,181 um2 (617.3 x 317.8 um) | `release-f` `signoff_top` goals (`0dcf22d`) |
| partition utilization, routed | 54 +/- 0.5% | 53.94% | `release-f` `signoff_targets` (`0dcf22d`) |
| top aspect ratio | about 2:1 | 1.94:1 | `release-f` `signoff_targets` (`0dcf22d`) |
| channels between partitions, spine | at most 12 um | 10.15 um, spine 11.88 um | `release-f` `signoff_targets` (`0dcf22d`) |
| placed instances, without fill and taps | about 208,000 in all (bank about 19,100, top about 45,600, each within 10%) | 198,782 in all; bank 18,817, top 48,246 | `release-f` `signoff_targets` (`0dcf22d`) |
| SLVT share | at most 25% | top 4.09% (1,975 of 48,246), both levels 0.99% | `release-f` `signoff_targets` (`0dcf22d`) |
| clock at the top's registers | ports within the limit of the mean | mean 666.8 ps SS, 387.1 ps FF over 6,275 registers; `clk` port registers within 36.6 ps of the mean against 58.8 | `release-f` `clock_report`, `signoff_top` clocks (`0dcf22d`) |
| scan chains | balanced within 10% | bank 4 chains of 1,256 and 1,257; top 32 bank chains and 4 of 1,575 to 1,609; all 36 shift intact | `release-f` gate-level simulations (`0dcf22d`) |
| four-state reset | no control output unknown | none unknown, 424 clk cycles checked | `release-f` gate-level simulations (`0dcf22d`) |
| MBIST on the final netlist, from the TAP | faults found at their macro and address | one macro and all 80, each with and without a planted fault: pass | `release-f` gate-level simulations (`0dcf22d`) |
| STORE_STALLS on the final netlist | equal to the stall cycles | 383 read after 383 counted | `release-f` gate-level simulations (`0dcf22d`) |
| mutants caught (all, control) | 85%, 70% | bank 86.7%, 80% (26 of 30, 16 of 20, the design's testbench alone, as a release run counts); top 93.3%, 90% (28 of 30, 18 of 20) | `release-f` `signoff_bank`, `signoff_top` (`0dcf22d`) |
| coverage, lines and branches | 90% | bank 98.6%, 98.1% (the design's testbench alone); top 98.9%, 96.8% | `release-f` `signoff_bank`, `signoff_top` (`0dcf22d`) |
| protocol models | pass | message model and three pipeline configurations pass | `make model` on `5a0d4f2` (models as in `0dcf22d`), not a step of the release run |
| grid note | strap layers, pitches, worst drop and place | in `doc/integration.rst` | `release-f` `signoff_bank`, `signoff_top` (`0dcf22d`) |

## Closed and open

Closed: the specification, interface and review table, the RTL of both
levels (frozen at 1.0, with revision 2 and the bank ECO as patches), the
testbench with the revision 2 and merge cases, constraints for the three
modes, both levels from synthesis to GDS with the bank's abstract, the bumps
and the power grid, the ECO of revision 2 on the routed 1.0 top, the bank
ECO on the routed 1.0 bank, and release 1.2: the clean-checkout run
`release-f` of `make signoff` with the whole sign-off runs of the bank ECO
and the revised top (SIGNOFF PASS with `--release`, every goal met), flat
timing, the clock report, the target checks, the scan, four-state reset,
MBIST and STORE_STALLS simulations of the final netlists, and the views. The
request ordering against FillAck is settled: directed cases found no request
ahead of its FillAck (`doc/verification.rst`). `signoff/pending` lists
nothing. CI (`make ci`) passed in 15 minutes on a clean clone of `0dcf22d`
with an empty home folder, with its sign-off function runs on 12 cores
(`CI_JOBS`).

Open, or not checked:

- DRC: the sign-off DRC of ASAP7 checks a random sample of 10 um windows.
  The bank's whole run and 26 further draws checked 113 of its 143
  windows. On the revised top, six draws (the whole run's sample and seeds
  7, 37, 40, 43 and 46, the last four chosen by reading 19 seeds' samples
  ahead) checked 841 of its 1,984 windows, 84 of them among the 99 that hold
  the ECO's new cells and rerouted wires; all passed. The 15 changed windows
  not drawn, nine of them in the south strip's two lowest rows, which a
  sample seldom reaches, are listed in `runs/drc_windows.rst`. The bank
  ECO's whole run and a draw on seed 7 checked 57 of its 143 windows, both
  windows that it changed among them. The rest is not checked.
- LVS: ASAP7 has no LVS deck. The LVS check traces metal and vias to the
  cells' pins and extracts no device.
- SRAM timing: the macros have a typical view only, used at every corner
  with a 10% derate. Every timing figure that crosses a macro, and the
  Liberty views built on them, are estimates.
- Mutants: four survive the revised top's run (5, 15, 92 and 107, as in
  1.0) and eight the bank ECO's (4, 7, 8, 26, 95, 104, 105 and 106), in
  `release-f` as in `release-b`, with the bars met at both levels.
  `doc/verification.rst` argues them unobservable at the top's ports by
  reasoning on the RTL, not by a proof.
- Revision 2 tests: a link reset without `rst_n` in mid-traffic is not
  tested. The counters' 32-bit wrap is tested on the counter module alone
  (`make unit-counters`), not through the register block
  (`doc/verification.rst`).
- Bank ECO tests: the merge case on the top relies on the east hub holding
  no more than about three writeback beats, and sees only the ports. The
  bank-alone case does not depend on the hub. Neither ran at gate level,
  where the ECO rests on `equiv` and `rtl` (`doc/verification.rst`).
- Not steps of the release run: the protocol models (`make model`) and the
  testbench's bad cases (`make bench-bad`), which were run on `5a0d4f2` and
  passed, on the 1.0 and revision 2 RTL, not on the bank ECO's. The
  bank-alone testbench now runs in the bank ECO's whole run.

## Versions

Version 1.2 is commit `0dcf22d`, run `release-f` (`runs/release.rst`). It
keeps revision 2's top and ID and IDCODE values, and its banks are the bank
ECO: `eco/l1d_bank_eco_rtl.patch` and `eco/l1d_bank_eco_tb.patch` are
applied to the same copy under `build/l1d_top_rev2/src` after revision 2's
patches, the patch logic of `eco/bank_patch` is synthesized on its own, and
the ECO stage `flow/l1d_bank_eco/eco.tcl` brings it into the routed 1.0 bank
at the D pin of the merge count (`make l1d_bank_eco_final`). The bank ECO's
configuration `signoff/l1d_bank_eco.toml` includes the bank's locked limits
and holds a `[frozen]` table against the routed 1.0 bank with its own goals.
The revised top reads it as its level below and merges its GDS.

Version 1.0 is commit `d15488a`, tagged `v1.0`. It was signed off by run
`release-b`: one `make signoff` from a fresh clone of that commit into an
empty build folder, which passed every step in 127 minutes
(`runs/release.rst`). The bank's whole run gave SIGNOFF PASS with 29 checks
passed and its record 22 of 22, and the top's SIGNOFF PASS with 30 checks
passed, goals 4 of 4 and its record 23 of 23. It stays buildable from its
tag.

Version 1.1 is revision 2, commit `b482007`, tagged `v1.1`. The frozen RTL,
constraints and layout scripts of 1.0 are unchanged, so `make` still
rebuilds the 1.0 databases exactly.
`eco/l1d_top_rev2_rtl.patch` and the testbench patches in `eco/` are applied
to a copy under `build/l1d_top_rev2/src`, the patch logic of `eco/patch` is
synthesized on its own, and the ECO stage `flow/l1d_top_rev2/eco.tcl` brings
it into the routed 1.0 top at the D inputs of the changed registers, with
every released cell locked (`make l1d_top_rev2_gds`). The revised top's
configuration `signoff/l1d_top_rev2.toml` includes the same locked limits,
reads the bank's run as its level below, and holds a `[frozen]` table
against the routed 1.0 top with its own goals. `make signoff` signs off the
bank and the revised top. It was run as `release-e`: from a fresh clone of
`b482007` into an empty build folder it passed every step in 57 minutes on
a faster machine than `release-b`'s. The bank's whole run gave SIGNOFF PASS
with 29 checks passed and its record 25 of 25 (three figures of the FillAck
ordering sweep added), and the revised top's SIGNOFF PASS with 31 checks
passed, `[frozen]` 11 of 11, goals 6 of 6 and its record 28 of 28. Two
earlier runs of 1.1 did not pass: `release-c` on `2243673` found three
figures missing from the bank's record and the patched RTL not built for
the revised top's checks (fixed in `6ef80ae` and `b482007`), and
`release-d` was cut off by a machine shutdown (`runs/release.rst`).

## Hand-off views

`make views` builds every view from a clean checkout into `build/views`,
nothing of it committed, and lists them in `MANIFEST.txt`: for the bank its
LEF abstract, Liberty at SS, TT and FF, final netlist, SPEF, the SDC of each
mode and GDS; for the top the GDS with the eight banks merged, a LEF
abstract and Liberty at each corner of `l1d_top`, final netlist, SPEF and the
SDC of each mode. `doc/views.rst` gives each view's source; the Liberty
views rest on the SRAMs' typical-only view and are estimates.
`doc/integration.rst` is the guide for placing `l1d_top` in the core.

## Repository

| item | where |
|---|---|
| RTL | `rtl/bank`, `rtl/top`, wrappers in `rtl/lib` (`STAGING_DEPTH` in `rtl/lib/l1d_config.vh`) |
| testbench and reference model | `tb/`, `model/l1d_model.sv`; macro models in `tb/macros`; gate-level benches in `tb/gate`; unit benches in `tests/` |
| protocol models | `model/murphi` |
| constraints | `constraints/l1d_bank`, `constraints/l1d_top` (modes `func`, `shift`, `mbist`) |
| flow settings and hooks | `flow/l1d_bank`, `flow/l1d_top`, `flow/flat_timing.tcl`, `flow/clock_report.tcl`, `flow/signoff.mk`, `flow/views.mk`, `flow/gate_sim.mk` |
| own checks | `scripts/check_floorplan.py`, `scripts/check_top_floorplan.py`, `scripts/check_targets.py`, `scripts/drc_windows.py`, `scripts/eco_windows.py` |
| revision 2 | `eco/` (RTL and testbench patches, patch logic, design file), `flow/l1d_top_rev2.mk`, `flow/l1d_top_rev2/eco.tcl`, `constraints/l1d_top_rev2`, `signoff/l1d_top_rev2.toml` |
| bank ECO | `eco/l1d_bank_eco_*.patch`, `eco/bank_patch`, `eco/l1d_bank_eco.json`, `flow/l1d_bank_eco.mk`, `flow/l1d_bank_eco/eco.tcl`, `constraints/l1d_bank_eco`, `signoff/l1d_bank_eco.toml`, `tests/faults` |
| tool layer (tool names, synthesis scripts, versions, which tool runs each step) | `tools/`, see `tools/README.rst` |
| sign-off configurations and limits | `signoff/`, `design.json`, `designs/l1d_bank.json` |
| documents | `doc/specification.rst`, `doc/interface.rst`, `doc/design_review.rst`, `doc/verification.rst`, `doc/integration.rst`, `doc/views.rst`, `doc/top_floorplan.rst`, `doc/signoff_flow.rst` |
| run records | `runs/` (`runs/table.rst` lists the runs) |

## Use

You need the tools that `tools/README.rst` lists, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`,
which is the project's sign-off.

| command | does |
|---|---|
| `make ci` | the test command: the unit benches (the event counters' on both revisions, with planted faults), bench, coverage, design and lock at both levels and on revision 2, mutants on revision 2, the bank through placement with its floorplan check, the target checks' bad cases, equivalence and the bank's abstract, the synthesis of the top and of revision 2 with its patch logic, and the early sign-off of each level |
| `make bench` | the testbench's runs on the RTL |
| `make unit-counters`, `make unit-counters-bad` | the event counters, their wrap included, on revision 1 and on revision 2's patched copy, and on copies with planted faults that must be caught |
| `make bench-bank` | the bank-alone testbench's runs |
| `make bench-bad` | the testbench on copies of the RTL with planted faults, each of which must be caught (about 15 minutes) |
| `make model` | the protocol models (needs the Debian package `rumur`) |
| `make l1d_bank_final`, `make l1d_top_gds` | each level of 1.0 to GDS |
| `make l1d_top_rev2_gds`, `make l1d_top_rev2_timing` | revision 2: the patched sources, the ECO on the routed 1.0 top, its GDS and the flow's timing of it |
| `make l1d_bank_eco_final`, `make l1d_bank_eco_abstract` | the bank ECO: the patched sources, the ECO on the routed 1.0 bank, its GDS, DEF, netlist and abstract |
| `make l1d_bank_eco_image` | the picture of the bank ECO's cells beside the merge count |
| `make drc_bank_eco_windows`, `make drc_bank_eco_probe` | the windows that the bank ECO changed, drawn by its runs, and the windows each seed would draw |
| `make l1d_top_rev2_image` | the picture of the ECO's cells in the revised top's south strip |
| `make l1d_top_rev2_bench` | the testbench of revision 2 on the patched RTL |
| `make signoff` | both levels of 1.0, the bank ECO and the ECO of revision 2 to GDS, the whole sign-off runs of the bank ECO and the revised top, flat timing, the clock report, the target checks, the gate-level simulations and the views, outside CI (see `doc/signoff_flow.rst`) |
| `make views` | the hand-off views (see `doc/views.rst`) |
| `make drc_windows` | the DRC windows drawn by the sign-off runs in `build/` |
| `make drc_rev2_windows`, `make drc_rev2_probe` | the windows that revision 2 changed, drawn by its runs, and the windows each seed would draw |

Build results go to `build/`, which you can point at a cache folder.
