Top setup ECO on the routed database
====================================

The top was rebuilt from a clean checkout with ``make top-final`` on the RTL
of commit ``fde03f7`` (the assertion change after the freeze), eight threads,
in 64 minutes 45 seconds from synthesis to GDS, 41 minutes of them in detailed
routing. The partition before it took 18 minutes with four threads, and its
sign-off passed again with the same figures as before (28 checks, setup
+0.876 ns, hold +0.042 ns).

The routed top
--------------

Clock tree and global route, as the flow reports them (its own estimates)::

  clk slow registers 3385: mean 3.433 min 3.007 max 3.696 ns
  clock balance balanced, slow: east free 3.460 gated 3.504, north free 3.175 gated 3.165,
    west free 3.476 gated 3.314, u_part0 3.686 u_part1 3.672 u_part2 3.620 u_part3 3.698 ns
  cts slow setup: wns 0.512    cts fast hold: wns 0.100
  grt slow setup: wns 0.407    global route overflow 0, 0 antenna violations
  detailed route: 0 violations

The flow's final report read setup +0.33 ns at slow. Sign-off's timing alone
(``signoff run signoff/lfsu_top.toml --only slack``) read::

  fail setup/func/slow_1p08V_125C: -0.16569 ns, u_rowseq.seq_frame[1]$_DFFE_PN0P_/Q to
    u_rowseq.slot_row[3][5]$_DFFE_PP_/D; 21 of 7536 endpoints miss, by 1.785 ns in all
  hold +0.026 ns

This is a different path from the previous build's (the aligner's read
pointer), since the netlist's names and order changed with the RTL and the
placement followed them.

Why the flow's figure differs
-----------------------------

Two things separate the flow's final report from sign-off, both read from the
databases and sign-off's own run files:

* the platform's RC script leaves cut resistances of 2 ohm (Via1 to Via4),
  0.4 and 0.22 ohm (TopVia1, TopVia2) in the database, a tenth of the
  technology LEF's 20, 4 and 2.2 ohm, which sign-off uses;
* sign-off times the slow corner with 1.12 times the extracted capacitance
  and the fast corner with 0.88 times, where the flow uses one nominal set.

The ECO stage
-------------

``make top-eco`` (part of ``make top-final``) runs three OpenROAD sessions
between the filled route and the finishing stages
(``flow/top/eco_common.tcl``):

1. ``eco_repair.tcl`` extracts the routed top with the LEF's cut resistances,
   scales the capacitance per corner as above, and sizes cells up where setup
   at slow is under a margin of 0.1 ns. It writes only an edit list.
   Extraction rewrites the stored wires in a form that the detailed router
   cannot read back (DRT-1010, "Unsupported non-orthogonal wire", seen on 966
   nets at the partition and die edges), so this session writes no database.
2. ``eco_route.tcl`` applies the edits to the routed database, legalizes the
   resized cells with every other cell locked, destroys the wires of the nets
   on their pins, and routes them again from their guides. Nets that then
   break the antenna rule have each guide that runs more than two GCells on
   Metal2 (vertical) or Metal3 (horizontal) moved two layers up, with guides
   on the layers between at both ends, and are routed again, for up to three
   rounds. Then it fills.
3. ``eco_check.tcl`` extracts the result the same way and reports its slack;
   it fails the stage if hold at fast falls under 0.02 ns.

Its extraction matched sign-off's on the routed top before the change
(-0.166 ns against sign-off's -0.16569 ns, 25 against 21 endpoints).

Result::

  eco before: setup slow -0.166 ns, hold fast 0.035 ns
  [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
  eco: cells resized 4; 11 nets routed again
  eco: detailed route ends with 0 violations
  [INFO ANT-0002] Found 1 net violations.
  eco: after antenna repair, detailed route ends with 0 violations
  eco after: setup slow 0.137 ns, hold fast 0.035 ns

The four cells (``_07208_`` to ``sg13g2_inv_2``, ``_07273_`` to
``sg13g2_nor2_2``, ``_08096_`` to ``sg13g2_nor3_2``, ``fanout4484`` to
``sg13g2_buf_2``) moved by 7.6 um at most. The stage took 9 minutes with
the finishing stages and GDS. The flow's final report afterwards read
+0.56 ns, still on its own extraction.

Attempts that failed
--------------------

* One session for extraction, repair and routing: the router stopped with
  DRT-1010 on wires that extraction had rewritten; rerouting those 966 nets
  as well began with 303,570 violations and did not converge (stopped after
  three iterations).
* Buffering in the repair: RSZ-0074, no global routes in a session that
  starts from the routed database.
* Sizing without the global router's incremental mode: a crash in
  ``swapMaster`` (``grt::GRouteDbCbk::instItermsDirty``).

Antennas
--------

The first version of the stage repaired antennas with diodes only. The whole
sign-off of its result failed one check::

  FAIL  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: clknet_4_14__leaf_clk_west_regs on Metal2
        at u_align.in_eol[0]$_DFF_P_/CLK (ratio 210.19, at most 200.00)
  SIGNOFF FAIL lfsu_top (not signed off): 29 passed; failed: antenna

The net was already over the limit when the flow's detailed route ended
(``drt_antennas.log``: 210.54), and the flow's five rounds of diode repair
and the stage's own had put six diodes beside the flop without effect: the
router joined them through Metal3, so the flop's Metal2 island kept a
vertical run of about 100 um. Trials on a copy of the routed database:

=========================================  ==========================================
trial                                      result
=========================================  ==========================================
``repair_antennas -jumper_only``           nothing inserted
the net's wire destroyed and routed again  still over, and a second net over (Metal3)
clock nets on Metal3 and up                the global router kept its Metal2 guides
long Metal2 guides moved to Metal4         the net clean; a neighbour over on Metal3
=========================================  ==========================================

The stage now moves long Metal2 and Metal3 guides up as above and repeats
for up to three rounds. On the build of ``fde03f7`` one round sufficed::

  eco: antenna round 1: clknet_4_14__leaf_clk_west_regs, 4 guides moved up
  eco: antenna round 1: detailed route ends with 0 violations
  eco: 0 antenna violations left

Hold edits and the build of ``d7aea65``
---------------------------------------

The declaration fix of ``d7aea65`` changed the aligner's text, so the top was
built again from synthesis (45 minutes 18 seconds to the end of routing, 30
minutes in detailed routing; after the tree setup +0.607 ns at slow and hold
+0.097 ns at fast, at global route +0.596 and +0.093, overflow 0). Its routed
database read setup -0.080 ns at slow and hold +0.005 ns at fast on the
stage's extraction, and the stage stopped on its hold floor of 0.02 ns after
the setup repair::

  eco after: setup slow 0.109 ns, hold fast 0.004 ns
  Error: eco_check.tcl, 14 eco: hold at fast fell to 0.004 ns, under the floor of 0.020 ns

The miss was there before the ECO (a ``scan_in[18]`` port path into
``u_rowseq.lost_rows[10]``), and sizing cannot add delay. The repair session
now also lists each endpoint under the floor at fast, and the routing session
puts a delay cell (``sg13g2_dlygate4sd1_1``) ahead of it with
``insert_buffer``, beside the load. On this build::

  eco before: setup slow -0.080 ns, hold fast 0.005 ns
  eco: hold 0.005 ns at u_rowseq.lost_rows[10]$_DFF_PN0_/SCD, a sg13g2_dlygate4sd1_1 ahead of it
  eco: cells new 1 resized 3; 9 nets routed again
  eco: detailed route ends with 0 violations
  eco: antenna round 1: net3571, 1 guides moved up
  eco: 0 antenna violations left
  eco after: setup slow 0.109 ns, hold fast 0.034 ns

The stage took 7 minutes 44 seconds with the finishing stages and GDS.

The whole sign-off of the results is recorded in ``runs/top_signoff_second.rst``.
