# hopkinton-lfsu

hopkinton-lfsu is the spectrometer unpacking engine of a line-field OCT camera
processor, in IHP SG13G2 at 117.6 MHz (8.5 ns). It takes sensor rows of 16
masked and 1,024 active 12-bit pixels, subtracts each row's black level, and
resamples the row into a 1,024-sample spectrum with a smile and keystone grid
and a k-linearization table, one spectrum every 260 cycles. The engine is four
instances of one hardened partition (`lfsu_part`, 256 output samples each,
five SRAM macros) and the top (`lfsu_top`: sensor input, black level,
broadcast stations, row sequencer, lane aligner, APB3 port on its own clock).

![assembled engine](doc/images/lfsu_engine.png)

The picture is the engine's GDS from the clean run of `f7f70bf`, with the four
partitions' SRAMs (yellow) and wiring, and the two top supply layers hidden.

## Status

Both levels give **SIGNOFF PASS** in `signoff`, the project's sign-off tool,
on the clean run of commit `f7f70bf` (empty build folder, `make signoff`, 8
threads for the top's flow and 4 for the partition's): the top with 31 checks,
the partition with 29, in both modes (`func`, `shift`) and at all three
corners, DRC (the kit's main rules), LVS and gate-level simulation included.
The partition's first sign-off in that run failed only its `record` check,
because the recorded figures were those of the trial build; it passed once
they were updated to the run's own (`12753c4`), with nothing rebuilt. Flat
timing across the levels is met at both corners, and every own check passes
except two: the port budget report finds two scan port rows where the
partition side uses more than its budget with the top's real driver and load
(flat slack positive), and flat timing on the kit's later Liberty misses setup
(see the known weaknesses). The engine is therefore signed off by `signoff`,
with those own checks still open. The release runs (`signoff run ... --release`) pass at
both levels, and the kit's extra DRC rules, run on each level's release GDS,
are clean. The release record `runs/release_1_0.rst` gives these, the stricter
antenna deck and the wall times. What is open stands in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | **PASS**, 29 checks; release run PASS, 30 checks | `runs/release_1_0.rst` |
| Top sign-off | SIGNOFF PASS | **PASS**, 31 checks; release run PASS, 31 checks | `runs/release_1_0.rst` |
| Main clock, setup, slow corner | 8.5 ns, 0.25 ns uncertainty, 5% derates | partition +0.134 ns, top +0.106 ns | `runs/release_1_0.rst` |
| Hold, fast corner | 0.05 ns uncertainty | partition +0.043 ns, top +0.031 ns | `runs/release_1_0.rst` |
| Port clock skew at the top | 0.5 ns (3% with macros) | 0.231 ns slow, 0.157 ns typical, 0.107 ns fast | `runs/release_1_0.rst`, `runs/closure_trial.rst` |
| Flat timing across the levels | met at slow and fast | setup +0.106 ns and hold +0.114 ns at slow, setup +2.456 ns and hold +0.045 ns at fast | `make flat-timing`, `runs/release_1_0.rst` |
| Port clock skew across the levels | within the hold budget at the partition ports | met at both corners, worst hold skew at fast 0.192 ns against 0.247 ns allowed | `make check-clock-skew`, `runs/release_1_0.rst` |
| Port budgets | each side within its budget, flat slack positive | **2 of 26 rows missed** (scan_in setup, scan_out[0] hold, partition side by up to 0.103 ns); no negative flat slack | `make budget-report`, `doc/budgets.rst` |
| Static IR drop | at most 3% a rail, flat | VDD 1.605%, VSS 0.958% (each level's drop summed, top fed at its outline) | `make flat-ir`, `runs/release_1_0.rst` |
| APB clock | 20 ns, asynchronous | crossings bounded and listed; sign-off `crossings` passes at both levels | `runs/release_1_0.rst` |
| Scan shift | 40 ns, chains of at most 1,000 flops | partition chains of 494 to 495 flops, top chains of 593 to 598 with retiming flops and one `pclk` chain of 94; own shift simulation through all 24 chains passes | `make check-scan` |
| Throughput | at most 260 cycles a spectrum | 260 | bench `test=workload` |
| Write latency, sensor port to the farthest bank write | at most 6 cycles | 6 in every partition | `make check-latency` |
| Partition outline | 1,780,000 um² at most, aspect at most 2:1 | 1,778,665 um² (1,456.80 x 1,220.94 um), 1.19 | `runs/release_1_0.rst` |
| Top aspect ratio, channels | at most 1.5:1, at most 30 um | 1.239, channels 30.00 and 29.82 um | `make check-top-floorplan` |
| Engine size | about 75,000 placed cells | 92,889 (4 x 18,589 + 18,533), of which 15,593 tie cells; the specification's planned size is corrected to about 93,000 | `make cell-count`, specification section Placed cells |
| Function | bench, coverage 90%, mutants 85% and 70% | 9 runs pass; coverage 100% (partition), 99.6% of lines and 98.5% of branches (top); mutants 29 of 30 and 20 of 20 (partition), 28 of 30 and 20 of 20 (top) | `runs/release_1_0.rst`, `runs/function_second.rst` |

Known weaknesses: the kit ships a later revision of the standard-cell Liberty
(0.1.4) than the flow platform's (0.1.3), which the flow, sign-off and the flat
scripts read. It is a recharacterization of the same cells with wider pin
capacitance ranges, and with it flat setup at slow reads -0.032 ns on three
endpoints of the release build (`make flat-timing-kit`,
`runs/liberty_revision.rst`). One net across a partition edge reads an antenna
ratio of 220.6 in the stricter antenna deck, against the 220 that may stand.
Three mutants survive that change no output of the top (argued in
`runs/function_second.rst`).

## Release 1.0

Release 1.0 is commit `f7f70bf`, built from a clean checkout by `make signoff`
and `make views`, with the recorded figures of `69d0224`. The release record
`runs/release_1_0.rst` gives the commands, wall times, every verdict, the
release bars and the pending list. The hand-off views are in `build/views`
(`make views`), and chip integration reads `doc/integration.rst`,
`doc/budgets.rst` and the pin tables `doc/pins_lfsu_top.rst` and
`doc/pins_lfsu_part.rst`.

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
| `doc/` | specification, interface, design review, integration notes, port budgets and pin tables |
| `flow/part/`, `flow/top/` | OpenROAD-flow-scripts configuration, constraints by mode, floorplan, pin, grid, scan, clock tree and routing hooks |
| `signoff/` | sign-off configuration of each level, the specification's limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `scripts/` | floorplan checks, flat timing and budget report, IR, views, pin tables, cell counts, Liberty comparison, CI driver, layout pictures |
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
| `make checks`, `make flat-checks` | the own checks, and flat timing, budget report (`doc/budgets.rst`), IR, top floorplan and clock skew |
| `make flat-timing-kit` | flat timing with the kit's standard-cell Liberty (0.1.4) in place of the platform's, into `build/flat/kit` |
| `make views` | the hand-off views of both levels into `build/views` (GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF, SDC of each mode) |
| `make pin-tables`, `make cell-count` | the pin tables in `doc/` and the placed cell counts, from the final databases |
| `make pictures` | the layout pictures in `doc/images` |

`build/` can be a link to a folder elsewhere. Every result is rebuilt from the
committed files.
