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

The picture is the engine's GDS from the build of release 1.6 (`a399836`), with the four
partitions' SRAMs (yellow) and wiring, and the two top supply layers hidden.

## Status

Release 1.6 is the build of commit `a399836`, which mends the row sequencer's
lost-row test after a frame start while `ENABLE` is 0 (run record
`runs/disabled_start.rst`) and lays out the top again. The partition's RTL and
flow are those of release 1.4, and its clean rebuild gives the same views. One
`make signoff` from a clean checkout of `a399836` rebuilt both levels to GDS
and gave **SIGNOFF PASS** in `signoff`, the project's sign-off tool, at both
levels, with the specification's limits (the `lock` check), the record and the
levels compared, and every own check that it runs passed, so the design is
signed off as the requirements define it. The flows ran at fixed thread counts
(8 for the top, 4 for the partition, 4 for sign-off). `signoff/pending` is
empty. The release record `runs/release_1_6.rst` gives the runs and every
verdict.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | **PASS**, 30 checks, in `make signoff` from a clean checkout | `runs/release_1_6.rst` |
| Top sign-off | SIGNOFF PASS | **PASS**, 31 checks, in `make signoff` from a clean checkout, record and levels compared; release run PASS, 31 checks | `runs/release_1_6.rst` |
| Main clock, setup, slow corner | 8.5 ns, 0.25 ns uncertainty, 5% derates | partition +0.134 ns, top +0.143 ns | `runs/release_1_6.rst` |
| Hold, fast corner | 0.05 ns uncertainty | partition +0.045 ns, top +0.059 ns | `runs/release_1_6.rst` |
| Port clock skew at the top | 0.5 ns (3% with macros) | 0.226 ns | `runs/release_1_6.rst` |
| Flat timing across the levels | met at slow and fast | `func`: setup +0.143 ns and hold +0.119 ns at slow, setup +2.497 ns and hold +0.045 ns at fast; `shift`: hold +0.119 ns at slow and +0.045 ns at fast | `make flat-timing`, `make flat-timing-shift` |
| Flat timing with the kit's Liberty 0.1.4 | met at slow and fast | setup +0.035 ns and hold +0.086 ns at slow, setup +2.449 ns and hold +0.028 ns at fast | `make flat-timing-kit` |
| Port clock skew across the levels | within the hold budget at the partition ports | met at both corners, worst hold skew at fast 0.192 ns against 0.247 ns allowed | `make check-clock-skew` |
| Port budgets | each side within its budget, flat slack positive | 23 rows met, 0 missed; no negative flat slack | `make budget-report`, `doc/budgets.rst` |
| Static IR drop | at most 3% a rail, flat | VDD 1.091%, VSS 1.079% (each level's drop summed, top fed at its outline) | `make flat-ir` |
| Antennas, stricter deck | ratio at most 220 | no gate over 220 in the top's GDS, which holds the partitions'; 10 from 200.4 to 202.7 | `make antenna-strict` |
| APB clock | 20 ns, asynchronous | crossings bounded and listed; sign-off `crossings` passes at both levels | `runs/release_1_6.rst` |
| Scan shift | 40 ns, chains of at most 1,000 flops | partition chains of 494 to 495 flops, top chains of up to 607 with retiming flops and one `pclk` chain of 94; own shift simulation through all 24 chains passes | `make check-scan` |
| Throughput | at most 260 cycles a spectrum | 260 | bench `test=workload` |
| Write latency, sensor port to the farthest bank write | at most 6 cycles | 6 in every partition | `make check-latency` |
| Partition outline | 1,780,000 um² at most, aspect at most 2:1, 56% utilization | 1,778,665 um² (1,456.80 x 1,220.94 um), 1.19, 56.2% placed | `make check-floorplan` |
| Top aspect ratio, channels | at most 1.5:1, at most 30 um | 1.239, channels 30.00 and 29.82 um | `make check-top-floorplan` |
| Engine size | about 75,000 placed cells | 95,785 (4 x 18,592 + 21,417), of which 15,772 tie cells; 27% over the estimate, and over the specification's corrected figure of about 93,000 since the row sequencer's mends | `make cell-count` |
| Function | bench, coverage 90%, mutants 85% and 70% | 16 runs pass at lane FIFO depth 24 and at 8; sign-off's 12 runs, coverage and mutants pass at both levels (top survivors 8, 9 and 96, see Known weaknesses) | `runs/disabled_start.rst` |
| Hand-off SDC | reads without the sign-off tool, within 5 ps of sign-off | one file a mode and corner; all 16 figures within 0.1 ps | `make check-views-sdc` |
| Hand-off Liberty | no compared arc optimistic against flat timing | no compared arc optimistic at any corner | `make views-compare` |

Known weaknesses: three mutants of the top survive. Two change no output of
the top (8 and 9, argued in `runs/function_second.rst`); for mutant 96 of the
row sequencer no test was built and whether one exists was not settled
(`runs/void_frames.rst`). The partition's paths are repaired against the
platform's standard-cell Liberty (0.1.3) only. The top's last two ECO edits
are written by hand for this build (`flow/top/eco_final_edits.txt`), since
they name its cells. The `pclk` register nearest the mean arrival lies 18.4 ps
before it at slow, so the top's APB port delays count from that register, in
sign-off as in the SDC views. Six of the engine's 127 inputs have their diode
joined only above the pin's layer behind a gate and state an effective gate
area. The stall allowance rests on the bench's stall patterns, not on a proof;
at lane FIFO depths 8 to 15 it is 440 + kN, below the 450 that the default
depth meets. `rst_n` must be held low for 2 `pclk` cycles as well, which was
reasoned and not simulated. The kit's density rules were not run; its extra
DRC rules pass on this build's top GDS, with the partitions as black boxes,
and on the partition's GDS (`runs/release_1_6.rst`, section Not checked).

## Release 1.6

Release 1.6 is the build of commit `a399836`, made by one `make signoff` from
a clean checkout, with the hand-off views of that build written by `make
views` at commit `523a62e`, which writes one SDC view a mode and corner. The
release record `runs/release_1_6.rst` gives the commands, every verdict and
what went unchecked; releases 1.5 (`35b89e3`), 1.4 (`d869368`), 1.3
(`8b8483d`), 1.2 (`7e75a43`), 1.1 (`6b50890`) and 1.0 (`f7f70bf`) are in
`runs/release_1_5.rst` to `runs/release_1_0.rst`. The hand-off views are in
`build/views` (`make views`), and chip integration reads
`doc/integration.rst`, `doc/budgets.rst` and the pin tables
`doc/pins_lfsu_top.rst` and `doc/pins_lfsu_part.rst`. Kept outside the build
and CI: the final ECO edits of release 1.5,
`runs/release_1_5_eco_final_edits.txt` (they run at commit `35b89e3`, where
they are `flow/top/eco_final_edits.txt`), and a dropped trial flow change,
`runs/void_frames_chain_trial.patch` (it applies to commit `e377155`).

## RTL freeze

The RTL is frozen at commit `ebd4c56`. Since then an RTL change needs a reason
from a report, a review or a failing test; the specification lists each change
after the freeze with its reason (eight so far: the assertions wait for their
module's reset, one declaration moved ahead of its use, the four mends of
release 1.4 to frame tags, the lost-row test, the release of ring slots and the
APB response, release 1.5's mend for frames that can send no row, and release
1.6's mend for a frame start while `ENABLE` is 0).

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
| `make bench`, `make bench-depth8` | builds the testbench and runs its 16 runs, at the default lane FIFO depth and at 8 |
| `make part-final` | the partition from RTL to GDS and its views for the top (`build/part`) |
| `make top-final` | the top from RTL to the assembled GDS (`build/top`), with the setup and antenna ECO on the routed database (`make top-eco`) |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each, and every own check, `flat-timing-kit`, `flat-timing-shift` and `antenna-strict` included |
| `make checks`, `make flat-checks` | the own checks, and flat timing, budget report (`doc/budgets.rst`), IR, top floorplan and clock skew |
| `make antenna-strict` | the stricter copy of the kit's antenna deck on the top's GDS, which holds the partition's, into `build/flat/antenna_strict` |
| `make flat-timing-kit` | flat timing with the kit's standard-cell Liberty (0.1.4) in place of the platform's, into `build/flat/kit` |
| `make flat-timing-shift` | flat timing of the shift mode, into `build/flat/shift` |
| `make views` | the hand-off views of both levels into `build/views` (GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF, SDC of each mode at each corner) |
| `make pin-tables`, `make cell-count` | the pin tables in `doc/` and the placed cell counts, from the final databases |
| `make pictures` | the layout pictures in `doc/images` |

`build/` can be a link to a folder elsewhere. Every result is rebuilt from the
committed files.
