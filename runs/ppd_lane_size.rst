==============================
ppd_lane: synthesis by unit
==============================

1. Counts
=========

Table 1 gives the logic cells of ``ppd_lane`` by unit at its first
synthesis and at the later synthesis runs, beside ``ppd`` and the plan
of 45,000 logic cells. Each unit is synthesized alone with the flow's
mapping and the hierarchy kept, so the totals by unit exceed the flat
figures by the optimization across units that the flat synthesis makes.
The flat totals of commits 54c7199 and 0caa17e are those of runs r15
and r16, and those of commits a77ac62 and bfacbd3 those of runs r18 and
r20 (``make LEVEL=ppd_lane grt`` in fresh clones, logic cells without
buffers and ties in ``1_synth_cells.txt``).

.. table:: Table 1. Logic cells by unit

   ====================  ==========  ===========  ===========  ==========  ==========  ==========
   Unit                  ppd         Planned      First        683fa6c     54c7199     0caa17e
                                     change       synthesis                (run r15)   (run r16)
   ====================  ==========  ===========  ===========  ==========  ==========  ==========
   Read side             16,439      +5,440       39,348       22,436      25,440      26,631
   Pointer capture       19,039      (read side)  19,427       19,434      19,415      19,669
   Context loop          1,775       +330         4,750        4,750       4,765       4,894
   Aligners              4,836       (read side)  2,664        2,664       2,676       2,676
   Ingress               882         0            1,101        1,098       2,058       2,193
   Egress                391         0            391          391         391         391
   Register bridge       356         0            356          356         356         356
   Registers             319         0            336          302         303         311
   Window capture        321         0            253          253         253         253
   Reset synchronizers   12          0            12           12          12          12
   Total by unit         44,370      +5,770       68,638       51,696      55,669      57,386
   Total, flat           39,235      +5,765       65,096       49,871      53,593      55,254
   Flip-flops, flat      12,263      +3,840       18,526       16,030      17,195      17,519
   ====================  ==========  ===========  ===========  ==========  ==========  ==========

The first synthesis was 20,096 logic cells (45%) over the plan. Its
read side kept the span's fields per channel and selected them at the
macro stage, 16,912 logic cells more than the reduced read side of
commit 683fa6c, whose synthesis replaced the plan as the level's size.
Table 2 gives the flat synthesis of later RTL.

.. table:: Table 2. Flat synthesis of later RTL

   ==========  ==========  ============  ============  ==========
   RTL         Run         Logic cells   Cells in all  Buffers
   ==========  ==========  ============  ============  ==========
   a77ac62     r18         55,388        110,091       54,701
   bfacbd3     r20         55,434        110,188       54,752
   ==========  ==========  ============  ============  ==========

2. Not checked
==============

The counts by unit of commits a77ac62 and bfacbd3 were not taken, only
their flat totals.
