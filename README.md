# cudweed-l1d

The 64 KB level-one data cache of a server core: 4-way, write-back, 64-byte
lines, kept coherent with the L2 over four credit-controlled channels, with
stores to lines not yet owned written at once under a per-byte valid mask.
It is built in ASAP7 for 850 MHz at the slow corner as eight identical bank
partitions (`l1d_bank`, ten SRAM macros each) under one top (`l1d_top`),
with MBIST and scan under an IEEE 1149.1 TAP.

<img src="doc/images/l1d_bank_routed.png" width="260" alt="routed bank"> <img src="doc/images/l1d_top_routed.png" width="430" alt="routed top">

Both levels are signed off by the sign-off command at full size (eight bank
instances, 80 SRAM macros). The bank's whole run on commit `7d5574d`
(`signoff_bank`) and the top's whole run on commit `5dd7b0f` (`signoff_top`,
which reads that bank run as its level below) both end in SIGNOFF PASS. Three
targets that the command does not measure are still missed: the routed
bank's utilization and the instance counts of each level against the plan
(see below and `signoff/pending`).

## Targets and results

Figures come from the whole runs `signoff_bank` (commit `7d5574d`, the bank
layout of commit `727e95c`), `signoff_bank_extra` (commit `44f2d22`, the same
layout with the bank-alone testbench) and `signoff_top` (commit `5dd7b0f`),
and from the bench of those commits. The run that made each is named; the run records
are in `runs/`, and the report excerpts in `runs/signoff_excerpts.rst`.

| target | required | measured | run |
|---|---|---|---|
| accesses per cycle, peak workload | 3.0 | 3.000 | bench `test=workload` |
| fill beats per cycle, 8 banks | 1.0 | 1.000 | bench `test=fill_burst` |
| load hit latency | at most 7 cycles | 6 | bench `test=workload` |
| sustained miss stream, clean and dirty victims | recorded | 0.577 beats per cycle | bench `test=miss_stream` |
| bank setup and hold, every mode and corner | met at 1.176 ns | setup +105.1 ps at SS, hold +12.5 ps at FF | `signoff_bank` |
| top setup and hold, every mode and corner | met at 1.176 ns | setup +19.0 ps at SS, hold +7.8 ps at FF, all 72 items | `signoff_top` |
| flat timing, register paths across both levels | met | setup +15.3 ps at SS, hold +9.9 ps at FF, every mode; port paths -34.6 ps (counted from a mean that includes the banks) | `flat-eco` |
| bank IR drop | at most 0.8% | 0.50% VDD, 0.55% VSS | `signoff_bank` |
| top IR drop, from the bumps | at most 1.6% | 0.60% VDD, 0.67% VSS; both levels 1.09% and 1.22% against 2.4% | `signoff_top`, `signoff_targets` |
| DRC, LVS, router violations | clean | clean at both levels; DRC samples 36 of the bank's 143 windows (4 draws run) and 397 of the top's 1,984 | `signoff_bank`, `drc-seeds`, `signoff_top` |
| partition utilization | 54% | 53.9% placed, 55.3% routed (missed) | `signoff_bank`, `signoff_targets` |
| bank instances | about 24,000 | 19,086 placed, without fill and taps (missed) | `signoff_targets` |
| top outline | about 2:1 | 617.3 x 313.5 um, 1.97:1 | `signoff_targets` |
| channels between partitions | at most 12 um | 10.15 um, spine 11.88 um | `signoff_targets` |
| placed instances in all | about 208,000 | 198,284 without fill and taps (top 45,596, missed against about 16,000, + 8 x 19,086) | `signoff_targets` |
| SLVT share | at most 25% | 0.01% (16 cells of the top, swapped after routing) | `signoff_targets` |
| scan chains | balanced within 10% | bank 4 chains of 1,256 and 1,257; top 32 bank chains and 4 of 1,575 and 1,576; all shift intact | `gate-eco` |
| four-state reset | no control output unknown | none unknown, link up 261 cycles after release | `gate-eco` |
| MBIST on the final netlist | faults found at their address | passes in sign-off's gate-level runs at both levels | `signoff_bank`, `signoff_top` |
| mutants caught (all, control) | 85%, 70% | bank 90%, 85% (27 of 30, 17 of 20, with the bank-alone testbench); top 93.3%, 90% (28 of 30, 18 of 20) | `signoff_bank_extra`, `signoff_top` |
| coverage, lines and branches | 90% | bank 99.0%, 98.4%; top 98.7%, 96.7% | `signoff_bank_extra`, `signoff_top` |
| protocol models | pass | message model and three pipeline configurations pass | `make model` |
| grid note | strap layers, pitches, worst drop and place | in `doc/integration.rst` | `signoff_bank`, `signoff_top` |

## Closed and open

Closed: the specification, interface and review table, the RTL of both
levels, the testbench, constraints for the three modes, both levels from
synthesis to GDS with the bank's abstract, the bumps and the power grid, the
whole sign-off runs of both levels (SIGNOFF PASS), flat timing, the scan
shift and four-state reset simulations, and the own target checks. Coverage
runs in CI at both levels.

The top's first whole run failed on IR drop (6.41% and 7.57%). M8 and M9 now
carry a pair of 2 um straps every 6.25 um, and the bank's abstract writes its
M6 supply pins in pieces centred on the top's M7 straps, because the IR
solver takes a block's current at the centre of each pin shape
(`runs/l1d_top_ir.rst`). One bus path then missed setup by 8.8 ps in
sign-off's timing, and a scripted step after the routed repair swaps the
cells of each listed failing path to SLVT (`runs/l1d_top_routing.rst`).

Open, each in `signoff/pending` with its figure:

- The routed bank is at 55.3% utilization against 54 +/- 0.5%, because the
  clock tree, hold buffers and SRAM clock buffers added 1.4 points to the
  placed 53.9%. Meeting it means a larger bank outline and a new top.
- The top's own logic has 45,596 placed instances without taps against about
  16,000 planned, most of them repeaters on the 500 um buses, and the bank
  19,086 against about 24,000. The total, 198,284, is within 5% of the
  208,000 planned.

Also not done or not checked:

- `make signoff` holds every step, but has not been run as one command from a
  clean checkout; its steps were run one by one as the run records name.
- The sign-off DRC samples windows of each die (36 of 143 for the bank, 397
  of 1,984 for the top); the rest is not checked. ASAP7 has no LVS deck: the
  LVS check traces metal and vias to the cells' pins and extracts no device.
- Flat timing's port paths miss by up to 34.6 ps, because they count from the
  mean clock arrival over every register, banks included; the top's own
  sign-off judges the ports against its own registers and passes.
- The bank-alone testbench (`make bench-bank`) is counted in the bank's
  coverage and mutant checks from commit `44f2d22`. The bank's whole run on
  that commit (`signoff_bank_extra`) also ends in SIGNOFF PASS; the top's
  levels check read the run of `7d5574d`, on the same GDS and RTL.
- Six bank mutants survive and are argued unreachable from the top's ports in
  `doc/verification.rst`.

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
| `make bench-bank` | the bank-alone testbench's runs |
| `make bench-bad` | the testbench on copies of the RTL with planted faults, each of which must be caught (about 15 minutes) |
| `make model` | the protocol models (needs the Debian package `rumur`) |
| `make l1d_bank_final`, `make l1d_top_gds` | each level to GDS |
| `make signoff` | both levels to GDS, the whole sign-off runs, flat timing, the target checks and the gate-level simulations, outside CI (see `doc/signoff_flow.rst`) |

Build results go to `build/`, which you can point at a cache folder.
