Closure trial build (E)
=======================

Build E is the trial that tested the fixes for the two items that run D (RTL ``d7aea65``, "Top sign-off, second whole runs and flat checks") left open, before the clean run of record.
It ran on the working tree of commit ``5bdb76f`` with the clock gate placement of ``bba2fd1`` and the partition hold budget of ``7eb304b``.
The RTL is that of ``d7aea65``.
Three further findings of this build were fixed in ``767578d`` and ``7eb304b`` (the flat IR drop at the column edges, the partitions' output loads and the top side of ``scan_in``), and they are first built in the clean run.

Port skew of the aligner's outputs
----------------------------------

Sign-off's ``clocks`` check measures every register on a port path against the mean of all of them.
In run D the aligner's output registers (``u_align.shown_*``, 75 registers behind the clock gate ``u_gate_shown``) were clocked 0.52 ns after that mean at the slow corner, against a limit of 0.5 ns.
The tree builder's sink clustering had handed the gate to an east leaf buffer 560 um away, and ``repair_clock_nets`` then put two wire buffers on that net.
The aligner's other output gate (``u_gate_next``) hung 470 um from its leaf in the same way.
Where the clustering lands depends on the placement, so an unrelated netlist change moved the figure (0.161 ns on the build of ``fde03f7``).

Each clock gate is now moved to the nearest leaf buffer of its own region's tree that has room under the fanout limit of 8, before any wire is repaired (``flow/top/clock_gates.tcl``).
A gate moves only when that leaf is at least 20 um nearer.

In build E, 37 gates had been handed to leaves 37 to 629 um away, and after the move none is more than 105 um from its leaf (``u_gate_shown``, from 149 um).

::

  clock gates: 37 moved to a nearer leaf of their region, 61 kept
  clk slow registers 3385: mean 3.415 min 3.033 max 3.678 ns        (run D: max 4.006)
  port_skew/func/slow_1p08V_125C/clk pass 0.24285 ns (at most 0.5), u_align.shown_data[37]$_DFF_P_/CLK at 3.593, mean 3.35

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Port skew of ``clk`` (ns)
     - Slow
     - Typical
     - Fast
   * - Run D
     - 0.523
     - 0.343
     - 0.236
   * - Build E
     - 0.243
     - 0.164
     - 0.111

All three corners are under 0.4 ns, so a rebuild keeps 0.16 ns of the limit.
The ECO stage's clock buffer sizing was not needed.

Hold budget at the partition ports
----------------------------------

``make check-clock-skew`` failed at the fast corner in run D in all four partitions.
The top's launching registers were clocked up to 0.30 ns before the partitions' capture registers, and flat hold was met only through delay inside the partition that its budget of 0.0 ns did not promise.
The split chosen is derived in the specification, section Sizes and margins, Hold budget at the partition ports.
Inputs may now change 0.35 ns before the partition's mean clock arrival, and outputs hold 0.20 ns after it.
The partition's own hold repair covers the input figure with delay cells (587 against 321 before, cell area 306,527 against 302,210 um²).

The first partition sign-off of this build failed in ``shift``, on ``rst_n`` alone (removal at the reset synchronizer −0.301 ns at fast, hold at its synchronous-reset stage −0.282 ns).
``rst_n`` is held during shift and is timed there as an asynchronous reset, so it keeps a minimum delay of 0.0 ns in ``shift``.
The partition's layout does not read the ``shift`` constraints, so only its sign-off was repeated.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run D
     - Build E
   * - Partition sign-off
     - PASS, 28 checks
     - PASS, 30 checks (the outline goal included)
   * - Partition setup, hold (ns)
     - +0.876, +0.042
     - +0.896, +0.045
   * - ``check-clock-skew`` at fast
     - FAIL, 53 to 91 paths over in each partition
     - PASS, worst hold skew 0.135 ns against 0.266 allowed (``u_part2`` ``lane_data[14]``)
   * - ``check-clock-skew`` at slow
     - PASS
     - PASS
   * - Top sign-off
     - OPEN, 29 of 30
     - 30 passed, and ``clocks`` failed only on the pending row of the port skew, which nothing failed under any more
   * - Top setup, hold (ns)
     - +0.109, +0.051
     - +0.155, +0.033 (ECO stage: −0.196 before, 5 cells resized)
   * - Flat timing, slow (ns)
     - setup +0.109, hold +0.152
     - setup +0.155, hold +0.156
   * - Flat timing, fast (ns)
     - setup +2.631, hold +0.045
     - setup +2.421, hold +0.045
   * - Flat IR, VDD summed
     - 1.825%
     - 3.037% (FAIL)

Findings of this build
----------------------

Flat IR at the column edges.
The top's own VDD drop rose to 28.8 mV (2.40%) at a clock buffer (``clkbuf_3_6_0_clk_west_regs``) and the broadcast station registers beside it, in the west column next to ``u_part0``.
The Metal1 rails of the columns run to the partitions' edge, and the last periodic TopMetal1 VDD strap before it stood 74 um (west) and 77 um (east) away, since the straps over the partitions are blocked.
A strap pair at each inner column edge was added to the top's grid.
Rebuilt on the routed database of this build, where 717 of the new grid's vias could not be placed past the signal wires, the hot spot at the west column went away and the worst VDD drop fell to 23.9 mV, now at the west edge, where the missing vias are.
The clean run gives the figure of the real build.

Partition output load.
A probe of flat electrical rules found one partition output over its driver's capacitance limit (``u_part0/output3277/X``, a ``buf_1``, 0.354 pF against 0.300).
The partition's timing views had no capacitance limit on their output pins, because ``write_timing_model`` leaves it out, so the top's repair never saw it.
The views now give each output pin its driver's limit from the standard-cell Liberty (52 pins at 0.3 pF and 4 at 0.6 pF).
The same probe lists five top nets over the fanout limit of 8. These count the antenna diodes of ``flow/top/antennas.tcl``, which sign-off leaves out, and sign-off's ``electrical`` check passes.

Top side of ``scan_in``.
The reworked budget report showed the top over its 5.0 ns share on ``scan_in`` in ``func`` (5.01 to 5.81 ns), since the top's scan port alone takes 4.25 ns of the period.
Flat slack there is +0.86 ns.
The partition's ``func`` constraints now give the top side 6.0 ns on ``scan_in``, which reaches only the first flop of each chain.
A first choice of 6.5 ns left the partition 1.75 ns for that path, which also carries the delay cells of the new hold budget.
Timed on this build's partition it read −0.431 ns (``scan_in[0]`` to the first flop of chain 0), and in the first clean run the partition's repair after the tree still read −0.083 ns of setup and −0.107 ns of hold, the two fighting over the same delay cells, so 6.0 ns was taken, which leaves the top 0.19 ns above its worst figure.

Stricter antenna deck
---------------------

The stricter copy of the kit's antenna deck (``signoff help closing``, section ihp-sg13g2) was run on the top's GDS of both builds, about 10 minutes each.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Build
     - Nets over the ratio of 200
     - Largest cumulative ratio
   * - D
     - 5 (200.2, 200.9, 201.2, 213.7, and one of two gates)
     - 213.7
   * - E
     - 3 (200.9, 202.5, 213.7)
     - 213.7

No net is over 220, the ratio that the note lets stand, so none was changed.
The clean run's GDS is checked again in the release record.

Not checked
-----------

The grid change, the views' capacitance limits and the ``scan_in`` budget were not built in this trial.
Shift-mode flat timing was not run.
