Release 1.3
===========

Release 1.3 is the build of commit ``8b8483d`` from a clean checkout with an empty build folder by ``make signoff``, the run of record below, with the hand-off views written by ``make views`` of commit ``79bb05c`` on that build.
The RTL is that of release 1.2.
The release closes four gaps of the hand-off that release 1.2 listed: constraints that need the sign-off tool, an abstract without antenna data and no diodes at the engine's own inputs, Liberty models that are optimistic against flat timing, and the thinnest hold margin with the kit's Liberty.
The flows ran at a fixed thread count (8 for the top, 4 for the partition, sign-off at 4) on one machine of 15 cores.

Causes and fixes
----------------

Diodes and antenna data at the engine's inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's abstract, written by ``write_abstract_lef``, carried no antenna statements, and the top placed no diode at its own input pins.
A chip-level antenna check on the abstract could therefore not judge the chip's wire into an engine input against the gate behind it, while the partition has protected its own inputs since release 1.0.

Fix (``flow/top/antennas.tcl``, ``scripts/engine_antenna_table.py``, ``scripts/engine_antenna_lef.py``, ``scripts/antenna_graph.py``, ``scripts/views.mk``):

* Before global routing the top places an ``sg13g2_antennanp`` at every input pin, clocks and resets included, pulled inside the core and legalized with the rest.
* ``make views`` reads the routed top and writes, for every signal pin, the gate area behind it and the diffusion area joined to it at or below the pin's layer (``lfsu_top_antenna.txt``), and writes both into the abstract as ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` on the pin's layer.
  A partition input counts with the area that the partition's abstract states.
  An output's diffusion area is its driver's where the driver joins the pin at or below the pin's layer.
* The table stops where an input has no diode joined at or below its pin's layer or no gate behind it, and the abstract's step stops where a signal pin has no row.
  The wire graph of a routed net, which the partition's table already used, is shared by both tables.

On the top of this release the flow placed 127 input diodes, the farthest legalized 34.67 um from its pin (``sensor_data[28]``)::

  input pin diodes: 127
  input pin diodes: farthest 34.67 um from its pin, at sensor_data[28]

The first table of the routed top stopped twice, on an APB address bit below the word that no gate reads (``input apb_paddr[0] has no gate area behind it``), and on an input whose diode the router had joined only on Metal5 (``input apb_paddr[1] has no diode joined at or below Metal4``).
Seven of the 127 diodes were joined above their pin's layer, the router's choice on a short net.
The table now states an input that no gate reads with a gate area of zero, and an input whose diode joins above the pin's layer as the partition's table states such a pin: where a gate shares the pin's metal below the diode's layer, the gate area scaled by what that metal leaves of the ratio of 200, and no diffusion area; otherwise the diode's area, since the diode joins ahead of every gate.
On this build it reads::

  engine_antenna_table: sensor_data[33]: diode joined on Metal5, effective gate area 0.0763 of 0.1092 um2, engine metal at ratio 50.3
  engine_antenna_table: sensor_data[35]: diode joined on Metal5, effective gate area 0.0606 of 0.1092 um2, engine metal at ratio 79.0
  engine_antenna_table: sensor_data[37]: diode joined on Metal5, effective gate area 0.0735 of 0.1092 um2, engine metal at ratio 55.4
  engine_antenna_table: 257 signal pins, 127 inputs (120 with a diode joined at or below the pin's layer, 4 whose diode joins above it but ahead of every gate, 3 with the effective gate area and no diffusion, 2 with no gate behind the pin), 130 outputs, 0 of them driven from a partition, 12 whose driver joins only above the pin's layer and is not counted
  engine_antenna_lef: 257 signal pins given antenna areas in build/views/lfsu_top/lfsu_top.lef.new

The diode's diffusion area is 2.0154 um².
Twelve outputs (among them ``fft_data[0]``) state no diffusion area, since their driver joins the pin only above its layer.
OpenROAD reads the abstract without a warning and finds antenna data on all 257 signal pins.
With a table that lacks the row of ``scan_in[5]``, the abstract's step stopped and wrote nothing::

  engine_antenna_lef: signal pin scan_in[5] of build/views/work/lfsu_top_lef/lfsu_top.lef has no antenna data in .../table.txt

The flow's router placed the diodes' joins as it saw fit, and the three inputs with an effective gate area are the price of that; a route of each pin to its diode on the pin's layer, set before detailed routing, was not tried.
The abstract states no ``ANTENNAPARTIALMETALAREA`` for the engine's own wires behind a pin.

Hold at fast with the kit's Liberty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's thinnest margin was flat hold at fast with the kit's standard-cell Liberty 0.1.4, +0.009 ns on ``scan_in[18]`` to ``u_rowseq.lost_rows[10]`` in ``func``; the top's own sign-off read +0.028 ns on the same path, its worst hold.
The top's tree, route and ECO stages sized setup against the kit's slow corner, but the ECO placed its hold delay cells by the platform's fast corner alone, where the path stood above the floor of 0.02 ns.

Fix (``flow/top/top.mk``, ``flow/top/eco_common.tcl``, ``flow/top/eco_repair.tcl``, ``flow/top/eco_check.tcl``): the ECO's repair and check sessions load a fourth corner, ``kitfast`` (the fast corner with the kit's Liberty and the partition's fast view), whose extraction is scaled as the fast corner's.
A delay cell goes ahead of every endpoint under the floor at ``fast`` or ``kitfast``, and the check session fails where hold at either stays under it.

The top's ECO of this release read, before and after its edits::

  eco before: setup slow -0.143 ns, hold fast 0.025 ns, setup with the kit's Liberty -0.269 ns, hold at fast with it -0.018 ns
  eco: hold -0.018 ns at u_rowseq.lost_rows[10]$_DFF_PN0_/SCD at kitfast, a sg13g2_dlygate4sd1_1 ahead of it
  eco: hold 0.000 ns at u_regs.g_part[0].wdata_q[16]$_DFF_P_/SCD at kitfast, a sg13g2_dlygate4sd1_1 ahead of it
  eco repaired: 10 edits; setup slow 0.247 ns, hold fast 0.025 ns, setup with the kit's Liberty 0.114 ns, hold at fast with it -0.018 ns on the old wires
  eco: cells new 2 resized 8; 21 nets routed again
  eco: detailed route ends with 0 violations
  eco after: setup slow 0.273 ns, hold fast 0.074 ns, setup with the kit's Liberty 0.140 ns, hold at fast with it 0.043 ns

The ECO's extraction reads the kit corner's hold lower than flat timing does (−0.018 ns here against +0.009 ns flat in release 1.2), since it times the partitions by their views.
Both endpoints under the floor are scan inputs (``SCD``) of the first flop of a chain, so the delay cells slow no functional path.

Flat timing with the kit's Liberty (``make flat-timing-kit``) on this build reads::

  flat_timing: slow setup: WNS 0.140 ns, TNS 0.000 ns, 0 failing endpoints: PASS
  flat_timing: slow hold: WNS 0.086 ns, TNS 0.000 ns, 0 failing endpoints: PASS
  flat_timing: fast setup: WNS 2.389 ns, TNS 0.000 ns, 0 failing endpoints: PASS
  flat_timing: fast hold: WNS 0.028 ns, TNS 0.000 ns, 0 failing endpoints: PASS

The thinnest margin is now +0.028 ns with 0.1.4 and +0.045 ns with the platform's 0.1.3, both at fast hold and both inside the partitions: the bank write data from ``u_wrctl.wr_data_e0`` into ``u_bank_p0e0`` (``wr_data_e0[7]``, ``[9]`` and ``[11]``, in ``u_part0`` and ``u_part1`` among others).
With 0.1.4 the partition's paths are now the worst ones, so the statement of earlier releases that they never were no longer holds.
The partition is still repaired against 0.1.3 only; reading the kit's fast corner in its flow would take a rebuild of the partition and of the top, which this release did not make.


Plain SDC views
~~~~~~~~~~~~~~~

``make views`` now writes each mode's SDC of both levels as plain SDC from the final layout, and ``make check-views-sdc`` times each view in OpenSTA with the sign-off tool and the project hidden (run record *Plain SDC views*).
The release 1.2 SDC stopped on its first line in that session (``couldn't read file "/opt/signoff/sdc.tcl": no such file or directory``).
On this build the check passes at both levels, in both modes, at slow and fast; the largest difference from sign-off is 3.3 ps (the top's ``shift`` setup at slow)::

  check_views_sdc: every figure within 5 ps of sign-off: PASS

The top's session reads the partition's Liberty that sign-off read; with the partition's hand-off models, which are pessimistic on purpose, the top's ``func`` setup at fast reads 0.063 ns lower.
With one input delay moved by 10 ps the check failed, as it must.

Liberty models no more optimistic than flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` times every arc of each Liberty model again with the constraints' 5% derates, over the slews at the data and clock pins, and ``make views-compare`` holds the models of both levels to flat timing at every corner (run record *Hand-off Liberty views against flat timing*).
Before, the models written as release 1.2 wrote them read up to 0.494 ns optimistic on the partition's setup constraints inside the top at slow, and up to 0.285 ns on the top's; after, no compared arc is optimistic at any corner, and the models are 0.007 to 0.059 ns pessimistic on the arcs that they bound.
The first comparison on this build failed on ten arcs by 0.001 to 0.008 ns; the models now carry a guard band of 0.015 ns toward pessimism, and the comparison passes::

  views_compare: no compared arc is optimistic: PASS

With the models of release 1.2's method the comparison fails (``88 figures optimistic or missing`` on the partition alone).

Clean run
---------

The clean run cloned ``8b8483d`` into an empty folder beside the specification's lock and ran ``make signoff`` with the threads pinned (8 for the top's flow, 4 for the partition's, sign-off at 4).
It shared the machine with the partition's release and extra DRC runs and with the work on the views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Outcome
   * - Partition flow and sign-off
     - SIGNOFF PASS, 30 checks, ``lock`` included; setup +0.134 ns, hold +0.045 ns, 29.91 mW, equal to release 1.2
   * - Top flow
     - Global route with 0 overflow and 0 antenna violations; detailed route clean after five rounds of antenna repair (80, 7, 4, 1 and 1 violations), about 2 h 40 min; the ECO as above
   * - Top sign-off
     - SIGNOFF FAIL on ``record`` alone, 30 checks passed: ``excepted_endpoints: 360, recorded as 358``, the two endpoints behind the ECO's new delay cells. Setup +0.273 ns (recorded +0.260 ns), hold +0.074 ns (recorded +0.028 ns), 156.19 mW
   * - Own checks
     - every one passes (table below)
   * - ``make signoff`` as a whole
     - 281 min, exit 2, from the top's sign-off alone
   * - Top, record
     - ``signoff run signoff/lfsu_top.toml --record`` on the same build, with its own output folder: SIGNOFF PASS, 30 checks, figures written to ``runs/signoff.csv`` (1,701 s)
   * - Top, release run
     - ``signoff run signoff/lfsu_top.toml --release`` after the record: SIGNOFF PASS, 31 checks, ``lock``, ``record`` and ``levels`` included (1,459 s). A first release run, started before the record, was stopped, since it would have failed ``record`` in the same way
   * - Partition, release run
     - ``signoff run signoff/lfsu_part.toml --release``: SIGNOFF PASS, 30 checks (1,275 s)
   * - Kit's extra DRC rules
     - ``signoff run ... --only drc -D decks=extra`` on each level's GDS, each with its own output folder. Top: PASS, 3 of 3 items (5,109 s on a loaded machine), with the partitions as black boxes that passed in the partition's release run; density was not checked. Partition: started at 00:33 UTC and not ended when this record was written (over 3 h against 91 min in release 1.0), so not checked for this release; its flow inputs are those of release 1.2, whose GDS passed them, but equality of the two GDS was not shown
   * - Views
     - ``make views`` with the scripts of ``79bb05c`` in a scratch checkout whose build links to this build (the Liberty views 436 s after the guard band was added); ``make check-views-sdc`` and ``make views-compare`` PASS; ``make cell-count``: 4 x 18,592 + 18,549 = 92,917 placed cells; the pin tables did not change

Verdicts
--------

.. list-table:: Sign-off of the run of record (``8b8483d``)
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - ``lfsu_part``
     - ``lfsu_top``
   * - Sign-off in ``make signoff``
     - PASS, 30 checks
     - FAIL on ``record`` alone (30 passed)
   * - ``signoff run --record``
     - not needed
     - PASS, 30 checks
   * - Release run (``--release``)
     - PASS, 30 checks
     - PASS, 31 checks, ``record`` compared
   * - Setup at slow, hold at fast (ns)
     - +0.134, +0.045
     - +0.273, +0.074
   * - Port clock skew of ``clk`` in ``func`` (ns), slow, typical, fast
     - 0.115, 0.071, 0.048
     - 0.309, 0.209, 0.138
   * - Power, workload (mW)
     - 29.91
     - 156.19
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.6%, 98.5%
   * - Cell area in sign-off (um²)
     - 308,116
     - 419,761

.. list-table:: Own checks of the run of record (``8b8483d``)
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Verdict
     - Figures
   * - ``make flat-timing``
     - PASS
     - setup +0.273 ns and hold +0.119 ns at slow, setup +2.444 ns and hold +0.045 ns at fast
   * - ``make flat-timing-kit``
     - PASS
     - setup +0.140 ns and hold +0.086 ns at slow, setup +2.389 ns and hold +0.028 ns at fast (was +0.009 ns)
   * - ``make flat-timing-shift``
     - PASS
     - setup +22.530 ns and hold +0.119 ns at slow, setup +26.674 ns and hold +0.045 ns at fast
   * - ``make budget-report``
     - PASS
     - 23 rows met, 0 missed, 3 untimed (``doc/budgets.rst``)
   * - ``make check-clock-skew``
     - PASS
     - at fast, worst hold skew 0.192 ns against 0.246 ns allowed (``u_part3`` ``scan_out[3]``); at slow, worst setup skew 1.098 ns against 3.742 ns allowed (``u_part2`` ``cfg_done``)
   * - ``make flat-ir``
     - PASS
     - VDD 6.38 + 7.25 mV (1.137%), VSS 6.65 + 4.42 mV (0.922%), of 3%
   * - ``make antenna-strict``
     - PASS
     - no gate over 200, 0 markers of other rules
   * - ``make check-top-floorplan``, ``make check-floorplan``
     - PASS
     - top aspect 1.239, partition 4 chains of 494 to 495 flops
   * - ``make check-scan``, ``check-reset-x``, ``check-latency``, ``check-sram-inputs``, ``map-reset``
     - PASS
     - shift through all 24 chains; write latency 6 cycles in every partition

The partitions' mean clock arrival at the top moved later by 0.03 to 0.08 ns at slow against release 1.2 (``doc/budgets.rst``); the new diode on ``clk`` loads the tree's root net.

Layout
------

.. image:: ../doc/images/lfsu_top_routed.png

The routed top of this run (``make pictures``).

Pending
-------

``signoff/pending`` is empty.

Not checked
-----------

The kit's extra DRC rules pass on the top's GDS but did not finish on the partition's before this release landed (see Clean run).
The kit's density rules were not run at either level: neither level carries metal fill, and the fill is left to the chip.
The partition was not repaired against the kit's later Liberty, and its bank write data now holds the thinnest margin with it (+0.028 ns at fast).
Three of the engine's 127 inputs have their diode joined only above the pin's layer and state an effective gate area instead.
The abstract's antenna areas were not read by a chip-level check.
The plain SDC and the Liberty models were read only in OpenSTA.
