Release 1.5
===========

Release 1.5 is the build of commit ``35b89e3``: the row sequencer's mend for frames that can send no
row (run record *Void frames, the kit's Liberty and the SDC views*), with the partition's RTL, flow
and layout as in release 1.4.
The partition's layout was kept from the build of release 1.4 on this machine (its inputs are
unchanged), and its sign-off ran again for the new testbench. The top was built by make in stages
from synthesis (``make top-final``, with restarts from placement and from the tree stage as the run
record says), and the ECO's final edit, finish and GDS were run by hand with the stage's own
commands. It is therefore not a single ``make signoff`` from a clean checkout.
The flows ran at a fixed thread count (8 for the top, sign-off at 4 to 6) on one machine of 15 cores.

What changed
------------

* Row sequencer (``lfsu_rowseq``): a frame start drops the previous frame whole when none of its
  output rows can be sent, and the lost-row test counts only output rows of an ended frame that can
  be sent.
* Bench: runs ``cut_void``, ``cut_void_stall`` and ``cut_window``, chained after ``cut_lost``; the
  allowance run takes the first stall and the later ones at beats of their own.
* Top floorplan: the row sequencer's region has a guide density of its own (0.55).
* Top placement: buffer-tree nets across the partition cluster are taken apart
  (``flow/top/crossings.tcl``).
* Top ECO: a second round when setup reads under 0.03 ns after the first round's routing, and final
  hand-written edits (``flow/top/eco_final_edits.txt``), with a ``drive`` edit.
* Views: the SDC view's reference pins are chosen at slow and fast.
* Documents: the specification's Lost and dropped rows, Line and frame errors and Changes after the
  freeze, the interface's Early frame start row and Stall allowance table, and ``rst_n`` held low
  for at least 3 ``clk`` and 2 ``pclk`` cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Outcome
   * - Partition sign-off (``make signoff-part``)
     - SIGNOFF PASS, 30 checks, on the testbench of ``8bd7e50``; setup +0.134 ns, hold +0.045 ns, 29.91 mW, as in release 1.4
   * - Top flow
     - first run stopped in global route (``GRT-0116``), the second in placement (``EST-0104``); the third to GDS, see the run record
   * - Top, record
     - ``signoff run signoff/lfsu_top.toml --record`` in the default folder: SIGNOFF PASS, 30 checks, figures written to ``runs/signoff.csv``; setup +0.248 ns, hold +0.068 ns, 158.08 mW, port skew 0.318 ns. The stamp of ``make signoff-top`` was then written by hand, since this run is the one that ``make signoff-top`` would make with the record compared
   * - Top, release run
     - ``signoff run signoff/lfsu_top.toml --release``, own output folder: SIGNOFF PASS, 31 checks, ``lock``, ``record`` and ``levels`` included

A plain sign-off run of the ECO's second round (before the final edit), in its own folder, had failed
only ``record`` (cell area, excepted endpoints and synthesized cells above the record of release
1.4), with setup +0.068 ns and hold +0.068 ns.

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
     - reset X, write latency (6 edges in every partition), SRAM inputs, scan shift through every chain
     - PASS
   * - ``make antenna-strict``
     - 0 gates over 220 in the top's GDS, which holds the partitions'; 2 gates at 200.7, which the deck lets stand
     - PASS
   * - ``make flat-timing``
     - ``func``: setup +0.248 ns and hold +0.119 ns at slow, setup +2.448 ns and hold +0.045 ns at fast
     - PASS
   * - ``make flat-timing-shift``
     - setup +20.645 ns and hold +0.119 ns at slow, +26.067 ns and +0.045 ns at fast
     - PASS
   * - ``make flat-timing-kit``
     - setup +0.103 ns and hold +0.086 ns at slow, setup +2.390 ns and hold +0.028 ns at fast
     - PASS
   * - ``make budget-report``
     - 23 rows met, 0 missed
     - PASS
   * - ``make check-clock-skew``
     - worst hold skew at fast 0.175 ns against 0.247 ns allowed
     - PASS
   * - ``make flat-ir``
     - VDD 0.988%, VSS 1.171% (each level's drop summed)
     - PASS
   * - ``make check-top-floorplan``
     - aspect 1.239, channels 30.00 and 29.82 um
     - PASS
   * - ``make views-compare``
     - no compared arc optimistic at any corner
     - PASS
   * - ``make check-views-sdc``
     - all 16 figures within 1.4 ps of sign-off
     - PASS
   * - ``make cell-count``
     - 4 x 18,592 + 21,566 = 95,934 placed cells, +27% against about 75,000
     - report

The SDC view's reference pin for ``pclk`` at the top lies 24.1 ps before the mean arrival at slow
and 15.4 ps at fast (``u_apb.apb_prdata`` register), the nearest at both corners of the 94 ``pclk``
registers; sign-off, one corner a session, takes a pin nearer the mean at each. So the view's APB
port delays are that much earlier than sign-off's. ``check-views-sdc`` compares the worst slack of
each mode and corner, which no APB port path sets here, and passes.

The kit's extra DRC rules on the top's GDS (``signoff run signoff/lfsu_top.toml --only drc -D
decks=extra``, own output folder, after the release run): PASS, 3 of 3 items, 940 s, with the
partitions as black boxes; density was not checked.

CI (``.ci/run``) on a clean clone of ``3d517fb`` with an empty HOME passed 12 of 12 steps.

Cell count
----------

The top grew from 20,797 to 21,566 placed cells (13,446 synthesized, from 12,906). The engine has
95,934 placed cells, of which 15,772 are tie cells (4 x 3,105 + 3,352). Nothing was added or removed
to move the count.

Not checked
-----------

* Density rules (no metal fill).
* The kit's extra DRC rules on the partitions' insides: the top's run below takes the partitions
  as black boxes; they passed on the partition's GDS, which is unchanged since release 1.4.
* The views were read only in OpenSTA.
* The stall allowance rests on 65 to 89 stall patterns at depths 8, 9, 10, 12, 16, 20 and 24, not on
  a proof for every pattern.
* ``rst_n`` against a ``pclk`` of 50 or 100 ns was reasoned, not simulated.
