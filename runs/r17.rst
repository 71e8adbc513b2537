==================================================
Run r17: ppd_lane in the 53% outline, to placement
==================================================

1. Run
======

``make LEVEL=ppd_lane grt THREADS=8`` in a fresh clone of commit 925c1bd,
so on the RTL of run r16 (0caa17e), with two settings changed in the
clone only: ``frozen_core_size`` empty and ``utilization`` 0.53, so that
the floorplan sizes the core for 53% starting utilization at 1.6:1. The
pin order source was written again for that die: the west pins keep
their 3.36 um pitch, centred above the west stack (y = 1506.54 to
1231.02 um), the north pins are spread by the generator over the wider
edge at 10.08 um, and the south pins keep 9.60 um, centred. The run is
judged here at placement, since the work stopped before its clock tree
and global route ended.

The floorplan measures the same 1,209,383 um2 of cells and 854,277 um2
of macros as run r16, in a core of 2500.32 x 1557.36 um (412 rows) and a
die of 2523.36 x 1580.04 um (1.597:1): 53.00% starting utilization.
The stacks stand as in ppd's outline, so the lane band above them is 98
um deeper and the centre column 153 um wider.

2. Result
=========

Table 1 compares the placements of the same netlist in the two outlines.

.. table:: Table 1. Placement in the two outlines

   ========================  ===============  ===============
   Figure                    r17, 53%         r16, ppd's
   ========================  ===============  ===============
   Setup WNS (ns)            -0.883           -0.892
   Setup TNS (ns)            -11.73           -13.68
   Hold WNS (ns, ideal)      -0.657           -0.595
   Cell area (um2)           1,621,408        1,614,255
   Lane band, west           42.5%            70.1%
   Lane band, centre         61.1%            71.3%
   Lane band, east           40.6%            71.8%
   Centre column             60.5%            70.4%
   Outside the channels      58.6%            70.5%
   ========================  ===============  ===============

Setup fails on the same paths in both outlines, the ingress's next-word
position (-0.883 ns) and the spread planner's ``along_phase_3`` (-0.84
ns), so placed setup is set by the RTL, which commits 9cdb691 and
a77ac62 change after this run. The 53% outline takes the north-west
lane band, where run r16's legalizer moved cells 430 um after the clock
tree, from 70.1% to 42.5%.

.. image:: r17_units.png
   :width: 600

3. Not checked
==============

The clock tree, hold repair and global route of this outline were not
finished, so its overflow is not known. The RTL with the timing fixes of
9cdb691 and a77ac62 was placed in neither outline. The north pins of
this run do not keep ppd's 9.12 um pitch.
