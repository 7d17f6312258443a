Mutant survivors of the frozen RTL
==================================

The last whole sign-off runs of both levels (run D in "Top sign-off, second
whole runs and flat checks", and "Partition sign-off") left four mutants alive.
The RTL stays frozen, so each was answered in the testbench or shown to change
no output of the top.

=====  ===  =========================================================  ================================
level  no.  mutant                                                     outcome
=====  ===  =========================================================  ================================
top    98   ``lfsu_apb.v:60``: ``~apb_pready`` stuck at 1 in           caught by a new bench check
            ``u_apb.access`` (control)
top    8    ``lfsu_regs.v:193``: ``u_regs.clear_dropped`` never reset  no output changes, still counted
top    9    ``lfsu_bcast.v:57``: ``u_bcast.g_part[2].first_valid``     no output changes, still counted
            never reset
part   19   ``lfsu_pctl.v:259``: ``~buffer_busy`` stuck at 1 in        no output of the top changes,
            ``u_pctl.interp_start``                                    still counted
=====  ===  =========================================================  ================================

APB ready outside the access phase
----------------------------------

With the mutant, ``u_apb.access`` no longer ignores the cycle in which
``apb_pready`` is already high. After an access that ends with
``apb_pslverr`` (refused while the ``clk`` domain is in reset, or aborted by
``rst_n``), the master still holds ``apb_psel`` and ``apb_penable`` at that
edge, so the slave refuses once more and keeps ``apb_pready`` and
``apb_pslverr`` high for one more ``pclk`` cycle. That cycle is the setup
phase of the next access, where the bench's master did not look.

The interface (hopkinton-lfsu interface, section Top ports) gives
``apb_pready`` as the end of the access phase. The bench now checks at every
``pclk`` edge while ``presetn`` is high that ``apb_pready`` is high only while
``apb_psel`` and ``apb_penable`` are both high. A copy of the RTL with line 60
mutated, built with the command of ``tb/bench.mk`` and run with
``+verilator+seed+1 +verilator+rand+reset+1``, fails two runs::

  test=rst     FAIL cycle 29695: apb_pready high outside an access phase
               4 failures, first: apb_pready high outside an access phase
  test=errors  FAIL cycle 55959: apb_pready high outside an access phase

The other seven runs pass on that copy. On the real RTL all nine runs pass,
both under ``make bench`` and from the all-ones and random starts
(``+verilator+rand+reset+1`` and ``+2``).

Mutants that change no output
-----------------------------

``clear_dropped`` is read only by ``u_rowseq``, whose ``dropped_rows`` and
``dropped_step`` are reset by the same net (``rst_sync_n``). Without its reset
the register still loads its next value at every edge, so it differs from the
design only while that net is low and up to the first edge after release.
While the net is low the counter ignores it. At the first edge after release
both ``dropped_rows`` and ``dropped_step`` are 0, so a clear and a count load
the same 0, and from then on both versions load the same value. The ``clk``
domain has no reset other than ``rst_n``.

``first_valid`` without its reset loads ``pix_valid`` of ``u_black`` at every
edge, and ``pix_valid`` is reset by the same ``rst_sync_n``. From the first
edge in reset it is therefore 0 in both versions. Before that edge it can
still hold a beat, but its only reader, ``last_valid``, is held in reset at
that edge, because ``rst_sync_n`` is released at least two edges after
``rst_n`` rises. The one exception is an ``rst_n`` pulse that contains no
``clk`` edge while ``test_mode`` bypasses the synchronizers. Partition NE can
then write that one beat into the slot of the interrupted row. The reset marks
every slot empty, and an enabled frame rewrites all 128 words of a slot before
any output row reads it, so no output changes in that case either. The bench
does not make such a pulse.

In ``lfsu_pctl``, ``buffer_busy`` is high only while stage s0, t1 or t2 holds a
sample of the row before the running one. The top sends a ``row_start`` only
after the row commanded before it has shown its first lane sample in
``u_part0`` (hopkinton-lfsu interface, section Row commands and lanes).
Samples leave the stages in order, so by then every sample of older rows has
left s0 to t2, and ``interp_start`` rises in the first cycle after the command
in both versions. ``buffer_busy`` has no other reader, so this mutant gives
the same ``interp_start`` as "``buffer_busy`` stuck at 0", which the top's
sign-off run marks as proved equivalent (in ``u_part1``). It survives at the
partition level only because the partition's own proof drives ``row_start``
freely. A copy of the RTL that counted, in all four partitions, the cycles in
which a command was queued and its node interpolation not yet started gave
2,601 such cycles over the nine runs (each command waits exactly one cycle),
with ``buffer_busy`` high in none.

Sign-off's proofs decided none of the three. For ``clear_dropped`` and
``first_valid`` the proof log is empty (the prover runs under a 20 s CPU
limit), and for ``interp_start`` it reads "No output failed in 7 frames.
Reached limit on the number of timeframes (8)". All three therefore stay
counted as survivors.

Figures
-------

The figures before the change come from the runs named above, and those
after it from ``signoff run signoff/lfsu_top.toml --only
design,bench,coverage,mutants --out OUT -j 3`` and the same command for
``signoff/lfsu_part.toml``, on the testbench with the new check.

====================  ====================  ====================  ====================  ====================
check                 top, before           top, after            partition, before     partition, after
====================  ====================  ====================  ====================  ====================
mutants, all          28 of 30              28 of 30              29 of 30              29 of 30
mutants, control      19 of 20              **20 of 20**          20 of 20              20 of 20
survivors             8, 9, 98              8, 9                  19                    19
bench, coverage       pass                  pass                  pass                  pass
====================  ====================  ====================  ====================  ====================

Sign-off now names ``test=errors`` as the run that catches mutant 98. The
nine runs took 38.4 s under ``make bench`` before the change and 35.6 s and
38.1 s in two runs after it, on a loaded machine. The check costs no
measurable time, and no run was added.

Open
----

Mutants 8, 9 and 19 remain in the survivor counts, for the reasons above. The
bars of 85% and 70% are met at both levels. The partition's gate-level runs
passed with the new check in a whole partition run of sign-off on this
testbench (``gatesim``, 18 of 18 items, from three random starts and all
ones). The top's gate-level runs were not repeated, because its netlists were
being rebuilt at the time. The interface states the rule on
``apb_pready`` only as the port's description, not as a sentence of the APB3
section.
