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

Both levels are signed off by the sign-off command at full size (eight bank
instances, 80 SRAM macros) on the final layouts: the bank's whole run
(`signoff_bank`) and the top's whole run (`signoff_top`, which reads that
bank run as its level below) both end in SIGNOFF PASS on commit `fd98d42`,
with every goal met. Flat timing of the top with its eight banks, the
project's target checks and the gate-level simulations of the final netlists
pass on the same layouts. `signoff/pending` lists nothing.

## Targets and results

Each figure names the run that made it and that run's commit. The run
records are in `runs/` (`runs/table.rst` lists them), and excerpts of the
sign-off reports in `runs/signoff_excerpts.rst`. `bank-final` is the whole
run `signoff_bank` and `top-final` the whole run `signoff_top`, both on
commit `fd98d42`, which wrote the figures of `runs/signoff.csv`
(committed in `ff3af05`).

| target | required | measured | run, commit |
|---|---|---|---|
| accesses per cycle, peak workload | 3.0 | 3.000 | bench `test=workload` in `bank-final`, `fd98d42` |
| fill beats per cycle, 8 banks | 1.0 | 1.000 | bench `test=fill_burst` in `bank-final`, `fd98d42` |
| load hit latency | at most 7 cycles | 6 | bench `test=workload` in `bank-final`, `fd98d42` |
| sustained miss stream, clean and dirty victims | recorded | 0.577 beats per cycle | bench `test=miss_stream` in `bank-final`, `fd98d42` |
| bank setup and hold, every mode and corner | met at 1.176 ns | setup +119.1 ps at SS, hold +13.6 ps at FF | `bank-final`, `fd98d42` |
| top setup and hold, every mode and corner | met at 1.176 ns | setup +32.1 ps at SS, hold +5.3 ps at FF | `top-final`, `fd98d42` |
| flat timing, both levels, ports included | met | setup +27.8 ps at SS, hold +5.2 ps at FF, every mode; slew +26.0 ps, capacitance +8.9 fF | `flat-v8`, `fd98d42` |
| bank IR drop | at most 0.8% | 0.50% VDD, 0.55% VSS | `bank-final`, `fd98d42` |
| top IR drop, from the bumps | at most 1.6% | 0.61% VDD, 0.60% VSS | `top-final`, `fd98d42` |
| IR drop of both levels together | at most 2.4% | 1.11% VDD, 1.15% VSS | `signoff_targets` on `bank-final` and `top-final`, `fd98d42` |
| power at the workload, TT | recorded | 321.7 mW (301.2 mW in the eight banks, 37.6 mW a bank alone) | `top-final`, `bank-final`, `fd98d42` |
| DRC, LVS, router violations | clean | clean at both levels; DRC draws 58 of the bank's 143 windows and 397 of the top's 1,984 | `bank-final`, `drc_bank_seed4`, `top-final`, `fd98d42` |
| bank outline (goal) | at most 13,400 um2 | 13,218 um2 (121.2 x 109.1 um) | `bank-final`, `fd98d42` |
| top outline (goal) | at most 200,000 um2 | 196,181 um2 (617.3 x 317.8 um) | `top-final`, `fd98d42` |
| partition utilization, routed | 54 +/- 0.5% | 53.94% | `signoff_targets`, `fd98d42` |
| top aspect ratio | about 2:1 | 1.94:1 | `signoff_targets`, `fd98d42` |
| channels between partitions, spine | at most 12 um | 10.15 um, spine 11.88 um | `signoff_targets`, `fd98d42` |
| placed instances, without fill and taps | about 208,000 in all (bank about 19,100, top about 45,600, each within 10%) | 198,535 in all; bank 18,814, top 48,023 | `signoff_targets`, `fd98d42` |
| SLVT share | at most 25% | top 4.11% (1,975 of 48,023), both levels 0.99% | `signoff_targets`, `fd98d42` |
| clock at the top's registers | ports within the limit of the mean | mean 666.8 ps SS, 387.1 ps FF; `clk` port registers within 36.7 ps of the mean against 58.8 | `clock_report` on `top-v8`, `top-final`, `fd98d42` |
| scan chains | balanced within 10% | bank 4 chains of 1,256 and 1,257; top 32 bank chains and 4 of 1,575 and 1,576; all 36 shift intact | `gate-final`, `fd98d42` |
| four-state reset | no control output unknown | none unknown, link up 261 cycles after release | `gate-final`, `fd98d42` |
| MBIST on the final netlist, from the TAP | faults found at their macro and address | one macro and all 80, each with and without a planted fault: pass | `gate-final`, `fd98d42` |
| mutants caught (all, control) | 85%, 70% | bank 90%, 85% (27 of 30, 17 of 20); top 93.3%, 90% (28 of 30, 18 of 20) | `bank-final`, `top-final`, `fd98d42` |
| coverage, lines and branches | 90% | bank 99.0%, 98.4%; top 98.7%, 96.7% | `bank-final`, `top-final`, `fd98d42` |
| protocol models | pass | message model and three pipeline configurations pass | `make model` |
| grid note | strap layers, pitches, worst drop and place | in `doc/integration.rst` | `bank-final`, `top-final`, `fd98d42` |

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
  The bank's whole run and one further draw (seed 4) checked 58 of its 143
  windows, and the top's whole run 397 of its 1,984. The rest is not
  checked. Random draws rarely reach the bank's west and east edge columns,
  so every window was not reached (`runs/drc_windows.rst`).
- LVS: ASAP7 has no LVS deck. The LVS check traces metal and vias to the
  cells' pins and extracts no device.
- SRAM timing: the macros have a typical view only, used at every corner
  with a 10% derate. Every timing figure that crosses a macro, and the
  Liberty views built on them, are estimates.
- Mutants: four survive the top's run (5, 15, 92 and 107 in `top-final`)
  and six the bank's (7, 8, 26, 95, 105 and 106 in `bank-final`), with the
  bars met at both levels. `doc/verification.rst` argues each of them
  unobservable at the top's ports (the two `pr_hold` terms, 92 and 107,
  after the cases written for them found no legal sequence that shows
  them), by reasoning on the RTL and not by a proof.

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
