# cudweed-l1d

The 64 KB level-one data cache of a server core: 4-way, write-back, 64-byte
lines, kept coherent with the L2 over four credit-controlled channels, with
stores to lines not yet owned written at once under a per-byte valid mask.
It is built in ASAP7 for 850 MHz at the slow corner as eight identical bank
partitions (`l1d_bank`, ten SRAM macros each) under one top (`l1d_top`),
with MBIST and scan under an IEEE 1149.1 TAP.

<img src="doc/images/l1d_bank_placed.png" width="260" alt="placed bank"> <img src="doc/images/l1d_top_placed.png" width="430" alt="placed top">

The block is **not signed off**. Both levels are placed; clock trees,
routing, GDS and the full sign-off runs come next. Every open item is listed
in `signoff/pending`.

## Targets and results

Figures come from commit `cea7477`, and the run that made each is named.

| target | required | measured | run |
|---|---|---|---|
| accesses per cycle, peak workload | 3.0 | 3.000 | bench `test=workload` |
| fill beats per cycle, 8 banks | 1.0 | 1.000 | bench `test=fill_burst` |
| load hit latency | at most 7 cycles | 6 | bench `test=workload` |
| sustained miss stream, clean and dirty victims | recorded | 0.566 beats per cycle | bench `test=miss_stream` |
| bank setup slack at SS, placed, 1.176 ns | at least -59 ps | +22.9 ps (ideal clock), hold +13.5 ps at FF | `runs/`, `supply-d12` |
| top setup slack at SS, placed, with the bank's view | at least -59 ps | +56.0 ps (ideal clock); -163.6 ps after a global route with no repair | `runs/`, `top-grants` |
| partition utilization | 54% | 53.9% | `runs/`, `supply-d12` |
| bank instances | about 24,000 | 19,362 placed at `STAGING_DEPTH` 12 | `runs/`, `supply-d12` |
| top outline | about 2:1 | 617.3 x 313.5 um, 1.97:1 | `runs/`, `top-grants` |
| channels between partitions | at most 12 um | 10.15 um, spine 11.88 um | `runs/`, `top-grants` |
| placed instances in all | about 208,000 | 211,953 (top 57,057 + 8 x 19,362) | `runs/`, `top-grants` |
| SLVT share | at most 25% | 0% (RVT and LVT only) | flow settings |
| mutants caught (all, control) | 85%, 70% | 90% (27 of 30), 90% (18 of 20) | `signoff --only mutants` in `make ci` |
| coverage, lines and branches | 90% | 98.7%, 96.5% | `signoff --only coverage` |
| protocol models | pass | message model and three pipeline configurations pass | `make model` |
| hold at FF with a built clock tree, static IR drop, DRC, LVS, routing layers | per the limits | not run yet | |

## Closed and open

Closed at this stage: the specification with its floorplan and clocking, the
interface, the review table, the protocol models, the RTL of both levels, the
testbench with all three figures at their targets, constraints for the three
modes at both levels, and both levels placed at 1.176 ns within the slack
target. `make ci` runs on every landing.

Open, each with its figure in `signoff/pending`: clock trees, routing, GDS and
the whole sign-off runs at both levels, hold at FF with a built tree, static
IR drop, the gate-level, four-state reset and scan shift simulations, and flat
timing. Five mutants survive the bench (the mutant bars are met); their
analysis is in `doc/verification.rst`. The bank places 19,362 instances at
the largest allowed staging depth against the planned 24,000, because clock
gating removed the enable multiplexers.

## Repository

| item | where |
|---|---|
| RTL | `rtl/bank`, `rtl/top`, wrappers in `rtl/lib` (`STAGING_DEPTH` in `rtl/lib/l1d_config.vh`) |
| testbench and reference model | `tb/`, `model/l1d_model.sv`; macro models in `tb/macros` |
| protocol models | `model/murphi` |
| constraints | `constraints/l1d_bank`, `constraints/l1d_top` (modes `func`, `shift`, `mbist`) |
| flow settings and hooks | `flow/l1d_bank`, `flow/l1d_top` |
| tool layer (tool names, synthesis scripts, versions) | `tools/`, see `tools/README.rst` |
| sign-off configurations and limits | `signoff/`, `design.json`, `designs/l1d_bank.json` |
| documents | `doc/specification.rst`, `doc/interface.rst`, `doc/design_review.rst`, `doc/verification.rst`, `doc/integration.rst` |
| run records | `runs/` |

## Use

You need the tools that `tools/README.rst` lists, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`,
which is the project's sign-off.

| command | does |
|---|---|
| `make ci` | the test command: bench, design and lock at both levels, mutants at the top, the bank through placement with its floorplan check, equivalence and views, the top's synthesis, and the early sign-off of both levels |
| `make bench` | the testbench's twelve runs on the RTL |
| `make model` | the protocol models (needs the Debian package `rumur`) |
| `make l1d_bank_place`, `make l1d_top_place` | each level through placement |

Build results go to `build/`, which you can point at a cache folder.
