Release 1.6
===========

Release 1.6 is the build of commit ``a399836``: the row sequencer's mend for a frame start while
``CTRL.ENABLE`` is 0 (run record *A frame start while ENABLE is 0, and the layout of the mend*),
with the partition's RTL and flow as in release 1.4.
It was made by one ``make signoff`` in a clean clone of ``a399836`` beside the specification's
lock, with an empty build folder, at fixed thread counts (8 for the top's flow, 4 for the
partition's, 4 for sign-off) on one machine of 15 cores. The hand-off views were then written from
that build by ``make views`` at commit ``523a62e``, which differs from ``a399836`` in the views'
scripts and documents only.

What changed
------------

* Row sequencer (``lfsu_rowseq``): the lost-row test takes the sensor's last frame as ended from a
  frame start while ``ENABLE`` is 0 until the next frame start (``write_ended``).
* Bench: run ``cut_disabled``, chained after ``cut_window``; it times a ``CTRL`` write against the
  clock phases and checks ``FRAME_COUNT``.
* Top ECO: the final edit list of release 1.5 moved out of the flow
  (``runs/release_1_5_eco_final_edits.txt``, it runs at ``35b89e3``), and two ``drive`` edits for
  this build; the final step runs only when the list has an edit line.
* Views: one SDC view for each mode and corner, each with the reference pin that sign-off's session
  of that corner takes.
* Documents: the specification's Changes after the freeze, design review row 43, the integration
  notes' constraints, antenna table, Liberty table and sign-off status.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Outcome
   * - ``make signoff`` (clean clone of ``a399836``)
     - exit 0 in 142 min 43 s, beside the staged runs and CI; every level rebuilt to GDS, both sign-offs and every own check passed
   * - Partition sign-off in it
     - SIGNOFF PASS, 30 checks, ``lock`` included; setup +0.134 ns, hold +0.045 ns, 29.91 mW
   * - Top sign-off in it
     - SIGNOFF PASS, 31 checks, ``lock``, ``record`` (figures of ``a399836``) and ``levels`` included;
       setup +0.143 ns, hold +0.059 ns, 157.99 mW, port skew 0.226 ns
   * - Top, release run
     - ``signoff run signoff/lfsu_top.toml --release``, own output folder, on the staged build of the
       same commits (below): SIGNOFF PASS, 31 checks, ``lock``, ``record`` and ``levels`` included
   * - Top, the kit's extra DRC rules
     - ``signoff run signoff/lfsu_top.toml --only drc -D decks=extra``, own output folder, on the
       staged build: PASS, 3 of 3 items, 1,133 s, with the partitions as black boxes (sign-off named
       an earlier partition release run's report as the one that passed them); density was not
       checked

The same layout was first built in the working build, by make in stages (run record *A frame start
while ENABLE is 0*). Its top's ``--record`` run gave the figures in ``runs/signoff.csv``
(``a399836``), and the release run above and the views were run on it while the clean run was
under way. The two builds are the same layout: the clean run's top GDS equals the staged one in
content (``strmcmp``, exit 0), its final netlist is byte-identical, its partition views are
byte-identical to release 1.4's, and its ECO printed the same lines, sign-off figures and own-check
figures.

Own checks
----------

From ``make signoff`` in the clean clone, except the last three rows, which ``make views`` and
``make cell-count`` gave.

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
     - 0 gates over 220 in the top's GDS, which holds the partitions'; 10 gates from 200.4 to 202.7, which the deck lets stand
     - PASS
   * - ``make flat-timing``
     - ``func``: setup +0.143 ns and hold +0.119 ns at slow, setup +2.497 ns and hold +0.045 ns at fast
     - PASS
   * - ``make flat-timing-shift``
     - setup +22.385 ns and hold +0.119 ns at slow, +26.627 ns and +0.045 ns at fast
     - PASS
   * - ``make flat-timing-kit``
     - setup +0.035 ns and hold +0.086 ns at slow, setup +2.449 ns and hold +0.028 ns at fast
     - PASS
   * - ``make budget-report``
     - 23 rows met, 0 missed, 3 untimed
     - PASS
   * - ``make check-clock-skew``
     - worst hold skew at fast 0.192 ns against 0.247 ns allowed
     - PASS
   * - ``make flat-ir``
     - VDD 1.091%, VSS 1.079% (each level's drop summed)
     - PASS
   * - ``make check-top-floorplan``
     - aspect 1.239, channels 30.00 and 29.82 um
     - PASS
   * - ``make views-compare``
     - no compared arc optimistic at any corner
     - PASS
   * - ``make check-views-sdc``
     - all 16 figures within 0.1 ps of sign-off
     - PASS
   * - ``make cell-count``
     - 4 x 18,592 + 21,417 = 95,785 placed cells, +27% against about 75,000
     - report

``check-views-sdc`` was seen to fail on a bad input on this build: with
``VIEWS_CHECK_EDIT=tests/cases/views_sdc_input_delay.sed`` (the partition's ``scan_in[0]`` input
delay moved by 10 ps) the partition's ``func`` setup read -0.0100 ns from sign-off at slow and fast,
FAIL.

The SDC views of the first layout of this release, one file a mode with the reference pin chosen at
slow and fast together, failed ``check-views-sdc`` on one figure:
``lfsu_top shift slow setup +22.4590 +22.4645 +0.0055 FAIL``, since the top's ``clk`` pin nearest
the mean at both corners read -5.2 ps from it at slow and +4.6 ps at fast. Each mode now has one
file a corner. The top's ``pclk`` reference register lies 18.4 ps before the mean at slow, 16.5 ps at
typical and 4.9 ps at fast, the nearest of its 94 ``pclk`` registers; sign-off takes the same one.

Cell count
----------

The top has 21,417 placed cells (13,346 synthesized), against 21,566 (13,446) in release 1.5. The
engine has 95,785 placed cells, of which 15,772 are tie cells (4 x 3,105 + 3,352). Nothing was added
or removed to move the count.

Not checked
-----------

* Density rules (no metal fill).
* The kit's extra DRC rules on the partitions' insides in the top's run, which takes the partitions
  as black boxes. The partition's GDS of this build equals release 1.4's in content (``strmcmp``,
  exit 0), on which they passed.
* The views were read only in OpenSTA, and the typical corner's SDC views are not compared with
  sign-off, which reports no slack there.
* The stall allowance rests on 65 to 89 stall patterns at depths 8, 9, 10, 12, 16, 20 and 24, not on
  a proof for every pattern.
* ``rst_n`` against a ``pclk`` of 50 or 100 ns was reasoned, not simulated.
* Mutant 96 of the row sequencer has no test.
