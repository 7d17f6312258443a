Row sequencer, aligner and register file mends
==============================================

Five defects of the frozen RTL were found with legal input at the ports, each with a case in the testbench that failed.
The mends are in the row sequencer (``lfsu_rowseq``), the aligner (``lfsu_align``) and the register file (``lfsu_regs``), all in the top, so the partition's RTL and layout are unchanged.
The specification's section Changes after the freeze lists each change with its reason.

Causes and fixes
----------------

*Frames started while three were live.*
Frames carried a 2-bit tag, and a frame start with ``write_frame - seq_frame == 2`` was taken without a tag, so every row of that frame was lost and its 512 output rows were counted as dropped at its start.
Tags are now 4 bits, and a frame start takes over the tag of the sensor's last frame when the sequencer is not on it and that frame holds no complete row that one of its output rows needs (or has fewer than 3 rows); such a frame could send no row, and it is dropped whole at once.
Each live frame between the two ends then holds a slot of its own, so at most ten frames are live; an assertion holds the span of live tags to nine.

*A row issued between the two steps of the lost-row test.*
The first step registered whether a row in flight needed the slot, and the second, one cycle later, looked at the sequencer's position.
A row issued in the cycle of the first step was in neither, so after an early frame start a row was written over a slot that the last computable row of the cut frame still read.
Both views are now taken in the second step.

*A row completed in the last cycle.*
``slot_present`` of a completed row is set two cycles after its last beat, and a frame start on the very next cycle found the slot empty and wrote over it.
The test now counts that row as present.
While this was tested, a third case appeared: the first step read the row count of a frame that ended in the same cycle only after it was registered, so row 0 of the next frame was lost over a row that only rows due to be dropped needed (``cut_overwrite``: ``LOST_ROWS is 10, expected 5 short rows and 3 to 3 rows lost``).
The first step now takes the count from the frame-end event.

*The stall allowance at its limit.*
The slot of row r − 2 was released when output row r was finished at the FFT port, 329 cycles after the last source row it needs, which left a ring slack of 452 cycles against the 494 estimated.
The aligner now reports a row read once its last sample has come back on every lane (``row_read``), and the lost-row test releases a slot when the rows that need it are read; the read state is also sampled one cycle later than before.
The slack is 455 cycles, and the lane FIFOs add what they hold.

*A read cut by rst_n.*
``lfsu_regs`` cleared ``response_rdata`` and ``response_error`` with its synchronous reset in the same step as ``acknowledge``, after the ``pclk`` side might have seen the acknowledge, so a read ended OKAY with 0.
The response now takes no reset.

Latency, measured
-----------------

In the workload run at full rate, with a probe on the sequencer and the aligner (not committed), row 400 was issued 2 cycles after it was ready, came back to the aligner 63 cycles later and was read 256 cycles after that; ``fft_eol`` was accepted 2 cycles after the read::

  PROBE 126245 ready_src
  PROBE 126247 issue 400
  PROBE 126310 started
  PROBE 126566 read
  PROBE 126568 finished

Tests before and after
----------------------

Each new run fails on the RTL before the mends (commit ``d071997``) and passes after it, at lane FIFO depth 24 (``make bench``) and 8 (``make bench-depth8``, whose allowance runs use 450 + N).

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Before, at depth 24 and 8
     - After
   * - ``sof_burst``
     - ``frame 5: 1 of rows 64 to 64 not sent``
     - PASS at both depths
   * - ``sof_backlog``
     - ``frame 3: 1 of rows 60 to 60 not sent``
     - PASS at both depths
   * - ``sof_many``
     - ``frame 9: 1 of rows 64 to 64 not sent``
     - PASS at both depths
   * - ``cut_overwrite``
     - ``frame 0 row 3 beat 0 lane 0: got 98a5, expected 4c70``, then the partition's bank collision assertion
     - PASS at both depths
   * - ``cut_next``
     - ``frame 0 row 6 was due and never sent``
     - PASS at both depths
   * - ``allowance`` (450 + 3N; at depth 8, 450 + N), with and without ``+stall_at=128``
     - ``frame 0 row 14 was due and skipped``; 1,019 of 1,024 spectra at depth 24
     - PASS at both depths
   * - ``rstread``
     - ``read of 00002014 with rst_n falling 92.0 ns into its access phase (clk phase 2.25 ns) ended OKAY with 00000000``; 645 of 2,380 map reads and 655 of 2,040 unmapped reads wrong
     - PASS at both depths

The bench's scoreboard gave each ``fft_sof`` to the next frame with a row due, so once a frame's rows were all lost it took the next frame's spectra for its own (``frame 1 row 44 sent without all its source rows`` in ``sof_backlog`` after the mends).
It now takes the first frame that can send the row with its first beat, and still checks the due rows of every frame that it passes over.
The nine earlier runs pass at both depths before and after.

Allowance at every depth
------------------------

``scripts/allowance_sweep.sh`` ran the allowance run on the mended RTL (the tree of commit ``bc01671``) at each depth, from any beat and from beats 64, 128 and 255 at the allowance, and from any beat at the largest base found and one cycle above it. The first failing bases at 16, 20 and 24 come from an earlier search with the same RTL and bench, built by hand with the same commands:

.. list-table::
   :header-rows: 1
   :widths: 15 25 30 30

   * - Depth
     - Allowance, every beat
     - Largest base that passed
     - First base that failed
   * - 24
     - 450 + 3N pass
     - 464
     - 465 (1 row lost)
   * - 20
     - 450 + 3N pass
     - 459
     - 461
   * - 16
     - 450 + 3N pass
     - 456
     - 458
   * - 12
     - 450 + 3N pass
     - 452
     - 453
   * - 10
     - 450 + 3N pass
     - 450
     - 451
   * - 9
     - 450 + 2N pass; 450 + 3N loses 20 rows
     - 450 (with 2N)
     - 451
   * - 8
     - 450 + N pass; 450 + 2N loses 20 rows
     - 450 (with N)
     - 451

At depths 10 and below the greedy run meets the allowance with no cycle to spare, and at depth 10 the lag does not recover under 3 stall cycles a row (``lag 75..528 cycles, last 528``).
Depths 11, 13 to 15, 17 to 19 and 21 to 23 were not run.
The runs cover the greedy pattern only, so they bound the allowance from above rather than prove it for every pattern.

Floorplan
---------

The first top run on the mended RTL stopped in detailed placement::

  [WARNING DPL-0008] Region placement check failed (2).
   u_regs.g_part\[0\].wdata_q\[11\]$_DFF_P__2551
   u_regs.g_part\[0\].wdata_q\[21\]$_DFF_P__2562
  [ERROR DPL-0033] detailed placement checks failed.

The row sequencer's region had grown to 1,675.7 um and overlapped the registers' region from 1,536.5 um.
The registers' region now starts 10 um east of the row sequencer's where the two would meet.

The floorplan check (``make check-floorplan``) judged the partition's utilization only with a variable that no file set, so it could not fail.
It now judges it always, against 56% within 1 point: 56.2% on the placed partition of this build, and ``FAIL`` with ``PART_UTILIZATION=0.60`` or ``0.52``.

Mutants
-------

Sign-off's mutants on the mended RTL (``--only lock,design,bench,coverage,mutants``) passed their thresholds and left four survivors.
Mutants 8 and 9 are the two earlier survivors argued in *Function, second pass*.
Two were new, in the row sequencer: 31, ``check_write`` stuck at 1 in ``begin_taken``, and 106 (control), ``event_frame_begin & ~seq_idle`` stuck at 0 in ``frame_reuse``.
The bench gained a run ``cut_lost``, in which a one-beat row 8 is lost during a stall and the next frame's row 0 goes into the same slot, and ``sof_many`` now starts 16 frames in a row and 16 during one stall.
Hand-made copies of the two mutants fail: 31 in ``cut_lost`` (``frame 0 row 0 beat 33 lane 0: got 1d35, expected 9aef``), and 106 in ``sof_many`` on the sequencer's assertion that at most ten frames are live.
