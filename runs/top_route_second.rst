Top routing, second pass
========================

The first routed pass of the top ran short of tracks and its clock tree spread
the registers over 2 ns, so this pass changed the floorplan and the clock
structure and was judged at global route before a full detailed route. All
runs used the partition's routed views (Liberty per corner, LEF and GDS of the
signed-off partition), eight threads for the routers and the RTL of commit
``83e562c``.

Floorplan
---------

The overflow of the first pass sat at the NW corner, where the write bus to NE
and the configuration buses of NW and SW turn between the west column and the
north strip, and above the NE pin band. The row sequencer and the register
block filled the whole height of the 120 um north strip, and the router also
used the partitions' open core margins (18.7 um inside each outline, left open
by the abstract) as a second channel beside the 30 um channels. The columns
went to 220 um, the north strip to 200 um with an 80 um lane along the
partitions kept free of placement regions, and the signal layers are now
blocked over each partition outline except at its pin edge::

  outline: partition 1456.80 x 1220.94 um, die 3383.60 x 2731.88 um, aspect 1.239
  region rowseq: 541 cells in (520.3 2627.1) (1241.3 2702.7)
  region registers: 955 cells in (1536.5 2627.1) (2644.3 2702.7)

Global route, without repair (overflow, or GCells over capacity in the
congestion report where the router did not converge):

======================  ===============  ===============  ======================
adjustments M2, M3, up  first floorplan  wider columns    wider, with bus lane
======================  ===============  ===============  ======================
0.1, 0.1, 0.05          1,729            0                0
0.5, 0.4, 0.15          n/r              about 950, NW    about 1,000, NE band
======================  ===============  ===============  ======================

On the first floorplan, 0.65 and 0.5 had ended at 19,116. With 0.5 and 0.4 and the bus lane, the remaining overflow moved to the east column above the NE
pin band, where the aligner fills the column, so the adjustments stay at 0.1
and 0.05 and detailed routing does the rest.

The black-level subtract (``u_black.black_sum`` to ``u_black.pix_data``) took
7.5 ns at slow, most of it wire: its placement region spanned the 1,043 um
between the NW and SW pin bands. The sensor port and the black level now have a
region of 234 um centred on the sensor pins, and the placed slack went from
-0.209 to +0.080 ns. A tighter delay target for ABC (6,000 ps) gave the same
netlist, bit for bit, and was dropped.

Clock tree
----------

With one tree over the die, the H-tree's branches ran down to the south edge
and back up the columns, the clock gates sat on the partitions' subtree, and
hold repair stopped on paths whose setup the same skew had used up::

  clk slow registers 3385: mean 6.341 min 5.007 max 7.034 ns
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  cts fast hold: wns -0.974 tns -14.228

Taking the partitions' shared delay buffers out and padding the free
registers balanced gated against free registers on average (gap 0.87 to
0.04 ns at slow), but left the aligner's clock gates spread over 1.4 ns, so the
aligner's ``next_data`` kept hold -0.36 ns at slow against setup +0.25 ns. The
``clk`` sinks are now split before the tree into the west column (517 sinks),
the east column (403) and the north strip (443), each with a driver and a tree
of its own, and the drivers are padded to the latest region after the tree:

=========================  ==================  ==================
after the tree             one tree            three regions
=========================  ==================  ==================
clk insertion, slow        5.0 to 7.0 ns       2.9 to 3.0 ns (means)
setup, slow                -0.167 ns           +0.017 ns
hold, slow                 -0.890 ns           +0.211 ns
hold, fast                 -0.974 ns           +0.099 ns
setup and hold, grt        not repairable      +0.001 ns, +0.101 ns
=========================  ==================  ==================

The partitions come in about 1.1 ns (west) and 1.5 ns (east) after the
registers of their region at slow, with their own insertion of 1.59 ns
counted. The top's timing reads that insertion from the partition's views, so
its setup and hold already include it. Flat timing judges it across the levels.

Global and detailed route
-------------------------

Global routing with repair and five rounds of antenna repair::

  Total          2098922        423102           20.16%             0 /  0 /  0
  [INFO GRT-0012] Found 0 antenna violations.
  grt slow setup: wns 0.001 tns 0.000
  grt fast hold: wns 0.101 tns 0.000

Final clock structure
---------------------

In the last builds of this pass (RTL ``ebd4c56`` and later) the partitions'
clock pins stay on the root net, and the region drivers and the partitions
are padded to the latest of them after the tree, with the partition's own
insertion of 1.59 ns counted; clock buffers with more than 8 loads are split
after the tree, setup is repaired with a margin of 0.6 ns, and antennas are
repaired a second time after global routing with a margin of 20%. On the
build of ``fde03f7`` (``runs/top_eco.rst``)::

  clock balance balanced, slow: east free 3.460 gated 3.504, north free 3.175 gated 3.165,
    west free 3.476 gated 3.314, u_part0 3.686 u_part1 3.672 u_part2 3.620 u_part3 3.698 ns
  cts slow setup: wns 0.512    cts fast hold: wns 0.100
  grt slow setup: wns 0.407    overflow 0, antenna violations 0 after repair
  detailed route: 0 violations, 40 minutes 44 seconds at eight threads

The flow's own slack after routing (+0.33 ns at slow) was 0.5 ns better than
sign-off's; the reasons and the ECO stage that closes the gap are in
``runs/top_eco.rst``.

Not checked
-----------

See the sign-off run records of the top for what the routed layout gave.
