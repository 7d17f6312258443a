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
