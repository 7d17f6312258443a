Release 1.2
===========

Release 1.2 is the build of commit ``7e75a43`` from a clean checkout with an empty build folder by ``make signoff`` and ``make views``, the run of record below, in which both levels give SIGNOFF PASS and every own check passes. Its flow inputs are those of ``805706d``, whose first clean run recorded the top's figures (``551eeee``); the later commits changed only documents, the recorded figures and the pending list (emptied), and both levels' GDS equal that run's.
It works on the two own checks that release 1.1 left open, the stricter antenna deck and flat setup with the kit's later standard-cell Liberty, each at its cause, and on three items that release 1.1 listed as not checked: flat timing of the shift mode, the capacitance limits of the hand-off Liberty views, and the comment on the partition's flow allowance for output hold.
The flows ran at a fixed thread count (8 for the top, 4 for the partition, sign-off at 4) on one machine of 15 cores.

Causes and fixes
----------------

Stricter antenna deck, the net at 239.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 read one top net at 239.7 in the stricter copy of the kit's antenna deck, beside the pin edge of ``u_part3``.
Read on the release 1.1 databases, it is the top net ``net3904``: a ``sg13g2_buf_8`` wire buffer (``wire3905``, at 3179.5, 2033.6 um) drives ``cfg_wdata[6]`` of ``u_part3`` over a Metal4 trunk and then 92 um of Metal3 into the pin.
Inside the partition the pin runs over Metal3 and Metal2 to a hold delay cell (``hold6726``, ``sg13g2_dlygate4sd3_1``), the gate that the deck reports.
The partition's port diode (``port_diode_39``) was legalised 52 um from the pin and is joined to the net only by Metal4, and so is the diode that the top places beside the pin (``partition_antenna_614``).
The deck judges each layer with only the diodes that the layers up to it already join, so at Metal3 the gate had no diode: its ratios were 3.87 on Metal1, 10.58 on Metal2 and 225.24 on Metal3, 239.7 in all, and 0 on Metal4.
The flow's own antenna check did not see the net, since OpenROAD's abstract of the partition states no antenna areas and the gate inside it is hidden from the top.

Fix (``scripts/partition_antenna_table.py``, ``scripts/partition_antenna_lef.py``, ``flow/part/part.mk``, ``flow/top/antennas.tcl``):

* From the routed partition, ``scripts/partition_antenna_table.py`` (``openroad -python``) writes for each input pin its gate area, the layer where the partition's port diode first joins the pin's wire, and the ratio that the partition's own metal below that layer already spends.
  Where the diode joins at or below the pin's layer, the pin is protected as the deck judges it, and the table gives the diode's area.
  Elsewhere it gives an effective gate area, the gate area scaled by what is left of the ratio of 200 after the partition's own metal (at least 5% of it), so that a tool that reads only the gate area reaches the deck's verdict on the whole net.
* ``scripts/partition_antenna_lef.py`` writes those figures into the partition's abstract (``ANTENNAGATEAREA``, and ``ANTENNADIFFAREA`` where the diode joins at the pin's layer), so that the top's antenna repair and sign-off's antenna check of the top both judge the wires into the partition.
* The top's antenna step stops with an error if the abstract states no antenna area on its inputs.

The table of release 1.1's partition held 126 inputs: 111 with the diode at or below the pin's layer and 15 with an effective gate area (the lowest, ``pix_data[35]``, where the partition's metal already spends 136.5 of the ratio).
With those areas, the flow's ``check_antennas`` on release 1.1's routed top flagged exactly ``net3904`` (a ratio of 271.27 against 200, with an effective gate area of 0.0684 um²) and no other net.
The same figures are carried to the hand-off views (``lfsu_part_antenna.txt``, and the abstract).

Flat setup with the kit's Liberty, third attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 missed flat setup at slow with the kit's Liberty (0.1.4) by 0.099 ns on two endpoints, register reads in ``u_regs`` (``u_regs.held_address[11]`` to ``u_regs.response_rdata[7]``).
The second attempt, sizing against a kit corner in the top's ECO, had stopped there (``RSZ-0062``).
On an experiment build (the top of ``31891d7`` with the ECO scripts of ``805706d``; not kept) the worst path at the kit corner ran through weak single-drive cells: the ``sg13g2_nand2b_1`` ``_13774_`` drove 0.139 pF with 1.3 ns of slew into ``sg13g2_buf_1`` fanouts, and the ECO's sizing stalled at −0.022 ns.
The repair's sizing up moves only a cell whose own delay it can shorten at the load it has, and it did not take the ``nand2b_1`` whose load was the problem.
A probe that set ``_13774_`` to ``sg13g2_nand2b_2`` alone gave −0.038 ns, and sizing again from there +0.124 ns.
The tree and global-route stages cannot make that move either: the platform holds their sizing to cells of the same footprint (``MATCH_CELL_FOOTPRINT``), and ``nand2b_1`` and ``nand2b_2`` differ in footprint.

Fix (``flow/top/top.mk``, ``flow/top/eco_repair.tcl``):

* The tree and global-route stages of the top repair with the kit's Liberty as a third corner (``kit``), as the ECO already did.
* Where the ECO's sizing stops short of the margin, it gives the slowest gate on the worst path, at the worse of the slow and kit corners, its next drive strength and sizes again; it keeps the step only if the worst setup slack rises, and sets every cell back otherwise; at most six such steps.

On the experiment build::

  eco before: setup slow -0.143 ns, hold fast 0.027 ns, setup with the kit's Liberty -0.266 ns
  eco: kick 1: _13774_ sg13g2_nand2b_1 -> sg13g2_nand2b_2, worse setup -0.022 -> 0.110 ns, kept
  eco after: setup slow 0.260 ns, hold fast 0.029 ns, setup with the kit's Liberty 0.134 ns

The partition is still repaired against the platform's Liberty only.

ECO antenna repair
~~~~~~~~~~~~~~~~~~

The top's ECO moves the guides of a net with an antenna violation up a layer and routes it again, for up to three rounds.
On the experiment build one net, ``net4419`` into a resized buffer (``fanout4419``, Metal4 at a ratio of 281.5), kept its violation through all three rounds.
Fix (``flow/top/eco_route.tcl``): where a violation is left, the ECO places diodes as the flow's routing stage does (``repair_antennas``) and routes again, up to three rounds; on the experiment build one round left no violation.

Flat timing of the shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing-shift`` times both levels flat in the shift mode, with the top's shift constraints, and runs in ``make signoff``.
On release 1.1's build it passed: setup +22.346 ns and hold +0.119 ns at slow, setup +26.619 ns and hold +0.045 ns at fast.

Capacitance limits of the hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` leaves out the drivers' capacitance limits, so an integrator's repair could overload an output of either level.
``scripts/views.tcl`` now gives each output pin of a hand-off Liberty view its driver's ``max_capacitance``, from the standard cell's Liberty or, for a top output driven from a partition, from the partition's view.
On release 1.1's build 56 outputs of the partition and 130 of the top got a limit.

The partition's flow allowance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comment on ``part_hold_output_flow_allowance`` (``flow/part/constraints/budget.tcl``) no longer says that the unsplit 0.03 ns comes from the clock's slew, which was not measured.
No constraint changed.

Seen failing on a bad input
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the abstract of the first clean run below, with every antenna statement taken out, the top's antenna step stopped as it should::

  [ERROR FLW-0921] the lfsu_part abstract states no antenna areas on its inputs

With the abstract as written it read ``partition abstract: 126 input pins with antenna areas``.
``scripts/partition_antenna_lef.py`` stopped (exit 1) on an abstract that already had antenna data and on a table with a pin that the abstract lacks.

Clean runs
----------

Three clean runs were made; each cloned the checkout afresh into an empty folder and ran ``make signoff``, ``make views`` and ``make pin-tables cell-count`` one after the other.
Other runs of this release shared the machine with them (extra DRC, the record and release runs), so their wall times are longer than release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - Outcome
   * - ``805706d``
     - ``make signoff`` 213 min, exit 2. Partition SIGNOFF PASS, 29 checks. Top SIGNOFF FAIL on ``record`` alone: setup moved from the recorded +0.062 to +0.260 ns, beyond 0.17 ns. Every own check passed, ``flat-timing-kit`` and ``antenna-strict`` included. ``signoff run signoff/lfsu_top.toml --record`` on the same build: SIGNOFF PASS, 29 checks, figures written to ``runs/signoff.csv`` (``551eeee``).
   * - ``551eeee``
     - Stopped by hand in the top's ECO after 171 min, to land the release's first record before the session's limit: partition SIGNOFF PASS, 30 checks (``lock`` included); the top reached no verdict.
   * - ``7e75a43``
     - The run of record. ``make signoff`` 223 min, exit 0: partition SIGNOFF PASS, 30 checks; top SIGNOFF PASS, 31 checks, ``record`` compared and passed; every own check passed. ``make views`` then wrote every view in 2 min (sign-off had just passed, so it did not run again), and ``make pin-tables cell-count`` counted 4 x 18,592 + 18,540 = 92,908 placed cells; neither changed a committed file.

The clone of the first run lay where the specification's lock is not beside it, so ``lock`` was not applicable there (29 checks at each level where release 1.1 counted 30); the second and third clones lay beside it.
The run of record reproduced the first run: its ECO printed the same lines, its sign-off the same figures, and ``strmcmp`` (KLayout) found its partition's and its top's GDS equal in content to the first run's (exit 0; the files differ only in their time stamps). ``strmcmp`` was seen to fail (exit 1) on a copy of the partition's GDS with one added Metal1 box.

Figures of the first run and the run of record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both runs printed the lines below. The partition's figures equal release 1.1's (setup +0.134 ns, hold +0.045 ns, 29.91 mW): its flow inputs changed only in a comment.
The top's ECO stage read, before and after its edits::

  eco before: setup slow -0.143 ns, hold fast 0.027 ns, setup with the kit's Liberty -0.266 ns
  eco: kick 1: _13774_ sg13g2_nand2b_1 -> sg13g2_nand2b_2 (1.163 ns on the worst path), worse setup -0.022 -> 0.110 ns, kept
  eco repaired: 8 edits; setup slow 0.228 ns, hold fast 0.027 ns, setup with the kit's Liberty 0.110 ns on the old wires
  eco: antenna round 1: net4419, 4 guides moved up
  eco: diode round 1: 1 antenna violations before, detailed route ends with 0 violations
  eco: 0 antenna violations left
  eco after: setup slow 0.260 ns, hold fast 0.029 ns, setup with the kit's Liberty 0.134 ns

The stricter antenna deck::

  stricter antenna deck on .../build/top/results/ihp-sg13g2/lfsu_top/base/6_final.gds (top cell lfsu_top)
  gates over the ratio 200: 0; a ratio up to 220 may stand
  antenna_strict: 0 gates over 220, 0 markers of other rules: PASS

Flat timing with the kit's Liberty::

  flat_timing: slow setup: WNS 0.134 ns, TNS 0.000 ns, 0 failing endpoints: PASS
  flat_timing: slow hold: WNS 0.086 ns, TNS 0.000 ns, 0 failing endpoints: PASS
  flat_timing: fast setup: WNS 2.403 ns, TNS 0.000 ns, 0 failing endpoints: PASS
  flat_timing: fast hold: WNS 0.009 ns, TNS 0.000 ns, 0 failing endpoints: PASS

Verdicts
--------

.. list-table:: Sign-off, run of record (``7e75a43``); the figures equal the first clean run's (``805706d``)
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - ``lfsu_part``
     - ``lfsu_top``
   * - Sign-off in ``make signoff``
     - PASS, 30 checks
     - PASS, 31 checks, ``record`` and ``levels`` included
   * - Release run (``--release``)
     - PASS, 30 checks
     - PASS, 31 checks
   * - First clean run (``805706d``)
     - PASS, 29 checks (no ``lock``)
     - FAIL on ``record`` alone; PASS, 29 checks, after ``signoff run --record``
   * - Setup at slow, hold at fast (ns)
     - +0.134, +0.045
     - +0.260, +0.028
   * - Port clock skew of ``clk`` in ``func`` (ns), slow, typical, fast
     - 0.115, 0.071, 0.048
     - 0.314, 0.211, 0.138
   * - Power, workload (mW)
     - 29.91
     - 156.21
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.6%, 98.5%
   * - Cell area in sign-off (um²)
     - 308,116
     - 419,072

.. list-table:: Own checks of the run of record (``7e75a43``), equal to the first clean run's
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Verdict
     - Figures
   * - ``make flat-timing``
     - PASS
     - setup +0.260 ns and hold +0.119 ns at slow, setup +2.460 ns and hold +0.045 ns at fast
   * - ``make flat-timing-kit``
     - PASS
     - setup +0.134 ns and hold +0.086 ns at slow, setup +2.403 ns and hold +0.009 ns at fast (was −0.099 ns setup at slow in release 1.1)
   * - ``make flat-timing-shift``
     - PASS
     - setup +22.672 ns and hold +0.119 ns at slow, setup +26.765 ns and hold +0.045 ns at fast
   * - ``make budget-report``
     - PASS
     - 23 rows met, 0 missed, 3 untimed (``doc/budgets.rst``)
   * - ``make check-clock-skew``
     - PASS
     - at fast, worst hold skew 0.201 ns against 0.246 ns allowed (``u_part3`` ``scan_out[3]``); at slow, worst setup skew 1.086 ns against 3.756 ns allowed (``u_part2`` ``cfg_done``)
   * - ``make flat-ir``
     - PASS
     - VDD 6.38 + 7.21 mV (1.133%), VSS 6.65 + 4.42 mV (0.922%), of 3%
   * - ``make antenna-strict``
     - PASS
     - no gate over 200 (was one top net at 239.7 in release 1.1), 0 markers of other rules
   * - ``make check-top-floorplan``, ``make check-floorplan``
     - PASS
     - top aspect 1.239, channels 30.00 and 29.82 um, partition aspect 1.19, 4 chains of 494 to 495 flops
   * - ``make check-scan``, ``check-reset-x``, ``check-latency``, ``check-sram-inputs``
     - PASS
     - shift through all 24 chains; write latency 6 cycles in every partition

The top's port clock skew at slow rose from 0.223 ns in release 1.1 to 0.314 ns, within the 0.5 ns limit and the 0.4 ns aimed at for margin; the tree now repairs at the kit corner as well.
Flat hold at fast with the kit's Liberty has 0.009 ns to spare; the flow's hold repair reads the platform's Liberty at fast.

Release and extra runs
~~~~~~~~~~~~~~~~~~~~~~

On the run of record's build (``7e75a43``), each with its own output folder, beside the run's own checks:

* ``signoff run signoff/lfsu_part.toml --release``: SIGNOFF PASS, 30 checks (23 min). As the tool prints, a release of over 10,000 cells leaves out the kit's extra DRC rules, which run on their own (below).
* ``signoff run signoff/lfsu_top.toml --release``: SIGNOFF PASS, 31 checks (26 min), ``lock``, ``record`` and ``levels`` included. The kit's extra DRC rules are left to their own run here too; that run passed on the first run's top GDS (below), which equals this one in content.
* ``make views``: every view written (2 min); 56 partition and 130 top outputs got a capacitance limit. Each Liberty view, LEF and netlist of both levels equals the first run's byte for byte, and the top's slow extraction differs only in its ``*DATE`` line.

On the first run's build (``805706d``), whose GDS equal the run of record's in content:

* ``make views`` in the first run's checkout, moved on to ``551eeee`` (the recorded figures) after ``make signoff``, ran the top's sign-off again first, since its stamp is written only on a passing run: SIGNOFF PASS, 30 checks, ``record`` compared and passed. Every view was written (29 min); 56 partition and 130 top outputs got a capacitance limit. ``make pin-tables cell-count``: 4 x 18,592 + 18,540 = 92,908 placed cells; the pin tables did not change.
* ``signoff run signoff/lfsu_part.toml --release``: SIGNOFF PASS, 29 checks (30 min, beside other runs).
* ``signoff run signoff/lfsu_part.toml --only drc -D decks=extra``: the kit's extra DRC rules PASS (92 min, beside other runs).
* ``signoff run signoff/lfsu_top.toml --only drc -D decks=extra``: the kit's extra DRC rules PASS, 3 of 3 items (1,911 s), with the partitions as black boxes that passed in the partition's own run; density was not checked.
* The CI command (``.ci/run``) passed on a clean clone of ``551eeee`` with an empty home: 12 steps passed, 0 failed.

Layout
------

.. image:: ../doc/images/lfsu_top_routed.png

The routed top of the first clean run (``make pictures``, from its final database): the two columns and the north and south strips between the four partitions' outlines.

.. image:: ../doc/images/lfsu_part_routed.png

The routed partition of the same run.

Pending
-------

``signoff/pending`` is empty: both own checks that release 1.1 left there pass.
The run of record's ``make signoff`` passes at both levels by itself, with every own check.

Not checked
-----------

The kit's density rules were not run at either level: neither level carries metal fill, which those rules assume, and the fill is left to the chip.
The partition was not repaired against the kit's later Liberty; only the top's repair stages read it.
The comparison of the hand-off Liberty views with flat timing (run record *Hand-off views on the build of d7aea65*) was not repeated on this build.
