Hand-off Liberty views against flat timing
==========================================

``make views`` writes the Liberty view of each level at each corner
(``lfsu_part_{slow,typ,fast}.lib``, ``lfsu_top_{slow,typ,fast}.lib``) with
OpenSTA's ``write_timing_model``, one session a corner, in the functional mode,
from sign-off's netlist and extraction with the clocks propagated. The top's
view reads the partition's view of the same corner. In the same session, every
arc that ``write_timing_model`` writes is now timed again and its table
replaced (``scripts/views.tcl``, ``scripts/views_liberty.tcl``), so that no
arc reads more optimistic than the level timed flat with the constraints' 5%
derates. ``make views-compare`` holds the views to flat timing of both levels.

Cause
-----

The run record *Hand-off views on the build of d7aea65* found the top's slow
view 0.08 to 0.23 ns optimistic at its inputs. ``write_timing_model`` sets
the port delays, the port loads and the derates aside, and it times each input
from an ideal edge at the pin against a clock with an ideal edge at the clock
pin. It writes one scalar constraint a check, one delay table over the load a
clock edge, and at every corner the latest arrival. Three effects follow:

* The derates are lost. A cell delay derate scales the view's delay arcs in
  the integrator's session but not its checks, so a constraint must carry the
  derates of the paths behind it.
* The slews at the pins are lost. At slow a 0.2 ns slew at the partition's
  clock pin moves its first clock stage by 0.08 ns, which lowers a setup
  constraint and raises a hold constraint and a clock-to-output delay by as
  much.
* The fast view carries the late arrival, so a hold check through it reads
  late.

Method
------

Every constraint arc (input, check, input edge) and every clock-to-output arc
(output, output edge) of the view is timed again in the view's own session.
The inputs get a zero input delay on their own clock. The constraints are read
from copies without their port delays and loads, since an input delay with a
reference pin can't be unset (see the sign-off SDC procedures) and a smaller
``set_load`` after the constraints' own was not seen by the delay calculation.
``write_timing_model`` sets both aside anyway, so its own figures do not
change.

Constraints
  Each entry of a constraint table is the view's own figure moved by the
  change in slack from the view's own conditions (no derate, ideal edges) to
  those of the entry: the constraints' derates and a driver at the pin. The
  tables run over the constrained and the related pin's transition, 0 to
  0.8 ns. The two slews act on separate paths, so each is swept with the other
  held and their shifts add.

Drivers, not ramps
  The slews are made by seven drivers (``sg13g2_buf_16``, ``_4`` and ``_1``,
  the last with 0, 20, 50, 120 and 300 fF more at the port). A ramp of the same
  slew at the pin moved the partition's first clock stage by 0.093 ns at
  0.2 ns against 0.080 ns behind a driver, and left the view 0.014 ns
  optimistic. The driver's own delay is taken out as the arrival at the port's
  first load less the arrival there with an ideal edge. The driver's share of
  that wire delay is not known, so the ideal wire delay is added where it
  would otherwise make the view optimistic: the clock pin's to setup
  constraints and to the early clock-to-output delays, the data pin's to hold
  constraints.

Outputs
  A clock-to-output table runs over the clock pin's slew (the same drivers)
  and the load at the port (the index of the driver's own Liberty), and gives
  the arrival at the port with the load on the port's extracted net, counted
  from the clock pin. Where the delay bends between two loads, both points
  move by the miss at the midpoint, up for a late table and down for an early
  one.

Derates on the view
  The integrator is expected to time the views with the same 5% derates,
  early and late, on cells and nets, as this engine's own sign-off does. Those
  derates scale the view's delay arcs, so the delay tables are underated. They
  do not scale a check, so each constraint carries them.

One delay a corner
  A Liberty arc has one delay for both checks. The slow and typical views
  carry the late arrival and bound setup, the fast view carries the early one
  and bounds hold. A setup check at fast through the fast view, or a hold
  check at slow or typical, can read later than flat by the spread between
  the early and the late arrival. Sign-off times setup at fast with a wide
  margin (table below).

Typical view
  Sign-off times only slow and fast. The typical view serves power and IR
  analysis and timing estimates at nominal conditions. Its constraints bound
  both checks, and its delays are the late ones.

Every pin of both views gets the treatment (301 timing groups of the
partition's, 370 of the top's); only the clock pins' clock-tree latency arcs are
kept as written. A session that finds an arc it can't time again stops, and
the view is moved in place only when it is complete.

Comparison
----------

``make views-compare`` times each compared port in three sessions a corner:
flat timing of both levels (``scripts/flat_load.tcl``, which now also knows
the typical corner), the top's netlist and extraction with the partition's
view, and the top's view alone in a wrapper of its own ports
(``scripts/views_compare.tcl``). ``make views-compare-part`` times the
partition's view against the partition alone, with its own constraints. Every
session reads the functional constraints without their port delays and gives
every data port a zero delay on its own clock, so the slacks of one port
compare across sessions. The figure is the view's slack less flat slack on the
worst path through the port: a positive figure is that much optimistic. The
Liberty column is the view's constraint or its clock-to-output delay as the
session looks it up, and the flat column the same figure moved by the
difference. ``scripts/views_report.tcl`` prints the table and fails on an
optimistic figure (half a picosecond or more), on a missing figure and on a
view that reads with a warning. It judges every input check and the output
check that the view is built for; the other output check is printed as not
bounded.

Compared ports:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Ports
   * - ``lfsu_top``
     - sensor ``sensor_data[0]``, ``sensor_data[47]``, ``sensor_sof``,
       ``sensor_valid``; FFT ``fft_ready``, ``fft_data[0]``,
       ``fft_data[63]``, ``fft_valid``; APB ``apb_psel``, ``apb_paddr[2]``,
       ``apb_pwdata[0]``, ``apb_prdata[0]``, ``apb_pready``; scan on ``clk``
       ``scan_in[0]``, ``scan_in[8]``, ``scan_out[0]``, ``scan_out[8]``; scan
       on ``pclk`` ``scan_in[19]``, ``scan_out[19]``
   * - ``lfsu_part``
     - write bus ``pix_data[0]``, ``pix_data[47]``, ``pix_valid``,
       ``pix_sof`` (at ``u_part0`` and ``u_part3`` inside the top); row
       command ``row_start``, ``row_index[0]``, ``row_sof``; lane
       ``lane_hold``, ``lane_data[0]``, ``lane_valid``; configuration
       ``cfg_addr[0]``, ``cfg_wdata[0]``, ``cfg_write``, ``cfg_rdata[0]``,
       ``cfg_done``; scan ``scan_in[0]``, ``scan_in[3]``, ``scan_out[0]``,
       ``scan_out[3]``

Figures
-------

The partition's views were written from the partition of the clean build of
commit ``8b8483d`` (``build`` of that checkout), the earlier views by the
rules of ``8b8483d`` and the new ones by this change. The partition of the
other build of the same commit gave the same database and netlist (equal
checksums) and byte-identical views. ``make views-compare-part`` with the
earlier views beside the new ones, 14 s on 2 threads a session::

  views_compare: no compared arc is optimistic: PASS

Each cell gives the earlier view, then the new one; (u) marks a check that
the view is not built to bound.

.. list-table:: Partition alone: view's slack less flat slack (ns), before / after
   :header-rows: 1
   :widths: 22 12 5 10 10 10 10 10 10

   * - Port
     - Interface
     - Dir.
     - Slow setup
     - Slow hold
     - Typ. setup
     - Typ. hold
     - Fast setup
     - Fast hold
   * - ``pix_data[0]``
     - write bus
     - in
     - +0.076 / -0.013
     - +0.198 / -0.006
     - +0.058 / -0.014
     - +0.116 / -0.003
     - +0.051 / -0.011
     - +0.069 / -0.006
   * - ``pix_data[47]``
     - write bus
     - in
     - +0.085 / -0.013
     - +0.195 / -0.006
     - +0.062 / -0.015
     - +0.115 / -0.003
     - +0.053 / -0.011
     - +0.069 / -0.006
   * - ``pix_valid``
     - write bus
     - in
     - +0.083 / -0.013
     - +0.196 / -0.005
     - +0.062 / -0.014
     - +0.115 / -0.003
     - +0.053 / -0.011
     - +0.068 / -0.006
   * - ``pix_sof``
     - write bus
     - in
     - +0.083 / -0.013
     - +0.194 / -0.005
     - +0.062 / -0.015
     - +0.114 / -0.003
     - +0.053 / -0.011
     - +0.068 / -0.006
   * - ``row_start``
     - row command
     - in
     - +0.095 / -0.013
     - +0.221 / -0.005
     - +0.069 / -0.014
     - +0.128 / -0.003
     - +0.058 / -0.011
     - +0.075 / -0.006
   * - ``row_index[0]``
     - row command
     - in
     - +0.085 / -0.013
     - +0.196 / -0.005
     - +0.063 / -0.014
     - +0.116 / -0.003
     - +0.054 / -0.011
     - +0.069 / -0.006
   * - ``row_sof``
     - row command
     - in
     - +0.083 / -0.013
     - +0.205 / -0.006
     - +0.062 / -0.014
     - +0.120 / -0.003
     - +0.054 / -0.011
     - +0.071 / -0.006
   * - ``lane_hold``
     - lane
     - in
     - +0.089 / -0.012
     - +0.215 / -0.006
     - +0.065 / -0.014
     - +0.126 / -0.003
     - +0.056 / -0.011
     - +0.074 / -0.006
   * - ``lane_data[0]``
     - lane
     - out
     - -0.010 / -0.005
     - +0.008 / +0.005 (u)
     - -0.022 / -0.003
     - +0.011 / +0.003 (u)
     - -0.025 / +0.016 (u)
     - +0.018 / -0.014
   * - ``lane_valid``
     - lane
     - out
     - -0.030 / -0.006
     - +0.027 / +0.005 (u)
     - -0.030 / -0.003
     - +0.027 / +0.003 (u)
     - -0.034 / +0.013 (u)
     - +0.028 / -0.012
   * - ``cfg_addr[0]``
     - configuration
     - in
     - +0.088 / -0.013
     - +0.189 / -0.005
     - +0.065 / -0.014
     - +0.111 / -0.003
     - +0.053 / -0.011
     - +0.067 / -0.006
   * - ``cfg_wdata[0]``
     - configuration
     - in
     - +0.093 / -0.013
     - +0.192 / -0.005
     - +0.068 / -0.014
     - +0.112 / -0.003
     - +0.054 / -0.011
     - +0.068 / -0.006
   * - ``cfg_write``
     - configuration
     - in
     - +0.088 / -0.013
     - +0.205 / -0.006
     - +0.065 / -0.014
     - +0.121 / -0.003
     - +0.056 / -0.011
     - +0.072 / -0.006
   * - ``cfg_rdata[0]``
     - configuration
     - out
     - -0.003 / -0.005
     - +0.013 / +0.004 (u)
     - -0.018 / -0.003
     - +0.014 / +0.002 (u)
     - -0.023 / +0.016 (u)
     - +0.019 / -0.015
   * - ``cfg_done``
     - configuration
     - out
     - -0.030 / -0.006
     - +0.027 / +0.005 (u)
     - -0.030 / -0.003
     - +0.027 / +0.003 (u)
     - -0.034 / +0.013 (u)
     - +0.028 / -0.012
   * - ``scan_in[0]``
     - scan
     - in
     - +0.082 / -0.013
     - +0.187 / -0.005
     - +0.062 / -0.014
     - +0.110 / -0.003
     - +0.051 / -0.011
     - +0.066 / -0.006
   * - ``scan_in[3]``
     - scan
     - in
     - +0.082 / -0.013
     - +0.200 / -0.005
     - +0.061 / -0.014
     - +0.118 / -0.003
     - +0.053 / -0.011
     - +0.070 / -0.006
   * - ``scan_out[0]``
     - scan
     - out
     - +0.035 / -0.009
     - -0.027 / +0.009 (u)
     - +0.008 / -0.005
     - -0.009 / +0.005 (u)
     - -0.004 / +0.012 (u)
     - +0.006 / -0.011
   * - ``scan_out[3]``
     - scan
     - out
     - +0.029 / -0.012
     - -0.030 / +0.011 (u)
     - +0.007 / -0.007
     - -0.010 / +0.006 (u)
     - -0.006 / +0.013 (u)
     - +0.004 / -0.011

A few lines of the report (ns):

.. code-block:: text

   lfsu_part, slow
   port            check    before  optimism   Liberty      flat  optimism  verdict
   pix_data[0]     setup     0.295     0.076     0.383     0.371    -0.013  PASS
   pix_data[0]      hold    -0.140     0.198     0.063     0.058    -0.006  PASS
   lane_data[0]    setup     3.007    -0.010     3.003     2.998    -0.005  PASS
   lfsu_part, fast
   lane_data[0]    setup     1.274    -0.025     1.233     1.250     0.016  not bounded
   lane_data[0]     hold     1.148     0.018     1.116     1.130    -0.014  PASS

The earlier views were optimistic on every input check at every corner, by up
to 0.221 ns (hold at slow), and on the early outputs at fast by up to
0.028 ns. Run on the earlier views, the check fails as it should::

  $ make views-compare-part VIEWS_COMPARE_VIEWS=<views of 8b8483d> VIEWS_COMPARE_OUT=build/views/compare_old
  pix_data[0]  write bus  constr setup  -  -  0.295  0.371  0.076  FAIL
  views_compare: 88 figures optimistic or missing: FAIL
  make: *** [scripts/views_compare.mk:76: views-compare-part] Error 1

Remaining pessimism
-------------------

Against the partition timed alone, the new views read later than flat by:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - Slow
     - Typical
     - Fast
   * - Input setup
     - 0.012 to 0.013
     - 0.014 to 0.015
     - 0.011
   * - Input hold
     - 0.005 to 0.006
     - 0.003
     - 0.006
   * - Output, late
     - 0.005 to 0.012
     - 0.003 to 0.007
     - not bounded, 0.012 to 0.016 optimistic
   * - Output, early
     - not bounded, 0.004 to 0.011 optimistic
     - not bounded, 0.002 to 0.006 optimistic
     - 0.011 to 0.015

Most of it is the guard for the wire delay behind the clock pin's driver, which
is 0.017 ns at slow with an ideal edge. An integrator who times setup at fast
or hold at slow through these views must allow the optimistic figures above.

The engine on the release build
-------------------------------

The top of the clean build of ``8b8483d`` was signed off later, and ``make
views`` and ``make views-compare`` ran on it in a scratch checkout whose build
links to that build. The first comparison failed on ten arcs, each 0.001 to
0.008 ns optimistic, in the top's session (the partition's view inside the top
and the top's own view, both against flat timing of both levels)::

  u_part0/cfg_addr[0]    configuration  constr  hold   ...  -0.420    -0.412     0.008  FAIL
  u_part0/cfg_rdata[0]   configuration  c->q   setup   ...   2.897     2.902     0.005  FAIL
  fft_data[0]            fft            c->q   setup   ...   6.305     6.309     0.003  FAIL
  apb_psel               apb            constr  hold   ...   0.022     0.024     0.002  FAIL

Inside the top, a partition's pins see the slews and loads of the top's own
drivers and wires, which differ from the drivers of the view's session, and the
top's own ports see the same residue. The views now carry a guard band of
0.015 ns toward pessimism on every constraint and every delay, a little under
twice the largest miss (``views_guard`` in ``scripts/views.tcl``). With it,
``make views-compare`` passed::

  views_compare: no compared arc is optimistic: PASS

The table below gives the range of optimism over the compared ports, before
(the views of ``write_timing_model`` as release 1.2 wrote them, on the same
build) and after, in ns. A positive figure is optimistic. "Shown" rows are the
checks that a view is not built to bound (the early output at slow and typical,
the late output at fast).

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 14 25 25

   * - View in the top
     - Corner
     - Arc
     - Check
     - Before
     - After
   * - ``lfsu_part``
     - slow
     - constraint
     - setup / hold
     - +0.189 to +0.494 / −0.150 to +0.107
     - −0.033 to −0.018 / −0.026 to −0.007
   * - ``lfsu_part``
     - slow
     - clock to output
     - setup (hold shown)
     - −0.084 to −0.012
     - −0.022 to −0.011 (+0.010 to +0.020)
   * - ``lfsu_part``
     - typ
     - constraint
     - setup / hold
     - +0.121 to +0.344 / −0.104 to +0.068
     - −0.033 to −0.025 / −0.022 to −0.013
   * - ``lfsu_part``
     - typ
     - clock to output
     - setup (hold shown)
     - −0.053 to −0.007
     - −0.017 to −0.010 (+0.009 to +0.015)
   * - ``lfsu_part``
     - fast
     - constraint
     - setup / hold
     - +0.079 to +0.224 / −0.074 to +0.049
     - −0.029 to −0.022 / −0.019 to −0.014
   * - ``lfsu_part``
     - fast
     - clock to output
     - hold (setup shown)
     - +0.005 to +0.034
     - −0.034 to −0.032 (+0.035 to +0.038)
   * - ``lfsu_top``
     - slow
     - constraint
     - setup / hold
     - +0.029 to +0.285 / +0.098 to +0.282
     - −0.056 to −0.018 / −0.051 to −0.013
   * - ``lfsu_top``
     - slow
     - clock to output
     - setup (hold shown)
     - −0.034 to +0.057
     - −0.022 to −0.012 (+0.012 to +1.349)
   * - ``lfsu_top``
     - typ
     - constraint
     - setup / hold
     - +0.020 to +0.177 / +0.059 to +0.175
     - −0.059 to −0.016 / −0.046 to −0.014
   * - ``lfsu_top``
     - typ
     - clock to output
     - setup (hold shown)
     - −0.028 to +0.029
     - −0.022 to −0.014 (+0.013 to +0.825)
   * - ``lfsu_top``
     - fast
     - constraint
     - setup / hold
     - +0.018 to +0.122 / +0.035 to +0.113
     - −0.053 to −0.016 / −0.043 to −0.016
   * - ``lfsu_top``
     - fast
     - clock to output
     - hold (setup shown)
     - −0.007 to +0.524
     - −0.026 to −0.016 (+0.017 to +0.603)

The compared ports are those listed above, 17 input and 6 output figures of
the partition and 11 input and 8 output figures of the top at each corner,
each judged with rise and fall together. The early output of the FFT port at
slow reads up to 1.349 ns optimistic through the slow view, since the view
carries only the latest delay; that check belongs to the fast view, which
bounds it. The partition's views were written again with the guard band, so
its figures against the partition alone (above) are 0.015 ns more pessimistic
than the table of that section gives.

Not checked
-----------

Only the listed ports were compared, at the drivers' slews up to 0.8 ns. The
guard band rests on the largest miss of this one build.

A port whose constraints reach two clocks stops the view's session, since the
two would be timed together; none of the partition's ports does. Falling-edge
arcs stop it too. The extrapolation of the tables past 0.8 ns and the slews
between the drivers' points were not compared with flat timing. No Liberty
view of the shift mode is written.
