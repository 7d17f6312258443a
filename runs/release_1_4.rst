Release 1.4
===========

Release 1.4 is the build of commit ``d869368``: the RTL mends of the row sequencer, the aligner and the register file (run record *Row sequencer, aligner and register file mends*), with the partition's RTL and flow as in release 1.3.
The build folder started empty on this machine and was built by make in stages: ``make part-final``, then ``make -k -j 2 signoff-part top-final``, then ``make signoff-top``.
The own checks ran in fresh checkouts of later commits, which change only the testbench, documents and run records, with their build folders linked to that build's layouts and sign-off results.
It is therefore not a single ``make signoff`` from a clean checkout.
The flows ran at a fixed thread count (8 for the top, 4 for the partition, sign-off at 4) on one machine of 15 cores.

What changed
------------

* Row sequencer (``lfsu_rowseq``): 4-bit frame tags, and a frame start takes over the tag of a frame that can send no row; both steps of the lost-row test see the rows in flight and the sequencer in one cycle; a row completed in the last cycle counts as present; a frame ending in the same cycle is judged with its row count.
* Aligner (``lfsu_align``): ``row_read`` once a row's last sample is back on every lane, so a slot is released when its rows are read.
* Register file (``lfsu_regs``): the APB response takes no reset.
* Top floorplan (``flow/top/guides.tcl``): the registers' region starts east of the row sequencer's, which had grown over it (``DPL-0008`` in the first run).
* Floorplan check: the partition's utilization is judged always.
* Bench: eight new runs for the five faults, at depth 24 and 8, and the stall allowance stated for every legal lane FIFO depth.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Outcome
   * - Partition flow (``make part-final``)
     - 25 min; SIGNOFF PASS, 30 checks, in ``make signoff-part`` and again in its release run (``--release``); setup +0.134 ns, hold +0.045 ns, 29.91 mW, equal to release 1.3
   * - Partition, kit's extra DRC rules
     - ``signoff run signoff/lfsu_part.toml --only drc -D decks=extra`` on this build's GDS, own output folder: PASS, 3 of 3 items (5,939 s); density was not checked
   * - Top flow, first run
     - stopped in detailed placement (``DPL-0008``, two register flops in the overlap of two regions); the floorplan fix followed
   * - Top flow (``top-final``)
     - 1 h 55 min from synthesis to GDS; global route setup +0.665 ns at slow; five rounds of antenna repair in detailed route; the ECO below
   * - Top sign-off in ``make signoff-top``
     - SIGNOFF FAIL on ``record`` alone, 30 checks passed: ``cell_area_um2: 4.5368e+05, recorded as 4.1976e+05``, ``synth_cells: 12906, recorded as 10970``, ``timed_endpoints: 16864, recorded as 15944``, ``wire_length_um: 3.252e+06, recorded as 3.0856e+06``, from the larger row sequencer. Setup +0.119 ns, hold +0.073 ns, 157.98 mW, port skew 0.327 ns
   * - Top, record
     - ``signoff run signoff/lfsu_top.toml --record``, own output folder: SIGNOFF PASS, 30 checks, figures written to ``runs/signoff.csv``
   * - Top, release run
     - ``signoff run signoff/lfsu_top.toml --release`` after the record, own output folder: SIGNOFF PASS, 31 checks, ``lock``, ``record`` and ``levels`` included

The ECO read and left::

  eco before: setup slow -0.216 ns, hold fast 0.046 ns, setup with the kit's Liberty -0.355 ns, hold at fast with it -0.002 ns
  eco repaired: 55 edits; setup slow 0.245 ns, hold fast 0.046 ns, setup with the kit's Liberty 0.101 ns, hold at fast with it -0.002 ns on the old wires
  eco: 0 antenna violations left
  eco after: setup slow 0.119 ns, hold fast 0.073 ns, setup with the kit's Liberty -0.065 ns, hold at fast with it 0.033 ns

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 35 50 15

   * - Check
     - Figure
     - Verdict
   * - ``make check-floorplan``
     - utilization 56.2% against 56% within 1 point, keep-outs, orientation, pin sides, layers, chains of 494 to 495 flops, aspect 1.19
     - PASS
   * - ``make checks``
     - reset X, write latency, SRAM inputs, map reset, scan shift through every chain
     - PASS
   * - ``make antenna-strict``
     - 0 gates over 200 in the top's GDS, which holds the partitions'
     - PASS
   * - ``make flat-timing``
     - ``func``: setup +0.119 ns and hold +0.119 ns at slow, setup +2.514 ns and hold +0.045 ns at fast
     - PASS
   * - ``make flat-timing-shift``
     - setup +22.458 ns and hold +0.119 ns at slow, +26.611 ns and +0.045 ns at fast
     - PASS
   * - ``make flat-timing-kit``
     - setup -0.065 ns (TNS -0.256 ns, 9 endpoints in ``u_rowseq``) and hold +0.086 ns at slow, setup +2.452 ns and hold +0.028 ns at fast
     - FAIL
   * - ``make budget-report``
     - 23 rows met, 0 missed, 3 untimed
     - PASS
   * - ``make check-clock-skew``
     - worst hold skew at fast 0.156 ns against 0.247 ns allowed
     - PASS
   * - ``make flat-ir``
     - VDD 1.449%, VSS 1.054% (each level's drop summed)
     - PASS
   * - ``make check-top-floorplan``
     - aspect 1.239, channels 30.00 and 29.82 um
     - PASS
   * - ``make views-compare``
     - no compared arc optimistic at any corner
     - PASS
   * - ``make check-views-sdc``
     - 15 of 16 figures within 4.6 ps; the top's shift mode at slow 6.1 ps from sign-off
     - FAIL
   * - ``make cell-count``
     - 4 x 18,592 + 20,797 = 95,165 placed cells, +26% against about 75,000
     - report

The failing path with the kit's Liberty runs from ``u_rowseq.seq_row[0]`` through the lost-row test to the slot table, where an ``o21ai_1`` and a ``nand3_1`` drive about 0.06 pF each (0.83 and 1.09 ns) across the row sequencer's region, 1,155 by 75 um.
The ECO sized it to +0.101 ns on the wires before its rerouting; which wire change took the 0.166 ns was not examined, and a sizing round after the ECO's routing was not tried.
The shift-mode SDC's input delay on ``rst_n`` refers to a clock arrival of 3.5230 ns, sign-off's to 3.5291 ns::

  lfsu_top   shift  slow   setup   +22.5577  +22.5638  +0.0061  FAIL

Both stand in ``signoff/pending``.

CI (``.ci/run``) on a clean clone of commit ``c13905b``, which differs from the landed tree only in the README's and this record's release verdict, passed all 12 steps (998 s of steps).

Antenna data of the views
-------------------------

The top placed 127 input diodes, the farthest 40.81 um from its pin (``scan_in[13]``), and the table of the routed top reads::

  engine_antenna_table: 257 signal pins, 127 inputs (125 with a diode joined at or below the pin's layer, 1 whose diode joins above it but ahead of every gate, 1 with the effective gate area and no diffusion, 2 with no gate behind the pin), 130 outputs, 0 of them driven from a partition, 12 whose driver joins only above the pin's layer and is not counted

The input with the effective gate area is ``sensor_data[35]`` (0.0898 of 0.1092 um2).

Cell count
----------

With the mended RTL the top grew from 18,549 to 20,797 placed cells (from 10,970 to 12,906 synthesized cells); how much of it each mend takes was not measured.
The engine has 95,165 placed cells, of which 15,772 are tie cells (4 x 3,105 + 3,352).
Nothing was added or removed to move the count.

Not checked
-----------

* Density rules (no metal fill).
* The kit's extra DRC rules on the top's GDS of this build were not run; they passed on release 1.3's top.
* The views were read only in OpenSTA.
* The stall allowance rests on the greedy pattern of the bench's allowance run at depths 8, 9, 10, 12, 16, 20 and 24, not on a proof for every pattern.
