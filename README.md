# cudweed-l1d

The 64 KB level-one data cache of a server core: 4-way, write-back, 64-byte
lines, kept coherent with the L2 over four credit-controlled channels, with
stores to lines not yet owned written at once under a per-byte valid mask.
It is built in ASAP7 for 850 MHz at the slow corner as eight identical bank
partitions (`l1d_bank`, ten SRAM macros each) under one top (`l1d_top`),
with MBIST and scan under an IEEE 1149.1 TAP.

<img src="doc/images/l1d_top_routed.png" width="480" alt="routed l1d_top with its eight l1d_bank instances">

*The routed top, 617.3 x 317.8 um, with its eight banks in two rows of four
either side of the spine (layout of commit `fd98d42`, run `top-v8`).*

## Status

Version 1.0 is signed off. One run of `make signoff` from a clean checkout
of commit `d15488a` into an empty build folder (run `release-b`, 127
minutes) rebuilt both levels from the RTL and passed every step: the bank's
whole run and the top's whole run (which reads that bank run as its level
below) both end in SIGNOFF PASS with `--release` and every goal met, and
flat timing of the top with its eight banks, the clock report, the target
checks, the gate-level simulations of the final netlists and the hand-off
views pass on the same layouts. `signoff/pending` lists nothing.

## Targets and results

Every figure comes from the release run `release-b` on commit `d15488a`,
and the last column names its step. The figures equal those of the earlier
runs on the same layouts at commit `fd98d42` (`bank-final`, `top-final`,
`flat-v8` and `gate-final`), whose whole runs wrote `runs/signoff.csv`.
The run records are in `runs/` (`runs/table.rst` lists them, and
`runs/release.rst` gives the release run), and excerpts of the sign-off
reports in `runs/signoff_excerpts.rst`.

| target | required | measured | step of `release-b` |
|---|---|---|---|
| accesses per cycle, peak workload | 3.0 | 3.000 | `signoff_bank`, bench `test=workload` |
| fill beats per cycle, 8 banks | 1.0 | 1.000 | `signoff_bank`, bench `test=fill_burst` |
| load hit latency | at most 7 cycles | 6 | `signoff_bank`, bench `test=workload` |
| sustained miss stream, clean and dirty victims | recorded | 0.577 beats per cycle | `signoff_bank`, bench `test=miss_stream` |
| bank setup and hold, every mode and corner | met at 1.176 ns | setup +119.1 ps at SS, hold +13.6 ps at FF | `signoff_bank` |
| top setup and hold, every mode and corner | met at 1.176 ns | setup +32.1 ps at SS, hold +5.3 ps at FF | `signoff_top` |
| flat timing, both levels, ports included | met | setup +27.8 ps at SS, hold +5.2 ps at FF, every mode; slew +26.0 ps, capacitance +8.9 fF | `flat_timing` |
| bank IR drop | at most 0.8% | 0.50% VDD, 0.55% VSS | `signoff_bank` |
| top IR drop, from the bumps | at most 1.6% | 0.61% VDD, 0.60% VSS | `signoff_top` |
| IR drop of both levels together | at most 2.4% | 1.11% VDD, 1.15% VSS | `signoff_targets` |
| power at the workload, TT | recorded | 321.7 mW (301.2 mW in the eight banks, 37.6 mW a bank alone) | `signoff_top`, `signoff_bank` |
| DRC, LVS, router violations | clean | clean at both levels; DRC draws 113 of the bank's 143 windows and 397 of the top's 1,984 | `signoff_bank`, `signoff_top`; bank draws on `release-a` (`runs/drc_windows.rst`) |
| bank outline (goal) | at most 13,400 um2 | 13,218 um2 (121.2 x 109.1 um) | `signoff_bank` goals |
| top outline (goal) | at most 200,000 um2 | 196,181 um2 (617.3 x 317.8 um) | `signoff_top` goals |
| partition utilization, routed | 54 +/- 0.5% | 53.94% | `signoff_targets` |
| top aspect ratio | about 2:1 | 1.94:1 | `signoff_targets` |
| channels between partitions, spine | at most 12 um | 10.15 um, spine 11.88 um | `signoff_targets` |
| placed instances, without fill and taps | about 208,000 in all (bank about 19,100, top about 45,600, each within 10%) | 198,535 in all; bank 18,814, top 48,023 | `signoff_targets` |
| SLVT share | at most 25% | top 4.11% (1,975 of 48,023), both levels 0.99% | `signoff_targets` |
| clock at the top's registers | ports within the limit of the mean | mean 666.8 ps SS, 387.1 ps FF; `clk` port registers within 36.7 ps of the mean against 58.8 | `clock_report`, `signoff_top` clocks |
| scan chains | balanced within 10% | bank 4 chains of 1,256 and 1,257; top 32 bank chains and 4 of 1,575 and 1,576; all 36 shift intact | `gate_scan_bank`, `gate_scan_top` |
| four-state reset | no control output unknown | none unknown, link up 261 cycles after release | `gate_reset_top` |
| MBIST on the final netlist, from the TAP | faults found at their macro and address | one macro and all 80, each with and without a planted fault: pass | `gate_mbist_one`, `gate_mbist_all` |
| mutants caught (all, control) | 85%, 70% | bank 86.7%, 80% (26 of 30, 16 of 20, the design's testbench alone, as a release run counts); top 93.3%, 90% (28 of 30, 18 of 20) | `signoff_bank`, `signoff_top` |
| coverage, lines and branches | 90% | bank 98.6%, 98.1% (the design's testbench alone); top 98.7%, 96.7% | `signoff_bank`, `signoff_top` |
| protocol models | pass | message model and three pipeline configurations pass | `make model`, not a step of the release run |
| grid note | strap layers, pitches, worst drop and place | in `doc/integration.rst` | `signoff_bank`, `signoff_top` |

## Closed and open

Closed: the specification, interface and review table, the RTL of both
levels (frozen), the testbench, constraints for the three modes, both levels
from synthesis to GDS with the bank's abstract, the bumps and the power grid,
the whole sign-off runs of both levels on the final layouts (SIGNOFF PASS,
every goal met), flat timing with the ports counted from the top's own
registers, the clock report of both levels, the target checks, the scan,
four-state reset and MBIST simulations of the final netlists, the hand-off
views and the integration notes. Coverage and the mutants at the top run in
CI.

Open, or not checked:

- DRC: the sign-off DRC of ASAP7 checks a random sample of 10 um windows.
  The bank's whole run and 26 further draws checked 113 of its 143
  windows, and the top's whole run 397 of its 1,984. The rest is not
  checked. Random draws rarely reach the bank's two edge columns on each
  side, where 25 of the 30 windows not drawn lie, and no further draw of
  the top was run (`runs/drc_windows.rst`).
- LVS: ASAP7 has no LVS deck. The LVS check traces metal and vias to the
  cells' pins and extracts no device.
- SRAM timing: the macros have a typical view only, used at every corner
  with a 10% derate. Every timing figure that crosses a macro, and the
  Liberty views built on them, are estimates.
- Mutants: four survive the top's run (5, 15, 92 and 107) and eight the
  bank's (4, 7, 8, 26, 95, 104, 105 and 106) in `release-b`, with the bars
  met at both levels. The bank-alone testbench catches 4 and 104, but a
  release run counts the design's testbench alone (with it, run `bank-final`
  caught 27 of 30 and 17 of 20). `doc/verification.rst` argues the others
  unobservable at the top's ports (the two `pr_hold` terms, 92 and 107,
  after the cases written for them found no legal sequence that shows
  them), by reasoning on the RTL and not by a proof.

## Version 1.0

Version 1.0 is commit `d15488a`, tagged `v1.0`. It was signed off by run
`release-b`: one `make signoff` from a fresh clone of that commit into an
empty build folder, which passed every step in 127 minutes
(`runs/release.rst`). The bank's whole run gave SIGNOFF PASS with 29 checks
passed and its record 22 of 22, and the top's SIGNOFF PASS with 30 checks
passed, goals 4 of 4 and its record 23 of 23. The figures of the table above
are those of that run. The commits after `d15488a` change only the README,
the documents and the run records.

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
| own checks | `scripts/check_floorplan.py`, `scripts/check_top_floorplan.py`, `scripts/check_targets.py`, `scripts/drc_windows.py` |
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
| `make ci` | the test command: the unit benches, bench, coverage, design and lock at both levels, mutants at the top, the bank through placement with its floorplan check, the target checks' bad cases, equivalence and the bank's abstract, the top's synthesis, and the early sign-off of both levels |
| `make bench` | the testbench's runs on the RTL |
| `make bench-bank` | the bank-alone testbench's runs |
| `make bench-bad` | the testbench on copies of the RTL with planted faults, each of which must be caught (about 15 minutes) |
| `make model` | the protocol models (needs the Debian package `rumur`) |
| `make l1d_bank_final`, `make l1d_top_gds` | each level to GDS |
| `make signoff` | both levels to GDS, the whole sign-off runs, flat timing, the clock report, the target checks, the gate-level simulations and the views, outside CI (see `doc/signoff_flow.rst`) |
| `make views` | the hand-off views (see `doc/views.rst`) |
| `make drc_windows` | the DRC windows drawn by the sign-off runs in `build/` |

Build results go to `build/`, which you can point at a cache folder.
