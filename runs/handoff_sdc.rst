Plain SDC views
===============

Each level's hand-off views hold one SDC file a mode, ``LEVEL_func.sdc`` and
``LEVEL_shift.sdc``, which chip integration reads with the view's netlist,
extraction and Liberty. Every port budget of the project's constraints counts
from the mean clock arrival at the level's registers. The constraints get it
from the sign-off tool's SDC procedures: ``at_mean_arrival`` measures the
clock arrival at every register of the layout loaded in the session and
returns ``-clock CLOCK -reference_pin PIN`` for the register nearest the mean,
which every ``set_input_delay`` and ``set_output_delay`` then takes.

Up to release 1.2, ``make views`` copied the constraints unchanged. The mode
files source the tool's file by its installed path, and the partition's modes
also source ``flow.sdc`` and ``budget.tcl``, which were copied beside them. The
views could only be read where the sign-off tool is installed.

The release 1.2 views without the sign-off tool
-----------------------------------------------

The release 1.2 SDC files (the constraints of ``7e75a43``, which are those of
the current commit) were staged with the current views' netlist and extraction
and read in OpenSTA with the sign-off tool, the project and the build hidden,
in the session of ``make check-views-sdc`` described below. Every session
stopped on the first line of the mode file::

  hidden: /opt/signoff /var/cache/lfsu /work
  folder: budget.tcl flow.sdc lfsu_part.v lfsu_part_func.sdc lfsu_part_shift.sdc lfsu_part_slow.spef time.tcl
  Error: lfsu_part_func.sdc, 1 couldn't read file "/opt/signoff/sdc.tcl": no such file or directory

The top's mode files stopped on the line that sources the tool's file (in this
session with the top's netlist of the clean build's clock-tree stage, since the
routed top was not ready)::

  Error: lfsu_top_func.sdc, 24 couldn't read file "/opt/signoff/sdc.tcl": no such file or directory
  Error: lfsu_top_shift.sdc, 24 couldn't read file "/opt/signoff/sdc.tcl": no such file or directory

Fix
---

``make views`` now writes each mode's SDC as plain SDC for the final layout
(``scripts/views_sdc.tcl``, rules in ``scripts/views.mk``). One OpenROAD session
a mode loads sign-off's layout database, the Liberty of all three corners (at
the top, the partition's own hand-off Liberty views), and sign-off's
extraction of each corner. It sets ``clock_tree_built`` and reads the mode's
constraints as sign-off does, propagates the clocks and writes the result with
``write_sdc``. The port delays, the reference pins and the budget values are
then numbers and pin names, and no ``source``, variable, procedure or path is
left. The project's constraints are unchanged.

``write_sdc`` was checked against what the constraints set:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Constraint
     - As written
   * - Port delays
     - One line a port and side, with ``-add_delay`` and the
       ``-reference_pin`` that ``at_mean_arrival`` chose; a port given only
       ``-max`` is written as a rise and a fall line
   * - Case analysis
     - Written on the ports
   * - Derates
     - Equal cell and net derates are joined into
       ``set_timing_derate -early 0.95`` and ``-late 1.05``, which OpenSTA
       applies to cell and net delays and not to timing checks, as before
   * - Driving cells
     - One line a port, with an input transition of 0, which is the default
       of the original lines; they are kept for integration to replace
   * - Loads
     - One ``set_load -pin_load`` a port, in the session's capacitance unit
   * - ``set_max_delay -ignore_clock_latency``, false paths
     - Written, with several ports in one ``[list ...]``
   * - Units, analysis type
     - Not written: the values are in the Liberty's units (ns, pF), and
       sign-off sets on-chip variation
   * - Comments
     - A banner of ruled comment lines, and lines continued with a backslash

The script therefore joins continued lines, drops the comments, and adds
``set_units -time ns -capacitance pF`` and
``set_operating_conditions -analysis_type on_chip_variation`` after
``current_design``. Sign-off's own sessions write their ``effective.sdc`` with
the capacitance in fF, since they set that command unit, and a file without
its units would be read a thousand times off by a tool that assumes the other.
The written partition SDC equals sign-off's ``effective.sdc`` of the slow
session line for line, apart from those two lines and the load unit.

The rule stops, and leaves no view, when ``write_sdc`` writes a command outside
a fixed list of plain SDC commands, a line with a variable, a bracket other
than an object query, a path or an expression, or a port delay without a
reference pin. It also counts every SDC command that the constraints call,
and stops when one of them is missing from the output, when the constraints
unset or remove anything (the output would show only the result), or when the
reference pins written differ from those that ``at_mean_arrival`` chose. A
copy of the partition's functional mode with one ``group_path`` added stopped
the rule::

  Error: views_sdc.tcl, 123 views: write_sdc wrote group_path, which the view does not take: group_path -name ports -from [list [get_ports {cfg_addr[0]}] ...

The rule's inputs are the mode's constraints and every file beside them,
sign-off's layout database, netlist and three extractions (through sign-off's
stamp), the kit's Liberty files of the three corners, the partition's Liberty
views (top), the script and the sign-off tool's SDC procedures.

Reference pin and corners
-------------------------

Sign-off times one corner a session, so each session chooses the register
nearest the mean arrival of that corner alone, and the three sessions of a
mode name three different registers. A view names one. It names the register
that ``at_mean_arrival`` chooses with all three corners loaded, the one whose
largest distance from the mean over the corners is least. Its distance from
the mean (ps) against the register that each corner alone chooses:

.. list-table:: Partition, ``clk``, functional mode
   :header-rows: 1
   :widths: 34 22 22 22

   * - Register chosen
     - slow
     - typ
     - fast
   * - ``u_pctl/lane_data[0]$_DFF_P_`` (all corners, and slow alone)
     - −0.1
     - +0.3
     - −0.3
   * - ``u_gather/g2_wy[2]$_DFF_P_`` (typ alone)
     - +2.9
     - −0.1
     - −2.2
   * - ``u_mapsched/grid_word[3]$_DFF_P_`` (fast alone)
     - +25.4
     - +8.7
     - 0.0

The mean arrival of ``clk`` over the partition's 1,977 registers is 1.640 ns at
slow, 1.042 ns at typ and 0.705 ns at fast. Sign-off's own sessions of both
modes named the same three registers in their ``effective.sdc`` (slow, typ,
fast), and the view of each mode names ``u_pctl/lane_data[0]$_DFF_P_/CLK``.

A register that is best at one corner alone can be far from the mean at
another (the fast corner's choice lies 25.4 ps late at slow), while the
register chosen with all corners is within 0.3 ps of the mean at every corner.
A port path in the view therefore differs from sign-off by at most about that
much at any corner, which the fast setup figures below show.

Stand-alone timing against sign-off
-----------------------------------

``make check-views-sdc`` (``scripts/check_views_sdc.py``) times each level and
mode at slow and fast in OpenSTA from a folder that holds copies of the view
files alone (netlist, the corner's extraction, the mode's SDC and, at the top,
the partition's Liberty view of the corner). The kit's Liberty is read from the
flow platform (standard cells) and the PDK (SRAMs), the same files that
sign-off's sessions list. Each session runs in a mount namespace of its own in
which the sign-off tool's folder, the project, its build and any folder given
in ``VIEWS_CHECK_HIDE`` are empty tmpfs mounts. It reads the netlist, links
it, reads the SDC and the extraction, and reports the worst setup and hold
slack. The check fails on a missing figure or session output, on any warning
or error in the session, or on a difference of more than 5 ps from the
figures ``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` of
sign-off's ``report.json``.

Sign-off scales the extracted capacitance per corner by the capacitance unit of
its SPEF files (``*C_UNIT 1.12 PF`` at slow, ``0.88 PF`` at fast). The views'
SPEF files are those files, so the stand-alone session reads the same scaled
capacitance with no scaling of its own. Both times with 5% derates from the
SDC, on-chip variation, and recovery, removal and clock gating checks, which
are OpenSTA's defaults. Sign-off's worst setup includes recovery and gating
checks, and so does the stand-alone figure.

.. list-table:: Worst slack (ns), partition, clean build of ``8b8483d``
   :header-rows: 1
   :widths: 14 12 12 20 20 22

   * - Mode
     - Corner
     - Check
     - Sign-off
     - Stand-alone
     - Difference
   * - func
     - slow
     - setup
     - +0.1338
     - +0.1338
     - 0.0000
   * - func
     - slow
     - hold
     - +0.1193
     - +0.1193
     - 0.0000
   * - func
     - fast
     - setup
     - +1.3881
     - +1.3884
     - +0.0003
   * - func
     - fast
     - hold
     - +0.0452
     - +0.0452
     - 0.0000
   * - shift
     - slow
     - setup
     - +27.3440
     - +27.3440
     - 0.0000
   * - shift
     - slow
     - hold
     - +0.1193
     - +0.1193
     - 0.0000
   * - shift
     - fast
     - setup
     - +28.8023
     - +28.8027
     - +0.0004
   * - shift
     - fast
     - hold
     - +0.0452
     - +0.0452
     - 0.0000

The worst fast setup path of both modes starts at ``scan_in[0]``, so its input
delay counts from the view's reference register, 0.3 ps earlier at fast than
the one that sign-off's fast session chose. Every other worst path is the same
in both. The worst setup at slow is also the ``scan_in[0]`` path, into
``u_gather/capture_p1e0[2]``.

A bad input fails the check. With ``VIEWS_CHECK_EDIT=tests/cases/views_sdc_input_delay.sed``,
which moves the ``-max`` input delay of ``scan_in[0]`` in the partition's
functional mode from 6.0 to 6.01 ns in the staged copy, the partition's run
gave::

  lfsu_part  func   slow   setup    +0.1338   +0.1238  -0.0100  FAIL
  lfsu_part  func   fast   setup    +1.3881   +1.3784  -0.0097  FAIL
  check_views_sdc: 2 figures missing or more than 5 ps from sign-off: FAIL

and the release 1.2 files above gave ``missing`` for every figure and failed.

What was run
------------

The figures are from the clean build of commit ``8b8483d`` (``make signoff``
from an empty build folder), whose partition gave SIGNOFF PASS (30 checks).
The view rules ran from a scratch checkout of this branch whose build folder
holds links to that build's results, sign-off folders and stamps, with its own
``build/views``. The flow's stamp chain is forced on every call, so ``make -n``
lists it in full. The rules were therefore run with the upstream products
marked old (``make -o build/stamps/signoff_part -o build/part/final.odb
-o build/part/views/lfsu_part.lef -o build/part/views/lfsu_part_antenna.txt``),
and ``make -n`` with the same options listed only the view rules. A second
call found everything up to date. With ``flow/part/constraints/budget.tcl``
touched, or with the tool's SDC procedures taken as new (``make -n -W``),
``make -n`` listed both partition SDC rules again. The partition's views were
also written and checked on an earlier partition build of the same commit,
with the same SDC files byte for byte and the same figures. Each session took
about 20 s.

The top of the same build was signed off later, and its views were written and
checked from a scratch checkout whose build links to that build. Its reference
pins are ``u_align.g_lane[0].g_entry[15].entry[15]$_DFF_P_/CLK`` for ``clk``
and ``u_apb.apb_prdata[0]$_DFF_PN0_/CLK`` for ``pclk`` in both modes. Timed
stand-alone with the partition's hand-off Liberty views, the top read
``func`` setup at fast 0.063 ns below sign-off (+2.4528 against +2.5160 ns),
on a path through a partition port: those views carry the derates and a guard
band on purpose (run record *Hand-off Liberty views against flat timing*),
while the top's sign-off reads the flow's partition views. ``make
check-views-sdc`` therefore gives the top's session the partition's Liberty
that sign-off read (``VIEWS_CHECK_PART_LIBERTY``, by default the flow's
``build/part/views``). So judged, every figure of both levels is within 5 ps:

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 10 16 16 16

   * - Level
     - Mode
     - Corner
     - Check
     - Sign-off (ns)
     - Stand-alone (ns)
     - Difference (ns)
   * - ``lfsu_top``
     - func
     - slow
     - setup
     - +0.2731
     - +0.2731
     - 0.0000
   * - ``lfsu_top``
     - func
     - slow
     - hold
     - +0.2427
     - +0.2427
     - 0.0000
   * - ``lfsu_top``
     - func
     - fast
     - setup
     - +2.5160
     - +2.5183
     - +0.0023
   * - ``lfsu_top``
     - func
     - fast
     - hold
     - +0.0739
     - +0.0739
     - 0.0000
   * - ``lfsu_top``
     - shift
     - slow
     - setup
     - +22.5874
     - +22.5907
     - +0.0033
   * - ``lfsu_top``
     - shift
     - slow
     - hold
     - +0.2430
     - +0.2430
     - 0.0000
   * - ``lfsu_top``
     - shift
     - fast
     - setup
     - +26.7051
     - +26.7074
     - +0.0023
   * - ``lfsu_top``
     - shift
     - fast
     - hold
     - +0.0738
     - +0.0738
     - 0.0000

::

  check_views_sdc: every figure within 5 ps of sign-off: PASS

Not checked
-----------

The top's reference pins were not compared across corners one by one, as the
partition's were. The top's stand-alone figures with the partition's hand-off
Liberty views are not held to sign-off's, since those views differ from the
flow's on purpose.

The typical corner was not timed stand-alone, since sign-off's slow and fast
figures are the bars. Only the worst setup and hold slack of each session were
compared, not each endpoint, and pulse width, slew, capacitance and fanout
limits were not compared. The views were read only in OpenSTA. The loads,
drivers and case analysis were not read in another tool, whose reading of
``set_timing_derate`` without ``-cell_delay`` and ``-net_delay`` and of
``-reference_pin`` may differ.
