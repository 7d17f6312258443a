Top sign-off, second whole runs and flat checks
===============================================

Whole runs of ``signoff run signoff/lfsu_top.toml -j 8 --record`` on the
routed tops of this pass, each in about 8 minutes. Both modes (``func``,
``shift``) and all three corners were timed, with the partition's Liberty
views for its inside; DRC (the kit's main rules) and LVS ran on the assembled
GDS with the partition as a checked black box.

==========================  =====================  =====================  =====================  ============================
run                         A: ``ebd4c56``,        B: ``fde03f7``, ECO,   C: ``fde03f7``, ECO,   D: ``d7aea65``, ECO with
                            no ECO                 diodes                 layers                 hold edits
==========================  =====================  =====================  =====================  ============================
verdict                     FAIL, 28 passed        FAIL, 29 passed        **PASS, 30 passed**    OPEN, 29 passed (see below)
failed                      slack, gatesim         antenna                none                   clocks (port skew, pending)
setup, slow (ns)            -0.071 (1 endpoint)    +0.137                 +0.137                 +0.109
hold, fast (ns)             +0.062                 +0.026                 +0.026                 +0.051
port skew clk, slow (ns)    n/r                    n/r                    0.161                  0.523 (limit 0.5)
power, typical (mW)         155.4                  155.1                  155.1                  154.8
==========================  =====================  =====================  =====================  ============================

Run A is the run on the frozen RTL of the previous pass: its setup miss was
the aligner's read pointer to ``next_data``, and every gate-level run
stopped at 4 ns on the partition controller's assertion from the all-ones
start. The assertion change (``fde03f7``) and the ECO stage
(``runs/top_eco.rst``) answered both. Run C gave::

  SIGNOFF PASS lfsu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  setup/func/slow_1p08V_125C  0.13742 ns, u_align.read_pointer[0]$_DFFE_PN0P_/Q to u_align.next_data[6]$_DFF_P_/D
  hold/func/fast_1p32V_m40C   0.026015 ns, scan_in[18] to u_rowseq.lost_rows[11]$_DFF_PN0_/SCD

The own four-state reset and write latency checks then failed to elaborate
under Icarus on that RTL, and the declaration fix (``d7aea65``) needed a new
top build from synthesis. Run D is on that build, which is what the committed
files rebuild. Its first whole run also failed ``levels``, since the
partition's report was older than the aligner's edit; the partition was
signed off again on the same layout (SIGNOFF PASS, 28 checks, setup
+0.876 ns, hold +0.042 ns) and the top run repeated::

  setup/func/slow_1p08V_125C  0.10927 ns, u_rowseq.seq_frame[1]$_DFFE_PN0P_/Q to u_rowseq.judged_present$_DFF_PN0_/D
  hold/func/fast_1p32V_m40C   0.050719 ns, scan_in[16] to u_regs.g_part[0].wdata_q[16]$_DFF_P_/SCD
  fail port_skew/func/slow_1p08V_125C/clk: 0.52297 ns (at most 0.5), u_align.shown_data[19]$_DFF_P_/CLK
    at 3.876, mean 3.353; 70 of 234 port registers over
  mutants  28 of 30 (all), 19 of 20 (control); coverage 99.6% of lines, 98.5% of branches
  ir       VDD 0.123%, VSS 0.101% (the top's own share, fed over its TopMetal2 pins)
  antenna  0 nets; electrical 0 pins over

The port skew miss is on the aligner's output registers behind the clock gate
``u_gate_shown``: on this build the gate sits behind three more wire buffers
after the east region's leaf than on build C, where the same check read
0.161 ns. The gate has no stronger size in the library, and the ECO stage
does not size clock buffers yet, so the item stands in ``signoff/pending``.

Mutant survivors of the top run: ``u_regs.clear_dropped`` never reset
(``lfsu_regs.v:193``), ``u_bcast.g_part[2].first_valid`` never reset
(``lfsu_bcast.v:57``), and ``~apb_pready`` stuck at 1 in ``u_apb.access``
(``lfsu_apb.v:60``). They stay open for a better test.

Flat checks
-----------

``make -k flat-checks`` on the sign-off outputs of run D (each level's final
netlist and extracted parasitics, the partitions by ``-path``):

=======================  ==========================================================  =======
check                    figure                                                      verdict
=======================  ==========================================================  =======
top floorplan            3,383.60 x 2,731.88 um, aspect 1.239; channels 30.00 and     PASS
                         29.82 um; orientations R0, MX, MY, R180
flat timing, slow        setup +0.109 ns, hold +0.152 ns                              PASS
flat timing, fast        setup +2.631 ns, hold +0.045 ns                              PASS
budget report            no negative flat slack at any partition port row             PASS
clock skew, slow         worst setup skew 0.18 to 1.14 ns against 1.86 to 3.97        PASS
clock skew, fast         hold skew 0.122 to 0.265 ns against 0.047 to 0.162 allowed,  FAIL
                         53 to 91 port paths over in each partition
flat IR, VDD             partition 7.07 mV plus top 14.82 mV, 1.825% (limit 3%)       PASS
flat IR, VSS             partition 5.02 mV plus top 4.86 mV, 0.824% (limit 3%)        PASS
=======================  ==========================================================  =======

The IR figure is each level's own static drop on the workload's power
figures, summed: the top fed only at its strap ends on the outline (280 and
281 of them), the partition over its TopMetal1 pins, as the tools cannot load
both levels in one grid.

On build C the flat scripts first read the kit's own standard-cell Liberty,
a later revision (0.1.4) than the flow platform's (0.1.3) that the flow and
sign-off read, and flat setup at slow then missed by 0.077 ns on the row
sequencer's ``seq_row`` to ``slot_row``; the top alone with the kit's copy
read the same -0.077 ns, and +0.167 ns with the platform's. The flat scripts
now read the platform's copy. With the kit's later revision the top's setup
margin would be about 0.2 ns smaller on such paths; this stays open.

Not checked
-----------

The kit's extra DRC rules (left to the release for a block of over 10,000
cells), density, the inside of the partitions at this level (their own
sign-off), and the stricter antenna deck of the kit's notes.
