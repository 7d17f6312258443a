=========================
hopkinton-lfsu interface
=========================

Top ports
=========

The engine ``lfsu_top`` has a sensor port on the west edge, an FFT port on the east edge, and the APB3, clock, reset and test ports on the north edge.
Every input is driven by ``sg13g2_buf_4`` and every port is loaded with 20 fF.
Budgets count from the mean clock arrival at the port registers and apply in ``func``.
In ``shift`` every port has a budget of 10 ns of the 40 ns clock.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 8 16 47

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - 
     - Main clock, 8.5 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - 
     - Reset of the ``clk`` domain, active low, held low for at least 3 ``clk`` and 2 ``pclk`` cycles (integration notes, Clocks and resets)
   * - ``pclk``
     - in
     - 1
     - 
     - 
     - APB clock of any period of 20 ns or more, with no phase relation to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - 
     - Reset of the ``pclk`` domain, active low
   * - ``apb_paddr``
     - in
     - 14
     - ``pclk``
     - input 9 ns
     - Byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - input 9 ns
     - APB3 transfer control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - input 9 ns
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - output 9 ns
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - output 9 ns
     - End of the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - output 9 ns
     - Error response, valid with ``apb_pready``
   * - ``sensor_data``
     - in
     - 48
     - ``clk``
     - input 3.4 ns
     - Four 12-bit pixels, pixel p in bits 12p+11:12p, lowest column first
   * - ``sensor_valid``
     - in
     - 1
     - ``clk``
     - input 3.4 ns
     - Beat present
   * - ``sensor_sol``
     - in
     - 1
     - ``clk``
     - input 3.4 ns
     - With ``sensor_valid``, beat 0 of a row
   * - ``sensor_sof``
     - in
     - 1
     - ``clk``
     - input 3.4 ns
     - With ``sensor_valid``, beat 0 of row 0 of a frame
   * - ``fft_data``
     - out
     - 64
     - ``clk``
     - output 4.25 ns
     - Lane q in bits 16q+15:16q carries sample 256q + n of beat n
   * - ``fft_valid``
     - out
     - 1
     - ``clk``
     - output 4.25 ns
     - Beat present
   * - ``fft_sof``
     - out
     - 1
     - ``clk``
     - output 4.25 ns
     - Beat 0 of the first spectrum sent in a frame
   * - ``fft_eol``
     - out
     - 1
     - ``clk``
     - output 4.25 ns
     - Beat 255 of every spectrum
   * - ``fft_row``
     - out
     - 9
     - ``clk``
     - output 4.25 ns
     - Output row of the spectrum, on every beat
   * - ``fft_ready``
     - in
     - 1
     - ``clk``
     - input 4.25 ns
     - FFT block accepts the beat
   * - ``test_mode``
     - in
     - 1
     - 
     - static
     - 1 in ``shift``, 0 in ``func``, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - all
     - input 4.25 ns
     - 1 in ``shift``, 0 in ``func``, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 20
     - all
     - input 4.25 ns
     - Chain inputs, 16 for the partition chains (four for each partition) and 4 for the top's own chains (three on ``clk``, one on ``pclk``)
   * - ``scan_out``
     - out
     - 20
     - all
     - output 4.25 ns
     - Chain outputs, each from a retiming flop next to its port (tied low before scan insertion)

Sensor port
-----------

A beat is a cycle with ``sensor_valid`` high, and ``sensor_sol`` and ``sensor_sof`` count only on a beat.
A row is 260 beats: 4 beats of masked pixels followed by 256 beats of active pixels.
Gaps in ``sensor_valid`` are allowed anywhere, in a row or between rows.
The port cannot be stalled and has no ready signal.
A beat with ``sensor_sof`` starts a frame and its row 0, whether or not ``sensor_sol`` is also set.

FFT port
--------

A beat is transferred in every cycle with ``fft_valid`` and ``fft_ready`` both high.
While ``fft_valid`` is high and ``fft_ready`` is low, ``fft_data``, ``fft_sof``, ``fft_eol`` and ``fft_row`` hold their values.
``fft_sof`` and ``fft_eol`` are low whenever ``fft_valid`` is low.
``fft_valid`` does not wait for ``fft_ready``.
A spectrum is 256 consecutive transferred beats, from beat 0 to the beat with ``fft_eol``.
Spectra leave in the order of their rows, and rows of a frame before those of the next.
At full rate the engine sends one spectrum every 260 cycles on average.

Register map
============

Addresses are byte addresses and every register is 32 bits wide.
Bits that are not listed read as 0 and ignore writes.
Writes to read-only fields are ignored without an error.
No read has a side effect.

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 10 32

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``CTRL``
     - rw
     - 0
     - [0] ``ENABLE``, [8] ``PAGE_REQ``
   * - 0x0004
     - ``STATUS``
     - ro, w1c
     - 0
     - [0] ``RUNNING``, [8] ``PAGE_ACTIVE``, [16] ``SHORT_LINE``, [17] ``LONG_LINE``, [18] ``EARLY_SOF``, [19] ``EXTRA_ROW``
   * - 0x0008
     - ``LOST_ROWS``
     - ro, any write clears
     - 0
     - [15:0] count
   * - 0x000C
     - ``DROPPED_ROWS``
     - ro, any write clears
     - 0
     - [15:0] count
   * - 0x0010
     - ``FRAME_COUNT``
     - ro, any write clears
     - 0
     - [15:0] count
   * - 0x1000 + 0x100q
     - ``WINDOW_BASE`` q
     - rw
     - 0
     - [7:0] pending window base
   * - 0x1004 + 0x100q
     - ``WINDOW_ACTIVE`` q
     - ro
     - 0
     - [7:0] window base in use
   * - 0x2000 + 0x800q to 0x27FF + 0x800q
     - ``MAP`` q
     - rw
     - kept
     - Map SRAM word {page, word} = (address − 0x2000 − 0x800q) >> 2

Every other address from 0x0000 to 0x3FFF is unmapped.
This includes 0x0014 to 0x0FFF, the partition offsets other than 0x00 and 0x04, and 0x1400 to 0x1FFF.

.. list-table:: Fields
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Function
   * - ``ENABLE``
     - Sampled at every frame start. A frame that starts while it is 1 is processed, and a frame that starts while it is 0 is ignored entirely. A frame start while it is 0 still ends an enabled frame that it cuts, as an early frame start, and sets ``EARLY_SOF`` and ``SHORT_LINE`` for that frame as their rules state. Clearing it lets the current frame finish.
   * - ``PAGE_REQ``
     - Map page for the frames that start while it holds this value. The page is latched at the frame start and used by every output row of that frame.
   * - ``RUNNING``
     - 1 from the frame start of an enabled frame until every output row of every enabled frame has been finished or dropped.
   * - ``PAGE_ACTIVE``
     - Page of the last output row sent to the partitions.
   * - ``SHORT_LINE``
     - Set when a row of an enabled frame received a row start before its beat 259.
   * - ``LONG_LINE``
     - Set when a row of an enabled frame received beats after its beat 259. Rows after row 511 set ``EXTRA_ROW`` and no other flag.
   * - ``EARLY_SOF``
     - Set when a frame start arrived before the enabled frame had received 512 complete or short rows. A frame start that cuts row 511 makes it a short row and does not set ``EARLY_SOF``.
   * - ``EXTRA_ROW``
     - Set when a row start arrived after row 511 of an enabled frame without a frame start.
   * - ``LOST_ROWS``
     - Source rows of enabled frames that were not written, because their slot was still needed or because they were short. Saturates at 0xFFFF.
   * - ``DROPPED_ROWS``
     - Output rows that were dropped because a source row was lost or absent. Saturates at 0xFFFF.
   * - ``FRAME_COUNT``
     - Enabled frames started. Saturates at 0xFFFF.
   * - ``WINDOW_BASE``
     - Window base B in beats for the next enabled frame. A write of a value above 128 in bits 7:0 stores 128, and a read returns the stored value.
   * - ``WINDOW_ACTIVE``
     - Window base taken by the partition at the last enabled frame start.
   * - ``MAP``
     - Map SRAM word. Its layout is given in the specification, section Maps. The contents are kept through both resets and are undefined after power-up.

A write of 1 to a w1c bit clears it, and a write of 0 leaves it.
A write to a counter clears all its bits, whatever the data.

APB3 behaviour
==============

Every access has a setup phase and an access phase, and ``apb_pready`` ends the access phase.
``apb_prdata`` is valid for a read in the cycle with ``apb_pready`` high, and ``apb_pslverr`` is valid in that same cycle.
Every access crosses into the ``clk`` domain, so ``apb_pready`` normally stays low for several cycles.
From the start of its setup phase, every access ends within 280 ``clk`` cycles plus 8 ``pclk`` cycles (about 2.5 us).
This bound covers one row time of map service (260 ``clk`` cycles), the configuration bus, both crossings and the wait for the previous access to clear.
The first access after ``presetn`` may also wait for an access cut by the reset, so its bound is twice as long.
Accesses are carried out one at a time, in the order of the bus.

.. list-table:: Error responses
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Response
   * - Unmapped address
     - ``apb_pslverr`` high, write ignored, ``apb_prdata`` 0. The number of wait states is not specified.
   * - ``clk`` domain in reset, as the ``pclk`` side sees it, when the access starts
     - Ends in its second access-phase cycle with ``apb_pslverr`` high, write ignored, ``apb_prdata`` 0. No request reaches the ``clk`` domain.
   * - ``rst_n`` asserted while the access waits, and held low for at least 2 ``pclk`` cycles
     - Ends with ``apb_pslverr`` high within 4 ``pclk`` cycles of ``rst_n`` falling, ``apb_prdata`` 0. A write may or may not have been carried out (see Resets). An access whose ``clk`` side had already answered when ``rst_n`` fell may instead end normally, with the data that it read.

No other access gets ``apb_pslverr``.
While ``presetn`` is low, ``apb_pready`` and ``apb_pslverr`` are low and no transfer is accepted.

Partition ports
===============

The ports of ``lfsu_part`` all lie on its west edge in R0, and every one is registered next to its pin inside the partition and next to the pin in the top.
All of them are on ``clk``.
In ``func`` the top side of each port has 5 ns of the period, given to the partition as an input or output delay of 5 ns.
In ``shift`` every partition port has 10 ns of the 40 ns clock.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 14 57

   * - Port
     - Dir
     - Width
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - Main clock
   * - ``rst_n``
     - in
     - 1
     - input 5 ns
     - Reset, through the partition's own synchronizer
   * - ``test_mode``
     - in
     - 1
     - static
     - Bypasses the reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - input 5 ns
     - Scan enable and clock gate test enable
   * - ``scan_in``
     - in
     - 4
     - input 5 ns
     - Chain inputs
   * - ``scan_out``
     - out
     - 4
     - output 5 ns
     - Chain outputs (tied low before scan insertion)
   * - ``pix_data``
     - in
     - 48
     - input 5 ns
     - Four black-subtracted 12-bit pixels, lowest column first
   * - ``pix_valid``
     - in
     - 1
     - input 5 ns
     - Beat to be written. Low for masked beats, lost rows and ignored beats.
   * - ``pix_beat``
     - in
     - 8
     - input 5 ns
     - Active beat index 0 to 255 (active column 4 ``pix_beat`` + p)
   * - ``pix_slot``
     - in
     - 3
     - input 5 ns
     - Ring slot, source row mod 8
   * - ``pix_sof``
     - in
     - 1
     - input 5 ns
     - One-cycle pulse at an enabled frame start, with or without ``pix_valid``. The partition takes its pending window base from this cycle on.
   * - ``row_start``
     - in
     - 1
     - input 5 ns
     - One-cycle pulse, command for one output row
   * - ``row_index``
     - in
     - 9
     - input 5 ns
     - Output row r, valid with ``row_start``
   * - ``row_sof``
     - in
     - 1
     - input 5 ns
     - With ``row_start``, first row of a frame sent to the partitions
   * - ``row_page``
     - in
     - 1
     - input 5 ns
     - With ``row_start``, map page of the row
   * - ``lane_hold``
     - in
     - 1
     - input 5 ns
     - Stops the sample pipeline and the read enables. The write path never stops.
   * - ``lane_data``
     - out
     - 16
     - output 5 ns
     - Sample, valid with ``lane_valid``
   * - ``lane_valid``
     - out
     - 1
     - output 5 ns
     - Sample present
   * - ``lane_sof``
     - out
     - 1
     - output 5 ns
     - Sample 0 of a row started with ``row_sof``
   * - ``lane_eol``
     - out
     - 1
     - output 5 ns
     - Sample 255 of every row
   * - ``cfg_addr``
     - in
     - 10
     - input 5 ns
     - Bit 9 = 1 selects the registers (bits 5:0 word offset), bit 9 = 0 the map SRAM (bit 8 page, bits 7:0 word)
   * - ``cfg_wdata``
     - in
     - 32
     - input 5 ns
     - Write data
   * - ``cfg_write``, ``cfg_read``
     - in
     - 1
     - input 5 ns
     - One-cycle request pulses, never both
   * - ``cfg_rdata``
     - out
     - 32
     - output 5 ns
     - Read data, valid with ``cfg_done``
   * - ``cfg_done``
     - out
     - 1
     - output 5 ns
     - One-cycle pulse when the request has been carried out

Write bus
---------

The top drives the write bus with a fixed latency, so the bank write of a beat happens 6 cycles after the beat is at the sensor port register.
The partition writes window beat b = ``pix_beat`` − B when ``pix_valid`` is high and b lies between 0 and 127.

Row commands and lanes
----------------------

The partition holds one running row and one queued command.
The top sends a ``row_start`` only when at most one commanded row has not yet started in ``u_part0``.
A ``row_start`` into a full queue is a protocol error, and the partition asserts against it in simulation.
A row produces 256 samples on ``lane_valid``, not counting held cycles, and the partition switches to the queued row in at most one cycle once its node buffer is ready.

``lane_valid`` may stay high in the cycle in which ``lane_hold`` is first high at the pin and in the two cycles after it, and is low from then on until the hold ends.
After ``lane_hold`` falls, samples resume no earlier than the third cycle after the first cycle in which it is low.
A hold never loses, repeats or reorders a sample.

Configuration bus
-----------------

The top sends at most one request to each partition at a time and waits for ``cfg_done`` before the next.
The partition carries out every request within 260 cycles, whether or not the lanes are held.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``cfg_addr``
     - Target
   * - Bit 9 set, offset 0
     - ``WINDOW_BASE`` (rw)
   * - Bit 9 set, offset 1
     - ``WINDOW_ACTIVE`` (ro)
   * - Bit 9 set, other offsets
     - Not used by the top. A write is ignored and a read returns 0, each with ``cfg_done``.
   * - 0x000 to 0x1FF
     - Map SRAM word {page, word}

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - APB map access against the sample pipeline and the grid reads
     - The map scheduler serves the sample pipeline first, then the grid reads, then the configuration bus. The datapath is never delayed by an APB access. The APB access is carried out within one row time, also during a hold. A read returns the word as it is in the cycle of its SRAM read.
   * - APB map write to the page in use
     - Carried out like any write. Every datapath read of that word before the write's SRAM cycle returns the old word, and every later read the new one. The order against the samples of a row is free, so one row or one frame may use both values. The write changes all 32 bits at once and no other word.
   * - Page change against the frame
     - A ``PAGE_REQ`` write whose APB access has ended before the beat with ``sensor_sof`` is at the port applies to that frame. A write still in progress at that beat applies to that frame or the next. Every output row of a frame uses the page latched at its frame start, in all four lanes, including rows 509 to 511 computed after the next frame has started. ``PAGE_ACTIVE`` changes when the first row with the new page is sent to the partitions.
   * - ``ENABLE`` write against the frame start
     - Same rule as the page change. Clearing it lets the current frame and its output rows finish.
   * - ``WINDOW_BASE`` write against the frame start
     - A write whose APB access has ended at least 16 ``clk`` cycles before the beat with ``sensor_sof`` is at the port takes effect at that frame. A closer write takes effect at that frame or the next. ``WINDOW_ACTIVE`` read at that time returns the old or the new base.
   * - Bank write against bank read
     - Never on one word, because a source row is written only into a slot whose row no output row still needs. Reads and writes of different words of a bank in one cycle are normal.
   * - Counter clear against an event
     - Order free. After a write to a counter in the cycle of an event, the counter reads 0 or 1.
   * - w1c of a flag against a new event
     - Order free. The flag reads 0 or 1 afterwards.
   * - Sensor source row against a slot still needed (overrun)
     - The row is lost: not written, its slot keeps its old row, and ``LOST_ROWS`` counts it. Every output row that needs it is dropped without a beat at the FFT port and counted in ``DROPPED_ROWS``. ``fft_row`` names every spectrum that is sent, so no later spectrum shifts. The decision may fall either way for a row whose slot is released up to 2 cycles away from this boundary, and either outcome is correct.
   * - Short line
     - The row is counted in ``LOST_ROWS``, its slot is marked empty, and ``SHORT_LINE`` is set. The new row starts at the beat with ``sensor_sol`` or ``sensor_sof`` and counts towards the 512 rows of the frame. A lost row that is also short is counted once, and its slot keeps its old row.
   * - Long line
     - Beats after beat 259 are ignored until the next row start, and ``LONG_LINE`` is set. The row itself is complete.
   * - Early frame start
     - ``EARLY_SOF`` is set. Output rows of the cut frame whose source rows all arrived are sent. The others, also those that need a short row, are dropped and counted, and their slots are freed at once for the new frame. A cut frame none of whose output rows can be sent is dropped whole at the frame start. A frame cut after row 300 sends rows 0 to 298 and drops rows 299 to 511. Any number of frame starts may follow each other, also during a stall, and each frame's rows are written wherever their slots are free.
   * - Missing frame start
     - Rows after row 511 are ignored and not counted, and ``EXTRA_ROW`` is set. The frame that lacks its start is lost as a whole, and the engine resumes at the next ``sensor_sof``.
   * - Beats before the first frame start after reset
     - Ignored.
   * - Gaps in ``sensor_valid``
     - Allowed anywhere, with no effect on the result. Gaps only lengthen the row time.
   * - FFT stall
     - See Stall allowance.

Stall allowance
===============

A stall cycle is a cycle with ``fft_valid`` high and ``fft_ready`` low.
A stall cycle counts towards the output row whose beat is on the port.
Over any run of N consecutive output rows, the FFT block may impose at most the stall cycles that the table gives for the build's ``LANE_FIFO_DEPTH``.
At the default depth a single stall can therefore last 450 cycles, and a steady 3 stall cycles a row can go on without end.
Within this allowance, at full sensor rate, no source row is lost.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``LANE_FIFO_DEPTH``
     - Allowance over N rows
     - Stall patterns run in the testbench
   * - 24 (default)
     - 450 + 3N
     - 89 patterns at 450 + 3N, every one met
   * - 16 to 23
     - 450 + 3N
     - 65 patterns at 450 + 3N at depths 16 and 20, every one met
   * - 10 to 15
     - 440 + 3N
     - 65 patterns at 440 + 3N at depths 10 and 12, every one met; at 450 + 3N a source row was lost in 27 of 64 patterns at depth 10 and in 4 of 64 at depth 12
   * - 9
     - 440 + 2N
     - 65 patterns at 440 + 2N, every one met; at 450 + 2N a row was lost in 36 of 64
   * - 8
     - 440 + N
     - 65 patterns at 440 + N, every one met; a row was lost in 24 of 64 patterns at 450 + N and in 2 of 64 at 448 + N

The allowance rests on the ring slack of 455 cycles (see the specification, section Ring slack), to which the lane FIFOs add what they absorb.
Below a depth of 12 the FIFOs hold too few entries to keep the partitions running through short stalls, so each stall cycle costs the partitions more than one cycle and the term per row is smaller.
The testbench run ``allowance`` stalls from spectrum 10 whenever every run of rows stays within the allowance, and it can take the first, long stall at one beat of a spectrum and the later stall cycles at another.
The patterns (``scripts/allowance_patterns.py``) take the first stall and the later ones at one beat (any beat, 0, 1, 64, 128, 129, 200 or 255), the first at beat 0 and the later ones at beat 1, 64, 128, 129, 200 or 255, the first at beat 0, 13, 64, 128 or 200 and the later ones at beat 192, 224, 239, 247 or 255, 16 (at depth 24, 40) with both beats drawn at random, and 10 with the first at a random beat and the later ones at a random beat of each spectrum.
Depths 11, 13 to 15, 17 to 19 and 21 to 23 were not run.
The patterns bound the allowance from above: they are no proof for every pattern within it.
Beyond the allowance, source rows are lost and output rows dropped as stated above, and every spectrum that is sent is still correct.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``rst_n`` alone, in mid-traffic
     - Every ``clk`` register returns to its reset value at once, and the engine is disabled. ``fft_valid`` falls at once, also in the middle of a spectrum, so the FFT block must discard a spectrum without ``fft_eol``. Sensor beats are ignored while the reset lasts. An APB access that waits ends as stated in APB3 behaviour, Error responses. A map write in flight is carried out completely or not at all, and no other word changes. The map contents are kept, and ``WINDOW_BASE``, ``WINDOW_ACTIVE``, ``CTRL`` and the counters return to 0.
   * - Access starting in the first ``pclk`` cycle after ``rst_n`` rises, with ``rst_n`` held low for at least 2 ``pclk`` cycles
     - Depending on the phase of the two clocks, ends with ``apb_pslverr`` after one wait state, or waits until the ``clk`` side is idle and is then served normally. Accesses that start up to 6 ``pclk`` cycles after ``rst_n`` rises end in either of these ways. Later accesses are served normally.
   * - Sensor beat in the first ``clk`` cycle after ``rst_n`` rises
     - Ignored, as every beat until the first enabled frame start.
   * - Restart after ``rst_n``
     - Software writes ``WINDOW_BASE`` of each partition and then ``CTRL``. The engine starts at the next frame start that finds ``ENABLE`` set.
   * - ``presetn`` alone, in mid-traffic
     - The APB slave returns to idle, and the access in flight gets no response. In the ``clk`` domain that access is carried out completely or not at all. The datapath, the registers and the FFT port are not affected.
   * - Access starting in the first ``pclk`` cycle after ``presetn`` rises
     - Served normally. ``apb_pready`` stays low until the slave is out of reset and the ``clk`` side has finished any access left from before the reset, which takes at most one row time.
