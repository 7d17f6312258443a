Void frames, the kit's Liberty and the SDC views
================================================

Two defects of the row sequencer that lost source rows which the specification keeps, and two
figures that the layout of release 1.4 missed although release 1.3 met them: flat setup with the
kit's standard-cell Liberty 0.1.4, and the top's shift-mode SDC view against sign-off. One change of
the RTL and one new layout of the top take all four. The partition's RTL and layout are unchanged.
The specification's section Changes after the freeze lists the RTL change with its reason.

Row sequencer
-------------

*A frame that can send no row kept its slots.*
At a frame start the previous frame kept its tag when it held any complete row and had 3 rows or
more (``write_void = ~write_held | (write_rows < 3)``), whether or not any of its output rows could
be sent. A frame of a short row 0 and whole rows 1 and 2 held two complete rows, although every
output row of it needed the short row 0.

*The lost-row test counted output rows that can never be sent.*
For a cut frame it took every output row up to rows - 3 as needing its source rows
(``held_limit`` from the frame's row count), also where one of them was short.

*Fix.*
Each slot is judged as the centre of a window of source rows r - 2 to r + 2 (within 0 to 511), all
complete in the ring and of the same frame (``slot_sendable``). A frame start takes over the tag of
the previous frame when none of its slots is such a centre (``write_live``), and the lost-row test
of a row held by a frame that has ended counts only the output rows whose windows are complete
(``held_send``); while a frame still arrives every output row from o - 2 to o + 2 counts, as before.
The change is combinational, in ``lfsu_rowseq`` only, and adds no register.

Bench runs
----------

``cut_void`` (case A): frame 0 of 512 rows with ``fft_ready`` low for 450 cycles from beat 0 of
spectrum 442, a frame of 512 one-beat rows, a frame of a one-beat row 0 and whole rows 1 and 2,
and a frame whose row 0 has 10 beats and whose rows 1 to 511 are whole. Its output rows 3 to 511
must be sent, and only the short rows are lost.

``cut_void_stall`` (case B): frame 0 with ``fft_ready`` low from beat 0 of spectrum 100 until the
frame's last beat, a frame of a 259-beat row 0 and whole rows 1 and 2, and a frame whose row 0 has
10 beats. Its output rows 4 to 511 must be sent.

``cut_window``: a frame cut after row 10 whose row 6 is short, so that it can send output rows 0
to 3 only; the sequencer still waits on its output row 8 when the next frame's row 1 comes, and row
9 in that slot is needed by no output row that can be sent. The next frame's output rows 3 to 10
must be sent.

The scoreboard counts a row as provably written also when every output row that needs the previous
tenant of its slot can never be sent, its frame having ended without all its source rows complete.

Measured, each run built alone with Verilator as ``make bench`` builds it (lines as the bench
printed them):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Run
     - RTL
     - Result
   * - ``cut_void``
     - a2ca1be, depth 24
     - ``FAIL ... frame 3: 2 of rows 3 to 511 not sent, first row 3``; ``LOST_ROWS is 516, expected 514 short rows``
   * - ``cut_void``
     - a2ca1be, depth 8
     - ``BENCH PASS``
   * - ``cut_void_stall``
     - a2ca1be, depths 24 and 8
     - ``FAIL ... frame 2: 1 of rows 4 to 4 not sent, first row 4``
   * - ``cut_window``
     - a2ca1be, depth 24
     - ``FAIL ... frame 1 row 3 was due and skipped``; ``LOST_ROWS is 3, expected 2 short rows``
   * - all three
     - cdb9072 and later, depths 24 and 8
     - ``BENCH PASS``

``make bench`` (16 runs) and ``make bench-depth8`` pass on the mended RTL.

Mutants
-------

Sign-off's mutants on cdb9072 (``--only bench,coverage,mutants``) passed both bars and left five
survivors. 8 and 9 are the old ones argued in *Function, second pass*. Three were new to this draw:

- 1, ``lfsu_pctl.v:255``, ``buffer_busy`` stuck at 0 in ``u_part1``. *Function, second pass*
  argues this one: the top sends a row command only after the row before it has shown its first
  lane sample in ``u_part0``, so ``buffer_busy`` is never high when a command waits. That run's
  proof had marked it equivalent; this draw's proof did not decide it within its time.
- 90, ``lfsu_rowseq.v:105``, the window check of slot 0 against row 8m - 2 (its first offset) made
  to mark the window complete. ``cut_window`` kills it: a hand-made copy of the mutant fails that
  run (``frame 1 row 3 was due and skipped``), as the RTL before the mend does.
- 96, ``lfsu_rowseq.v:117``, slot 2's tag comparison in ``write_live`` stuck at 0, so that a window
  centred on slot 2 alone would not keep the sensor's last frame. It stays a survivor without a
  test. For the decision to differ, slot 2 must be the only complete window centre of the sensor's
  last frame F while the sequencer is on an older frame. A window centred on row 2 has rows 0 to 2
  complete as well, which make slot 0 a centre too, so the centre must be row 8m + 2 with m of 1 or
  more: rows 8m to 8m + 4 of F must be written into slots 0 to 4, one each 260 cycles, while the
  sequencer stays behind F until the next frame start, and F's rows 8m - 2 and 8m - 1 must not be
  in slots 6 and 7. The sequencer drops rows in 2 cycles each, so it stays behind that long only
  while it waits behind rows in flight, whose source rows then hold most of the ring; each row of
  F must find its slot released just as it comes. No such case was built, and whether one exists
  was not settled.

Layout of the top
-----------------

All runs below are of the mended RTL (cdb9072) from the partition views of release 1.4, whose
partition is unchanged, at 8 threads. Figures are the flow's own, its ECO's extraction with the
technology LEF's cut resistances and sign-off's capacitance scale (``flow/top/eco_common.tcl``).

*Row sequencer region.* At the common guide density of 0.35 the row sequencer's flops took a
region of 1,155 by 75 um in the north strip on the build of d869368. It gets a density of its own,
0.55 (``TOP_ROWSEQ_DENSITY``), and came to 735 by 75 um (``region rowseq: 915 cells in (520.3
2627.1) (1255.2 2702.7)``). Only the flops carry the region; the logic cells of the flattened
netlist are placed freely.

*Run 1* stopped in global route::

  Metal2          416500        120851           29.02%             0 /  1 / 343
  [ERROR GRT-0116] Global routing finished with congestion.

All 343 overflows lay on one net, ``net7410``, in the channel between NW and NE, from
``rebuffer7411`` (buf_16 at 1700, 37.8 um, south strip) to ``rebuffer7410`` (buf_16 at 1700,
2547.7 um, north strip). Placement's repair had buffered the reset tree (``rst_sync_n``) along a
Steiner tree that ignores the partitions and joined ``wire4546`` in the south strip to
``fanout4542``, which feeds the reset pins of ``u_regs`` in the north strip (net ``net4545``);
the tree stage's repair doubled that net with the two buf_16. The channels are closed to signals.
``flow/top/crossings.tcl`` now moves such a sink to the net of the same buffer tree whose driver is
nearest on its own side and removes what is left without loads, before placement's setup repair::

  crossings: place: fanout4542/A moved from net4545 to net4519, 480 um from its driver
  crossings: place: wire6297/A moved from net6297 to net6298, 147 um from its driver
  crossings: place: wire6298 drives nothing and is removed
  crossings: place: 2 sinks moved, 1 buffers removed, 0 nets across the cluster left:

It removes every buffer without loads at that point; before the clock tree there are none but
those it leaves. *Run 2* stopped at once with ``EST-0104 inconsistent parasitics state`` from the
removed buffer; parasitics are now estimated after the mend.

*Run 3* went to GDS: after the tree setup -0.025 ns at slow and hold +0.100 ns at fast (estimated), after global
route setup +0.200 ns at slow and hold +0.086 ns at fast, overflow 0, detailed route 50 min with
three antenna rounds. The ECO then read::

  eco before: setup slow -0.395 ns, hold fast 0.008 ns, setup with the kit's Liberty -0.516 ns, hold at fast with it -0.035 ns

The worst path with the kit's Liberty ran from ``u_sensor_in.event_row_index[0]`` in the west
column through 34 ``rebuffer`` cells in a row (buf_1 and buf_2, about 4.1 ns) that the tree stage's
setup repair had strung towards the row sequencer, and ended in a ``sg13g2_nand3_1`` driving
0.098 pF (1.145 ns) into ``u_rowseq.check_present``. Its rounds::

  eco repaired: 74 edits; setup slow 0.131 ns, hold fast 0.008 ns, setup with the kit's Liberty 0.022 ns, hold at fast with it -0.035 ns on the old wires
  eco after: setup slow -0.201 ns, hold fast 0.067 ns, setup with the kit's Liberty -0.312 ns, hold at fast with it 0.043 ns
  eco: another round, since setup reads -0.312 ns, under the floor of 0.030 ns
  eco repaired: 37 edits; setup slow 0.214 ns, hold fast 0.067 ns, setup with the kit's Liberty 0.103 ns, hold at fast with it 0.043 ns on the old wires
  eco after: setup slow 0.068 ns, hold fast 0.068 ns, setup with the kit's Liberty -0.039 ns, hold at fast with it 0.043 ns

Each round read 0.3 to 0.4 ns better on the old wires than after its own routing; why was not
examined (the nets on resized cells' pins may read without their extracted load until they are
extracted again). With the kit's Liberty one endpoint failed, ``u_rowseq.check_present``, fed by
``_18973_``, a ``sg13g2_nand3_1`` driving 0.104 pF in 1.180 ns; the next endpoint read +0.102 ns.
The kit has no stronger nand3. ``flow/top/eco_final_edits.txt`` puts a buf_8 beside it that takes
the long net (``drive _18973_/Y sg13g2_buf_8``), routed after the rounds as the stage's last
step::

  eco: eco_drive_08038 ahead of _18973_/Y
  eco: cells new 1; 2 nets routed again
  eco after: setup slow 0.248 ns, hold fast 0.068 ns, setup with the kit's Liberty 0.103 ns, hold at fast with it 0.043 ns

The stage's rounds ran in ``make top-final``; the final edit was run by hand with the stage's own
commands on that result, and the finish and GDS steps after it, since the stage would otherwise
have repeated both rounds unchanged. A ``make top-final`` from an empty build runs all three.

*Trial of the tree stage without rebuffer chains* (in a copy of run 3's placed database, beside
its detailed routing; ``runs/void_frames_chain_trial.patch``): after the tree's setup repair, 57
``rebuffer`` cells in chains of four or more (one of 34) were removed, the nets buffered by
``repair_design`` and setup repaired without new buffers. After the tree setup read +0.394 ns,
after global route +0.579 ns, but the ECO read -0.550 ns at slow and -0.724 ns with the kit's
Liberty, on paths from the slot table (``u_rowseq.slot_row[4][0]`` driving 0.145 pF from a 1x
flop) to ``u_rowseq.check_last``, and after two rounds -0.290 and -0.468 ns. The trial was
dropped and run 3 taken. The patch also limits the crossing mend's removal to buffers that its own
moves leave without loads, which the tree's dummy load cells (``clkload*``) need once the tree is
built; the release's flow runs the mend before the tree only.

Stall allowance at depths 8 to 12
---------------------------------

The allowance run took every stall at one beat of each spectrum, the first long stall included.
It now takes the first stall at a beat of its own (``+stall_first_at``) and can take the later
stall cycles at one random beat of each spectrum (``+stall_at=-2``).
``scripts/allowance_patterns.py DEPTH BASE PER_ROW [RANDOM]`` writes a fixed list of patterns and
``scripts/allowance_sweep.sh OUT JOBS POINT...`` runs them, one Verilator build per depth, on the
tree of commit 8bd7e50 (the RTL of cdb9072). A run passes when no source row is lost, no output
row dropped, all 1,024 spectra of its two frames are sent and its worst run of stalls came to
exactly the base. Counts of patterns that passed:

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Depth
     - Allowance run
     - Patterns passed
   * - 8
     - 450 + N
     - 40 of 64 (lost 1 to 3 rows in the others)
   * - 8
     - 448 + N
     - 62 of 64 (first stall at beat 13, later at 239; and first at 30, later at random beats)
   * - 8
     - 440 + N
     - 65 of 65
   * - 9
     - 450 + 2N
     - 28 of 64
   * - 9
     - 440 + 2N
     - 65 of 65
   * - 10
     - 450 + 3N
     - 37 of 64
   * - 10
     - 440 + 3N
     - 65 of 65
   * - 12
     - 450 + 3N
     - 60 of 64
   * - 12
     - 440 + 3N
     - 65 of 65
   * - 16, 20
     - 450 + 3N
     - 65 of 65 at each
   * - 24
     - 450 + 3N
     - 64 of 64, and 25 of 25 with the later stalls at beats 192 to 255

The interface's table now states 440 + N, 440 + 2N and 440 + 3N at depths 8, 9 and 10 to 15,
and keeps 450 + 3N at 16 to 24. The 65 patterns are those of the script with 16 random pairs;
the 64 at 450 had 40 random pairs and no late-beat family, and at 448 + N the random pairs of
another draw. Depths 11, 13 to 15, 17 to 19 and 21 to 23 were not run, and no pattern set proves
an allowance for every pattern within it.
``make bench-depth8`` still runs the allowance run at 450 + N (any beat, and beat 128), two of the
patterns that pass there; it was not changed to the stated 440 + N.

``rst_n`` and a slow ``pclk``
-----------------------------

The ``pclk`` side learns of a ``clk``-domain reset through a 2-flop synchronizer on the engine
reset (``lfsu_apb``, ``u_engine_sync``), which falls with ``rst_n`` and rises two ``clk`` edges
after it. A reset shorter than a ``pclk`` period can fall between two ``pclk`` edges, and the
``pclk`` side then keeps waiting until the ``clk`` side, out of reset, serves the request or
refuses it. Held low for two ``pclk`` cycles, the reset is sampled by at least one ``pclk`` edge
with a full period of setup. The integration notes, the interface and the specification now
require ``rst_n`` low for at least 3 ``clk`` and 2 ``pclk`` cycles. This rests on that reasoning;
the bench's ``pclk`` is 20 ns and no run at 50 or 100 ns was made.

Result
------

The release record *Release 1.5* gives every sign-off and own check of the build. The two figures
of release 1.4 that this layout had to meet again:

* Flat setup at slow with the kit's Liberty 0.1.4 (``make flat-timing-kit``): +0.103 ns (release
  1.4: -0.065 ns; release 1.3: +0.140 ns). Hold at fast with that Liberty: +0.028 ns.
* The top's SDC views against sign-off (``make check-views-sdc``): every figure of both levels and
  modes within 1.4 ps, the shift mode at slow 1.1 ps (release 1.4: 6.1 ps; limit 5 ps).

Sign-off of the top: SIGNOFF PASS, 30 checks with ``--record``, and 31 in the release run; setup
+0.248 ns at slow, hold +0.068 ns at fast.
