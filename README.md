# noia-PPD

noia-PPD is the STS-192 receive pointer processor and desynchronizer of a
SONET/SDH multiservice mapper. It takes the byte-interleaved STS-192 stream
from the line framer as 12-byte words, interprets the pointer of each of the
192 STS-1s once per frame, and hands each STS-1 payload to the low-order
demapper as a bit stream whose one-bit leaks spread every pointer
justification over later frames. It is one flat block, `ppd`, on IHP SG13G2
at 138.24 MHz under the long-life set-up (20 years at 125 C), with nine
two-port window SRAMs and one single-port context SRAM. A derivative,
`ppd_lane`, cuts the window by lane (twelve two-port macros, one per lane,
and a second single-port macro for the plan state), so that each channel
can hold the backlog of the spread leak plan that meets the pointer jitter
limits. It builds beside `ppd` from the same repository.

![Units of run r23](runs/r23_units.png)

The placed cells of run r23 by unit (green ingress, yellow pointer capture,
cyan window read capture, magenta read side, red aligners and egress, dark
green loop, dark magenta registers and bridge, grey clock tree, repair and
tie cells), with the window macros stacked on the west and east core edges
and the context macro in the south-east corner. The routed view is
`runs/r23_final.png`.

## Status

Release 1.2 signs off at `ppd` with run r23 (runs/r23.rst), `make
signoff THREADS=8 RECORD=1` in a fresh clone of commit 094aac9: `SIGNOFF
PASS ppd`, and every own check of `make signoff` passed (`15 passed, 0
failed`), the clock-trunk report under the new definition included.
Release 1.2 takes four repairs of release 1.1 (design review, section
7). After a moved frame start every channel of `ppd` now resynchronizes
with the loop, as in `ppd_lane`. A CHAN_STATUS write that `reg_rst_n`
withdraws while it waits for the loop is never made, at both levels.
CONFIG.leak_cap 0 and 1 act as 2, so that no setting refuses a legal
justification burst. Every clock net that drives a buffer, an inverter
or a clock gate is a clock trunk, routed on Metal4 and Metal5 at twice
minimum width and spacing and measured by the trunk report. The layout
is a new run of the flow in the frozen outline, so no ECO script or
metal patch of release 1.1's layout is needed or kept.

One target of the requirements is still missed and is not judged by
sign-off. The pointer jitter of the leak plan (`signoff/pending`, row
`leak_jitter`) needs backlog storage that does not fit the ten macros
and the frozen outline, so it stays open at `ppd` (specification,
section 7.6). The derivative `ppd_lane` below carries that storage and
the spread plan. The bench takes 52 s for its runs in sign-off, over
the 40 s that the sign-off command asks for. The table gives release
1.2's figures, each with the run that made it (runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 7.234 ns at slow, 1.08 V, 125 C, with end-of-life derate | setup +0.197 ns (func, slow) | r23 |
| Hold | met at every corner | +0.065 ns (fast), +0.120 ns (slow) | r23 |
| Register port, scan shift | 20 ns, 40 ns | met (shift setup +17.848 ns) | r23 |
| Latency | constant, at most 384 words | 373 words, constant | r23 (bench) |
| Throughput | one word in, one out per cycle | 1.0 egress word per ingress word | r23 (bench) |
| Bench time | 40 s for all runs (sign-off command) | 52 s for 11 runs (missed) | r23 |
| Size | about 31,000 cells | 40,243 logic cells; 63,689 placed cells with tree, repair, ties and scan | r23 |
| Starting utilization | 53% | 53.33% | r23 |
| Outline | frozen at 2370.24 x 1481.76 um (3,512,127 um2) | 2370.24 x 1481.76 um (3,512,126.8 um2) | r23 |
| Maximum transition | 0.6 ns data, 0.4 ns clock | 0 pins over (43 before the ECO stage) | r23 |
| Clock slew at sign-off | 150 ps at typical | 103.2 ps | r23 |
| Clock tree | targets of specification 13.1 | met at slow and fast: clk skew 0.234 and 0.147 ns, insertion 2.686 and 1.247 ns; reg_clk skew 0.010 and 0.010 ns; 720 hold buffers | r23 |
| Static IR drop | within 3% per rail | 0.14% (1.65 mV), 310 feed points per rail | r23 |
| Power | not a target | 144.2 mW on the workload | r23 |
| Clock-trunk rule | Metal4/Metal5, 2x width and spacing | trunk report passes on the trunk stage's and the final database: 2,895 trunks, nets into clock gates included, 0 of 16,522 segments off the rule, 0 of 19,710 segments and patches too close; a net into clock gates drawn again at minimum width on Metal2 and Metal3 fails it (15 segments) | r23 |
| Scan | 8 chains, balanced within 10% | 8 chains of 1,538 to 1,539, 2 lockup latches; shift simulation passes | r23 |
| DRC, LVS, antennas | clean | clean (0 DRC faults in the kit's deck) | r23 |
| Coverage | 90% lines and branches | 100% lines, 99.74% branches | r23 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 (survivors: verification, section 5) | r23 |
| RTL against model | equal | every egress word and register read equal in 23 cases, `altered_leak_slots` rejected | `make model-check`, 3dfc103 |
| Pointer jitter | the standard's limits | every test sequence misses its DS3 limit | `make jitter`, 1758ae3 |

Closed since release 1.1 (run r13): the four faults of the design
review, section 7, and run r22's `reg_clk` skew of 0.055 ns at the fast
corner. Closed since release 1.0 (run r07): the slew limit (106 pins over
before), the hold miss of run r08, the clock report's skew targets
(0.505 and 0.313 ns in run r08), the clock-trunk rule (3,667 of 11,532
segments off the rule in run r08) and the frozen outline (one site column
wider in run r07).

## Derivative ppd_lane

`ppd_lane` is a second memory configuration of the block for the same place
on the chip's spine, in a die of its own (specification noia-PPD ppd_lane,
`doc/ppd_lane.rst`). Its window is twelve `RM_IHPSG13_2P_256x16_c2_bm_bist`, one per lane, each read
at a row that follows its channel's backlog of -32 to +32 bits, with a
16-bit pair register per channel. Its loop carries the spread leak plan,
whose plan state sits in an `RM_IHPSG13_1P_256x48_c2_bm_bist` beside the
context macro. Ports, registers (two fields change, interface section 6),
clocks, modes, pin edges and order, and every target are those of `ppd`.
Its die, 2525.28 x 1580.04 um, is 155.04 um wider and 98.28 um taller than
`ppd`'s, so every pin moves: north and south by centring with their pitch
kept, the register pins north at 3.36 um (integration notes, section 11).
`ppd` with its parameters at their defaults synthesizes to run r22's
netlist, byte for byte (`make ppd-netlist`). Two of the repairs apply to
`ppd_lane` too, the withdrawn CHAN_STATUS write in its RTL and the trunk
definition in the shared flow, and it has not been laid out with them.

The derivative is not signed off. It has its specification, a review of
it (design review, section 6), the reference model, the RTL, a testbench
and trial placements with global route. It has not been routed. The table
below gives its state against the targets that the trials can judge.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pointer jitter | the standard's limits (specification Table 8), through the demapper's smoothing | every sequence and sweep family passes through 8 Hz, no slip (single 0.293 UIpp against 0.3) | `make jitter-lane`, model, 34ef34f |
| RTL against model | equal | every egress word and register read equal in 14 cases | `make model-check-lane`, 7157684 |
| Latency | constant, at most 384 words | 374 words, constant | CI of a clean clone of 99f620b |
| Throughput | one word in, one out per cycle | 1.0000 | CI of a clean clone of 99f620b |
| Bench time | 40 s for all runs | 179 s (missed; `estimate` alone needs 125 frames at about 0.9 s a frame) | CI of a clean clone of 99f620b |
| Coverage | 90% lines and branches | 99.53% lines (1,262 of 1,268), 97.59% branches (527 of 540) | CI of a clean clone of 99f620b |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (survivors 1 and 32, which no port shows) | CI of a clean clone of 99f620b |
| Size | 45,000 logic cells planned, ceiling 90,000 (size check at most 135,000) | 55,374 cells, buffers and ties aside; 110,080 in all, 17,556 registers (first synthesis 65,096 logic cells) | `signoff run --only size` on the synthesis of r18 (a77ac62) |
| Starting utilization | 53% in its own outline at 1.6:1 | 53.00% in a core of 2502.24 x 1557.36 um (60.26% in `ppd`'s outline, r16); floorplan check passes | r18 (outline e59c3c9) |
| Global route | no overflow | 0 after 5 extra rounds, 34.99% of the resources (r18: 5 rounds, 35.03%; r16 in `ppd`'s outline: 89 rounds, 43.70%) | r20 (bfacbd3) |
| Placed setup, slow | within 5% of the period (-0.36 ns) | +0.144 ns; +0.064 ns after clock tree and hold repair, -0.031 ns after repair at route (r18 on a77ac62: -0.511 ns) | r20 (bfacbd3) |
| Static IR drop | within 3% per rail | not analysed; feed points for the level's die written: 363 VDD, 330 VSS on 33 straps each | a6a56d0 |

Runs r14 to r16 placed the RTL in `ppd`'s outline. Placed setup rose from
-2.484 ns (r14) to -0.892 ns (r16) as the RTL took out the long paths of
each trial, but at 60.26% run r16 showed the outline at its limit: 70.5%
placed density outside the channels, legalizer moves of up to 430 um and a
global route that cleared its overflow only by dropping a trunk's rule
(runs/r16.rst). Run r17 placed the same netlist in the 53% outline at 58.6%
density outside the channels (runs/r17.rst), so the level takes that
outline (e59c3c9). Run r18 (a77ac62 in a fresh clone of a6a56d0) routes it
globally in 5 extra rounds, with legalizer moves of 38.5 um at most, and
misses placed setup only on the spread planner's five-term sum of the rate
phase less the moved estimate (runs/r18.rst). Commits 316eb3a and bfacbd3
form two of those terms a stage earlier, with the planner's outputs proved
equal, and run r20 places that RTL in the same outline with +0.144 ns of
setup and routes it globally with no overflow after 5 extra rounds
(runs/r20.rst).

## Release 1.2

Release 1.2 is the commit that adds this section, and run r23 is its
sign-off run: `make signoff THREADS=8 RECORD=1` in a fresh clone of main
at commit 094aac9, with the checkpoints of stages 1 to 8 copied from run
r22's build folder, whose inputs are the same. The release commit
differs from 094aac9 in documents and run records, in the sign-off
figures that run r23 recorded (`runs/signoff.csv`). No flow stage reads
them.

- Verdict: `SIGNOFF PASS ppd: 29 passed; not applicable: frozen,
  rebuilt, levels, faults, record`. Own checks: `15 passed, 0 failed`
  (utilization, chain trace, scan shift, four-state run, clock report,
  trunk report on the trunk stage's and the final database, each with
  its bad-input case, and the trunk report's case of a net into clock
  gates at minimum width).
- Hand-off views from run r23's database (`make handoff-views
  handoff-check`), read back in fresh sessions (runs/r23.rst and the
  integration notes, section 8).
- Changes since release 1.1 (commit 35e2999): the four repairs of the
  design review, section 7, in the RTL of both levels (commit 3dfc103)
  and in the clock-trunk definition of the flow, and the `reg_clk` root
  buffer placed after the tree at the point nearest its farthest leaf
  (commit 094aac9).
- Listed miss: the pointer jitter (`signoff/pending`, `leak_jitter`).

## Release 1.1

Release 1.1 is the commit that adds this section, and run r13 is its
sign-off run: `make signoff THREADS=8` in a fresh clone of main at commit
95e779b, with an empty build folder. The release commit differs from
95e779b in documents and run records, in the sign-off figures that run
r13 recorded (`runs/signoff.csv`), and in the last line of
`tests/signoff.sh` (commit 27500e3), which had ended run r13's `make
signoff` with an error although sign-off passed and every own check
passed. No flow stage reads either file.

- Verdict: `SIGNOFF PASS ppd: 29 passed; not applicable: frozen,
  rebuilt, levels, faults, record`. Own checks: `14
  passed, 0 failed` (utilization, chain trace, scan shift, four-state
  run, clock report, trunk report on the trunk stage's and the final
  database, each with its bad-input case).
- Hand-off views from run r13's database (`make handoff-views
  handoff-check`), read back in fresh sessions (runs/r13.rst and the
  integration notes, section 8).
- Changes since release 1.0 (commit 9ffbfd2), all in the flow and its
  checks, on the same RTL, testbench and constraints: the clock tree is
  trimmed against the skew targets of specification 13.1 at both
  corners; the clock trunks are routed first and alone on Metal4 and
  Metal5 at twice minimum width and spacing, in a stage of their own,
  then given their antenna diodes and spaced to the rule, each trunk
  that changes being routed again with the others held; the full route
  and the ECO stage hold the trunks with the router's patches; a
  scripted ECO stage on the routed extraction repairs slew and
  capacitance, setup and hold in up to three rounds; and the trunk
  report measures spacing and the router's patches. The model gained
  the spread leak plan of specification 7.6 (`make jitter`), which the
  RTL does not build.
- Listed miss: the pointer jitter (`signoff/pending`, `leak_jitter`).

## Release 1.0

Release 1.0 is the commit that adds this section, and run r07 is its
sign-off run: `make signoff` in a fresh clone of main at commit ed3f962.
The release commit differs from ed3f962 in documents, in the own-check
scripts and the picture stage, and in commit 96244dd. Two of the own
checks failed in run r07 on faults of their scripts, and the fixed
scripts of commits 7042b24 and 5d5e6db were run again on run r07's
database. The fixed chain check is also sourced by the stitch stage, so
a rebuild runs that stage and those after it again, though the check
changes no cell or net. Commit 96244dd keeps the frozen outline whatever
the synthesis gives and leaves a 30% slew margin in the last repair at
global route. Run r08 built it in a fresh clone and signed it off
(runs/r08.rst, `SIGNOFF FAIL`, 25 passed): the outline is kept, setup is
+0.303 ns and the slew misses fall to 29, with one hold miss of 1.6 ps,
and the own clock report misses its skew target by 5 ps at slow. The
views and figures of this release are run r07's.

- Verdict of run r07: `SIGNOFF FAIL ppd (not signed off): 24 passed;
  failed: antenna, slack, clocks, goals; open: electrical`. The block is
  not signed off.
- Own checks on run r07's database: utilization, chain trace, scan shift,
  four-state run and clock report pass, each with its case; the trunk
  report fails.
- Hand-off views from run r07's database (`make handoff-views
  handoff-check`): GDS, netlists with and without supply pins, abstract
  LEF, Liberty at slow and fast, SPEF at both corners, SDC for each mode
  and corner, the long-life set-up files, the pin order and the timing,
  slew and IR reports. Their read-back is in `runs/r07_handoff.rst` and the
  integration notes.
- Listed misses: `signoff/pending` (slew limit, outline, trunk rule,
  pointer jitter).

## RTL freeze

The RTL of commit e8f42e0 was frozen, with the outline that its synthesis
gave at 53% starting utilization and 1.6:1: a core of 2347.20 x 1459.08 um
and a die of 2370.24 x 1481.76 um (3,512,127 um2), now a locked goal. One
change followed from the design review (case S2-1): the CONFIG field
`slot_order` selects the time-slot numbering (commit a018af2, 141 more
logic cells).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (tops `ppd` and `ppd_lane`) |
| `designs/` | Design file of `ppd_lane` (`ppd`'s is `design.json`) |
| `tb/` | Self-checking top-level testbenches of both levels, sharing a package and include files |
| `model/` | Word-level reference model, SONET frame generator and pointer jitter analysis (Python) |
| `tests/` | RTL-to-model comparison, unit benches, scan shift and four-state simulations, the check of `ppd`'s netlist, hand-off read-back, test cases, the CI and sign-off scripts |
| `constraints/` | SDC for the modes `func` and `shift`, the long-life set-up, and the exceptions of the inserted scan chains |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the pin order and the own reports |
| `signoff/` | Sign-off configuration, the specification's limits and the pending misses |
| `doc/` | Specification, interface, design review, verification, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (sign-off; only
`SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD, KLayout,
Verilator 5, Icarus Verilog, Python 3.11 with numpy, and the IHP SG13G2
kit under `$PDK_ROOT`. The flow
reads the kit and the OpenROAD flow platform files in place and copies none
of them.

## Building and testing

The test command, which CI runs, is

    make ci

It runs, for each level side by side, `signoff run signoff/LEVEL.toml
--only lock,design,bench,coverage,mutants`, the comparison of the RTL with
the reference model (`make model-check`, `make model-check-lane`), the flow
through placement and scan stitching (`make LEVEL=... stitch`), the
floorplan, chain, scan shift and starting-utilization checks with the bad
inputs that each must reject, and `signoff run --early` on the stitched
database, and for `ppd` the check that its netlist is run r22's (`make
ppd-netlist`) with its bad input (`make ppd-netlist-case`). It ends with a
line `N passed, N failed`.

`LEVEL` selects the level of every flow target (`ppd` by default, or
`ppd_lane`, which builds into `build/ppd_lane/`). `make jitter-lane` gives
the pointer jitter table and sweep of `ppd_lane` from its model's emitted
stream (about an hour), and `make jitter-rtl-lane` compares the RTL's
emissions with the model's on two jitter sequences.

    make signoff

rebuilds every stage to the GDS (`make gds`), runs `signoff run
signoff/ppd.toml` whole, in both modes at every corner, and then the
project's own checks on the final database and netlist: the scan chain trace
and shift simulation through every chain, the four-state simulation in
Icarus, the starting-utilization measure, the clock report and the
clock-trunk report, each with its bad-input case (two for the trunk
report: a spacing fault, and a net into clock gates drawn again at
minimum width on Metal2 and Metal3). `make signoff RECORD=1` also writes
`runs/signoff.csv` again, for a layout that was meant to change. At `THREADS=8` it
takes about two and a half hours: 93 minutes of flow, 40 of sign-off and
12 of own checks in run r12. `make handoff` builds the hand-off views into `build/flow/handoff/`
and reads each back (integration notes, section on the views). `make
jitter` runs the pointer jitter analysis, and `make clock-report` the clock
report of the tree.

A stage is rerun only when the content of its inputs changes. `THREADS` sets
the OpenROAD thread count (4 by default). The design is one flat level, so
flat timing across a hierarchy does not apply.
