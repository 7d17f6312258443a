Runs
====

==========================  =================  ==========  ========  ======  ========  =====  ================
run                         stage reached      WNS (ns)    TNS (ns)  hold    overflow  DRC    area (um2)
==========================  =================  ==========  ========  ======  ========  =====  ================
`part_place_trial`_         detailed place     +0.643      0         n/r     n/r       n/r    938,496 (56.0%)
`part_route_first`_ run 4   routed, GDS        +0.118      0         +0.021  0         0      983,456 (58.7%)
`part_signoff`_ run 3       SIGNOFF PASS       +0.876      0         +0.042  0         0      cells 302,210
`top_place_trial`_ plain    detailed place     -0.022      -0.022    n/r     n/r       n/r    die 8,630,105
`top_place_trial`_ scan     detailed place     -0.102      -0.102    n/r     n/r       n/r    die 8,630,105
`top_route_first`_          GDS, DRC open      -9.516      -553.4    -1.670  1,729     2,141  die 8,630,105
`top_route_second`_         GDS                +0.50       0         +0.10   0         0      die 9,243,590
`top_signoff_first`_        SIGNOFF FAIL       -0.395      n/r       -2.016  0         0      cells 427,044
`top_signoff_second`_ 1     SIGNOFF FAIL       -0.071      n/r       +0.062  0         0      cells 421,721
`top_eco`_ before           routed, GDS        -0.166      n/r       +0.035  0         0      die 9,243,590
`top_eco`_ after            SIGNOFF PASS       +0.137      0         +0.026  0         0      cells 420,582
`top_signoff_second`_ D     SIGNOFF OPEN       +0.109      0         +0.051  0         0      cells 420,959
`liberty_revision`_ kit     flat timing        -0.085      -0.530    +0.025  n/r       n/r    n/r
`closure_trial`_ E part     SIGNOFF PASS       +0.896      0         +0.045  0         0      cells 306,527
`closure_trial`_ E top      30 passed          +0.155      0         +0.033  0         0      cells 417,359
`release_1_0`_ part         SIGNOFF PASS       +0.134      0         +0.043  0         0      cells 308,067
`release_1_0`_ top          SIGNOFF PASS       +0.106      0         +0.031  0         0      cells 418,656
`release_1_1`_ part         SIGNOFF PASS       +0.134      0         +0.045  0         0      cells 308,116
`release_1_1`_ top          SIGNOFF PASS       +0.062      0         +0.065  0         0      cells 418,495
`release_1_2`_ part         SIGNOFF PASS       +0.134      0         +0.045  0         0      cells 308,116
`release_1_2`_ top          SIGNOFF PASS       +0.260      0         +0.028  0         0      cells 419,072
`release_1_3`_ part         SIGNOFF PASS       +0.134      0         +0.045  0         0      cells 308,116
`release_1_3`_ top          SIGNOFF PASS       +0.273      0         +0.074  0         0      cells 419,761
`release_1_4`_ part         SIGNOFF PASS       +0.134      0         +0.045  0         0      cells 308,116
`release_1_4`_ top          SIGNOFF PASS       +0.119      0         +0.073  0         0      cells 453,680
`rtl_mends`_ top first      detailed place     n/r         n/r       n/r     n/r       n/r    stopped, DPL-0008
`void_frames`_ run 1        global route       n/r         n/r       n/r     343       n/r    stopped, GRT-0116
`void_frames`_ run 3 ECO    routed, GDS        +0.248      0         +0.068  0         0      die 9,243,590
`void_frames`_ chain trial  routed, GDS        -0.290      n/r       +0.093  0         0      dropped
`release_1_5`_ part         SIGNOFF PASS       +0.134      0         +0.045  0         0      cells 308,116
`release_1_5`_ top          SIGNOFF PASS       +0.248      0         +0.068  0         0      cells 462,953
`disabled_start`_ rounds    routed, GDS        +0.111      0         +0.078  0         0      kit -0.029
`disabled_start`_ final     routed, GDS        +0.143      0         +0.078  0         0      die 9,243,590
`release_1_6`_ part         SIGNOFF PASS       +0.134      0         +0.045  0         0      cells 308,116
`release_1_6`_ top          SIGNOFF PASS       +0.143      0         +0.059  0         0      cells 460,526
==========================  =================  ==========  ========  ======  ========  =====  ================

Slack is at the slow corner with ideal clocks, 5% derates and 0.25 ns setup
uncertainty. "n/r" marks a figure that the stage does not produce yet (hold,
global-route overflow and DRC come with the clock tree and routing). Routed
rows give the flow's slack after extraction, with the tree propagated, and hold
at the fast corner. Their DRC is the router's count, not the kit's decks.
Sign-off rows give sign-off's own slack (its extraction and corners), and the
ECO rows the ECO stage's extraction, which matched sign-off's within 5 ps
before the change; "cells" is sign-off's cell area in um2 (the top's own cells).
The ``closure_trial`` top row passed 30 checks and failed only the pending row of the port skew, which nothing failed
under any more; the row was removed.
The ``disabled_start`` rounds row is the ECO's two rounds, before its final edits; "kit" is its
setup with the kit's Liberty 0.1.4.
The ``liberty_revision`` row is flat timing of run D's sign-off outputs with
the kit's later standard-cell Liberty (0.1.4) in place of the platform's.

.. _release_1_1: release_1_1.rst
.. _release_1_2: release_1_2.rst
.. _release_1_3: release_1_3.rst
.. _release_1_4: release_1_4.rst
.. _rtl_mends: rtl_mends.rst
.. _void_frames: void_frames.rst
.. _release_1_5: release_1_5.rst
.. _disabled_start: disabled_start.rst
.. _release_1_6: release_1_6.rst
.. _part_place_trial: part_place_trial.rst
.. _part_route_first: part_route_first.rst
.. _part_signoff: part_signoff.rst
.. _top_place_trial: top_place_trial.rst
.. _top_route_first: top_route_first.rst
.. _top_route_second: top_route_second.rst
.. _top_signoff_first: top_signoff_first.rst
.. _top_signoff_second: top_signoff_second.rst
.. _top_eco: top_eco.rst
.. _liberty_revision: liberty_revision.rst
.. _closure_trial: closure_trial.rst
.. _release_1_0: release_1_0.rst
