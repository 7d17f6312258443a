Release 1.0
===========

Release 1.0 is commit ``f7f70bf``, built from a clean checkout with an empty build folder by ``make signoff`` and ``make views``.
The flows ran at a fixed thread count (8 for the top, 4 for the partition, sign-off at 4) on one machine of 15 cores.
The run is the sign-off of record for both levels.

Commands and wall times
-----------------------

The checkout was cloned afresh into its own folder and run by one script, one command after the other.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Command
     - Exit
     - Wall time
     - Result
   * - ``make signoff``
     - 2
     - 96 min
     - top SIGNOFF PASS, partition FAIL on ``record`` only, own checks pass except ``budget-report``
   * - ``make signoff-part`` again, after ``12753c4``
     - 0
     - 11 min
     - partition SIGNOFF PASS, 29 checks
   * - ``make views``
     - 0
     - 47 s
     - every view of both levels
   * - ``make pin-tables cell-count``
     - 0
     - 4 s
     - pin tables, 92,889 placed cells
   * - ``make flat-timing-kit``
     - 2
     - 56 s
     - setup −0.032 ns at slow with the kit's Liberty
   * - ``signoff run signoff/lfsu_part.toml --release``
     - 0
     - 9 min
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/lfsu_top.toml --release``
     - 0
     - 9 min
     - SIGNOFF PASS, 31 checks
   * - ``signoff run signoff/lfsu_top.toml --only drc -D decks=extra --out build/signoff_extra/lfsu_top``
     - 0
     - 20 min
     - the kit's extra DRC rules: PASS, 862 rules, 0 markers
   * - ``signoff run signoff/lfsu_part.toml --only drc -D decks=extra --out build/signoff_extra/lfsu_part``
     - 0
     - 91 min
     - the kit's extra DRC rules: PASS, 862 rules, 0 markers

``make signoff`` builds the partition, then runs the partition's sign-off beside the top's flow, which needs only the partition's views, and then the top's sign-off and the own checks.
The partition's first sign-off in it failed one check, ``record``, which compares the run's main figures with ``runs/signoff.csv``.
Those figures were still the trial build's (run E in "Closure trial build"), and the partition's setup slack had moved from +0.896 to +0.134 ns, now on ``scan_in`` at its new budget of 6.0 ns.
The figures were recorded from this run (``12753c4``, a change of ``runs/signoff.csv`` alone), and the same checkout then repeated the partition's sign-off, which passed with nothing rebuilt.
The top's figures were recorded the same way before the release runs (``69d0224``).
The release runs therefore read the files of ``f7f70bf`` with the recorded figures of ``69d0224``.
The clean checkout had no copy of the specification's lock beside it during ``make signoff``, so its ``lock`` check read "not applicable" there; the copy was in place for the top's sign-off and the release runs, where ``lock`` passed.

A first clean run, of ``a2dd572``, stopped in the partition's flow.
Under the ``-j 2`` of ``make signoff`` the flow's own make ran the fill step beside detailed routing, and fill found no routed database.
The flow's sub-makes now run with ``-j 1`` (``f7f70bf``).
The partition's repair in that run also read −0.083 ns of setup and −0.107 ns of hold on the ``scan_in`` paths after the tree, with the top side given 6.5 ns, and ``f7f70bf`` gives it 6.0 ns.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - ``lfsu_part``
     - ``lfsu_top``
   * - Sign-off in ``make signoff``
     - PASS, 29 checks (after the ``record`` update)
     - PASS, 31 checks
   * - Setup at slow, hold at fast (ns)
     - +0.134, +0.043
     - +0.106, +0.031
   * - Port clock skew of ``clk`` (ns), slow, typical, fast
     - 0.113 at slow
     - 0.231, 0.157, 0.107
   * - Power, workload (mW)
     - 29.91
     - 156.23
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.6%, 98.5%
   * - Gate-level simulation
     - 18 of 18
     - 18 of 18
   * - Extra DRC rules of the kit
     - PASS, SRAMs as black boxes
     - PASS, partitions as black boxes
   * - Release run
     - PASS, 30 checks
     - PASS, 31 checks

The top's ECO stage read −0.393 ns of setup at slow before its edits and +0.106 ns after 3 of them, with hold at fast +0.029 ns.
The top's own VDD drop is now 12.86 mV at most, against 28.79 mV in the trial build, after the strap pairs at the inner column edges.

.. list-table:: Own checks on the release build
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Verdict
     - Figures
   * - ``make flat-timing``
     - PASS
     - setup +0.106 ns and hold +0.114 ns at slow, setup +2.456 ns and hold +0.045 ns at fast
   * - ``make check-clock-skew``
     - PASS
     - at fast, worst hold skew 0.192 ns against 0.247 ns allowed (``u_part1`` ``scan_out[3]``), at slow every setup skew within its allowance
   * - ``make flat-ir``
     - PASS
     - VDD 6.40 + 12.86 mV (1.605%), VSS 6.55 + 4.94 mV (0.958%), of 3%
   * - ``make budget-report``
     - FAIL
     - 2 of 26 rows missed on the partition side, flat slack positive everywhere (``doc/budgets.rst``)
   * - ``make check-top-floorplan``, ``make check-floorplan``
     - PASS
     - top aspect 1.239, channels 30.00 and 29.82 um, partition aspect 1.19, 4 chains of 494 to 495 flops
   * - ``make check-scan``
     - PASS
     - shift through all 24 chains on the final databases
   * - ``make check-reset-x``, ``check-latency``, ``check-sram-inputs``
     - PASS
     - write latency 6 cycles in every partition, 40 reset trials during map writes
   * - ``make flat-timing-kit``
     - FAIL
     - setup −0.032 ns at slow on 3 endpoints, hold +0.080 ns at slow and +0.023 ns at fast
   * - Stricter antenna deck on the top's GDS
     - one net over
     - ratios 201.2, 215.1, 217.0 and 220.6, against 200, of which up to 220 may stand

The two budget rows that miss are scan ports.
On ``scan_in`` in ``u_part2`` the partition's path to its first scan flop takes 0.103 ns more than the 2.25 ns left to it, with the top's real driver in place of the budget's ``buf_4``, while the flat slack is +4.70 ns.
On ``scan_out[0]`` the output changes up to 0.046 ns before the partition's hold promise of 0.20 ns, with the top's real load in place of the budget's 20 fF, in all four instances, while the flat hold slack is at least +0.23 ns.
The net over 220 in the stricter antenna deck was read here as a net of ``u_part1`` alone, with top wiring and a gate inside the partition (at 877.0, 996.0 um).
That reading was wrong: the deck reports in the cell where it finds a gate, and the three nets over 215 lie inside the partition's own cell, the same in all four instances, at partition coordinates (876.7, 996.0), (947.4, 222.4) and (1149.7, 222.4).
They are data inputs of SRAMs (``u_bank_p0e1`` ``A_DIN[7]``, ``u_bank_p1e1`` ``A_DIN[11]`` and ``A_DIN[16]``), whose ratios the flow read as 190.0, 176.4 and 196.3; the next release record gives the cause and the mend.
Only the net at 201.2 is a top net.
The mend would change the released layout, so it stayed open in this release.

The release bars refused nothing at either level.
A release run leaves out the kit's extra DRC rules for a level of over 10,000 cells, so they ran in runs of their own, as listed above.

Pending
-------

``signoff/pending`` holds no sign-off item.
It lists three of the project's own checks: the budget report's two rows, the net at an antenna ratio of 220.6, and flat setup with the kit's later Liberty.

Not checked
-----------

The kit's density rules were not run at either level.
Flat timing was run in ``func`` only.
The hand-off Liberty views of ``make views`` carry no capacitance limit on their outputs, unlike the partition's flow views that the top is built with.
