A frame start while ENABLE is 0, and the layout of the mend
===========================================================

A frame start while ``CTRL.ENABLE`` is 0 ends the enabled frame that it cuts (specification,
Frames), but the lost-row test did not see that end once its cycle had passed. When an enabled
frame start followed within a few cycles, the new frame's row 0 was lost and its output rows 0 to
2 were dropped, although the specification keeps them. The mend is one register in the row
sequencer, so the top was laid out again. The partition's RTL and layout are unchanged. The
specification's section Changes after the freeze lists the change with its reason.

Row sequencer
-------------

*Cause.*
The lost-row test took a held row's frame as ended when
``held_ended = (held_frame != write_frame) | event_frame_end``. A frame start while ``ENABLE`` is
0 raises ``event_frame_end`` and not ``event_frame_begin``, so ``write_frame`` kept the cut
frame's tag after it had ended. At the next enabled frame start the sensor was no longer in a
frame, so ``event_frame_begin`` came without ``event_frame_end``, and the test of the new row 0
took the cut frame as still arriving: every output row from o - 2 to o + 2 of the held row
counted (``open_low``, ``open_last``). ``held_waiting`` then held while the sequencer had not yet
dropped those rows, which it does a few cycles after its readiness view shows the frame ended.

*Fix.*
``write_ended`` is set by ``event_frame_end`` and cleared by ``event_frame_begin`` (which wins
when both come in one cycle, an early frame start while ``ENABLE`` is 1), and it is taken into
``held_ended``. A frame ends only at a frame start (``lfsu_sensor_in``: ``event_frame_end`` is a
frame start while in a frame), enabled or not, so with the register every way a frame ends is
seen until the next frame begins. It resets to 1. Its value matters only where the slot holds a complete
row, and after reset none does before the first frame start clears it.

Bench run
---------

``cut_disabled``: ``ENABLE`` 1, ``fft_ready`` high. Frame A: a one-beat row 0, whole rows 1 to 6,
a 100-beat row 7 and a whole row 8; ``CTRL`` is written to 0 during row 1, and A carries on. Then
a write of ``CTRL`` = 1, frame start D (one beat) just before that write reaches the ``clk``
domain, four idle cycles, and frame start E of 10 whole rows. A can send output rows 3 and 4. Its
row 8 in slot 0 is needed only by output rows 6 to 10, which need the short row 7 or rows 9 and 10,
so E's row 0 must be written and E must send rows 0 to 7, with only the two short rows lost.

The bench judges a frame start only when no configuration write ends within 40 cycles of it,
since a write in progress applies to that frame or the next. This run times the write instead:
the clocks' phases repeat every 17 ``pclk`` cycles, and from the ``pclk`` edge that follows a
``clk`` edge by under 0.5 ns the write reaches the ``clk`` domain a fixed number of cycles later.
D is put 7 cycles after that edge and E 5 cycles after D. ``FRAME_COUNT`` shows whether the design
took D as disabled and E as enabled; the run fails with "testbench timing" where it did not.
A trial with D 4 cycles later made D an enabled frame start: ``FRAME_COUNT`` read 3 for the 2
expected, and the run failed on that line. A probe of the ``clk``-side enable (a scratch copy of
the bench, not kept) showed the enable rising 9 cycles after the edge, so D at 7 is 2 cycles
early.

Measured, each bench built alone with Verilator as ``make bench`` builds it, on the RTL before the
mend (``abda1f4``) and after it (lines as the bench printed them):

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Depth
     - RTL
     - Result
   * - 24
     - before
     - ``FAIL cycle 33272: frame 1 row 0 was due and skipped``; frame 1 (E) sends 5 of its rows 0
       to 7, ``LOST_ROWS`` 3 for 2 short rows; BENCH FAIL
   * - 24
     - mended
     - ``frames 2, spectra 10, LOST_ROWS 2, DROPPED_ROWS 510``; BENCH PASS
   * - 8
     - before
     - the same three failures as at depth 24; BENCH FAIL
   * - 8
     - mended
     - ``frames 2, spectra 10, LOST_ROWS 2, DROPPED_ROWS 510``; BENCH PASS

``cut_disabled`` runs at the end of the chain of cut runs, so that sign-off keeps 12 bench runs.
``make bench`` (16 runs) and ``make bench-depth8`` pass on the mended RTL.
