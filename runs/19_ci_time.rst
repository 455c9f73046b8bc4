Run 19: CI timed alone
======================

CI was timed on a clean clone with nothing else running on the machine, as
the requirements ask, against their aim of 20 minutes. Each run was ``bash
.ci/run`` in a fresh clone of the working repository with an empty ``HOME``
and build folder, on the machine's 15 cores, three lanes side by side, each
sign-off step at five threads.

First timing, commit 36cec67
----------------------------

The metal-only ECO level's three steps (its patched synthesis, ``--only
lock,design,bench`` and ``--early`` on its synthesis) had joined the end of
the RTL lane::

  lane layout_lane done (840 s)
  lane levels_lane done (935 s)
  lane rtl_lane done (949 s)
  wall time 949 s, step times add up to 2724 s
  29 passed, 0 failed

.. list-table:: Steps of each lane (s)
   :header-rows: 1

   * - Lane
     - Steps
   * - layout
     - layout 56, equivalence 36, early 352, floorplan 11, scan-shift 3,
       targets 1, four-lane-synth 20, four-lane-function 78,
       four-lane-bench-probes 21, four-lane-early 262
   * - levels
     - eco-synth 25, eco-function 383, eco-early 235, grade-synth 27,
       grade-function 78, grade-early 187
   * - RTL
     - four-lane-source 0, model 50, cases 9, openjpeg 8, unit-pass-engine
       38, unit-lane 25, unit-periphery 79, bench-probes 14, reset-xcheck 1,
       signoff-function 376, metal-eco-synth 22, metal-eco-function 73,
       metal-eco-early 254

CI took 15.8 minutes, within the 20 minutes aimed at. The ECO's steps took
349 s and made the RTL lane the longest, 14 s over the levels lane, whose
steps (the release 1.1 ECO level's mutants and early sign-off, then the
grade's) set CI's time without them. The earlier trial of 1,851 s had run on
a machine loaded by other work.

Second timing, commit db84ac8
-------------------------------

The periphery's unit bench (79 s) moved from the RTL lane to the end of the
layout lane, so that the ECO's steps no longer lengthen the longest lane.

::

  lane rtl_lane done (771 s)
  lane layout_lane done (779 s)
  lane levels_lane done (824 s)
  wall time 824 s, step times add up to 2374 s
  29 passed, 0 failed

.. list-table:: Steps of each lane (s)
   :header-rows: 1

   * - Lane
     - Steps
   * - layout
     - layout 50, equivalence 34, early 318, floorplan 8, scan-shift 2,
       targets 1, four-lane-synth 15, four-lane-function 51,
       four-lane-bench-probes 10, four-lane-early 223, unit-periphery 67
   * - levels
     - eco-synth 23, eco-function 379, eco-early 150, grade-synth 23,
       grade-function 65, grade-early 184
   * - RTL
     - four-lane-source 0, model 45, cases 7, openjpeg 7, unit-pass-engine
       39, unit-lane 30, bench-probes 19, reset-xcheck 0, signoff-function
       327, metal-eco-synth 16, metal-eco-function 58, metal-eco-early 223

CI took 13.7 minutes, under the 20 minutes aimed at. The longest lane is again
the levels lane, which the ECO level does not touch: the release 1.1 ECO
level's coverage and mutants (379 s) and the two early sign-off runs of the
release 1.1 ECO and the grade. The RTL lane with the metal-only ECO's steps
ended 53 s before it. Step times vary by some tens of seconds from run to run
on the same machine (the release 1.1 ECO's early sign-off took 235 s in the
first timing and 150 s in the second), so the lanes' order may change between
runs; the lanes now end within 53 s of each other.

