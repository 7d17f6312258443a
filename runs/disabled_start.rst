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

Mutants
-------

Sign-off's mutants on the mended RTL (``--only bench,coverage,mutants``, own output folder)
passed both bars and left three survivors: 8 and 9, the old ones argued in *Function, second
pass*, and 96, ``lfsu_rowseq.v:117``, a tag comparison in ``write_live`` stuck at 0, which has no
test (run record *Void frames, the kit's Liberty and the SDC views*, section Mutants). Survivor 1
of release 1.5 was killed in this draw. The bench's 12 runs took 42 s together beside other runs;
sign-off notes that over 40 s slows gatesim and mutants, as it did for release 1.5.

Layout of the top
-----------------

The mend adds one register to the top and leaves the partition unchanged, so the top was laid out
again from synthesis with the partition views of release 1.4, at 8 threads. Figures are the flow's
own, with the ECO's extraction (``flow/top/eco_common.tcl``).

*Staged run* (``make top-final`` in the working build, after the RTL commit ``3e30664``): global
route with no overflow (``Total 2062810 453899 22.00% 0 / 0 / 0``), setup -0.06 ns estimated;
detailed route 32 min, 0 violations. The ECO read::

  eco before: setup slow -0.124 ns, hold fast 0.029 ns, setup with the kit's Liberty -0.307 ns, hold at fast with it -0.015 ns
  eco repaired: 85 edits; setup slow 0.190 ns, hold fast 0.029 ns, setup with the kit's Liberty 0.085 ns, hold at fast with it -0.015 ns on the old wires
  eco after: setup slow 0.085 ns, hold fast 0.077 ns, setup with the kit's Liberty -0.042 ns, hold at fast with it 0.055 ns
  eco: another round, since setup reads -0.042 ns, under the floor of 0.030 ns
  eco repaired: 22 edits; setup slow 0.208 ns, hold fast 0.077 ns, setup with the kit's Liberty 0.102 ns, hold at fast with it 0.055 ns on the old wires
  eco after: setup slow 0.111 ns, hold fast 0.078 ns, setup with the kit's Liberty -0.029 ns, hold at fast with it 0.056 ns

With the kit's Liberty two endpoints failed, ``u_rowseq.check_last[0]`` (-0.029 ns) behind
``_17439_``, a ``sg13g2_nand3_1`` driving 0.098 pF in 1.124 ns, and ``u_rowseq.check_last[3]``
(-0.024 ns) behind ``_17410_``, a ``sg13g2_o21ai_1`` driving 0.093 pF in 1.171 ns; the next
endpoint read +0.035 ns. The kit has no stronger nand3 or o21ai. As in release 1.5 the second
round read 0.13 ns better on the old wires than after its routing. The final edit list of release
1.5 named a cell of that build (``_18973_``) and was moved out of the flow to
``runs/release_1_5_eco_final_edits.txt`` (it runs at ``35b89e3``) before this run, so that no edit
could land on a renamed cell. ``flow/top/eco_final_edits.txt`` now has two ``drive`` edits with
buf_8, one for each driver (``f2d5d67``). ``make top-final`` then ran the ECO again from the routed
database: both rounds gave the same lines as above, and the final step::

  eco: eco_drive_07958 ahead of _17439_/Y
  eco: eco_drive_17959 ahead of _17410_/Y
  eco: cells new 2; 4 nets routed again
  eco after: setup slow 0.143 ns, hold fast 0.078 ns, setup with the kit's Liberty 0.035 ns, hold at fast with it 0.056 ns

*First clean run.* ``make signoff`` in a clean clone of ``3e30664``, started beside the staged
run, gave the same partition views as release 1.4 (byte for byte: both Liberty views compared and
the LEF) and the same first-round ECO edits as the staged run. It was stopped in the top's ECO once
the staged run showed that the final edits were needed, and again after ``f2d5d67`` once sign-off
showed that the record had to be renewed first (below).

*Sign-off of the staged build.* A plain top run in the default folder failed ``levels`` (the
partition's sign-off was older than the new testbench and RTL) and ``record``
(``excepted_endpoints: 360, recorded as 364``), and passed the 29 other checks with setup
+0.143 ns, hold +0.059 ns and 157.99 mW. The partition's sign-off (``make signoff-part``) then
passed with 30 checks. A ``--record`` run of the top that was started while the partition's run
still emptied and rewrote its folder read no partition report: it failed ``levels``, ``lvs`` and
``drc``, since its DRC then read inside the partitions (2,048 ``metal1_pin_Offgrid`` markers; at the
first one the GDS holds a ``metal1_pin`` box at odd nm inside the kit's SRAM cell
``RM_IHPSG13_1P_BLDRV``, and the other markers were not looked at), and
counted 38.34 mW without the partitions. Its figures were discarded. The ``--record`` run again,
after the partition's run: SIGNOFF PASS, 30 checks, figures written to ``runs/signoff.csv``
(``a399836``).

*Release build.* ``make signoff`` in a clean clone of ``a399836`` repeated the staged run: the
same ECO lines, a top GDS equal in content, a byte-identical final netlist and the same sign-off
and own-check figures (run record *Release 1.6*).

*SDC views.* The first views of this layout failed ``check-views-sdc`` on the top's shift setup at
slow by 5.5 ps: no ``clk`` register lay within 5 ps of the mean arrival at slow and fast together.
Each mode now has one SDC view a corner (``523a62e``), and all 16 figures equal sign-off's within
0.1 ps.
