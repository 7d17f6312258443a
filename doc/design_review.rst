===============================
hopkinton-lfsu design review
===============================

The architecture was reviewed against the requirements before design work started, by working concrete cases through it.
Each row below is a fault that a case showed, with its severity, the fix now in the specification and the test or run that covers it.
Rows 11 to 13 were found later in the same way and were fixed before the RTL.
Rows 14 and 15 come from the first routed pass of the top, and rows 16 to 18 from the review of the floorplan that was changed after it.
Rows 19 to 22 come from the whole sign-off runs of both levels and the flat checks across them.
Bench runs are runs of the ``lfsu_top`` testbench, named by their ``test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The maps cannot be loaded between frames. A full load is 4 x 209 words, at least 33 us and about 140 us with the clock crossing, while the gap between frames is under 5 us. Tens of rows, and lanes within one spectrum, are then built from a mix of old and new maps.
     - high
     - Two map pages in each map SRAM. Software loads the idle page and sets ``PAGE_REQ``. The page is latched at each enabled frame start and sent with every row of that frame, and window bases also change at the frame start.
     - Bench run ``test=page``
   * - 2
     - A map SRAM word is lost while the lanes are held. The hold stops the capture of a table read, the scheduler gives the idle port to a grid or APB read, and on release the pipeline takes that word as its table entry. Blocking the other clients instead makes an APB read wait as long as the FFT block stalls.
     - high
     - Every client captures its word in its own register in the cycle after the read, whatever the hold. APB map accesses are served within one row time during a hold.
     - Bench runs ``test=maps`` and ``test=stalls``, checked sample by sample against the reference model, with the APB latency bound
   * - 3
     - A reset of one side of the APB handshake desynchronizes it. A map access waits in the ``clk`` domain, ``presetn`` pulses, and the old acknowledge ends the next access. The mirror case exists for ``rst_n`` alone.
     - high
     - After either reset the ``pclk`` side raises no request until the ``clk`` side shows idle, and the ``clk`` side serves a request only after it has seen the request low since its own reset. The outcome of the access in flight is specified.
     - Bench runs ``test=preset`` and ``test=rst``, each with an access in the first cycle after the reset ends
   * - 4
     - A long FFT stall makes a bank read and write meet on one word in one cycle. After about 700 stalled cycles, row r resumes while source row r + 6 writes the slot of row r − 2. The macro has no collision handling and its model returns the old data, so simulation does not show it. Dropped rows also shifted every later spectrum of the frame.
     - high
     - A source row whose slot is still needed by an unfinished output row is not written and is counted as lost. Output rows that need it are dropped and counted. ``fft_row`` names every spectrum and ``fft_sof`` marks the first one sent in a frame.
     - Bench run ``test=longstall``, and the assertion in the bank wrapper that port A and port B never address one word in one cycle
   * - 5
     - The lag from FFT stalls never shrinks. With four cycles of overhead a row takes 260 cycles, the source row period, so a 40-cycle stall in every frame accumulates until it passes the ring slack and rows drop.
     - medium
     - The next row command is queued and a partition switches rows in at most one cycle. A lagging engine starts rows 257 cycles apart and recovers 3 cycles a row. The stall allowance is part of the interface.
     - Bench run ``test=stalls`` (no row lost, lag back to zero) and ``test=workload`` (``bench_cycles_per_spectrum`` at most 260)
   * - 6
     - A ``clk`` reset alone restarts the engine with wrong windows. Every partition returns to the same window base, and the engine resumes at the next frame start with three lanes wrong.
     - medium
     - ``CTRL.ENABLE`` resets to 0, and the engine stays idle until software has set the windows and enabled it.
     - Bench run ``test=rst``
   * - 7
     - An asynchronous reset corrupts a map write. ``rst_n`` falls 0.4 ns before the edge of a map write, the address flops clear at different times inside the SRAM hold window, and another word is overwritten.
     - low
     - Registers that drive SRAM inputs have no asynchronous reset, and the SRAM enables take a reset that is synchronous in assertion and release.
     - ``make check-sram-inputs``: the structure of every register that drives an SRAM input, on both synthesized netlists, and a zero-delay gate-level simulation with ``rst_n`` at 40 phases during map writes
   * - 8
     - The scan ports of SW and SE cannot meet a ``func`` budget. A partition chain end 1.6 mm from the north edge needs 3.25 + 0.8 + 4.25 + 0.25 = 8.55 ns against 8.5 ns.
     - medium
     - Each top ``scan_out`` is driven by a retiming flop next to its port, and the partition scan ports are registered at the partition pins.
     - Sign-off timing of the top in ``func`` and ``shift`` with the partition port budgets against flat slack, and the scan shift simulation through every chain (``make check-scan``)
   * - 9
     - A map SRAM turned by a quarter cannot reach the grid. Its Metal4 supply stripes then run parallel to the Metal5 straps, and TopMetal1 cannot reach Metal4.
     - medium
     - No SRAM is rotated. The map SRAM stays in R0 or MX with its pins facing north or south into the logic band.
     - Floorplan check ``scripts/check_floorplan.tcl`` (``make check-floorplan``) for macro orientation, and the sign-off macro and grid checks of the partition
   * - 10
     - The 56% utilization was computed over the outline, but it is measured over the core. With the core margin the first outline gives 59%, and two banks side by side left only 14 um of core width.
     - low
     - Utilization is taken over a core of about 1,420 by 1,200 um, and the outline becomes about 1,455 by 1,235 um. The top grows to about 3,260 by 2,680 um (1.22:1).
     - Floorplan check ``scripts/check_floorplan.tcl`` (``make check-floorplan``) on the placed partition
   * - 11
     - An early ``sensor_sof`` after row 300 stops the engine until reset. Output rows of the cut frame wait for source rows that never come, so they never become ready and their slots are never released.
     - high
     - A frame start ends the source rows of the cut frame. Its output rows whose sources arrived are computed, and the others are dropped in bulk and counted, which releases their slots for the new frame.
     - Bench run ``test=errors``
   * - 12
     - After ``presetn`` alone, a new access is ended by the acknowledge of the old one. The ``pclk`` side sees its busy synchronizer idle as it leaves reset and raises a request while the ``clk`` side is still busy with the access cut by the reset.
     - high
     - The ``clk`` side keeps a registered busy flag from acceptance until the access is done and the request has been seen low. The ``pclk`` side trusts an idle busy only after its synchronizer has refilled.
     - Bench run ``test=preset``
   * - 13
     - A ``clk`` reset during a map write corrupts another map word. An asynchronously reset register one stage ahead of the SRAM drivers changes the address of a write that the drivers have not yet finished.
     - low
     - Every register of the map write path, from the engine registers to the map SRAM, takes the synchronous reset. This includes the registers that decide the map arbitration (the partition's row queue, sample counter, hold copies and grid request) and the configuration handshake of the top, which the structural check first found with an asynchronous reset.
     - ``make check-sram-inputs`` (structure of the map write path on both synthesized netlists, and the gate-level reset-phase simulation). The simulation has no delays, so the timing hazard itself rests on the structural check.
   * - 14
     - The first routed pass of the top ran short of tracks. Global routing ended with 1,729 overflow at the NW corner, where the write bus to NE and the configuration buses of NW and SW turn, and above the NE pin band, and it routed across NW. The row sequencer and the register block filled the whole height of the 120 um north strip, and the router also used the open core margins inside the partition outlines as a second channel.
     - high
     - West and east columns of 220 um and a north strip of 200 um, whose 80 um along the partitions is kept free of the row sequencer and the register block. The signal layers are blocked over each partition outline, its core margin included.
     - Global and detailed routing of the top (``runs/top_route_second.rst``), ``make check-top-floorplan``
   * - 15
     - One clock tree over the whole die fits the ring of top sinks badly. Its branches doubled back along the columns, the clock gates sat on the partitions' subtree, and the ``clk`` registers spread from 5.0 to 7.0 ns at slow. Hold repair then stopped on the black-level and aligner paths, whose setup the same skew had used up (hold −0.97 ns at fast after the tree).
     - high
     - Three regions (west column, east column, north strip) with a driver and a tree each, padded to a common arrival after the tree, and within a region gated and free registers balanced on average. The black level and sensor port sit in a compact region at the sensor pins, so the subtract no longer relies on skew.
     - Clock-tree figures in ``runs/top_route_second.rst`` and the sign-off ``clocks`` and ``slack`` checks of the top
   * - 16
     - ``scan_en`` runs from the north edge to every partition pin without a register. The SW and SE pins are about 3.4 mm from the port, or 1.2 to 1.7 ns of wire, while the port and the partition each take 10 ns of the 40 ns ``shift`` period as their budget.
     - medium
     - No change. In ``func`` the input is held at 0 by case analysis, and in ``shift`` the flat path (10 ns at the port, the wire and the partition's own fan-out) is well within the period. The per-port budget report lists the port against its budget.
     - ``make budget-report``, sign-off of both levels in ``shift``, ``make flat-timing``
   * - 17
     - The north strip's 80 um bus lane carries about 281 wires on 381 tracks (74%) and the 60 um south strip about 181 on 238 (76%), while the columns use 19% to 46% of theirs, and the two corridors are also the only room for the repeaters of the 4.3 to 5.1 mm station hops.
     - medium
     - No change for now, because both corridors route without overflow and without markers. The register block can move to the west end of the north strip, and the SE configuration bus to the east column, if a later change needs room.
     - Global and detailed routing of the top (``runs/top_route_second.rst``)
   * - 18
     - The specification still gave the first partition outline and pin pitch, and no derivation of the column and strip widths, and the station hop was given as about 3.5 mm.
     - low
     - The partition and top outline sections and the top floorplan table now give the built sizes, the pin band of 202 um and the derivation of the widths.
     - Specification, sections Partition floorplan, Top floorplan and Sizes and margins
   * - 19
     - The tree builder's sink clustering handed a clock gate to a leaf buffer far from it, and wire repair then buffered that net. The aligner's output registers behind ``u_gate_shown`` were clocked 0.52 ns after the mean of the port registers at slow, against 0.5 ns, and the figure moved with unrelated netlist changes.
     - high
     - Each clock gate is driven from the nearest leaf of its own region's tree with room under the fanout limit, before wires are repaired.
     - Sign-off ``clocks`` check of the top, ``runs/closure_trial.rst`` and the release record
   * - 20
     - At the fast corner the top's launching registers were clocked up to 0.30 ns before the partitions' capture registers, while the partition's hold budget promised nothing before its mean clock arrival. Flat hold was met only by delay inside the partition.
     - medium
     - Hold budget split at the partition ports (inputs 0.35 ns before the mean clock arrival, outputs 0.20 ns after it), derived in the specification, and the partition's hold repair covers it.
     - ``make check-clock-skew``, ``make budget-report`` (``doc/budgets.rst``), partition sign-off
   * - 21
     - The columns' Metal1 rails ran up to 77 um past the last TopMetal1 strap to the partitions' edge, and a clock buffer there dropped 28.8 mV, so the summed VDD drop reached 3.04% against 3%.
     - medium
     - A strap pair at each inner column edge.
     - ``make flat-ir`` in the release record
   * - 22
     - The partition's timing views gave no capacitance limit on its outputs, so the top loaded a ``buf_1`` output with 0.35 pF against 0.30 without repair seeing it.
     - medium
     - The views give each output pin its driver's limit, which the top's repair and sign-off then hold.
     - Sign-off ``electrical`` check of the top in the release record
   * - 23
     - The top's retiming flops of ``scan_in`` sit at the top's ports and drove the pins of ``u_part2`` and ``u_part3`` over a long wire, with 0.65 ns of slew at slow, where the budget assumes a ``sg13g2_buf_4`` at the pin. The partition's first cell there is a hold delay cell, 0.29 ns slower with that slew, and its side of the budget missed by 0.103 ns.
     - medium
     - Each retimed ``scan_in`` pin gets a ``sg13g2_buf_4`` at the partition edge.
     - ``make budget-report`` in ``runs/release_1_1.rst``
   * - 24
     - The partition's outputs hold 0.084 to 0.090 ns less in flat timing than in the partition's own sign-off, from the early derate on the top's tree up to the partition's clock pin, the real load and the clock's real slew, so ``scan_out[0]`` missed its hold promise by up to 0.046 ns in flat timing.
     - medium
     - The partition's hold repair holds its outputs 0.10 ns past the promise; sign-off keeps the promise of 0.20 ns.
     - ``make budget-report`` in ``runs/release_1_1.rst``, specification section Hold budget at the partition ports
   * - 25
     - Three SRAM data inputs read antenna ratios of 215.1 to 220.6 in the stricter antenna deck, where the flow read 176.4 to 196.3: the deck divides by the SRAM's drawn gate, smaller than the LEF's gate area, and adds the SRAM's own Metal2.
     - medium
     - The partition's flow reads run-time copies of the SRAM LEFs with gate areas scaled by 0.8, and ``make antenna-strict`` runs the deck in ``make signoff``.
     - ``make antenna-strict`` in ``runs/release_1_1.rst``
   * - 26
     - With the kit's later standard-cell Liberty (0.1.4), flat setup missed by 0.032 ns on three top endpoints, since the repair stages read only the platform's 0.1.3.
     - low
     - The top's ECO repairs setup at a third corner with the kit's Liberty as well, by sizing. It met on one build (+0.157 ns) and missed on the release 1.1 build (−0.099 ns). Since release 1.2 the top's tree and global-route stages repair at that corner too, and the ECO gives a stalled worst path's slowest gate its next drive strength (row 29).
     - ``make flat-timing-kit`` in ``runs/release_1_1.rst`` and ``runs/release_1_2.rst``
   * - 27
     - The strap pair at each inner column edge was placed from the partition edge, and one strap of each pair lay outside the columns' rows, with no via to the rails. A clock leaf buffer at the east column edge dropped 21.6 mV, 1.80% against the top's 1.5%.
     - medium
     - The pairs are placed from the rows' ends.
     - ``make flat-ir`` in ``runs/release_1_1.rst``
   * - 28
     - A top wire into a partition input reached a ratio of 239.7 in the stricter antenna deck: the partition's port diode and the top's diode beside the pin were joined only by Metal4, while a Metal3 run into the pin is judged without them. The partition's abstract stated no antenna areas, so neither the top's repair nor sign-off saw the net.
     - high
     - The partition's abstract states each input's antenna areas, from a table of the routed partition: the diode's area where it joins at the pin's layer, else a gate area scaled by what the partition's own metal leaves of the ratio. The top's antenna step stops if the abstract has none.
     - ``make antenna-strict`` and the top's antenna checks in ``runs/release_1_2.rst``
   * - 29
     - The top ECO's sizing stopped on a worst path whose weak ``sg13g2_nand2b_1`` drove 0.139 pF with 1.3 ns of slew, since sizing up moves only a cell whose own delay it can shorten; the placement stages hold sizing to the same footprint.
     - medium
     - Where sizing stalls, the ECO gives the slowest gate on the worst path its next drive strength and sizes again, keeping the step only if the worst slack rises.
     - ``make flat-timing-kit`` in ``runs/release_1_2.rst``
   * - 30
     - After the ECO's rerouting one net kept an antenna violation (Metal4 at 281.5) through three rounds of moving its guides up a layer.
     - medium
     - The ECO places diodes where a violation is left, and routes again, up to three rounds.
     - The top's ECO log in ``runs/release_1_2.rst``
   * - 31
     - The hand-off SDC sourced the sign-off tool's Tcl file, and the partition's also ``flow.sdc`` and ``budget.tcl``, so chip integration could read it only where the tool is installed.
     - high
     - ``make views`` writes each mode's SDC as plain SDC from the final layout, with the reference register of the mean clock arrival named, and ``make check-views-sdc`` times it with the tool and the project hidden against sign-off's figures.
     - ``runs/handoff_sdc.rst``
   * - 32
     - The engine's abstract carried no antenna data and the top placed no diode at its own inputs, so a chip antenna check on the abstract could not judge a chip wire into an engine input.
     - medium
     - A diode beside every input pin of the top, and ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` on every signal pin of the abstract, from a table of the routed top; the step stops on a pin without them.
     - ``runs/release_1_3.rst``
   * - 33
     - The Liberty models were 0.08 to 0.23 ns optimistic at the top's inputs against flat timing with the 5% derates, took an ideal edge at the partition's pins, and were never compared for hold or at typical and fast.
     - high
     - Every arc of a model is timed again with the derates and over the pins' slews, and ``make views-compare`` holds the models to flat timing at every corner for both checks.
     - ``runs/handoff_liberty.rst``
   * - 34
     - Flat hold at fast with the kit's Liberty 0.1.4 had 0.009 ns to spare, since the ECO placed hold delay cells by the platform's fast corner alone.
     - low
     - The ECO's hold floor of 0.02 ns holds at the fast corner with the kit's Liberty as well.
     - ``make flat-timing-kit`` in ``runs/release_1_3.rst``
   * - 35
     - Frame 0 of 512 rows, then two one-beat frames and a whole frame 3: frame 3 was taken without a 2-bit tag, so all 512 of its rows were lost although rows 64 to 511 found their slots free.
     - high
     - 4-bit tags, and a frame start takes over the tag of a frame that can send no row, so at most ten frames are live.
     - Bench runs ``sof_burst``, ``sof_backlog``, ``sof_many``; ``runs/rtl_mends.rst``
   * - 36
     - A frame cut after a short row 0 and five whole rows, and a next frame whose row 1 starts at E + 7: the row issued in the cycle of the lost-row test's first step was seen by neither step, and row 3 of the cut frame was sent with overwritten samples.
     - high
     - Both steps' views of the rows in flight and the sequencer are taken in the same cycle.
     - Bench run ``cut_overwrite``; ``runs/rtl_mends.rst``
   * - 37
     - A frame cut after row 8 with the next frame start on the following cycle: the completed row 8 was not yet marked present, the new row 0 was written over it, and output row 6 was dropped.
     - medium
     - A row completed in the last cycle counts as present in the lost-row test and the frame-start decision.
     - Bench run ``cut_next``; ``runs/rtl_mends.rst``
   * - 38
     - Stalls of exactly 450 + 3N cycles from a greedy FFT block: one source row lost, since the ring slack was 452 cycles and the estimate of 494 rested on a row latency of 25 cycles where 73 were measured.
     - high
     - A slot is released when the rows that need it have been read from the banks, which gives 455 cycles plus what the lane FIFOs hold; the interface states the allowance at every depth.
     - Bench run ``allowance``, ``scripts/allowance_sweep.sh``; ``runs/rtl_mends.rst``
   * - 39
     - ``rst_n`` falling just after the ``clk`` side raised ack: the synchronous reset cleared the response as the ``pclk`` side took it, and the read ended OKAY with 0.
     - medium
     - The response registers take no reset.
     - Bench run ``rstread``; ``runs/rtl_mends.rst``
   * - 40
     - Frame 0 with a stall of 450 cycles from spectrum 442, a frame of 512 one-beat rows, a frame of a one-beat row 0 and whole rows 1 and 2, then a frame whose row 0 has 10 beats: the frame of three rows kept its slots since it held complete rows, though every output row of it needed the short row 0, and the last frame's rows 1 and 2 were lost and its output rows 3 and 4 dropped.
     - medium
     - A frame start drops the previous frame whole when none of its output rows can be sent, and the lost-row test counts only output rows of an ended frame that can be sent.
     - Bench runs ``cut_void``, ``cut_void_stall`` and ``cut_window``; ``runs/void_frames.rst``
   * - 41
     - At depth 8, a first stall of 450 cycles and then one stall cycle a spectrum at another beat, each run of N spectra at 450 + N: one source row lost and five output rows dropped. The greedy pattern had met the allowances of 450 + N, 450 + 2N and 450 + 3N at depths 8 to 12 only with its stalls at one beat.
     - medium
     - The interface states the allowances that 65 stall patterns, their beats fixed, late or random, meet at each depth run: 440 + N, 440 + 2N and 440 + 3N at depths 8, 9 and 10 to 15.
     - ``scripts/allowance_patterns.py``, ``scripts/allowance_sweep.sh``; ``runs/void_frames.rst``
   * - 42
     - ``rst_n`` low for 4 to 8 ``clk`` cycles with ``pclk`` at 50 or 100 ns: the ``pclk`` side may miss the engine reset, and an access that the pulse meets ends later than Error responses states.
     - low
     - The integration notes, interface and specification require ``rst_n`` low for at least 2 ``pclk`` cycles as well as 3 ``clk`` cycles, under which the stated responses hold.
     - Reasoning on the synchronizer; not run in the bench (its ``pclk`` is 20 ns); ``runs/void_frames.rst``
   * - 43
     - A frame with a one-beat row 0, whole rows 1 to 6, a short row 7 and a whole row 8, ended by a frame start while ``CTRL.ENABLE`` is 0, and an enabled frame start 5 cycles later: the cut frame was still taken as arriving, so the new frame's row 0 was lost into slot 0, whose row 8 only output rows that could never be sent needed, and its output rows 0 to 2 were dropped.
     - medium
     - The lost-row test takes the sensor's last frame as ended from a frame start while ``ENABLE`` is 0 until the next frame start.
     - Bench run ``cut_disabled``; ``runs/disabled_start.rst``

SRAM figures were also corrected in the review.
The clock to output is about 6.6 ns for the banks and 6.4 ns for the map SRAM at the slow corner, and the SRAM inputs need up to about 1.07 ns of hold there.
The derivations are in the specification, section Sizes and margins.
