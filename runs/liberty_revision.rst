Standard-cell Liberty revision
==============================

The flow, sign-off and the flat scripts read the standard-cell Liberty of the
flow platform, revision 0.1.3. The kit ships revision 0.1.4 of the same
library. This record compares the two and times the engine flat with each.
Every figure is from the build of RTL commit ``d7aea65`` (sign-off run D of
the record "Top sign-off, second whole runs and flat checks"): the final
netlists of both levels for cell use, and each level's sign-off netlist and
extracted parasitics for flat timing.

Comparison
----------

``scripts/liberty_diff.py`` reads both copies with its own Liberty parser and
stops with an error on any statement it cannot read or any corner file that is
missing. The slow corner::

  $ python3 scripts/liberty_diff.py --corner slow_1p08V_125C --cells 15 --arcs 5 --netlist build/top/results/ihp-sg13g2/lfsu_top/base/6_final.v --netlist build/part/results/ihp-sg13g2/lfsu_part/base/6_final.v
  cell use from lfsu_top (build/top/results/ihp-sg13g2/lfsu_top/base/6_final.v, build/part/results/ihp-sg13g2/lfsu_part/base/6_final.v): 91786 instances of 51 cells, 20 of other types (RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist)

  corner slow_1p08V_125C
    old $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    new $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

  ===============================================================  ========================  ========================
  library attribute                                                old                       new
  ===============================================================  ========================  ========================
  date                                                             Fri Jun 13 13:26:46 2025  Tue Nov  4 18:39:49 2025
  nom_process                                                      1                         1
  nom_temperature                                                  125                       125
  nom_voltage                                                      1.08                      1.08
  revision                                                         0.1.3                     0.1.4
  operating_conditions sg13g2_stdcell_slow_1p08V_125C process      1                         1
  operating_conditions sg13g2_stdcell_slow_1p08V_125C temperature  125                       125
  operating_conditions sg13g2_stdcell_slow_1p08V_125C voltage      1.08                      1.08
  table templates                                                  5                         5, changed: none
  ===============================================================  ========================  ========================

  cells: 84 old, 84 new, 0 added (none), 0 removed (none)

  ================  =====  ====  ====  ============  ===========  ===========  ========  ===========  =============  =====  ===========  ===========  =========  =========
  cell              uses   same  arcs  delay mean %  delay mid %  delay max %  entry ps  slew mean %  constr mean %  cap %  cap upper %  cap lower %  leakage %  unmatched
  ================  =====  ====  ====  ============  ===========  ===========  ========  ===========  =============  =====  ===========  ===========  =========  =========
  sg13g2_tiehi      11597  yes   0                -            -            -       0.0            -              -      0            0            0          0          0
  sg13g2_sdfrbpq_1  10963  yes   14               0            0            0       0.0            0              0      0        +8.45       -11.55          0          0
  sg13g2_nand2_1    10642  yes   2                0            0            0       0.0            0              -      0       +12.40       -13.71          0          0
  sg13g2_buf_1       6459  yes   1                0            0            0       0.0            0              -      0        +6.52        -7.96          0          0
  sg13g2_inv_1       5295  yes   1                0            0            0       0.0            0              -      0        +9.91        -9.93          0          0
  sg13g2_xnor2_1     4794  yes   6                0            0            0       0.0            0              -      0       +20.59       -13.13          0          0
  sg13g2_nor2_1      4034  yes   2                0            0            0       0.0            0              -      0       +12.50       -15.09          0          0
  sg13g2_tielo       3996  yes   0                -            -            -       0.0            -              -      0            0            0          0          0
  sg13g2_buf_16      3950  yes   1                0            0            0       0.0            0              -      0        +6.42        -7.03          0          0
  sg13g2_a21oi_1     3717  yes   6            -0.00        +0.01        -0.00      14.7        +0.02              -  -0.00       +12.44       -14.40      +0.00          0
  sg13g2_xor2_1      3605  yes   6                0            0            0       0.0            0              -      0       +19.66       -12.59          0          0
  sg13g2_o21ai_1     3541  yes   4            -0.00        -0.00        -0.01       5.9        +0.01              -  +0.00       +13.74       -14.56      +0.00          0
  sg13g2_nand2b_1    3374  yes   2                0            0            0       0.0            0              -      0       +12.18        -8.10          0          0
  sg13g2_nand3_1     2933  yes   3                0            0            0       0.0            0              -      0       +11.93       -14.37          0          0
  sg13g2_buf_8       2055  yes   1                0            0            0       0.0            0              -      0        +6.19        -6.52          0          0
  ================  =====  ====  ====  ============  ===========  ===========  ========  ===========  =============  =====  ===========  ===========  =========  =========
  84 common cells, 9 with identical timing tables, pin capacitance and leakage
  cell_footprint renamed in 48 cells; classes regrouped: sg13g2_einvn_2, sg13g2_einvn_4, sg13g2_einvn_8; sg13g2_nand2b_1, sg13g2_nand2b_2
  timing tables: 201 of 1199 differ, largest mean change -0.12%, largest entry change 14.7 ps (sg13g2_a21oi_1 B1->Y combinational negative-unate when (!A1 * A2) rise_transition)
  input pin capacitance, nominal: +0.00% mean over 180383 used input pins
  input pin capacitance, upper bound: +9.81% mean over 180383 used input pins
  input pin capacitance, lower bound: -9.51% mean over 180383 used input pins

  ===============  ====  ==================================================  ===============  =======  =======  =====  ======  =====  ========
  cell             uses  arc                                                 table            old mid  new mid  mid %  mean %  max %  entry ps
  ===============  ====  ==================================================  ===============  =======  =======  =====  ======  =====  ========
  sg13g2_nand4_1     65  C->Y combinational negative-unate                   fall_transition   1.1770   1.1732  -0.32   -0.01  -0.08       4.0
  sg13g2_a22oi_1    938  B1->Y combinational negative-unate when (!A1 * A2)  fall_transition   0.6169   0.6174  +0.09   -0.00  -0.00       1.1
  sg13g2_a22oi_1    938  B2->Y combinational negative-unate when (!A1 * A2)  fall_transition   0.6218   0.6221  +0.06   -0.00  +0.03       2.7
  sg13g2_nor4_2      22  B->Y combinational negative-unate                   fall_transition   0.3852   0.3854  +0.06   -0.00  -0.01       0.8
  sg13g2_sdfrbp_1     0  RESET_B->Q_N preset negative-unate                  cell_rise         0.7890   0.7886  -0.05   +0.00  +0.03       2.5
  ===============  ====  ==================================================  ===============  =======  =======  =====  ======  =====  ========

The summary lines of all three corners::

  $ python3 scripts/liberty_diff.py --arcs 0 --cells 1 --netlist build/top/results/ihp-sg13g2/lfsu_top/base/6_final.v --netlist build/part/results/ihp-sg13g2/lfsu_part/base/6_final.v | grep -E '^(corner|revision|cells:|[0-9]+ common|cell_footprint|timing tables|input pin)'
  corner slow_1p08V_125C
  revision                                                         0.1.3                     0.1.4
  cells: 84 old, 84 new, 0 added (none), 0 removed (none)
  84 common cells, 9 with identical timing tables, pin capacitance and leakage
  cell_footprint renamed in 48 cells; classes regrouped: sg13g2_einvn_2, sg13g2_einvn_4, sg13g2_einvn_8; sg13g2_nand2b_1, sg13g2_nand2b_2
  timing tables: 201 of 1199 differ, largest mean change -0.12%, largest entry change 14.7 ps (sg13g2_a21oi_1 B1->Y combinational negative-unate when (!A1 * A2) rise_transition)
  input pin capacitance, nominal: +0.00% mean over 180383 used input pins
  input pin capacitance, upper bound: +9.81% mean over 180383 used input pins
  input pin capacitance, lower bound: -9.51% mean over 180383 used input pins
  corner typ_1p20V_25C
  revision                                                       0.1.3                     0.1.4
  cells: 84 old, 84 new, 0 added (none), 0 removed (none)
  84 common cells, 9 with identical timing tables, pin capacitance and leakage
  cell_footprint renamed in 48 cells; classes regrouped: sg13g2_einvn_2, sg13g2_einvn_4, sg13g2_einvn_8; sg13g2_nand2b_1, sg13g2_nand2b_2
  timing tables: 197 of 1199 differ, largest mean change +0.14%, largest entry change 3.8 ps (sg13g2_nor4_2 A->Y combinational negative-unate cell_rise)
  input pin capacitance, nominal: +0.00% mean over 180383 used input pins
  input pin capacitance, upper bound: +10.94% mean over 180383 used input pins
  input pin capacitance, lower bound: -9.73% mean over 180383 used input pins
  corner fast_1p32V_m40C
  revision                                                         0.1.3                     0.1.4
  cells: 84 old, 84 new, 0 added (none), 0 removed (none)
  84 common cells, 9 with identical timing tables, pin capacitance and leakage
  cell_footprint renamed in 48 cells; classes regrouped: sg13g2_einvn_2, sg13g2_einvn_4, sg13g2_einvn_8; sg13g2_nand2b_1, sg13g2_nand2b_2
  timing tables: 192 of 1199 differ, largest mean change +0.15%, largest entry change 6.6 ps (sg13g2_a21oi_1 B1->Y combinational negative-unate when (!A1 * A2) rise_transition)
  input pin capacitance, nominal: -0.00% mean over 180383 used input pins
  input pin capacitance, upper bound: +12.58% mean over 180383 used input pins
  input pin capacitance, lower bound: -10.30% mean over 180383 used input pins

Both revisions hold the same 84 cells with the same areas, pins, functions,
timing arcs and table templates. Register and latch functions are compared by
truth table, because 0.1.4 writes ``!RESET_B`` where 0.1.3 wrote
``RESET_B'``. About 200 of the 1,199 delay, transition and constraint tables
differ at each corner, by at most 0.15% in the mean and 14.7 ps in any entry,
and the nine most used cells have identical tables.

What changed is the input pin capacitance. Revision 0.1.3 gives each
``rise_capacitance_range`` and ``fall_capacitance_range`` as the nominal
value, and 0.1.4 gives a real range around the same nominal value. Over the
input pins of the cells in the design the upper bound rises by 9.8% at slow
(10.9% typical, 12.6% fast), and the lower bound falls by 9.5 to 10.3%.
OpenSTA loads a driver with the upper bounds in max analysis and with the
lower bounds in min analysis. Revision 0.1.4 also renames 48 cell footprints
and puts ``sg13g2_nand2b_1`` and ``sg13g2_nand2b_2``, and the three
``sg13g2_einvn`` sizes, into one class each, which matters only to sizing
that keeps footprints.

The new revision is therefore a recharacterization of the same cells, not a
different cell.

Flat timing with each copy
--------------------------

``make flat-timing-kit`` runs ``flat_timing.tcl`` at slow and fast with the
kit's copy (``FLAT_STDCELL=kit``) and writes to ``build/flat/kit``, apart from
the results of ``make flat-timing``. For this record the sessions were
started directly with ``sta``, as the ``flat_sta`` macro does, one corner a
session, with propagated clocks and the top's ``func.sdc``. The kit's runs
gave::

  flat_timing: slow setup: WNS -0.085 ns, TNS -0.530 ns, 9 failing endpoints: FAIL
  flat_timing: slow hold: WNS 0.115 ns, TNS 0.000 ns, 0 failing endpoints: PASS
  flat_timing: fast setup: WNS 2.576 ns, TNS 0.000 ns, 0 failing endpoints: PASS
  flat_timing: fast hold: WNS 0.025 ns, TNS 0.000 ns, 0 failing endpoints: PASS

======  =====  ===================  =====================
corner  check  platform, 0.1.3      kit, 0.1.4
======  =====  ===================  =====================
slow    setup  +0.109 ns            -0.085 ns, TNS -0.530
slow    hold   +0.152 ns            +0.115 ns
fast    setup  +2.631 ns            +2.576 ns
fast    hold   +0.045 ns            +0.025 ns
======  =====  ===================  =====================

The kit's copy with the two range attributes deleted (a copy made at run time
outside the repository) gave the platform's four figures to within 0.1 ps, so
the ranges account for the whole difference.

The five worst setup paths with the kit's copy all end in the row sequencer
(``u_rowseq``):

==================  ==========  ===============  ==========
endpoint            startpoint  0.1.3 (ns)       0.1.4 (ns)
==================  ==========  ===============  ==========
``slot_row[4][3]``  seq_row[4]  +0.157           -0.085
``slot_row[4][1]``  seq_row[4]  +0.162           -0.081
``slot_row[4][5]``  seq_row[4]  +0.171           -0.070
``slot_row[7][1]``  seq_row[3]  +0.127           -0.066
``slot_row[4][0]``  seq_row[4]  +0.178           -0.064
==================  ==========  ===============  ==========

With 0.1.3 the worst path to ``slot_row[7][1]`` is a different one. The other
four paths differ only in their last two cells. On the worst path the slack
falls by 0.242 ns. The data path is 0.227 ns slower over its 27 cells, whose
loads grow by 4% on average because pin capacitance is only part of each net's
load. The launch clock is 0.028 ns later, and the capture clock is 0.031 ns
earlier at the lower bounds, against 0.046 ns more clock reconvergence
pessimism removed. The cells of that path that lose most:

==============  ==================  =============  =============
instance        cell                load (fF)      delay (ns)
==============  ==================  =============  =============
``_08104_``     ``sg13g2_nand2_1``  37.1 to 40.5   0.384 to 0.406
``fanout3431``  ``sg13g2_buf_1``    38.0 to 40.7   0.400 to 0.415
``fanout3432``  ``sg13g2_buf_1``    68.3 to 70.7   0.481 to 0.493
``_08005_``     ``sg13g2_nor2_1``   11.2 to 12.2   0.194 to 0.207
``_08123_``     ``sg13g2_nor2_2``   42.3 to 44.4   0.258 to 0.271
``_08001_``     ``sg13g2_nor2_2``   39.5 to 41.3   0.399 to 0.410
==============  ==================  =============  =============

By cell type the path loses 42 ps in four ``sg13g2_nand2_1``, 40 ps in five
``sg13g2_inv_1``, 35 ps in three ``sg13g2_nor2_2`` and 28 ps in two
``sg13g2_buf_1``.

Repair against the kit's revision
---------------------------------

All nine negative endpoints are at the top, in the row sequencer: the
``slot_row`` registers from ``seq_row[3]`` and ``seq_row[4]``, and
``judged_present`` from ``seq_frame[1]`` (-0.033 ns). With the kit's copy 15
flat endpoints are under the ECO stage's setup margin of 0.1 ns, and none with
the platform's. The partitions keep their margin, with a worst flat setup of
+0.646 ns inside ``u_coord``. Hold stays met at both corners. At fast its
margin falls from +0.045 to +0.025 ns on the bank write data (pin
``A_DIN[2]`` of ``u_bank_p0e0`` in every partition), and 214 endpoints are
under 0.05 ns against 4, all above the ECO stage's hold floor of 0.02 ns.
Flat, the same six top drivers over the library's fanout limit of 8 and the
same capacitance violator are reported with both copies (``u_part0``
``output3271/X``, 0.34 pF with 0.1.3 and 0.35 pF with 0.1.4, limit 0.30 pF).

In a further session on the same flat design with the kit's copy, two cells
were resized with ``replace_cell``: ``_08104_`` to ``sg13g2_nand2_2`` and
``fanout4222`` (a ``sg13g2_buf_1`` on the ``judged_present`` path that drives
0.175 pF at 1.10 ns of slew) to ``sg13g2_buf_4``. Setup at slow then read
+0.019 ns with no negative endpoint, and hold did not move at either corner.
This is an estimate, since neither cell was legalized or extracted again. The
worst endpoint is then the aligner's ``next_data[32]`` (+0.145 ns with 0.1.3),
so the ECO stage's 0.1 ns margin would take a few more sizes on the aligner's
read pointer paths.

The repair itself is cheap: a handful of upsized cells at the top, of the kind
the ECO stage already makes (four cells on the build of ``fde03f7``). The
repair stages only see the loss if they time with the kit's copy, however.
The top's ``config.mk`` names the platform's Liberty in ``SLOW_LIB_FILES`` and
``FAST_LIB_FILES``, and the partition takes it from the platform's
configuration. Pointing the top alone at the kit's copy would cover the nine
endpoints, which are all inside the top, but the partition's timing views that
the top reads would still rest on 0.1.3 until the partition is rebuilt as
well. Sign-off would still read the platform's copy, so its figures would not
change. The flow was left as it is.

Not checked
-----------

The typical corner was compared but not timed. ``liberty_diff.py`` does not
compare internal power tables, wire load models or ``sdf_cond`` strings
(0.1.4 writes ``&&`` where 0.1.3 wrote ``&``). Neither level was signed off
with the kit's copy, and the two trial sizes were not placed or routed.
