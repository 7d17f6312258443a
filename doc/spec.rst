=============================
hopkinton-lfsu specification
=============================

Design
======

The engine turns each row of the spectrometer sensor into one spectrum of 1,024 k-samples.
The sensor images one lateral line, so its 512 rows are lateral positions and its columns are wavelengths.
A row holds 16 optically masked pixels followed by 1,024 active pixels, which is 260 beats of four 12-bit pixels.
The engine keeps up with one row every 260 cycles of the 8.5 ns clock without gaps, which is about 880 frames/s.

The top level ``lfsu_top`` registers the sensor beats, subtracts the black level of each row and broadcasts the active pixels to four identical partitions.
Partition q keeps a 512-column window of the last eight rows in a ring, computes a fractional source position for each of its 256 output samples from a map, and interpolates each sample bilinearly.
Partition q delivers samples 256q to 256q + 255 of each spectrum.
The top aligns the four lanes and sends 64-bit beats to the FFT block over a valid/ready port.
An APB3 port on its own clock loads the maps and accesses the registers.

The partition ``lfsu_part`` is hardened once and placed four times as ``u_part0`` to ``u_part3``.
Partition q = 0, 1, 2, 3 is placed NW, SW, NE and SE.
The process is IHP SG13G2 and the main clock runs at 117.6 MHz.

.. list-table:: Top units
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``lfsu_sensor_in``
     - Sensor port registers, beat and row counters, line and frame checks
   * - ``lfsu_black``
     - Black level of each row and its subtraction from the active pixels
   * - ``lfsu_bcast``
     - Broadcast stations, one copy for each partition
   * - ``lfsu_rowseq``
     - Ring slot tags, overrun detection, output row commands and the row index FIFO
   * - ``lfsu_align``
     - Four lane FIFOs, the lane hold and the FFT output stage
   * - ``lfsu_apb``
     - APB3 slave in the ``pclk`` domain and the request handshake into the ``clk`` domain
   * - ``lfsu_regs``
     - Engine registers in the ``clk`` domain and master of the configuration bus

.. list-table:: Partition units
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``lfsu_wrctl``
     - Window compare and bank write addresses
   * - ``lfsu_bank_ram``
     - Wrapper of one ``RM_IHPSG13_2P_512x32_c2_bm_bist`` ring bank, port A writes and port B reads
   * - ``lfsu_map_ram``
     - Wrapper of the ``RM_IHPSG13_1P_512x32_c2_bm_bist`` map SRAM
   * - ``lfsu_mapsched``
     - Map SRAM arbitration between the sample pipeline, the grid interpolation and the configuration bus
   * - ``lfsu_rowinterp``
     - Interpolation of the grid along rows for the queued row into the second node buffer
   * - ``lfsu_coord``
     - Source column and row of each sample
   * - ``lfsu_gather``
     - Bank read addresses, read registers and selection of the 2x2 neighbourhood
   * - ``lfsu_bilerp``
     - Bilinear interpolation and rounding
   * - ``lfsu_pctl``
     - Row command queue, lane hold and lane output

Number formats
==============

Every quantity is a fixed-point integer.
Map entries and coordinates count in units of 1/128 of a column or a row.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Quantity
     - Format
     - Range
   * - Sensor pixel, black level, active pixel
     - unsigned, 12 bits
     - 0 to 4,095
   * - Table entry c0 (window column)
     - unsigned, 16 bits, 7 fraction bits
     - 0 to 511 + 127/128
   * - Grid offset dc (columns) and dr (rows)
     - signed two's complement, 16 bits, 7 fraction bits
     - −256 to 256 − 1/128
   * - Output sample
     - unsigned, 16 bits, 4 fraction bits
     - 0 to 4,095

Sensor input and black level
============================

A beat is a cycle with ``sensor_valid`` high.
Pixel p of a beat is ``sensor_data[12p+11:12p]``, lowest column first.
Beats are counted on ``sensor_valid``, and gaps are allowed anywhere.
``sensor_sol`` and ``sensor_sof`` count only on a beat.
A row starts at a beat with ``sensor_sol`` or ``sensor_sof``, and a frame starts at a beat with ``sensor_sof``, which also starts row 0 whether or not ``sensor_sol`` is set with it.

Beats 0 to 3 of a row carry the 16 masked pixels and beats 4 to 259 the active pixels.
Row beat k, for k from 4 to 259, reaches the partitions as active beat ``pix_beat`` = k − 4, and its pixel p is active column 4 ``pix_beat`` + p.

The black level of a row is computed from its own masked pixels and applied to its own active pixels.

.. code-block:: text

   sum    = sum of the 16 masked pixels (beats 0 to 3)
   black  = (sum + 8) >> 4
   active = max(pixel - black, 0)

Windows and ring
================

Partition q works on its own window of 512 active columns.
The window begins at active column 4B, where B is the window base in beats (0 to 128) that the partition took at the last enabled frame start.
Window column a is active column 4B + a.
Window beat b = ``pix_beat`` − B is written when it lies between 0 and 127, and other beats are not written.

Source row s is kept in ring slot s mod 8.
The ring is split over four banks (p, e) by the row parity p = slot[0] and the pair parity e = pair[0], where pair = window column >> 1.
The banks are ``u_bank_p0e0``, ``u_bank_p0e1``, ``u_bank_p1e0`` and ``u_bank_p1e1``.

.. list-table:: Bank word
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Content
   * - Address
     - {slot[2:1], pair[7:1]}
   * - Bits 11:0
     - Even window column of the pair
   * - Bits 23:12
     - Odd window column of the pair
   * - Bits 31:24
     - Zero

Window beat b carries window columns 4b to 4b + 3, which are pair 2b (e = 0) and pair 2b + 1 (e = 1).
It writes banks (p, 0) and (p, 1) at the same address {slot[2:1], b[6:0]}.
A 2x2 neighbourhood spans two consecutive rows, which differ in p, and two consecutive columns, which lie in one pair or in two pairs of different e.
It is therefore read in one cycle with at most one read in each bank.

Port A of a bank only writes and port B only reads.
The macro has no collision handling, and its simulation model returns the old data on a collision, so a collision would pass unnoticed in simulation.
The engine never reads and writes one word of a bank in one cycle, because a row is written only into a slot that no unfinished output row needs (see Lost and dropped rows).
The partition asserts this for every bank once its synchronous reset is released.

Maps
====

The map SRAM of each partition holds two pages of 256 words.
Page P occupies SRAM addresses {P, word}.

.. list-table:: Map page
   :header-rows: 1
   :widths: 20 80

   * - Words
     - Content
   * - 0 to 127
     - k-linearization table. Word m holds c0 of sample 2m in bits 15:0 and of sample 2m + 1 in bits 31:16.
   * - 128 to 208
     - Grid node (i, j), i and j from 0 to 8, at word 128 + 9i + j. Bits 15:0 hold the column offset dc (smile) and bits 31:16 the row offset dr (keystone).
   * - 209 to 255
     - Not read by the datapath

Node (i, j) stands for output row 64i and window column 64j.
The table is in window columns, so a page belongs to the window bases of the frames that use it.

Software loads the idle page while the other page is in use and then writes ``CTRL.PAGE_REQ``.
The top latches ``PAGE_REQ`` at the frame start of every enabled frame and sends it as ``row_page`` with every output row of that frame.
Rows 509 to 511 of a frame are still computed after the next frame has started, and they keep the page of their own frame.
All four partitions and every lane of a spectrum therefore use one page, and the change takes place exactly between two frames.

A map write to the page in use is carried out like any other write and takes effect from the next read of that word.

Sample computation
==================

For output row r (0 to 511) and local sample n (0 to 255) each partition computes the sample as follows.
All values are in units of 1/128 unless stated, and every division rounds towards minus infinity (an arithmetic shift).

1. c0 = table[n]. With i = r >> 6 and fy = r & 63, for j = 0 to 8 and for each of dc and dr, the grid is interpolated along rows once per row into the node buffer::

      R(j) = floor((N(i,j)*(64 - fy) + N(i+1,j)*fy + 32) / 64)

2. With j = c0[15:13] (0 to 7) and fx = c0[12:0], for each of dc and dr::

      d = floor((R(j)*(8192 - fx) + R(j+1)*fx + 4096) / 8192)

3. dr = clamp(dr, −256, 255), x = clamp(c0 + dc, 0, 65408) and y = clamp(128r + dr, 0, 65408).
4. x0 = x >> 7, wx = x & 127, x1 = min(x0 + 1, 511), y0 = y >> 7, wy = y & 127 and y1 = min(y0 + 1, 511).
5. With P(a, b) the pixel of window column a in source row b::

      v = P(x0,y0)(128-wx)(128-wy) + P(x1,y0)wx(128-wy)
        + P(x0,y1)(128-wx)wy + P(x1,y1)wx*wy
      sample = (v + 512) >> 10

Lane q carries the sample of partition q for local sample n in beat n.
Because of the clamp of dr, row r reads only source rows max(r − 2, 0) to min(r + 2, 511).

The reference model follows these steps bit for bit, and the testbench compares every sample with it.

Row sequencing
==============

Normal operation
----------------

A source row is complete at its beat 259.
Output row r of a frame is ready when source row min(r + 2, 511) of that frame was completed or cut short at least 6 cycles earlier, or when the source rows of the frame have ended because a later frame has started.
The sequencer reaches output rows in order, and rows of one frame before those of the next.
A ready row is sent to the partitions if all its source rows are present in their slots, and dropped otherwise.
The write path is a fixed pipeline of 6 cycles, and the sequencer counts on it instead of a handshake.

A row is sent as a ``row_start`` command with ``row_index``, ``row_page`` and ``row_sof`` to all four partitions in the same cycle.
``row_sof`` marks the first row of a frame that is sent.
A partition holds one running row and one queued command.
The top sends a new command only when at most one commanded row has not yet started in ``u_part0``.
It learns that a row has started when the first lane sample after the previous row's ``lane_eol`` comes back from ``u_part0``.
While a row runs, the partition interpolates the grid for the queued row into its second node buffer.
A row takes 256 sample cycles, not counting held cycles, and at most one more cycle to switch to the queued row.

An output row is finished when its beat with ``fft_eol`` is accepted at the FFT port, or when it is dropped.
It is read when its last sample has come back to the aligner on every lane (``row_read``), which is after its last bank read and at least 2 cycles before it can be finished.

Frames
------

``CTRL.ENABLE`` is sampled at each frame start.
A frame that starts while it is 0 is ignored entirely.
It writes nothing, starts no output rows, is not counted and sets no status flag.
A frame start while it is 0 still ends an enabled frame that it cuts, as an early frame start, and sets ``STATUS.EARLY_SOF`` and ``STATUS.SHORT_LINE`` for that frame as their rules state.
Beats before the first frame start after reset are ignored.

Source row w of frame F is written into slot w mod 8 when its first beat is at the sensor port register, unless that slot holds a row that an output row still needs (see below).
A frame takes its page and window bases at its frame start.
The write side takes the window base with ``pix_sof``, and the read side works in window columns, so it needs no base.

Lost and dropped rows
---------------------

A source row (F, w) is lost when, as its first beat is at the port register, slot w mod 8 holds a complete row (F', o) that an output row still needs.
That is the case when some output row (F', r) with o − 2 ≤ r ≤ o + 2 has been neither read nor dropped.
Once frame F' has ended, an output row of it that can no longer be sent counts as dropped: one whose source rows r − 2 to r + 2 (within 0 to 511) are not all complete in the ring.
Those are the rows past the last row of a cut frame, and the rows that need a short or lost source row.
While F' still arrives, every output row from o − 2 to o + 2 counts.
A lost row is not written at all, its slot keeps its old tag and ``LOST_ROWS`` is incremented.
The decision is taken up to 2 cycles away from this boundary: it reads the slot and whether its row is complete 1 cycle after it, and the rows in flight, the rows read and the sequencer's position 2 cycles after it.
This is safe, because a row counts as read only after its last bank read, and a new row's first bank write happens at least 10 cycles after its first beat is at the port register.

An output row that needs a lost or absent source row is dropped when the sequencer reaches it and ``DROPPED_ROWS`` is incremented.
A dropped row produces no beat at the FFT port.
``fft_row`` names the row of every beat, so a drop never shifts later spectra.

Line and frame errors
---------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Behaviour
   * - Short line
     - A row that receives ``sensor_sol`` or ``sensor_sof`` before its beat 259 is short. It is counted in ``LOST_ROWS``, its slot is marked empty and ``STATUS.SHORT_LINE`` is set. It counts towards the 512 rows of the frame. A lost row that is also short is counted once, and its slot keeps its old row.
   * - Long line
     - Beats after beat 259 and before the next row start are ignored and ``STATUS.LONG_LINE`` is set.
   * - Extra rows
     - Rows after row 511 without a frame start are ignored and not counted, and they set ``STATUS.EXTRA_ROW`` and no other flag. A missing frame start therefore loses the whole frame that follows.
   * - Early frame start
     - A frame start that arrives when the enabled frame has received fewer than 512 complete or short rows sets ``STATUS.EARLY_SOF``. The rows that never came are absent. A frame start that cuts row 511 makes it a short row and does not set ``STATUS.EARLY_SOF``.

After an early frame start the source rows of the cut frame have ended, so all its remaining output rows become ready.
Rows whose source rows all arrived are computed normally.
The others are dropped in bulk as the sequencer reaches them, each counted in ``DROPPED_ROWS``, and they count as finished at once, so their slots are free for the new frame.
For example, when a frame is cut after its row 300, output rows 0 to 298 are computed and rows 299 to 511 are dropped, which adds 213 to ``DROPPED_ROWS``.
The sequencer drops a row in 2 cycles, and the remaining rows of a cut frame in one step.

Frames carry a 4-bit tag, and the slot and flight comparisons are modulo 16.
At a frame start, the previous enabled frame keeps its tag if the sequencer has reached it, or if one of its output rows can still be sent, that is, if for some output row r its source rows r − 2 to r + 2 (within 0 to 511) are all complete in the ring.
Otherwise it is dropped whole at once, its 512 output rows are counted in ``DROPPED_ROWS``, its slots are free, and the new frame takes over its tag.
A frame whose rows are all short, a frame of fewer than 3 rows, and a cut frame whose every output row needs a short row are dropped in this way.
Each live frame between the sequencer's frame and the sensor's frame then holds slots of its own until the sequencer reaches it, so at most ten frames are live, and the tags stay correct for any number of frame starts and any stall length.

Flow control
============

Lane FIFOs and output stage
---------------------------

Each partition sends its samples on its lane as ``lane_data`` with ``lane_valid``, ``lane_sof`` and ``lane_eol``.
The aligner writes each lane into a FIFO of ``LANE_FIFO_DEPTH`` entries, each holding a sample with its ``sof`` and ``eol`` flags.
``LANE_FIFO_DEPTH`` is 24 by default (see Size) and legal from 8 to 24.
A beat leaves when all four FIFOs hold an entry and the output stage has room, so the FIFOs also absorb the difference in return latency between near and far lanes.
A row index FIFO in the top supplies ``fft_row`` with every beat.

The output stage follows the usual valid/ready rule and holds its data while ``fft_valid`` is high and ``fft_ready`` is low.
``fft_ready`` is registered inside the engine, and a skid buffer takes the beat that was already on its way.

Lane hold
---------

The aligner raises ``lane_hold`` to all four partitions when any FIFO has fewer free entries than the hold round trip plus the lane skew (see FIFO depth).
``lane_hold`` stops every stage of the sample pipeline together through its clock gates and stops the bank and map read enables.
The write path never stops.
A word read from the map SRAM for any client is captured in that client's own register in the cycle after the read, whatever the hold, so a held pipeline never loses a word.

Stalls from the FFT block
-------------------------

A stall of the FFT block first fills the FIFOs and then holds the partitions, and the sequencer falls behind the sensor.
This lag is absorbed by the ring.
While output row r runs, it needs source rows r − 2 to r + 2, the sensor writes row r + 3, and rows r + 4 and r + 5 are spare.
Source row r + 6 goes into the slot of row r − 2, which row r still needs.
The spare rows allow about 2 × 260 = 520 cycles of lag, less the latency of a row beyond its 256 samples (see Ring slack).

A lagging sequencer sends rows as fast as the partitions take them, every 257 cycles, while source rows arrive every 260 cycles.
The lag therefore shrinks by 3 cycles with every row.
The stall that the FFT block may impose is stated in the hopkinton-lfsu interface, section Stall allowance.
Beyond it, source rows are lost and output rows dropped as described above, and no sample is ever corrupted.

Configuration
=============

Every APB access crosses from ``pclk`` into ``clk`` through a four-phase handshake.
No register lives in the ``pclk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Signal
     - Direction
     - Rule
   * - req
     - ``pclk`` to ``clk``
     - Raised for one access. Address, write data and direction are loaded only when req is raised and have no reset, so they stay stable until busy shows the ``clk`` side idle again.
   * - busy
     - ``clk`` to ``pclk``
     - High from acceptance of a request until the access is done and req has been seen low. It is also high while the ``clk`` domain is in reset and until the ``clk`` side has seen req low after that reset.
   * - ack
     - ``clk`` to ``pclk``
     - High while the access is done and req is still high. Read data and error have no reset and stay stable from the rise of ack until the next access ends, also through a reset of the ``clk`` domain, since the ``pclk`` side may have seen ack just before that reset cleared it.

Each of the three signals passes a 2-flop synchronizer.
The ``pclk`` side keeps ``apb_pready`` low until it sees ack, then drops req and starts no new request until it sees busy low.
After its own reset it trusts busy only once the synchronizer has been clocked twice, because the synchronizer comes out of reset showing idle.
The ``clk`` side serves a request only after it has seen req low since its own reset.
The ``pclk`` side also synchronizes the ``clk`` domain's reset, which falls with ``rst_n`` and rises two ``clk`` edges after it.
It sees that reset surely when ``rst_n`` is held low for at least two ``pclk`` cycles.
While that shows the ``clk`` domain in reset, every access ends with ``apb_pslverr`` after one wait state and no request is raised.
Once it shows the reset released, an access waits for busy low.

``lfsu_regs`` decodes the address, serves the engine registers itself and sends partition accesses over the configuration bus, one outstanding request for each partition.
In the partition, ``lfsu_mapsched`` serves the map SRAM with fixed priority: the sample pipeline first, then the grid reads, then the configuration bus.
A row uses 128 table reads and 18 grid reads, so at least 111 of every 257 cycles are left for configuration and an access is served within one row time whether or not the lanes are held.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 25 30 30

   * - Clock
     - Domain
     - ``func``
     - ``shift``
   * - ``clk``
     - Datapath, registers, configuration bus
     - 8.5 ns
     - 40 ns
   * - ``pclk``
     - APB slave
     - 20 ns, asynchronous to ``clk``
     - 40 ns

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on every clock.
In ``shift`` the inputs ``test_mode`` and ``scan_en`` are held at 1 by case analysis, and at 0 in ``func``.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Both are active low, asserted asynchronously and released through two-stage synchronizers (``lfsu_rst_sync``).
``rst_n`` is held low for at least three ``clk`` cycles and two ``pclk`` cycles; the APB responses to it that the interface states rest on the second limit.
The top and each partition have their own synchronizer on ``rst_n``, so a partition may leave reset one cycle apart from the top.
No traffic can meet that cycle, because the engine stays disabled until software has written ``CTRL``.
``test_mode`` bypasses every reset synchronizer.

A reset of the ``clk`` domain alone returns the datapath and every register to its reset value and keeps the SRAM contents.
The engine is then disabled.
While the reset lasts, sensor beats are ignored, ``fft_valid`` is low and every APB access ends with ``apb_pslverr`` as stated in Configuration.
Software then sets the windows and ``CTRL.ENABLE`` again, and the engine starts at the next frame start.

A reset of the ``pclk`` domain alone returns the APB slave to idle and changes nothing in the ``clk`` domain.
An access in flight may or may not be carried out in the ``clk`` domain, and the next access waits for busy low and is then served.

The registers that drive SRAM inputs have no asynchronous reset.
The SRAM enables, and every register of the map write path from the engine registers to the map SRAM, take a synchronous reset that is derived from the synchronized reset and asserted and released on clock edges.
A reset therefore never moves an SRAM input inside its setup and hold window, and never changes a register one stage ahead of the SRAM drivers out of step with the rest of the write path.

Test
====

Every flip-flop is a scan flop, and a chain holds at most 1,000 flops.
Each partition stitches its own P = 4 chains, and its scan ports are registered next to its pins.
The top has C = 20 scan ports: 16 for the partition chains and 4 for its own flops (3 chains on ``clk`` and 1 on ``pclk``).
Flops on ``pclk`` have a chain of their own.
Each top ``scan_out`` is driven by a retiming flop next to its port, which is counted in its chain.
The retiming flops put the long scan routes of SW and SE between registers in ``func``.
No chain ends on the first stage of a synchronizer.
``scan_out`` is tied low in the RTL, and scan insertion connects the chains.

Clock gates are instances of ``lfsu_clkgate``, which wraps ``sg13g2_slgcp_1`` with ``scan_en`` on its test enable.
They gate the pipeline stages, the node buffers, the lane FIFO entries and the register banks.

Partition floorplan
===================

The partition outline is about 1,455 by 1,235 um around a core of about 1,420 by 1,200 um (aspect ratio 1.18).
The two banks of row parity 0 sit side by side along the north edge of the core in R0, and the two banks of row parity 1 along the south edge in MX.
All bank pins thus face the logic band between the bank rows, and the even-pair banks are on the west side.
Two banks take 1,371 um of the 1,420 um core width, which leaves about 50 um between them and the core edges, which have no pins.
The map SRAM sits in the band at its east end in R0 or MX, with its pins facing north or south into the band.
No SRAM is rotated, since a quarter turn would lay its Metal4 supply stripes parallel to the Metal5 straps.

Every partition port lies on the west edge in R0, within the logic band, and is registered next to its pin.
The write path runs along the west edge, the read registers along each bank row, and the coordinate and interpolation logic in the middle.
The partition routes signals on Metal1 to Metal5.
Its grid has Metal5 straps, which also cross the Metal4 supply pins of the SRAMs, and TopMetal1 straps, which carry its supply pins.
The static IR drop is limited to 1.5% per rail within the partition, half of the engine's 3%, because the drops of the two levels add.

Top floorplan
=============

The top places the four partitions in a 2x2 cluster with plain channels of 30 um.
NW is R0 and SW is MX, so their pins face the west column.
NE is MY and SE is R180, so their pins face the east column.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Region
     - Size
     - Content
   * - West column
     - 220 um
     - Sensor ports, black level, all first stations, last stations of NW and SW
   * - East column
     - 220 um
     - Aligner, FFT output stage, last stations of NE and SE
   * - North strip
     - 200 um
     - APB slave, registers, row sequencer and test ports along the north edge, and along the partitions an 80 um lane for the write bus to NE, the configuration buses of NW and NE and the NW lane
   * - South strip
     - 60 um
     - Routes of the write and configuration buses to SE and of the SW lane to the east
   * - Channels
     - 30 um
     - Power only

The sensor bus is on the west edge, the FFT bus on the east edge, and APB, clock, reset and test on the north edge.
The top routes signals up to TopMetal1 outside the partitions.
Its signal layers are blocked over the channels and over the whole outline of each partition, whose abstract leaves the core margin open, except at the pin edge.

The ``clk`` sinks of the top lie in three regions round the partition cluster: the west column, the east column and the north strip.
Each region has a driver of its own at the centroid of its sinks and a tree of its own, because one tree over the whole die doubled back along the columns and spread the registers over 2 ns at slow.
The root net from the port to the three drivers is buffered along the strips.
The partition clock pins stay on the root net, ahead of the region trees, because a partition's own insertion (1.59 ns at slow in its timing view) already puts its registers behind its pin.
After the trees are built, the gated and the free registers of each region are balanced on average at the slow corner, and the region drivers and the partition pins are padded until the mean arrival of every region's registers and of every partition's registers, its own insertion counted, meets the latest of them.
Its grid is TopMetal1 in the columns and strips and TopMetal2 over the whole die, joining the TopMetal1 pins of the partitions.
The engine is fed by the chip's core ring at its outline, so the IR analysis takes its sources at the strap ends on the outline, and the top grid is allowed 1.5% per rail.

Sizes and margins
=================

SRAM read path
--------------

Every SRAM output is captured by a register placed at its pins, and nothing else is on that path.
The figures below are taken from the kit's slow-corner Liberty of ``RM_IHPSG13_2P_512x32_c2_bm_bist`` and ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (1.08 V, 125 C) at 0.19 ns of clock transition and 5 fF of load.
The flop setup is from the kit's slow-corner standard-cell Liberty (``sg13g2_sdfrbpq_1``), and the wire is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item (ns)
     - Bank
     - Map
   * - Period
     - 8.50
     - 8.50
   * - Clock to output, worst edge
     - −6.62
     - −6.45
   * - 5% OCV on the clock to output
     - −0.33
     - −0.32
   * - Wire to the capture register (estimate)
     - −0.05
     - −0.05
   * - Capture flop setup
     - −0.34
     - −0.34
   * - Setup uncertainty
     - −0.25
     - −0.25
   * - Margin with balanced clocks
     - 0.91
     - 1.09
   * - Margin with the SRAM clock 0.5 ns early
     - 1.41
     - 1.59

SRAM input hold
---------------

The SRAM inputs need long hold times.
At 0.19 ns of clock transition and 0.03 ns of data transition, the kit's slow-corner Liberty of the bank requires 1.07 ns on ``A_DIN`` and ``A_BM``, 1.00 ns on the address and 0.53 ns on the enables.
At the fast corner (1.32 V, −55 C), with 0.11 ns of clock transition and 0.02 ns of data transition, the kit's fast-corner Liberty requires 0.41 ns on the data and 0.42 ns on the address.
The map SRAM needs 0.94 ns on its data and 1.00 ns on its address at the slow corner.

The SRAM clock pins are balanced about 0.5 ns ahead of the registers around them, which adds to the read margin above and to the hold margin below.
The setup of the SRAM inputs can spare it, since their setup at the slow corner is negative for data and address and 0.30 ns for the enables.
The remaining hold is mended with delay cells.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item (ns)
     - Slow
     - Fast
   * - Required hold, data pins
     - 1.07
     - 0.41
   * - Hold uncertainty
     - 0.05
     - 0.05
   * - Launch flop clock to output, light load (standard-cell Liberty, 5% OCV)
     - 0.33
     - 0.16
   * - SRAM clock lead (estimate, scaled with the clock tree delay at fast)
     - 0.50
     - 0.25
   * - To be added by delay cells
     - 0.29
     - 0.05

Delay cells sized for the slow corner still give about 0.12 ns at the fast corner (estimate), which covers the fast figure.

Write latency
-------------

A sensor beat reaches the last bank write in the farthest partition within 6 cycles, as the requirements allow.
Edge 0 samples the beat at the port.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Register
     - Place
   * - 0
     - Sensor port register
     - West column
   * - 1
     - Black-level subtract register
     - West column
   * - 2
     - First broadcast station, one copy for each partition
     - West column
   * - 3
     - Last station, next to the partition's pins
     - West column for NW and SW, east column for NE and SE
   * - 4
     - Partition input register
     - Partition pin edge
   * - 5
     - SRAM write registers (address, data, enables)
     - At the bank pins
   * - 6
     - Bank SRAM captures the write
     - Bank

Edge 6 is the limit, so no edge is spare.
The path from edge 2 to edge 3 runs about 4.3 to 5.1 mm up the west column and along the north or south strip for NE and SE, in one cycle with repeaters. At about 0.5 ns/mm of repeated wire at slow it arrives after about 4 ns of the 8.5 ns period.
The other long one-cycle nets are the NW and SW lanes and ``lane_hold`` between the partition pins and the aligner (about 5 mm) and the SE configuration bus (about 5 mm down the east column).
The path from edge 4 to edge 5 crosses the partition from its west edge to the farthest bank pin, about 1.8 mm (estimate), together with the window compare.

FIFO depth
----------

The hold round trip R is the number of samples that can still arrive at a FIFO after the write that takes its free count below the threshold.
With the registers of the RTL the round trip has these steps:

1. The aligner compares the free count and registers ``lane_hold`` next to each partition pin (1 cycle).
2. The partition captures it in its input register and copies it to the read-enable and stage controls (2 cycles).
3. The lane output register of the partition and the top register at the lane pins bring back the samples already under way (2 cycles).

Five samples can therefore still arrive, so R = 5.
The lane skew S, the largest difference in return latency between lanes, is 0, because every partition gets the same number of stations.
The aligner raises ``lane_hold`` when a FIFO has fewer than T = R + S + 1 = 6 free entries, one entry of margin included.
In steady flow a lane holds up to S + 1 entries while it waits for the others, so a depth of at least T + S + 1 = 7 keeps the hold low at full rate, and the smallest legal depth of 8 leaves one entry more.
This sets the lower end of the legal range of ``LANE_FIFO_DEPTH``.
At the default depth of 24, the FIFOs absorb a stall of about 16 cycles before the partitions are held.
Each further entry adds one cycle and about 200 cells across the four lanes, so the depth mainly trades size against short stalls.
R and S follow the registers of the RTL, and the aligner's threshold must be set from them.

Ring slack
----------

Let E(s) be the cycle of beat 259 of source row s at the port register.
At full rate without gaps, source row r + 6 starts at E(r + 2) + 781, in the slot of row r − 2, which output row r still needs until it is read.
The lost-row test of row r + 6 sees the rows read up to E(r + 2) + 782.
Without lag, output row r is ready at E(r + 2) + 6 and is issued 2 cycles later.
Its first sample comes back to the aligner 63 cycles after the issue, 42 of them for the grid interpolation of the row, which starts only when its command arrives.
Its last sample follows 256 cycles later, at E(r + 2) + 327, and its ``fft_eol`` is accepted 2 cycles after that.
The lag λ that a row can carry is therefore λ ≤ 782 − 327 = 455 cycles.
A stall at the FFT port lags the partitions less than the port by what the lane FIFOs absorb, up to about 16 samples at the default depth (see FIFO depth).
The figures are measured in the testbench's workload run at full rate.
Gaps in ``sensor_valid`` and the blanking between frames only add to the slack.

Utilization
-----------

Utilization is the area of the cells and SRAMs over the core area.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Four banks, 685.49 x 219.77 um each
     - 602,601 um²
   * - Map SRAM, 416.64 x 191.34 um
     - 79,720 um²
   * - SRAMs
     - 682,320 um²
   * - Cells, 16,000 at about 17 um² (estimate)
     - 272,000 um²
   * - Core, 1,420 x 1,200 um
     - 1,704,000 um²
   * - Utilization
     - 56% (estimate)

The core margin of 17.5 um on each side, rounded to whole sites and rows, gives a core of 1,421.28 by 1,183.14 um (55.8% utilization at the floorplan) and the outline of 1,456.80 by 1,220.94 um.
The band between the bank rows is about 1,183 − 2 × 219.77 = 744 um high.
The partition has 126 input and 56 output pins, placed in one band of about 202 um on the west edge, alternately on Metal3 and Metal5 at 0.84 um on each layer.

Hold budget at the partition ports
----------------------------------

The partition is signed off alone against budgets at its ports, and the top then assumes them.
For setup the top keeps 5 ns of every period at every port, counted from the partition's mean clock arrival.
The one exception is ``scan_in`` in ``func``, where the top keeps 6.0 ns, because the top's own scan port already takes 4.25 ns of the period and ``scan_in`` reaches only the first flop of each chain.
For hold the budget is split by direction.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Port direction
     - Partition's constraint
     - Value (ns)
   * - Input
     - ``set_input_delay -min``
     - −0.35
   * - Output
     - ``set_output_delay -min``
     - −0.20

An input may therefore change 0.35 ns before the partition's mean clock arrival, and the partition's own hold repair adds the delay that this needs.
An output holds for at least 0.20 ns after that arrival plus the hold uncertainty, which covers a top register that is clocked later than the partition's registers.
Both values are kept in one file that the partition's constraints of both modes and the cross-level checks read (``flow/part/constraints/budget.tcl``).
In ``shift`` the same values apply, except that ``rst_n`` keeps a minimum delay of 0.0 ns, because it is held during shift and its removal at the reset synchronizer is timed there.

The top's clock tree is balanced at the slow corner, where the partitions' own insertion of about 1.6 ns is counted.
At the fast corner the partition's insertion shrinks less than the top's buffers and wires, so the partition's registers end up later than the top's launching registers.
The input figure is sized from that skew, and the output figure from the few top registers that are clocked after the partition's.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item at the fast corner (ns)
     - Inputs
     - Outputs
   * - Largest skew between the top's and the partition's port registers, any instance (build of ``d7aea65``)
     - 0.30
     - 0.12
   * - Largest skew less the top's own shortest data delay and the capture hold, the part that the budget must cover
     - 0.13
     - 0.08
   * - Budget
     - 0.35
     - 0.20
   * - Margin
     - 0.22
     - 0.12

The same budgets hold for the nearest and the farthest instance, since the figures above are the worst over all four.
``make check-clock-skew`` compares every port path with them at both corners.

The partition's own sign-off times an output from the partition's clock pin, with the constraints' driving cell on the clock and 20 fF on the output.
Flat timing of the release 1.0 build (clean run of ``f7f70bf``) read the same ``scan_out[0]`` path 0.084 to 0.090 ns earlier against the budget in the four instances, and ``make budget-report`` found the partition's side short by up to 0.046 ns.
The difference is made of the early derate on the top's tree up to the partition's clock pin (0.044 ns of 0.88 ns at the fast corner), 0.010 ns from the real load (13 fF at the nearest receiver), and about 0.03 ns that was not split further: the clock's real slew at that pin against the constraints' driver, and the constraints' reference register against the budget report's mean of early and late arrivals, both bear on it.
The partition's flow therefore repairs the hold of its outputs against the promise plus a flow allowance of 0.10 ns (``part_hold_output_flow_allowance`` in the same file), and then sets the constraint back to the promise.
Sign-off and the cross-level checks read only the promise of 0.20 ns.

At the slow corner the top's retiming flops of ``scan_in`` sit at the top's ports, a long wire away from the partitions that they feed (``u_part2`` and ``u_part3``).
Over that wire the slew at the partition's first cell was 0.65 ns, where the budget's ``sg13g2_buf_4`` gives 0.04 ns, and that first cell is a hold delay cell whose delay grows steeply with its input slew (0.913 against 0.623 ns).
The partition's side of ``scan_in`` then took 0.103 ns more than its budget.
Each of these pins is now driven by a ``sg13g2_buf_4`` placed 4 um outside the partition edge, so that the drive is the one that the budget assumes.
The other partition inputs see slews up to 1.37 ns at the slow corner, but their partition side has at least 0.70 ns to spare (``make budget-report``), so their drive was left to the top's repair.

Top outline
-----------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Dimension
     - Width (um)
     - Height (um)
   * - Partitions, two of 1,456.8 x 1,220.9
     - 2,913.6
     - 2,441.9
   * - Channel
     - 30
     - 30
   * - West and east columns
     - 220 + 220
     -
   * - North and south strips
     -
     - 200 + 60
   * - Outline
     - 3,383.6
     - 2,731.9

The aspect ratio is 3,383.6 / 2,731.9 = 1.24, within the limit of 1.5.
The columns and the north strip are wider than first planned because the first routed pass ran short of tracks where the buses turn at the NW corner and where they reach the NE pin band.
By track count the west column carries about 413 wires above the NW pin band on about 1,004 vertical tracks (41%), the east column about 193 above the NE pin band (19%), the north bus lane about 281 on 381 horizontal tracks (74%) and the south strip about 181 on 238 (76%).
The east column needs its width for the aligner (about 0.18 mm² of cells), while a west column of about 150 um would carry its wires, so the west column can be narrowed in a later floorplan.

Size
====

The estimates are the specification's. The measured counts are from the first synthesis of the full-size RTL in the project's flow (Yosys with ABC mapping for area on the kit's cells, before scan replacement and placement), recorded in the run records of the first placements.

.. list-table::
   :header-rows: 1
   :widths: 16 14 36 34

   * - Level
     - Cells (estimate)
     - Largest parts (estimate)
     - Cells (measured)
   * - ``lfsu_part``
     - 16,000
     - bilinear interpolation 4,000, coordinate 3,000, gather 2,500, row interpolation 2,500
     - 13,004 with the five SRAMs: coordinate 5,763, bilinear 2,869, gather 829, row interpolation and the rest 3,538
   * - ``lfsu_top``
     - 11,000
     - lane FIFOs 4,000 at 16 entries, APB and registers 2,300, stations 1,200
     - 10,899 at ``LANE_FIFO_DEPTH`` 24 (3,451 flops, 110 clock gates)

``LANE_FIFO_DEPTH`` is the parameter that moves the size of the top most, by about 205 cells per entry across the four lanes.
It may be set from 8 to 24. At 16 the top has about 7,600 cells and at 8 about 6,000, so it is set to 24, which brings the top nearest its estimate.
The partition is about 19% below its estimate with no parameter to move it: its coordinate unit is larger than estimated, and the bilinear and gather units are smaller because the bilinear sum is formed in two separable passes.
Nothing has been added to reach a size.
Scan replacement adds a tie cell to the reset pin of every flop that has no reset (3,076 in the partition), which the counts above do not include.
The lengths of the scan chains will be taken from the scan-inserted netlists.

Placed cells
------------

The placed counts below are from the final databases of the clean run of ``f7f70bf`` (``make cell-count``, release record).
They count every placed standard cell, with buffers, the clock tree and the scan flops, and leave out fill, decap and antenna cells (the kit has no tap cell).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Cells
     - ``lfsu_part``
     - ``lfsu_top``
   * - Logic
     - 9,301
     - 5,954
   * - Flops and latches (scan)
     - 1,977
     - 3,479
   * - Buffers and inverters
     - 2,720
     - 4,358
   * - Clock buffers, inverters and gates
     - 869
     - 1,301
   * - Delay cells
     - 617
     - 268
   * - Tie cells
     - 3,105
     - 3,173
   * - Total
     - 18,589
     - 18,533

The engine has 4 x 18,589 + 18,533 = 92,889 placed cells, 23% over the requirements' estimate of about 75,000.
The tie cells account for 15,593 of them, one for the reset pin of every flop that has no reset.
Without them the engine has 77,296 cells, within 3% of the estimate.
The planned size of the engine is therefore about 93,000 placed cells, of which about 15,600 are tie cells.
Nothing was added or removed to move the count.
In release 1.1 (clean run of ``6b50890``, ``make cell-count``) the partition has 18,592 placed cells, with the delay cells of its output hold allowance, and the top 18,533, so the engine has 92,901.
In release 1.2 (first clean run, of ``805706d``) the top has 18,540, whose tree and repair now also read the kit's later Liberty, and the engine 92,908.

RTL freeze
==========

The RTL of both levels is frozen at commit ``ebd4c56``, whose last changes made the partition's assertions wait for its synchronous reset.
From then on an RTL change needs a reason from a report, a review or a failing test, and the change and its reason are recorded with the change.

Changes after the freeze
------------------------

* The assertions of the partition (bank collision checks, row command protocol) and of the top (aligner lanes, row sequencer) are judged only after their module has seen its reset, through a register that nothing but the assertions reads.
  Reason: the top's gate-level sign-off runs (``gatesim``) failed in all 18 runs because, started with every register at one, the row command assertion of the partition controller fired at 4 ns, before the top's reset had reached the partition.
  The same start reproduces the failure on the RTL at the freeze commit, and passes after the change.
  The partition's netlist is unchanged apart from source-line attributes.
* The aligner's assertion register is declared ahead of its first use.
  Reason: the own four-state reset check and the write latency check (Icarus) stopped at elaboration, "Unable to bind wire/reg/memory reset_seen", since the lane FIFO assertions came before the declaration, which Verilator had accepted.

* The row sequencer's frame tags widen from 2 to 4 bits, and a frame start takes over the tag of the previous frame when that frame can send no row (Lost and dropped rows).
  Reason: a frame that started while three frames were live was taken without a tag, so all its rows were lost and its 512 output rows dropped, however soon the older frames ended (testbench runs ``sof_burst``, ``sof_backlog`` and ``sof_many``).
* The lost-row test reads the rows in flight in its second step, in the same cycle as the sequencer's position, and counts a row completed in the cycle before as present.
  Reason: a row issued in the cycle of the first step was seen by neither step, so after an early frame start a row was written over a slot that the last computable row of the cut frame still read, and spectra were sent with wrong samples (run ``cut_overwrite``). A frame start on the cycle after beat 259 of a row 8m found that row's slot empty and wrote over it, so a computable row was dropped (run ``cut_next``). The first step also took the row count of a frame ending in the same cycle only once it was registered, so row 0 of the next frame was lost over a row that only rows due to be dropped needed (run ``cut_overwrite``).
* The aligner reports each row read once its last sample has come back on every lane, and the lost-row test releases a slot when the rows that need it are read rather than finished.
  Reason: the ring slack was 452 cycles, not the 494 estimated before, and one source row was lost within the stall allowance of 450 + 3N at its limit (run ``allowance``).
* The register file's read data and error take no reset.
  Reason: when ``rst_n`` fell just after the ``clk`` side raised ack, its synchronous reset cleared the response while the ``pclk`` side took it, so a read ended OKAY with data 0, and an unmapped read ended OKAY (run ``rstread``).
* A frame start drops the previous frame whole when none of its output rows can be sent, and the lost-row test counts only those output rows of an ended frame that can be sent (Lost and dropped rows, Line and frame errors).
  Reason: a frame that held complete rows and 3 rows or more kept its slots although every output row of it needed a short row, so the next frame's rows 1 and 2 were lost into them and its output rows 3 and 4 were dropped, within the stall allowance (run ``cut_void``) and after a longer stall (run ``cut_void_stall``).
* The lost-row test takes the sensor's last frame as ended from a frame start while ``CTRL.ENABLE`` is 0 until the next frame start, and no longer only in the cycle of that frame start (Frames, Lost and dropped rows).
  Reason: when an enabled frame start followed such a frame start within a few cycles, the frame that the first one had cut was still taken as arriving, so the new frame's row 0 was lost into a slot that only output rows that could never be sent needed, and its output rows 0 to 2 were dropped (run ``cut_disabled``).
