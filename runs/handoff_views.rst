Hand-off views on the build of d7aea65
======================================

``make views`` writes the hand-off views of both levels into
``build/views/lfsu_part`` and ``build/views/lfsu_top`` from each level's final
database and from sign-off's own netlist and extraction
(``scripts/views.mk``, ``scripts/views.tcl``). Sign-off must have ended
without FAIL on the current database, so the rule runs it first where needed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Source
   * - ``LEVEL.gds``
     - the level's final GDS; the top's holds the partition's layout as the
       cell of all four instances
   * - ``LEVEL.lef``
     - top: ``write_abstract_lef -bloat_occupied_layers`` on its final
       database; partition: the abstract that the top was built with
   * - ``LEVEL.v``
     - sign-off's netlist of the final database
   * - ``LEVEL_slow.lib``, ``_typ``, ``_fast``
     - ``write_timing_model`` in the functional mode, one OpenROAD session a
       corner, with sign-off's extraction of that corner, clocks propagated,
       and the port driving cells left out of the constraints; the top's reads
       the partition's view of the same corner
   * - ``LEVEL_slow.spef``, ``_typ``, ``_fast``
     - sign-off's extraction
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the level's constraints; the partition's modes also need ``flow.sdc``
       and ``budget.tcl``, which are copied beside them

Sign-off's netlist is taken in place of the flow's ``6_final.v`` because the
latter leaves out the antenna diodes, which the GDS and the extraction hold.
Read with the extraction, the flow's netlist of the top gave 5,473 warnings
(933 diode instances and their nets not found), and sign-off's none.

The constraints take ``at_mean_arrival`` from sign-off's SDC procedures, so an
input or output delay counts from the mean clock arrival at the level's
registers (in the flat session below, 3.284 ns for ``clk`` and 0.752 ns for
``pclk``).
The Liberty views refer every arc to the clock pin instead.

What was run
------------

The scripts were run on copies of the final databases, GDS and sign-off
outputs of the build of RTL commit ``d7aea65``, and the rules of
``scripts/views.mk`` in a scratch tree whose ``build`` folder links to them.
Sign-off was not run again there, so its two stamps were set in place of a
run. Every view was written, and a second ``make views`` found nothing to do::

  views: build/views/lfsu_part/lfsu_part_slow.lib, 303 timing groups
  views: build/views/lfsu_top/lfsu_top_slow.lib, 374 timing groups
  views: build/views/lfsu_top/lfsu_top.lef, 259 pins

The partition's functional view has no arcs on ``test_mode`` and ``scan_en``,
which case analysis holds. The top's GDS holds ``lfsu_part`` with 126,310
shapes under 4 instances. Each level's views (netlist, extraction and both
modes' SDC, the top with the partition's Liberty) were read back in OpenSTA
without a warning.

Liberty against flat timing
---------------------------

The top's slow view was compared with flat timing of both levels' sign-off
netlists and extraction, at slow, with the same constraints (the functional
mode without port driving cells). An input's flat constraint is the period
less 0.25 ns of uncertainty less the latest port arrival that meets setup,
taken on its worst path. An output's Liberty figure is OpenSTA's arrival at
the port through the view, with 20 fF at the port and the clock propagated.
Flat timing was loaded with ``scripts/flat_load.tcl`` and the view through a
wrapper netlist of one ``lfsu_top`` instance, in OpenSTA sessions that are not
part of the flow.

.. list-table:: Inputs, setup constraint (ns)
   :header-rows: 1
   :widths: 16 14 30 10 10 10 10

   * - Port
     - Interface
     - First register
     - Liberty
     - Flat
     - Flat, no derate
     - Liberty less flat
   * - ``sensor_data[0]``
     - sensor
     - ``u_sensor_in.port_data[0]``
     - -2.136
     - -1.942
     - -2.136
     - -0.194
   * - ``sensor_sof``
     - sensor
     - ``u_sensor_in.port_sof``
     - -2.086
     - -1.890
     - -2.086
     - -0.196
   * - ``fft_ready``
     - fft
     - ``u_align.ready_q``
     - -2.070
     - -1.866
     - -2.070
     - -0.203
   * - ``apb_psel``
     - apb
     - ``u_apb.request``
     - 1.011
     - 1.108
     - 1.011
     - -0.097
   * - ``apb_paddr[2]``
     - apb
     - ``u_apb.request_address[0]``
     - 0.411
     - 0.495
     - 0.411
     - -0.084
   * - ``scan_in[0]``
     - scan
     - ``u_part0/u_gather/capture_p1e0[2]``
     - -1.576
     - -1.274
     - -1.507
     - -0.302
   * - ``scan_in[8]``
     - scan
     - ``scan_retime_in8``
     - -2.181
     - -1.995
     - -2.181
     - -0.186
   * - ``scan_in[19]``
     - scan, ``pclk``
     - ``u_apb.request_wdata[8]``
     - 0.389
     - 0.470
     - 0.389
     - -0.081

.. list-table:: Outputs, clock to output at 20 fF (ns)
   :header-rows: 1
   :widths: 16 14 30 10 10 10 10

   * - Port
     - Interface
     - Launching register
     - Liberty, no derate
     - Flat, no derate
     - Liberty, 5% derate
     - Flat
   * - ``fft_data[0]``
     - fft
     - ``u_align.ready_q``
     - 5.921
     - 5.847
     - 6.217
     - 6.139
   * - ``fft_valid``
     - fft
     - ``u_align.ready_q``
     - 5.465
     - 5.378
     - 5.738
     - 5.647
   * - ``apb_prdata[0]``
     - apb
     - ``u_apb.apb_prdata[0]``
     - 1.552
     - 1.460
     - 1.630
     - 1.533
   * - ``apb_pready``
     - apb
     - ``u_apb.apb_pready``
     - 1.453
     - 1.365
     - 1.526
     - 1.433
   * - ``scan_out[0]``
     - scan
     - ``scan_retime_out0``
     - 4.271
     - 4.246
     - 4.485
     - 4.458
   * - ``scan_out[19]``
     - scan, ``pclk``
     - ``scan_retime_out19``
     - 1.243
     - 1.218
     - 1.306
     - 1.279

Without derates, every input that ends in the top's own registers matches
flat timing to the picosecond. ``write_timing_model`` sets the derates aside,
and a cell delay derate does not apply to a setup constraint, so against the
5% derate of the constraints the view is 0.08 to 0.23 ns optimistic, the most
on ``clk``, whose tree at the top is long. An input that ends in a partition
also passes through the partition's view, which gives one scalar constraint
taken with an ideal edge at its pin. Flat, ``u_part0/scan_in[0]`` sees 0.18 ns
of slew, and with that slew the partition alone reads 0.10 ns later at the
same register, so the top's view is 0.07 ns optimistic on this path even
without derates.

The outputs read 0.025 to 0.092 ns later through the view than flat. The view
drives the port's own net (50 fF on ``fft_data[0]``) as a lumped load of its
driver, where flat timing sees the extracted RC network.

Cell counts
-----------

``make cell-count`` on the same databases counts placed standard cells, fill,
decap and antenna diodes left out (the kit has no tap cell):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Cells
     - ``lfsu_part``
     - ``lfsu_top``
   * - Buffers and inverters
     - 2,703
     - 4,346
   * - Clock buffers and inverters
     - 802
     - 1,169
   * - Clock gates
     - 55
     - 110
   * - Flops and latches (scan)
     - 1,977 (1,977)
     - 3,479 (3,451)
   * - Delay cells
     - 321
     - 499
   * - Tie cells
     - 3,105
     - 3,173
   * - Logic
     - 9,301
     - 5,954
   * - Total
     - 18,264
     - 18,730
   * - Macros
     - 4 two-port and 1 single-port SRAM
     - 4 ``lfsu_part``
   * - Left out
     - 176,059 fill and decap, 142 diodes
     - 97,210 fill and decap, 933 diodes

The engine holds 4 x 18,264 + 18,730 = 91,786 placed cells and 20 SRAMs,
22% over the requirements' estimate of about 75,000. Tie cells, mostly at the
reset pins of flops that have no reset, make up 15,593 of them
(4 x 3,105 + 3,173), and the size table of the specification does not count
them (section Size). Without them the engine has 76,193 cells.

Not checked
-----------

Hold constraints and the typical and fast views were not compared with flat
timing. No Liberty view of the shift mode is written.

Later changes
-------------

Since release 1.2 (run record *Release 1.2*):

* The partition's abstract, ``lfsu_part.lef``, states each input pin's antenna areas, and the table they come from, ``lfsu_part_antenna.txt``, is copied beside it (``scripts/partition_antenna_table.py``, ``scripts/partition_antenna_lef.py``).
* Each output pin of the Liberty views of both levels carries its driver's ``max_capacitance``: from the standard cell's Liberty, or for a top output driven from a partition, from the partition's view (``scripts/views.tcl``). On the build of release 1.1, 56 outputs of the partition and 130 of the top got a limit.
* The SDC views are plain SDC, written from each mode's constraints on sign-off's layout and extraction (``scripts/views_sdc.tcl``), and the partition's views no longer hold ``flow.sdc`` and ``budget.tcl`` (run record *Plain SDC views*).

The comparison of the Liberty views with flat timing above was not repeated on the release 1.2 build.
