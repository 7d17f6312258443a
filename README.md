# hopkinton-lfsu

hopkinton-lfsu is the spectrometer unpacking engine of a line-field OCT camera
processor, in IHP SG13G2 at 117.6 MHz (8.5 ns). It takes sensor rows of 16
masked and 1,024 active 12-bit pixels, subtracts each row's black level, and
resamples the row into a 1,024-sample spectrum with a smile and keystone grid
and a k-linearization table, one spectrum every 260 cycles. The engine is four
instances of one hardened partition (`lfsu_part`, 256 output samples each,
five SRAM macros) and the top (`lfsu_top`: sensor input, black level,
broadcast stations, row sequencer, lane aligner, APB3 port on its own clock).

![routed partition](doc/images/lfsu_part_routed.png)

![routed top](doc/images/lfsu_top_routed.png)

The partition `lfsu_part` gives **SIGNOFF PASS** in `signoff`, the project's
sign-off tool (28 checks). The top `lfsu_top` gives **SIGNOFF OPEN**: 29 of 30
checks pass, in both modes (`func`, `shift`) and at all three corners, DRC
(the kit's main rules) and LVS included, and one item stands in
`signoff/pending` (the clock skew of the aligner's output registers at the
slow corner, 0.523 ns against 0.5). The build of the previous RTL commit,
which differs from the current one only in the place of one simulation-only
declaration, gave SIGNOFF PASS with all 30. Flat timing across the levels is
met at both corners; the port clock skew at the fast corner is over what the
budget leaves. The engine is therefore not yet signed off. The RTL is frozen
(see below). The figures name the run records that gave them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | **PASS**, 28 checks (DRC main rules, LVS, gate simulation, mutants, equivalence, timing at all corners in both modes) | `runs/part_signoff.rst` |
| Top sign-off | SIGNOFF PASS | **OPEN**, 29 of 30 checks; `clocks` misses port skew at slow by 0.023 ns (pending). PASS with 30 on the build of the previous RTL commit | `runs/top_signoff_second.rst` (runs D and C) |
| Main clock, setup, slow corner | 8.5 ns, 0.25 ns uncertainty, 5% derates | partition +0.876 ns, top +0.109 ns (after the ECO stage) | `runs/part_signoff.rst`, `runs/top_eco.rst` |
| Hold, fast corner | 0.05 ns uncertainty | partition +0.042 ns, top +0.051 ns | `runs/part_signoff.rst`, `runs/top_signoff_second.rst` |
| Flat timing across the levels | met at slow and fast | met: setup +0.109 ns and hold +0.152 ns at slow, setup +2.631 ns and hold +0.045 ns at fast | `make flat-checks`, `runs/top_signoff_second.rst` |
| Port budgets | each partition port within its budget or met flat | no negative flat slack at any port row (nearest and farthest instance) | `make budget-report` |
| Port clock skew across the levels | within the budget's share | slow met; **fast over** in all four partitions (hold skew 0.122 to 0.265 ns against 0.047 to 0.162 allowed), flat hold met | `make check-clock-skew` |
| APB clock | 20 ns, asynchronous | crossings bounded and listed; sign-off `crossings` passes at both levels | `runs/top_signoff_second.rst` |
| Scan shift | 40 ns, chains of at most 1,000 flops | partition chains of 494 to 495 flops, top chains of 593 to 598 flops with retiming flops and one `pclk` chain of 94; shift timed by sign-off; own shift simulation through all 24 chains passes on the final databases | `make check-scan` |
| Throughput | at most 260 cycles a spectrum | 260 | bench `test=workload` |
| Write latency, sensor port to the farthest bank write | at most 6 cycles | 6 in every partition | `make check-latency` |
| Partition utilization at RTL freeze | 56% | 56.0% placed, 58.7% routed with the tree and repair | `runs/part_place_trial.rst`, `runs/part_route_first.rst` |
| Partition aspect ratio | at most 2:1 | 1.19 (1,456.80 x 1,220.94 um outline) | `runs/part_signoff.rst` |
| Top aspect ratio | at most 1.5:1 | 1.239 (3,383.60 x 2,731.88 um) | `make check-top-floorplan` |
| Channels between partitions | at most 30 um | 30.00 and 29.82 um | `make check-top-floorplan` |
| Static IR drop | at most 3% a rail, flat | each level's drop summed (the tools cannot load both levels in one grid): VDD 1.825%, VSS 0.824%, top fed at its outline | `make flat-ir`, `runs/top_signoff_second.rst` |
| Partition size | about 16,000 cells | 13,063 synthesized (18% under) | `runs/part_signoff.rst` |
| Top size | about 11,000 cells, `LANE_FIFO_DEPTH` 8 to 24 | 10,970 synthesized at depth 24 | `runs/top_signoff_second.rst` |
| Function | bench, coverage 90%, mutants 85% and 70% | 9 runs pass; coverage 100% (partition) and 99.6% of lines, 98.5% of branches (top); mutants 29 of 30 and 20 of 20 (partition), 28 of 30 and 19 of 20 (top) | `runs/part_signoff.rst`, `runs/top_signoff_second.rst` |

Known weaknesses: the kit ships a later revision of the standard-cell Liberty
(0.1.4) than the flow platform's (0.1.3), which the flow, sign-off and the
flat scripts read; with it, top paths read about 0.2 ns slower at slow. Three
mutants survive at the top (listed in `runs/top_signoff_second.rst`).

## RTL freeze

The RTL is frozen at commit `ebd4c56`. Since then an RTL change needs a reason
from a report, a review or a failing test; the specification lists each change
after the freeze with its reason (two so far: the assertions wait for their
module's reset, and one declaration moved ahead of its use).

What is open is listed in `signoff/pending`, and the run records say what each
run left unchecked.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | top-level testbench and the model's self-check |
| `tests/` | the project's own checks (reset X, write latency, SRAM inputs, scan shift) and their cases |
| `doc/` | specification, interface and design review |
| `flow/part/`, `flow/top/` | OpenROAD-flow-scripts configuration, constraints by mode, floorplan, pin, grid, scan, clock tree and routing hooks |
| `signoff/` | sign-off configuration of each level, the specification's limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `scripts/` | floorplan checks, flat timing and budget report, IR, CI driver, layout picture |
| `runs/` | run table, run records and recorded sign-off figures |

## Tools

The project needs the `signoff` command, which is its sign-off tool,
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. Nothing else is
installed by the project.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the partition's flow through placement, early sign-off of both levels, the floorplan check, and the reset, latency and SRAM input checks |
| `make bench` | builds the testbench and runs its nine runs |
| `make part-final` | the partition from RTL to GDS and its views for the top (`build/part`) |
| `make top-final` | the top from RTL to the assembled GDS (`build/top`), with the setup and antenna ECO on the routed database (`make top-eco`) |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each, and the own checks |
| `make checks`, `make flat-checks` | the own checks, and flat timing, budget report, IR, top floorplan and clock skew |

`build/` can be a link to a folder elsewhere. Every result is rebuilt from the
committed files.
