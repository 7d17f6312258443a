==================================
hopkinton-lfsu integration notes
==================================

The engine ``lfsu_top`` is delivered as one hard block in IHP SG13G2.
It contains the top logic and four placements of the hardened partition ``lfsu_part``, each with five SRAM macros.
It runs on two clocks (``clk`` at 8.5 ns and ``pclk`` at 20 ns) and one supply pair (VDD and VSS, 1.2 V nominal).
The sensor deserializer feeds it on the west edge, the FFT block takes its spectra on the east edge, and the APB, clock, reset and test ports are on the north edge.
Its function is given in the hopkinton-lfsu specification and its ports and registers in the hopkinton-lfsu interface.

Outline and orientation
=======================

The outline is a rectangle of 3,383.60 by 2,731.88 um (aspect ratio 1.239) with its origin at the lower-left corner.
The block is built and analysed in R0, and the edges, strap directions and positions below hold for R0.
The outline and the positions are those of the release build (run record *Release 1.0*).

.. list-table:: Regions
   :header-rows: 1
   :widths: 20 30 50

   * - Region
     - Extent (um)
     - Content
   * - West column
     - x from 0 to 220.00
     - Sensor port, black level, broadcast stations
   * - East column
     - x from 3,163.60 to 3,383.60
     - Lane aligner, FFT output stage, last stations of NE and SE
   * - North strip
     - y from 2,531.76 to 2,731.88
     - APB slave, registers, row sequencer, test ports, bus lane along the partitions
   * - South strip
     - y from 0 to 60.06
     - Buses to SE and the SW lane
   * - Channels
     - 30.00 wide (vertical), 29.82 wide (horizontal)
     - Supply straps only

.. list-table:: Partitions
   :header-rows: 1
   :widths: 16 10 14 30 30

   * - Instance
     - Place
     - Orientation
     - Lower-left corner (um)
     - Pin edge faces
   * - ``u_part0``
     - NW
     - R0
     - 220.000, 1,310.820
     - West column
   * - ``u_part1``
     - SW
     - MX
     - 220.000, 60.060
     - West column
   * - ``u_part2``
     - NE
     - MY
     - 1,706.800, 1,310.820
     - East column
   * - ``u_part3``
     - SE
     - R180
     - 1,706.800, 60.060
     - East column

Each partition is 1,456.80 by 1,220.94 um.
Both rows of partitions are moved towards the horizontal channel by less than one routing track, so that their pins sit on the top's tracks, which makes that channel 0.18 um narrower than the vertical one.

.. list-table:: Layers
   :header-rows: 1
   :widths: 16 42 42

   * - Layer
     - Top level (outside the partitions)
     - Partition
   * - Metal1
     - Cell rails
     - Cell rails
   * - Metal2 to Metal4
     - Signals, signal pins (Metal3 west and east, Metal4 north)
     - Signals, signal pins on Metal3
   * - Metal5
     - Signals
     - Signals, signal pins, SRAM supply straps
   * - TopMetal1
     - Signals, supply straps in the columns, strips and vertical channel
     - Supply straps, which are the partition's supply pins
   * - TopMetal2
     - Supply straps over the whole outline
     - Not used

The routing limits of each level are the specification's: signals up to TopMetal1 with the grid up to TopMetal2 at the top, and signals up to Metal5 with the grid up to TopMetal1 in the partition.

Pins
====

The engine has 257 signal pins, all on the die edge.
Each is 1.0 um deep and 0.3 um wide.
The pins of each group are placed around a centre in dictionary order of their names by ``flow/top/pins.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 10 34 12 12 32

   * - Edge
     - Group
     - Layer
     - Pitch (um)
     - Centre of the group
   * - West
     - Sensor port, 51 pins
     - Metal3
     - 2.52
     - Height of the horizontal channel
   * - East
     - FFT port, 77 pins
     - Metal3
     - 2.52
     - Height of the horizontal channel
   * - North
     - ``clk`` and ``rst_n``
     - Metal4
     - 9.6
     - Middle of the edge
   * - North
     - Test and scan, 42 pins
     - Metal4
     - 4.8
     - 400 um west of the middle
   * - North
     - ``pclk``, ``presetn`` and APB, 85 pins
     - Metal4
     - 2.4
     - 400 um east of the middle

Sensor port
-----------

The sensor port is on the west edge.
It cannot be stalled and has no ready signal.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``sensor_data``
     - in
     - 48
     - ``clk``
     - Four 12-bit pixels, pixel p in bits 12p+11:12p, lowest column first
   * - ``sensor_valid``
     - in
     - 1
     - ``clk``
     - Beat present
   * - ``sensor_sol``
     - in
     - 1
     - ``clk``
     - With ``sensor_valid``, beat 0 of a row
   * - ``sensor_sof``
     - in
     - 1
     - ``clk``
     - With ``sensor_valid``, beat 0 of row 0 of a frame

FFT port
--------

The FFT port is on the east edge and follows the valid/ready rule.
The FFT block must keep its stalls within the stall allowance of the hopkinton-lfsu interface, section Stall allowance, or rows are dropped and counted.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``fft_data``
     - out
     - 64
     - ``clk``
     - Lane q in bits 16q+15:16q carries sample 256q + n of beat n
   * - ``fft_valid``
     - out
     - 1
     - ``clk``
     - Beat present
   * - ``fft_sof``
     - out
     - 1
     - ``clk``
     - Beat 0 of the first spectrum sent in a frame
   * - ``fft_eol``
     - out
     - 1
     - ``clk``
     - Beat 255 of every spectrum
   * - ``fft_row``
     - out
     - 9
     - ``clk``
     - Output row of the spectrum, on every beat
   * - ``fft_ready``
     - in
     - 1
     - ``clk``
     - FFT block accepts the beat

APB port
--------

The APB3 slave is on the north edge, east of the middle, and runs on ``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``apb_paddr``
     - in
     - 14
     - ``pclk``
     - Byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - Transfer control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - End of the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Error response, valid with ``apb_pready``

Clock and reset pins
--------------------

The clock and reset pins are on the north edge, ``clk`` and ``rst_n`` in the middle and ``pclk`` and ``presetn`` at the east end of the APB group.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Main clock
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - Reset of the ``pclk`` domain, active low

Test and scan pins
------------------

The test ports are on the north edge, west of the middle.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in test, 0 in functional operation. Bypasses every reset synchronizer.
   * - ``scan_en``
     - in
     - 1
     - all
     - 1 while shifting, 0 in functional operation. Also the test enable of every clock gate.
   * - ``scan_in``
     - in
     - 20
     - ``clk``, bit 19 ``pclk``
     - Chain inputs
   * - ``scan_out``
     - out
     - 20
     - ``clk``, bit 19 ``pclk``
     - Chain outputs, each from a retiming flop next to its pin

The position of every pin is given below.
``make pin-tables`` writes this table from the final database.

.. include:: pins_lfsu_top.rst

Supply pins and straps
======================

VDD and VSS are the only supplies.
The SRAMs' array and periphery supplies are tied to VDD inside the partitions.

The top's grid (``flow/top/pdn.tcl``) has Metal1 rails under the standard cells and two layers of straps, each 5.0 um wide at a pitch of 75.6 um for each net, so that VDD and VSS alternate every 37.8 um.
The TopMetal1 straps run north to south in the west and east columns, in the vertical channel and in the north and south strips.
A further VDD and VSS strap pair runs on TopMetal1 along each column's inner edge, beside the partitions, where the cell rails end.
The TopMetal2 straps run west to east over the whole outline, across the partitions, where they join the partitions' own TopMetal1 straps.
The supply pins of the block are these strap shapes on TopMetal1 and TopMetal2.
TopMetal2 straps end on the west and east edges, and TopMetal1 straps on the north and south edges.

The chip must feed the engine from its core ring at these strap ends on the outline, because the IR analysis of the engine takes its sources there and nowhere else.
No other grid can reach the engine from above, since TopMetal2 is the top layer.

The specification allows a static drop of 3% on each rail, measured flat.
The tools cannot load both levels in one grid, so each level's own drop is computed and the two are added.
The top is fed only at its strap ends on the outline and the partition over its TopMetal1 pins, with the power of the testbench's sustained workload at the typical corner.
The figures are from the flat checks of the release build (run record *Release 1.0*).

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 22 34

   * - Rail
     - Partition (mV)
     - Top (mV)
     - Engine, of 1.2 V
     - Left to the chip within 3%
   * - VDD
     - 6.40
     - 12.86
     - 1.605%
     - 1.395% (about 16.7 mV)
   * - VSS
     - 6.55
     - 4.94
     - 0.958%
     - 2.042% (about 24.5 mV)

The last column is what the chip's ring and grid may drop up to the engine's outline if the specification's 3% is to hold from the chip's supply pads to the engine's cells.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 12 34 28 26

   * - Clock
     - Domain
     - Functional mode (``func``)
     - Scan shift (``shift``)
   * - ``clk``
     - Datapath, registers, configuration bus, partitions
     - 8.5 ns
     - 40 ns
   * - ``pclk``
     - APB slave
     - 20 ns, asynchronous to ``clk``
     - 40 ns

``pclk`` may have any period of 20 ns or more, with no phase relation to ``clk``.
Every APB access crosses into the ``clk`` domain through a four-phase handshake, and every engine register is in the ``clk`` domain.
Each port belongs to the clock named in the port tables above, and the chip must drive it from that clock's domain.

Both resets are active low, asserted asynchronously and released through two-stage synchronizers.

.. list-table:: Synchronizers
   :header-rows: 1
   :widths: 36 12 52

   * - Instance
     - Clock
     - Function
   * - ``u_rst_sync``
     - ``clk``
     - Release of ``rst_n`` in the top
   * - ``u_prst_sync``
     - ``pclk``
     - Release of ``presetn``
   * - ``u_part0.u_rst_sync`` to ``u_part3.u_rst_sync``
     - ``clk``
     - Release of ``rst_n`` in each partition
   * - ``u_part0.u_srst_sync`` to ``u_part3.u_srst_sync``, ``u_regs.u_srst_sync``
     - ``clk``
     - Reset of the SRAM enables and the map write path, synchronous in assertion and release
   * - APB request, busy and acknowledge, ``clk`` reset state
     - both
     - Handshake between ``u_apb`` and ``u_regs``, and the state of the ``clk`` reset as seen from ``pclk``

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Outcome
   * - ``rst_n``
     - Every ``clk`` register returns to its reset value at once and the engine is disabled. ``fft_valid`` falls at once, also in the middle of a spectrum, so the FFT block must discard a spectrum without ``fft_eol``. Sensor beats are ignored. An APB access waiting in the ``clk`` domain, and every access that starts during the reset, ends with ``apb_pslverr``, unless the ``clk`` side had already answered it, in which case it may end normally with the data that it read. The map contents are kept, and ``CTRL``, ``WINDOW_BASE``, ``WINDOW_ACTIVE`` and the counters return to 0.
   * - ``presetn``
     - The APB slave returns to idle and the access in flight gets no response. That access is carried out completely or not at all in the ``clk`` domain. The datapath, the registers and the FFT port are not affected.

Either reset may be asserted alone at any time, and no order between the two is required.
``rst_n`` must be held low for at least three ``clk`` cycles while ``clk`` runs, because the SRAM enables and the map write path take their reset through a synchronizer from the pin, and for at least two ``pclk`` cycles, so that the ``pclk`` side's synchronizer sees the engine reset.
The APB responses to ``rst_n`` that the interface states (APB3 behaviour, Error responses, and Resets) hold under both limits.
After a shorter ``rst_n`` the ``pclk`` side may miss the reset, and an access that it meets is then served or refused by the ``clk`` side once that has left reset, later than those bounds; the access is still carried out completely or not at all, and no other word changes.
The testbench never holds ``rst_n`` low for fewer than nine ``clk`` cycles.
``presetn`` acts without a clock, and the testbench pulses it for one to three ``pclk`` cycles.
A partition may leave reset one ``clk`` cycle apart from the top, which no traffic can meet because the engine stays disabled until software writes ``CTRL``.

After ``rst_n``, software writes ``WINDOW_BASE`` of each partition and then ``CTRL``, and the engine starts at the next frame start that finds ``ENABLE`` set.
An access that starts within 6 ``pclk`` cycles after ``rst_n`` rises may end with ``apb_pslverr`` and must then be repeated.
The first access after ``presetn`` may wait for the access cut by the reset (hopkinton-lfsu interface, section APB3 behaviour).
The map SRAMs are undefined after power-up and must be loaded before the first enabled frame.
These rules come from the specification, section Clocks, resets and modes, and from rows 3, 6, 7, 12 and 13 of the hopkinton-lfsu design review.

Port budgets
============

The engine was closed against the port delays below, and the chip's paths to and from its pins must fit within them.
Every delay counts from the mean arrival of its clock at the engine's registers.
The mode constraints take it from the layout, as the clock pin of the register nearest that mean.
In the flat session of the run record *Hand-off views on the build of d7aea65* the mean was 3.284 ns for ``clk`` and 0.752 ns for ``pclk`` after their pins at the slow corner.
The Liberty models refer every arc to the clock pin instead, so they carry this arrival at every corner.
An input delay is the time that the chip may take from that clock edge to the pin, and an output delay the time that the chip needs after the pin.
Every minimum is 0 ns, so the chip must hold an input until that arrival.

Sign-off drove every input with ``sg13g2_buf_4`` and loaded every output with 20 fF.
It used 0.25 ns of setup and 0.05 ns of hold uncertainty on every clock, and derates of 5% on cell and net delays.

.. list-table::
   :header-rows: 1
   :widths: 44 10 23 23

   * - Ports
     - Clock
     - ``func``, max / min (ns)
     - ``shift``, max / min (ns)
   * - ``sensor_data``, ``sensor_valid``, ``sensor_sol``, ``sensor_sof`` (in)
     - ``clk``
     - 3.4 / 0
     - 10 / 0
   * - ``fft_ready`` (in)
     - ``clk``
     - 4.25 / 0
     - 10 / 0
   * - ``fft_data``, ``fft_valid``, ``fft_sof``, ``fft_eol``, ``fft_row`` (out)
     - ``clk``
     - 4.25 / 0
     - 10 / 0
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata`` (in)
     - ``pclk``
     - 9.0 / 0
     - 10 / 0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` (out)
     - ``pclk``
     - 9.0 / 0
     - 10 / 0
   * - ``scan_in[18:0]`` (in), ``scan_out[18:0]`` (out)
     - ``clk``
     - 4.25 / 0
     - 10 / 0
   * - ``scan_in[19]`` (in), ``scan_out[19]`` (out)
     - ``pclk``
     - 4.25 / 0
     - 10 / 0
   * - ``rst_n`` (in)
     - ``clk``
     - Asynchronous
     - 10 / 0
   * - ``presetn`` (in)
     - ``pclk``
     - Asynchronous
     - 10 / 0
   * - ``test_mode``, ``scan_en`` (in)
     -
     - Held at 0
     - Held at 1

In ``func`` the resets have no budget at the pin, and every path from ``rst_n`` or ``presetn`` inside the engine is bounded by 8.5 ns.
In ``shift`` the resets reach the flops directly through the bypass, so they are timed as inputs.

Scan chains
===========

The engine has 20 chains, each from ``scan_in[i]`` to ``scan_out[i]``, and every chain is within the specification's 1,000 flops.
Chains 0 to 15 each pass through one chain of a partition and then through 98 top flops near that partition's ``scan_out`` pin.
Every ``scan_out`` is driven by a retiming flop next to its pin, and chains 8 to 15 of NE and SE also have one next to their ``scan_in`` pin.
The lengths below count every flop, retiming flops included, as ``make check-scan`` reads them from the final netlists and shifts through them.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - Chains
     - Clock
     - Content
     - Length (flops)
   * - 0 to 3
     - ``clk``
     - ``u_part0`` chains 0 to 3, top flops
     - 593, 593, 593, 594
   * - 4 to 7
     - ``clk``
     - ``u_part1`` chains 0 to 3, top flops
     - 593, 593, 593, 594
   * - 8 to 11
     - ``clk``
     - ``u_part2`` chains 0 to 3, top flops
     - 594, 594, 594, 595
   * - 12 to 15
     - ``clk``
     - ``u_part3`` chains 0 to 3, top flops
     - 594, 594, 594, 595
   * - 16 to 18
     - ``clk``
     - Top flops
     - 598, 598, 597
   * - 19
     - ``pclk``
     - Top flops on ``pclk``
     - 94

The shift is run as follows:

1. ``test_mode`` is set to 1, which bypasses every reset synchronizer, so that ``rst_n`` and ``presetn`` act on the flops directly. Both must be held high while shifting.
2. ``scan_en`` is set to 1. Every flop then takes its scan input and every clock gate is open.
3. ``clk`` and ``pclk`` run at 40 ns (25 MHz). No chain crosses between the two clocks, and they may come from one tester clock.
4. Chain data is applied at ``scan_in`` and sampled at ``scan_out`` within the port budgets of ``shift``. A full load takes 598 cycles, the length of the longest chain.

``make check-scan`` runs this protocol on the stitched netlists of both levels, with ``clk`` and ``pclk`` from one 40 ns clock.

Routing over the engine
=======================

The top's abstract obstructs every layer from Metal1 to TopMetal2 over the whole outline.
The chip must therefore route no wire over the engine, and reaches it only at its signal pins on the edges and at the ends of its supply straps.
The TopMetal2 straps leave gaps of 32.8 um, but neither the engine's timing nor its DRC or IR analysis assumed a chip wire there.

Inside the outline, the top routes signals on Metal2 to TopMetal1, outside the partitions only.
Its signal layers are blocked over the channels and over each partition outline except at the pin edge, and TopMetal1 over each partition is left to the partition's straps.

Views and corners
=================

``make views`` writes the hand-off views into ``build/views/lfsu_top`` and ``build/views/lfsu_part``.
It takes the netlist and parasitics only from a sign-off run that ended without FAIL on the current database, and runs sign-off first where needed.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Content
   * - Layout
     - ``lfsu_top.gds``
     - Final layout of the top, with the partition's layout and its SRAMs merged as the cell of all four instances
   * - Abstract
     - ``lfsu_top.lef``
     - Outline, signal pins with their antenna areas, VDD and VSS strap shapes, and every layer from Metal1 to TopMetal2 obstructed over the outline
   * - Timing model
     - ``lfsu_top_slow.lib``, ``lfsu_top_typ.lib``, ``lfsu_top_fast.lib``
     - One Liberty model for each corner, of ``func`` only
   * - Netlist
     - ``lfsu_top.v``
     - Sign-off's final netlist of the top, antenna diodes included. ``lfsu_part`` is a module of its own in ``lfsu_part.v``.
   * - Parasitics
     - ``lfsu_top_slow.spef``, ``lfsu_top_typ.spef``, ``lfsu_top_fast.spef``
     - Sign-off's extraction of the top, without the inside of the partitions
   * - Constraints
     - ``lfsu_top_func_slow.sdc``, ``lfsu_top_func_typ.sdc``, ``lfsu_top_func_fast.sdc``, and the same three of ``shift``
     - The constraints of each mode for each corner, as plain SDC
   * - Antenna table
     - ``lfsu_top_antenna.txt``
     - Gate and diffusion area of every signal pin, which the abstract states

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Standard cells
     - SRAMs
     - Capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12 x nominal
   * - typical
     - 1.2 V, 25 C
     - 1.2 V, 25 C
     - Nominal
   * - fast
     - 1.32 V, −40 C
     - 1.32 V, −55 C
     - 0.88 x nominal

Sign-off timed both modes at all three corners, and the power and IR figures are at the typical corner.
The kit's SRAM Liberty for the fast corner is characterized at −55 C.
The three SPEF files hold one extraction, made with the technology LEF's via resistances, and differ only in their capacitance unit, which is how sign-off scales the capacitance for each corner (run record *Top setup ECO on the routed database*, section Why the flow's figure differs).
A tool that applies its own RC corners should read the typical file.

The Liberty models are written from sign-off's netlist and extraction with propagated clocks, with the partitions by their own Liberty models.
Their clock source latency is zero and the port drivers are left out, so the chip's clock latency and drivers count in its own timing.
They model the port arcs only, so paths inside the engine are judged only by timing it flat, with the netlists and parasitics of both levels.
Each arc of a model is timed again from the level's own extraction with the constraints' 5% derates, after ``write_timing_model`` has written it.
Setup and hold constraints are tables over the slews at the data and clock pins and already include the derates.
The chip must time the models with the same 5% early and late derates on cells and nets, which then scale the models' delay arcs.
The slow and typical models carry the latest clock-to-output delays and bound setup, and the fast model carries the earliest and bounds hold.
A setup check at fast, or a hold check at slow or typical, through a model can therefore read slightly optimistic at the outputs (up to 0.016 ns at the partition's).
The typical models are meant for power, IR and estimates at nominal conditions.
Every constraint and delay also carries a guard band of 0.015 ns toward pessimism.
On the build of release 1.6 no compared arc of either level is optimistic against flat timing of both levels with the derates, at any corner (``make views-compare``, run record *Release 1.6*); on the build of release 1.3 the models were 0.007 to 0.059 ns pessimistic on the arcs that they bound (run record *Hand-off Liberty views against flat timing*).
Shift is not modelled in Liberty and must be timed flat with the ``shift`` constraints.

Each mode's constraints for each corner (``lfsu_top_MODE_CORNER.sdc``) are plain SDC written from the final layout, with no ``source`` and no path of the project or a tool.
Every port delay counts from the clock pin of one named register (``-reference_pin``), the one nearest the mean clock arrival at that corner.
The mean moves between corners by more than one register follows, so each corner has a file of its own: the three files of a mode differ only in their reference pins, and a chip's timing reads at each corner the file of that corner.
The ``pclk`` register nearest the mean lies 18.4 ps before it at slow, 16.5 ps at typical and 4.9 ps at fast, since the top has only 94 ``pclk`` registers; sign-off takes the same register.
The files state their units (ns, pF), on-chip variation, the 5% derates, case analysis, and the port drivers and loads, which the chip replaces.
Read in OpenSTA with the view's netlist, extraction and Liberty, and neither the sign-off tool nor the project, the slow and fast files give sign-off's worst setup and hold of each mode within 5 ps; on the build of release 1.6 they give them within 0.1 ps (run record *Release 1.6*). The typical files are not compared, since sign-off reports no slack at that corner.
At the top this holds with the partition's Liberty that sign-off reads; with the partition's hand-off models the top's paths through partition ports read slightly worse, by design.

The abstract states ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` on the layer of every signal pin, from ``lfsu_top_antenna.txt``.
Every input pin, clocks and resets included, has an ``sg13g2_antennanp`` diode beside it, joined to the pin at or below the pin's layer, and its diffusion area is the diode's.
The gate area of an input is the sum of the gates on its net, a partition input counted with the area that the partition's abstract states.
An output states its driver's diffusion area and the gate area of the engine's own inputs on its net, which is zero for most outputs.
On the build of release 1.6, 119 of the 127 inputs have the diode joined at or below the pin's layer, 2 more have it joined above but ahead of every gate, which states the diode's area too, and 2 have no gate behind them.
The other six (``apb_paddr[5]`` and ``sensor_data[16]``, ``[17]``, ``[19]``, ``[20]`` and ``[21]``) state no diffusion and a gate area reduced by what the engine's own metal below the diode already spends of the ratio of 200, as the partition states such pins.
Thirteen outputs state no diffusion area, since their driver joins the pin only above its layer.
The diode's diffusion area is 2.0154 um² (run record *Release 1.6*).

Standard-cell Liberty revision
==============================

The flow, sign-off, the flat scripts and ``make views`` read the standard-cell Liberty of the flow platform, revision 0.1.3.
The kit ships revision 0.1.4 of the same cells, which differs mainly in a real range of input pin capacitance instead of the nominal value.
With it, paths at the top read about 0.2 ns slower at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Flat, both levels
     - 0.1.3
     - 0.1.4
   * - Setup, slow
     - +0.143 ns
     - +0.035 ns
   * - Hold, slow
     - +0.119 ns
     - +0.086 ns
   * - Setup, fast
     - +2.497 ns
     - +2.449 ns
   * - Hold, fast
     - +0.045 ns
     - +0.028 ns

The figures are from ``make flat-timing`` and ``make flat-timing-kit`` in the release record *Release 1.6*.
The top's repair stages keep setup non-negative with 0.1.4 at slow, and its ECO keeps hold at fast above 0.02 ns with 0.1.4 as well as with 0.1.3.
The partition is repaired with 0.1.3 only, and with 0.1.4 its paths are now the worst ones: the thinnest margin of the engine is flat hold at fast on the bank write data inside every partition, +0.028 ns with 0.1.4 and +0.045 ns with 0.1.3.
The engine should be timed in the chip with the revision that the chip uses.
With 0.1.4 this must be done flat, because the engine's Liberty models rest on 0.1.3.

Sign-off status
===============

One ``make signoff`` from a clean checkout of release 1.6 (commit ``a399836``) rebuilt both levels to GDS and gave SIGNOFF PASS at both levels, each with the specification's limits compared (sign-off's ``lock`` check), the top with its record and the partition's verdict compared as well, and every own check that it runs passed (run record *Release 1.6*).
Flat timing across both levels is met at both corners, with setup +0.143 ns and hold +0.119 ns at slow, and setup +2.497 ns and hold +0.045 ns at fast, and in the shift mode.
The port budget report meets every timed row, and no gate of the engine's GDS reads an antenna ratio over 220 in the stricter antenna deck.

What was not checked
====================

The following were not checked, for the reasons given:

* The kit's extra DRC rules pass on this release's top GDS, which takes the partitions as black boxes, and did not finish on the partition's GDS before hand-off; the partition's flow inputs are those of release 1.2, whose GDS passed them.
* Density rules were not checked at either level: neither level carries metal fill, which those rules assume, and the chip's fill is to be added around and over the engine before the chip's density check.
* The stricter antenna deck of the kit's notes runs on the top's GDS, which contains the partitions, in ``make signoff`` (run record *Release 1.3*).
* The top's DRC and LVS take the partition as a checked black box, and each partition is checked at its own level. The complete layout has not been checked flat.
* The abstract's antenna areas were not read by a chip-level antenna check, since no chip exists. The abstract states no partial metal area (``ANTENNAPARTIALMETALAREA``) of the engine's own wires behind a pin; each input is protected by its diode at or below the pin's layer instead.
* Hold between the top's and the partitions' port registers is checked against the partition's hold budget by ``make check-clock-skew``, which passes at both corners, and flat hold is met. The budget is derived in the hopkinton-lfsu specification, section Sizes and margins.
* The IR drop of the two levels was summed, not solved in one grid. Dynamic voltage drop was not analysed, and sign-off's IR check does not judge current density.
* Neither level was signed off with the kit's standard-cell Liberty 0.1.4; the engine was timed flat with it at slow and fast, and the typical corner was compared but not timed with it. The partition's repair does not read it.
* No test patterns were generated and no fault coverage is known. Capture cycles (``scan_en`` low with ``test_mode`` high) have no constraints of their own and were not timed as such. Only the shift through every chain was simulated.
* The engine was not simulated at SPICE level, and no silicon exists.
* Each output pin of the hand-off Liberty views carries its driver's capacitance limit. The views have not been placed in a chip. The models were compared with flat timing at two or more ports of every interface at all three corners for setup and hold (run record *Hand-off Liberty views against flat timing*), not at every port, and not at input slews beyond 0.8 ns. The plain SDC was read only in OpenSTA.
* No orientation other than R0 was built or checked.

Partition lfsu_part
===================

The chip never places ``lfsu_part`` itself, but its views are needed to time the engine flat.
The partition is hardened in R0.
Its 182 signal pins (126 inputs and 56 outputs) lie on the west edge in one band of about 202 um, alternately on Metal3 and Metal5 at 0.84 um on each layer.
Its supply pins are TopMetal1 straps, 2.2 um wide at a pitch of 75.6 um for each net.
Its abstract obstructs Metal1 to Metal5 over the core and leaves the core margin open on the north, south and east sides, which the top closes with obstructions of its own.
Its abstract states each input pin's antenna areas, from ``lfsu_part_antenna.txt`` beside it: where the partition's port diode joins the pin at or below the pin's layer, the diode's area; elsewhere a gate area reduced so that the top's metal is judged against what the partition's own metal leaves of the ratio of 200 (run record *Release 1.2*).

All ports are on ``clk`` and registered next to their pins on both sides.
In ``func`` the top keeps 5 ns of the period at every port, and the hold budgets are −0.35 ns at the inputs and −0.20 ns at the outputs (specification, section Hold budget at the partition ports).
In ``shift`` every port has 10 ns of the 40 ns clock.
The partition has four chains of 494, 494, 494 and 495 flops (run record *Partition routing, first runs*).

``build/views/lfsu_part`` holds the same kinds of view as the top's folder.
It also holds the antenna table ``lfsu_part_antenna.txt``.

.. include:: pins_lfsu_part.rst
