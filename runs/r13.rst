==================================
Run r13: sign-off of release 1.1
==================================

1. Run
======

``make signoff THREADS=8`` in a fresh clone of main at commit 95e779b,
with an empty build folder, so every stage ran. Commit 95e779b differs
from run r12's commit 86103d5 only in the pending list, which lost the
four rows that run r12 found with nothing under them, so every stage's
key equals run r12's. The final database equals run r12's byte for byte
and its reports are the same. The GDS differs only in the dates of its
library and cell headers (338 records of 8,922,135).
The flow took 84 minutes to the GDS, beside run r12's sign-off and own
checks and a CI run.

Sign-off gave the verdict:

.. code-block:: text

   SIGNOFF PASS ppd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks (``tests/signoff.sh``):

.. code-block:: text

   signoff: utilization passed in 1 s
   signoff: utilization-case passed in 1 s
   signoff: chains passed in 4 s
   signoff: check-chains-case passed in 9 s
   signoff: scan-shift passed in 54 s
   signoff: scan-shift-case passed in 109 s
   signoff: xsim passed in 289 s
   signoff: xsim-case passed in 14 s
   signoff: clock-report passed in 41 s
   signoff: clock-report-case passed in 22 s
   signoff: trunks-pass passed in 6 s
   signoff: trunks passed in 21 s
   signoff: trunks-case passed in 133 s
   signoff: trunks-spacing-case passed in 92 s
   14 passed, 0 failed
   make: *** [Makefile:193: signoff] Error 1

``make signoff`` nevertheless ended with an error. The script's last test
compared the whole verdict line with the bare words ``SIGNOFF PASS``,
while the line goes on with the level's name and counts, so it could
never succeed. No earlier run had passed, so it had not shown. Commit
27500e3 tests the line's start instead, and rejects the verdict lines
of runs r08 (``SIGNOFF OPEN``) and r12 (``SIGNOFF FAIL``) and a line
without a level, with the own checks passed, and the PASS line with one
own check failed. Sign-off itself had been run with ``--record``, since
the clone had no ``runs/signoff.csv``, and wrote the figures that are
now committed there.

To see the fixed script end a passing run with success, the clone was
brought to commit 39364a5 (the fix and ``runs/signoff.csv``) and ``make
signoff THREADS=8`` was run again on the same build. Every stage kept its
checkpoint, sign-off now also compared the figures with the record, and
``make`` ended without an error:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ppd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   14 passed, 0 failed

2. Figures
==========

Table 1 gives sign-off's figures (``build/signoff/ppd/report.json``) and
the flow's final reports.

.. table:: Table 1. Figures of run r13

   ==============================  ======================  ======================
   Figure                          Sign-off                Flow's final reports
   ==============================  ======================  ======================
   Setup, func, slow with ageing   +0.209 ns, TNS 0        +0.060 ns, TNS 0
   Hold, fast unaged               +0.066 ns               +0.032 ns
   Hold, slow                      +0.100 ns               +0.061 ns
   Setup, shift, slow              +17.714 ns              +17.672 ns
   Slew and capacitance misses     0                       0
   Clock slew at typical           136.9 ps                -
   Static IR drop, worst rail      0.14% (1.70 mV)         -
   Power on the workload           140.1 mW                -
   DRC faults (kit's deck)         0                       -
   Placed cells, cell area         61,998, 1,404,204 um2   -
   Wire length                     4,786,015 um            -
   ==============================  ======================  ======================

The ECO stage's table is that of run r12 (29 slew pins and hold -0.012
ns before it, none after two rounds). The clock report passed at both
corners with the figures of run r12, and the trunk report passed on the
trunk stage's and the final database:

.. code-block:: text

   PASS trunks.routed: 0 trunk nets without wires
   PASS trunks.segments: 12439 trunk segments
   PASS trunks.layers_width: 0 of 12439 segments off Metal4/Metal5 or narrower than 2x minimum width
   PASS trunks.spacing: 0 of 14924 segments and patches closer than 2x minimum spacing (Metal4 0.42, Metal5 0.42 um) to another net on their layer

The layout pictures of this run are ``r13_final.png`` and
``r13_units.png``.

3. Hand-off views
=================

``make handoff-views handoff-check THREADS=4`` ran in the same clone on
the run's final database and GDS, beside its sign-off. Every view was
read back in fresh sessions:

.. code-block:: text

   PASS lef.text 1 macro, 351 pins opened, 351 closed, ends with END LIBRARY
   PASS cell_name LEF ['ppd'], GDS top ['ppd']
   PASS outline LEF (0,0;2370240,1481760), GDS (0,0;2370240,1481760) (dbu)
   PASS pins.Metal2 LEF 266 shapes, GDS 266, 0 differ
   PASS pins.Metal3 LEF 83 shapes, GDS 83, 0 differ
   PASS pins.TopMetal1 LEF 62 shapes, GDS 62, 0 differ
   PASS pins.labels 351 of 351 LEF pins labelled in the GDS
   PASS pins.order 349 rows, 349 signal pins in the LEF, 0 off their row
   PASS netlist.func_slow timed with the SDC view and SPEF: setup 0.060 ns, hold 0.061 ns
   PASS model.func_slow 342 endpoints timed through the model: setup 2.177 ns, hold 0.612 ns
   PASS netlist.func_fast timed with the SDC view and SPEF: setup 2.925 ns, hold 0.032 ns
   PASS model.func_fast 342 endpoints timed through the model: setup 3.399 ns, hold 0.230 ns
   PASS netlist.shift_slow timed with the SDC view and SPEF: setup 17.672 ns, hold 0.061 ns
   PASS netlist.shift_fast timed with the SDC view and SPEF: setup 18.942 ns, hold 0.032 ns
   handoff read-back passed

The timing models still hold underated delays, since
``write_timing_model`` leaves the derates out (integration notes,
section 8).

4. Not checked
==============

The pointer jitter is not judged by sign-off and still misses every DS3
limit (``signoff/pending``, ``leak_jitter``). Sign-off notes that the
kit's SRAMs are black boxes to DRC and LVS and that density was not
checked. ``signoff run --release`` was not run.
