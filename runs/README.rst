==============
noia-PPD Runs
==============

Each run that decided something has a record in this folder. Table 1
lists them. WNS and TNS are setup at the slow corner with the end-of-life
derate (ideal clocks before the clock tree), hold at the same stage, and
area is the standard-cell area without macros. From run r03 on, WNS and
hold are sign-off's worst over every mode and corner on the extracted
layout, and DRC is the kit's deck on the GDS.

.. table:: Table 1. Runs

   =====  ==========  ==========  ================  =========  ==========  =========  ========  ==========  ================================
   Run    RTL         Stage       WNS (ns)          TNS (ns)   Hold (ns)   Overflow   DRC       Area (um2)  Result
   =====  ==========  ==========  ================  =========  ==========  =========  ========  ==========  ================================
   r01    419c581     placement   -4.271            -1703.6    -0.597      not run    not run   810,676     capture read and broadcast
                                                                                                            enables found; RTL pipelined
   r02a   0c79c78     placement   -0.537            -6.696     -0.596      not run    not run   943,956     window read from macro (1, 2)
   r02b   0c79c78     placement   +0.661            0.000      -0.596      not run    not run   943,956     capture moved beside its macro
   r03a   e8f42e0     global      not timed         not timed  not timed   3,095      not run   not timed   channel blockages, three rounds
                      route
   r03b   e8f42e0     global      not timed         not timed  not timed   3,323      not run   not timed   with routability-driven placement
                      route
   r03    e8f42e0     sign-off    -3.807            not read   -0.998      0          0         1,470,811   lockup crossing unbounded,
                                                                                                            estimates missed slews
   r03b   e8f42e0     sign-off    -0.785            -8.890     -0.086      0          0         1,470,811   layout of r03 with the scan
                      (partial)                                                                             exceptions and latch allowance
   r04    e8f42e0     sign-off    -6.674            not read   -0.075      0          not run   not read    repair on the routed design;
                      (partial)                                                                             unsized new nets, taken out
   r05    e8f42e0     repair      +0.040 (est.)     0.000      +0.007      GRT-0232   not run   not read    estimates too fast; stopped
   r06    e8f42e0     global      -0.148 (est.)     -0.305     +0.030      0          not run   1,496,381   the kit's parasitics in the
                      route                                                                                 estimates; correlation
   r07    a018af2     sign-off    +0.249            0.000      +0.033      0          0         1,390,090   setup, hold, clocks, antennas
                                                                                                            met; 106 slew pins, die over
   r08    a018af2     sign-off    +0.303            0.000      -0.002      0          0         1,394,885   outline kept; 29 slew pins,
                                                                                                            one hold miss of 1.6 ps
   r09    a018af2     sign-off    not read          not read   not read    0          not read  1,404,144   trunks held without their
                      (partial)                                                                             patches: 100 shorts, 525
                                                                                                            routing markers
   r10    a018af2     sign-off    not given         not given  not given   0          611       not read    428 trunks open after the trunk
                                                                                                            diode round; patches held,
                                                                                                            trunk report and ECO clean
   r12    a018af2     sign-off    +0.209            0.000      +0.066      0          0         1,404,204   every trunk whole; fails only
                                                                                                            on four stale pending rows
   r13    a018af2     sign-off    +0.209            0.000      +0.066      0          0         1,404,204   SIGNOFF PASS, release 1.1
   r21    908ff90     sign-off    +0.182            0.000      +0.065      0 (11      0         1,456,074   FAIL on the bench's states
                                                                           rounds)                          fault only; one-hot select at
                                                                                                            53.97% fails the floorplan
                                                                                                            check; new trunk rule met
   r22    3dfc103     sign-off    +0.110            0.000      +0.068      0 (10      0         1,426,472   SIGNOFF PASS; own checks 14 of
                                                                           rounds)                          15, reg_clk skew 0.055 ns at
                                                                                                            fast against 0.05
   r23    3dfc103     sign-off    +0.197            0.000      +0.065      0 (10      0         1,426,447   SIGNOFF PASS, release 1.2;
                                                                           rounds)                          reg_clk root moved (094aac9),
                                                                                                            own checks 15 of 15
   =====  ==========  ==========  ================  =========  ==========  =========  ========  ==========  ================================

Table 2 lists the runs of the level ``ppd_lane``, with the same columns.
Its trials stop at global route, so WNS is taken at placement with ideal
clocks and overflow at the first global route.

.. table:: Table 2. Runs of ppd_lane

   =====  ==========  ==========  ================  =========  ==========  =========  ========  ==========  ================================
   Run    RTL         Stage       WNS (ns)          TNS (ns)   Hold (ns)   Overflow   DRC       Area (um2)  Result
   =====  ==========  ==========  ================  =========  ==========  =========  ========  ==========  ================================
   r14    3ded0ea     global      -2.484            -280.0     -0.646      0          not run   1,479,017   outline of ppd routes; read
                      route                                                                                 address broadcast and spread
                                                                                                            planner too deep
   r15    54c7199     global      -1.169            -25.65     -0.639      0          not run   1,577,563   outline of ppd kept; -0.316 ns
                      route                                                                                 after repair at route; planner
                                                                                                            and frame decode left
   r16    0caa17e     global      -0.892            -13.68     -0.595      0 (89      not run   1,614,255   ppd's outline at its limit: a
                      route                                                rounds)                          trunk NDR dropped, 430 um moves,
                                                                                                            -3.363 ns at route
   r17    0caa17e     placement   -0.883            -11.73     -0.657      not run    not run   1,621,408   53% outline: 58.6% outside
                                                                                                            channels against 70.5% in r16
   r18    a77ac62     global      -0.511            -2.969     -0.667      0 (5       not run   1,621,954   53% outline routes; -0.248 ns
                      route                                                rounds)                          after repair at route, planner
                                                                                                            sum left
   r19    316eb3a     placement   -0.983            -3.746     -0.630      not run    not run   not read    stopped: saturating select
                                                                                                            behind the all-ones compare of E
   r20    bfacbd3     global      +0.144            0.000      -0.616      0 (5       not run   1,627,299   placed setup met; -0.031 ns
                      route                                                rounds)                          after repair at route
   =====  ==========  ==========  ================  =========  ==========  =========  ========  ==========  ================================

``ppd_lane_size.rst`` gives the synthesis counts of ``ppd_lane`` by
unit, from its first synthesis on.

``signoff.csv`` is written by ``signoff run`` and holds the main figures
of run r23. Each later sign-off run compares its figures with it (the
check ``record``, within 2%).
