# cudweed-l1d

The 64 KB level-one data cache of a server core: 4-way, write-back, 64-byte
lines, kept coherent with the L2 over four credit-controlled channels, with
stores to lines not yet owned written at once under a per-byte valid mask.
It is built in ASAP7 for 850 MHz at the slow corner as eight identical bank
partitions (`l1d_bank`, ten SRAM macros each) under one top (`l1d_top`),
with MBIST and scan under an IEEE 1149.1 TAP.

<img src="doc/images/l1d_bank_routed.png" width="260" alt="routed bank"> <img src="doc/images/l1d_top_routed.png" width="430" alt="routed top">

The block is **not signed off**. Both levels are routed to GDS at full size
(eight bank instances, 80 SRAM macros), and the sign-off command has run
on each. The bank is signed off: its whole run on commit `727e95c`
(`signoff_bank_pass`) ends in SIGNOFF PASS. The top's whole run fails on its
IR drop from the bumps and on the TAP port budgets (since mended in the
constraints), and was stopped before its DRC had finished, so it has no
verdict. Every open item is listed in `signoff/pending`.

## Targets and results

Figures come from the layouts and whole runs of commit `f84d77e`, the
bank's passing run on commit `727e95c` and the bench of that commit. The run that made each is
named; the run records are in `runs/`.

| target | required | measured | run |
|---|---|---|---|
| accesses per cycle, peak workload | 3.0 | 3.000 | bench `test=workload` |
| fill beats per cycle, 8 banks | 1.0 | 1.000 | bench `test=fill_burst` |
| load hit latency | at most 7 cycles | 6 | bench `test=workload` |
| sustained miss stream, clean and dirty victims | recorded | 0.577 beats per cycle | bench `test=miss_stream` |
| bank setup and hold, every mode and corner | met at 1.176 ns | setup +105.1 ps at SS, hold +12.5 ps at FF | `signoff_bank` (whole run) |
| top setup and hold, every mode and corner | met at 1.176 ns | met in all 72 items; setup +9.8 ps at SS, hold +9.8 ps | `signoff_top` (whole run), `top-resetor-m45` |
| flat timing, register paths across both levels | met | setup +8.7 ps at SS, hold +9.8 ps at FF, every mode; port paths -24.4 ps (counted from a mean that includes the banks) | `flat-final` |
| bank IR drop | at most 0.8% | 0.50% VDD, 0.55% VSS | `signoff_bank` |
| top IR drop, from the bumps | at most 1.6% | 6.41% VDD, 7.57% VSS, worst at the bank instances | `signoff_top` |
| DRC, LVS, router violations | clean | bank clean (DRC samples 36 of 143 windows a run; 4 draws run); top LVS and router clean, DRC not finished (119 of 397 windows when the run was stopped) | `signoff_bank_pass`, `drc-seeds`, `signoff_top` |
| partition utilization | 54% | 53.9% placed, 55.3% routed | `signoff_bank` |
| bank instances | about 24,000 | 20,878 routed, without fill | `signoff_bank` |
| top outline | about 2:1 | 617.3 x 313.5 um, 1.97:1 | `top-resetor-m45` |
| channels between partitions | at most 12 um | 10.15 um, spine 11.88 um | `top-resetor-m45` |
| placed instances in all | about 208,000 | 228,086 with taps, 200,040 without (top 61,062 + 8 x 20,878) | `top-resetor-m45`, `signoff_bank` |
| SLVT share | at most 25% | 0% (RVT and LVT only) | `signoff_targets` |
| scan chains | balanced within 10% | bank 4 chains of 1,256 and 1,257; top 32 bank chains and 4 of 1,575 and 1,576; all shift intact | `gate-final2` |
| four-state reset | no control output unknown | none unknown, link up 261 cycles after release | `gate-final2` |
| MBIST on the final netlist | faults found at their address | passes in sign-off's gate-level runs at both levels | `signoff_bank`, `signoff_top` |
| mutants caught (all, control) | 85%, 70% | bank 86.7%, 75% (26 of 30, 15 of 20); top 93.3%, 90% (28 of 30, 18 of 20) | `mut_bank2`, `mut_top2` |
| coverage, lines and branches | 90% | bank 98.6%, 97.8%; top 98.7%, 96.5% | `make ci` |
| protocol models | pass | message model and three pipeline configurations pass | `make model` |

## Closed and open

Closed: the specification, interface and review table, the RTL of both
levels, the testbench, constraints for the three modes, both levels from
synthesis to GDS with the bank's abstract, the bumps and the power grid, the
bank's whole sign-off run (PASS), the top's whole run up to its DRC, flat
timing, the scan shift and four-state reset simulations, and the own target
checks. Coverage runs in CI at both levels. `make signoff` holds every step;
its steps were run one by one this time, not as one command from a clean
checkout.

Open, each in `signoff/pending` with its figure:

- The top's IR drop from the bumps: 6.41% on VDD and 7.57% on VSS against
  1.6%, worst at the bank instances (44.9 mV at `u_bank1`). The grid over
  the banks (M7 straps and V6 cuts onto the banks' M6 pins) needs more
  straps and cuts, and the top's own cells reach 2.8%.
- The top's levels check reads the bank run that the top was judged with
  (`signoff_bank`), which was OPEN on mutants. The bank's PASS came in a
  later run (`signoff_bank_pass`), against which the top has not been run.
- The top's DRC: its whole run draws 397 windows of the die and had checked
  119 when it was stopped, about three hours short of the end. Its mutants,
  levels and record checks were not reached; the mutants were judged apart
  (`mut_top2`), and `runs/signoff.csv` has no row of the top yet.
- The TAP port delays (`tdi`, `tms`, `tdo`) failed the sdc check of the
  top's whole run, because they counted from `tck` itself rather than the
  mean arrival at its registers. The constraints now use the mean arrival,
  and the sdc check passes on the same layout (`sdc_top_fix`); the whole run
  has not been repeated.
- The routed bank is at 55.3% utilization against 54%, because the clock
  tree, hold buffers and SRAM clock buffers added 1.4 points to the placed
  53.9%.
- The top's own logic has 47,272 placed instances without taps against about
  16,000 planned, most of them repeaters on the 500 um buses, and the bank
  20,878 against about 24,000.
- The sign-off DRC samples 36 of the 143 windows of a die per run. Four
  draws were run on the bank; the rest of each die is not checked. ASAP7 has
  no LVS deck: the LVS check traces metal and vias to the cells' pins and
  extracts no device.

## RTL freeze

The RTL is frozen from commit `8dc7f4f`, on which both layouts and the whole
sign-off runs are built. A later change to `rtl/` needs a reason from a
report, a review or a failing test, named in its commit message.

## Repository

| item | where |
|---|---|
| RTL | `rtl/bank`, `rtl/top`, wrappers in `rtl/lib` (`STAGING_DEPTH` in `rtl/lib/l1d_config.vh`) |
| testbench and reference model | `tb/`, `model/l1d_model.sv`; macro models in `tb/macros`; gate-level benches in `tb/gate` |
| protocol models | `model/murphi` |
| constraints | `constraints/l1d_bank`, `constraints/l1d_top` (modes `func`, `shift`, `mbist`) |
| flow settings and hooks | `flow/l1d_bank`, `flow/l1d_top`, `flow/flat_timing.tcl`, `flow/signoff.mk`, `flow/gate_sim.mk` |
| own checks | `scripts/check_floorplan.py`, `scripts/check_top_floorplan.py`, `scripts/check_targets.py` |
| tool layer (tool names, synthesis scripts, versions) | `tools/`, see `tools/README.rst` |
| sign-off configurations and limits | `signoff/`, `design.json`, `designs/l1d_bank.json` |
| documents | `doc/specification.rst`, `doc/interface.rst`, `doc/design_review.rst`, `doc/verification.rst`, `doc/integration.rst`, `doc/top_floorplan.rst`, `doc/signoff_flow.rst` |
| run records | `runs/` (`runs/table.rst` lists the runs) |

## Use

You need the tools that `tools/README.rst` lists, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`,
which is the project's sign-off.

| command | does |
|---|---|
| `make ci` | the test command: bench, coverage, design and lock at both levels, mutants at the top, the bank through placement with its floorplan check, the target checks' bad cases, equivalence and views, the top's synthesis, and the early sign-off of both levels |
| `make bench` | the testbench's runs on the RTL |
| `make model` | the protocol models (needs the Debian package `rumur`) |
| `make l1d_bank_final`, `make l1d_top_gds` | each level to GDS |
| `make signoff` | both levels to GDS, the whole sign-off runs, flat timing, the target checks and the gate-level simulations, outside CI (see `doc/signoff_flow.rst`) |

Build results go to `build/`, which you can point at a cache folder.
