==========================================================
noia-PPD ppd_lane: Lane-Cut Window Derivative
==========================================================

1. Design
=========

``ppd_lane`` is a second memory configuration of the noia-PPD block in
which the payload window is cut by lane, so that each lane reads its own
window macro at a row that follows the backlog of its channel, and the
spread leak plan replaces the leak cap.

2. Payload window
=================

2.1 Position map and byte write
-------------------------------

2.2 Read rows
-------------

2.3 Pair registers
------------------

3. Emission
===========

3.1 Window at every backlog
---------------------------

3.2 X and S
-----------

3.3 Read lead
-------------

4. Loop result and read side
============================

4.1 Result coding
-----------------

4.2 Leak slots
--------------

4.3 SPE-start flag
------------------

4.4 Slips, AIS and missed results
---------------------------------

5. Spread leak plan as built
============================

5.1 Plan state
--------------

5.2 Rule
--------

5.3 Groups
----------

6. Context loop
===============

6.1 Plan-state macro
--------------------

6.2 Schedule
------------

6.3 Deadline
------------

7. Latency and throughput
=========================

8. Registers
============

9. Pointer jitter
=================

10. Implementation
==================

10.1 Units
----------

10.2 Datapath pipeline
----------------------

10.3 Size by unit
-----------------

11. Floorplan
=============

11.1 Outline and utilization
----------------------------

11.2 Macros and channels
------------------------

11.3 Pins
---------
