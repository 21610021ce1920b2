..
   ----------------------------------------------------------------------
   runs.rst   Table of layout and sign-off runs
   ----------------------------------------------------------------------

====
Runs
====

Every run that decided something is listed below, newest last. Slack is
setup slack of the core clock at the slow corner (SS, 0.63 V, 100 C) with
5% derates and the specification's uncertainties, from the placement
reports, with ideal clocks. Hold, overflow and DRC columns read "not run"
until the flow routes. Area is the placed standard-cell area without
macros. The records beside this file give cause and fix.

.. table:: Runs of the flow

   =====  ==========  ==============  =========  ==========  ========  ========  =========  ===========  ==========  ========================
   Run    Level       Stage reached   WNS (ps)   TNS (ns)    Hold      Overflow  DRC        Cells        Area (um2)  Record
   =====  ==========  ==============  =========  ==========  ========  ========  =========  ===========  ==========  ========================
   E1     chk_engine  placement       0.0        0.00        not run   not run   not run    41,086       n/a         first_placement.rst
   T1     kepel_chk   placement       -228.6     -109.8      not run   not run   not run    217,184      n/a         first_placement.rst
   T2     kepel_chk   placement       -191.4     -92.0       not run   not run   not run    217,232      n/a         first_placement.rst
   T3     kepel_chk   placement       -53.8      -5.1        not run   not run   not run    127,182      n/a         commit_rebuild.rst
   T4     kepel_chk   placement       -170.2     -27.3       not run   not run   not run    128,500      n/a         segment_bands.rst
   T5     kepel_chk   placement       -27.5      -0.43       not run   not run   not run    131,136      n/a         segment_bands.rst
   E2     chk_engine  placement       0.0        0.00        not run   not run   not run    40,043       5,615       segment_bands.rst
   T6     kepel_chk   placement       -21.6      -0.18       not run   not run   not run    130,363      18,516      segment_bands.rst
   T7     kepel_chk   placement       -66.9      -2.32       not run   not run   not run    131,264      18,568      ring_read.rst
   T8     kepel_chk   placement       0.0        0.00        not run   not run   not run    136,579      19,376      ring_read.rst
   E3     chk_engine  route           0.0        0.00        met       none      16         43,416       5,929       first_route.rst
   E4     chk_engine  GDS             0.0        0.00        met       none      0          43,416       5,929       first_route.rst
   T9     kepel_chk   GDS             -138.5     -35.22      met       none      46         158,174      21,266      first_route.rst
   E5     chk_engine  GDS             0.0        0.00        met       none      0          44,063       5,957       first_route.rst
   T10    kepel_chk   GDS             -141.0     -43.81      met       none      46         162,269      n/a         first_route.rst
   T11    kepel_chk   GDS             -0.9       -0.00       met       none      46         149,366      n/a         first_route.rst
   T12    kepel_chk   GDS             -61.8      -5.87       met       none      0          146,937      20,997      first_route.rst
   T13    kepel_chk   GDS             -44.5      -5.49       met       none      0          149,947      21,176      first_route.rst
   E6     chk_engine  GDS             0.0        0.00        met       none      0          44,158       5,964       first_route.rst
   T14    kepel_chk   GDS             -8.3       -0.04       met       none      0          144,707      20,564      first_route.rst
   T15    kepel_chk   GDS             0.0        0.00        met       none      0          153,539      21,296      first_route.rst
   T16    kepel_chk   GDS             -22.1      -2.20       met       none      0          150,932      21,243      ir_drop.rst
   T17    kepel_chk   GDS             -25.1      -3.16       met       none      8          150,199      n/a         ir_drop.rst
   T18    kepel_chk   GDS             -20.0      -0.99       met       none      15         147,538      n/a         ir_drop.rst
   T19    kepel_chk   GDS             -12.3      -0.41       met       none      0          151,286      21,308      ir_drop.rst
   T20    kepel_chk   GDS             -11.5      -0.68       met       none      0          150,789      21,228      lock_and_eco.rst
   E7     chk_engine  GDS             0.0        0.00        met       none      0          44,571       6,011       rail_vias.rst
   T21    kepel_chk   GDS             -23.0      -1.82       met       none      0          148,601      21,060      rail_vias.rst
   T22    kepel_chk   GDS             -10.2      -0.25       met       none      0          151,729      21,580      rail_vias.rst
   T23    kepel_chk   GDS             -4.0       -0.02       met       none      0          151,864      21,599      rail_vias.rst
   T24    kepel_chk   GDS             -14.7      -0.41       met       not kept  not kept   151,925      21,577      clock_trunk.rst
   T25    kepel_chk   GDS             0.0        0.00        met       not kept  not kept   153,962      21,569      clock_trunk.rst
   T26    kepel_chk   GDS             0.0        0.00        met       none      0          152,197      21,665      clock_trunk.rst
   T27    kepel_chk   ECO, GDS        0.0        0.00        met       none      0          153,202      21,793      eco_lost_count.rst
   T28    kepel_chk   ECO, GDS        0.0        0.00        met       none      0          153,651      n/a         eco_lost_count.rst
   T29    kepel_chk   ECO, GDS        -21.6      -0.28       met       none      0          153,318      n/a         eco_lost_count.rst
   T30    kepel_chk   ECO, GDS        0.0        0.00        met       none      0          153,198      21,793      eco_lost_count.rst
   T31    kepel_chk   ECO, GDS        -44.0      -0.90       met       none      0          154,091      n/a         eco_lost_count.rst
   T32    kepel_chk   ECO, GDS        0.0        0.00        met       none      0          153,758      n/a         eco_lost_count.rst
   T33    kepel_chk   ECO, GDS        0.0        0.00        met       none      0          153,717      n/a         eco_lost_count.rst
   T34    kepel_chk   ECO, GDS        0.0        0.00        met       none      0          153,250      21,801      eco_lost_count.rst
   T35    kepel_chk   ECO, GDS        0.0        0.00        met       none      0          153,247      21,804      eco_lost_count.rst
   =====  ==========  ==============  =========  ==========  ========  ========  =========  ===========  ==========  ========================

From run E3 on, WNS and TNS are the worst over every clock at the slow
corner and hold is judged at the fast corner, both on the flow's own
extraction after routing, with the clock trees propagated. Overflow is the
global route's after its last pass ("none": every edge over its adjusted
capacity still had free tracks, and detailed routing completed). DRC is the
router's marker count.

The function runs of the sign-off command are listed in the table below.

.. table:: Sign-off function runs

   =====  ==========  =======================  ===========================================
   Run    Level       Checks                   Result
   =====  ==========  =======================  ===========================================
   S1     kepel_chk   lock, design, bench      PASS; 44,927 bytes per kilocycle at 16 positions
   S2     kepel_chk   mutants                  FAIL; 23 of 30 caught (bar 26), control 16 of 20 (bar 14)
   S3     chk_engine  lock, design, bench      PASS, tested through the top as u_engine0 to u_engine3
   S4     kepel_chk   mutants                  PASS; 26 of 30 caught, control 15 of 20, after the bench was extended
   S5     kepel_chk   mutants, in CI           PASS; 27 of 30 caught, control 15 of 20, at commit 8b2bb23
   S6     chk_engine  whole, on E4             FAIL; 24 passed, gatesim, ir, electrical and record failed
   S7     chk_engine  whole, on E5             stopped when E6 replaced E5; every check reached passed
   S8     chk_engine  whole, on E6             FAIL; 26 passed, gatesim failed (bench content search)
   S9     kepel_chk   whole, on T15            stopped before eight checks reported; ir, gatesim failed
   F1     both        flat timing, E6 and T15  PASS; +2.1 ps setup, +5.7 ps hold
   S10    chk_engine  whole, on E6             SIGNOFF PASS; 28 passed (gatesim with the built content)
   S11    kepel_chk   whole, on T20            FAIL; 26 passed, drc M4.W.3 failed, slack listed (below)
   S12    kepel_chk   gatesim, on T20          PASS; 24 of 24 with the bench of commit 8eba730
   S13    chk_engine  whole, on E7             SIGNOFF PASS; 28 passed, drc included
   S14    kepel_chk   whole, on T22            SIGNOFF OPEN; 29 passed, setup -3.4 ps listed
   S15    kepel_chk   whole, on T23            SIGNOFF PASS; 30 passed, setup +2.1 ps
   S16    kepel_chk   size, layout, timing,    FAIL; 14 passed, setup +16.7 ps, hold +1.3 ps;
                      goals, on T26            ir on stale bump points, goals on figures not run
   S17    kepel_chk   ir, on T26               PASS, but the engines drew no current (no engine run)
   S18    kepel_chk   power, ir, on T26        stopped; the engines again drew no current
   S19    chk_engine  whole, on E7, clean      SIGNOFF PASS; 28 passed (``make signoff``)
   S20    kepel_chk   whole, on T26, clean     SIGNOFF PASS; 30 passed, setup +16.7 ps, hold +1.3 ps
   S21    chk_engine  release, on E7           SIGNOFF PASS; 29 passed, release bars, commit 0cdcb7b
   S22    kepel_chk   release, on T26          SIGNOFF PASS; 31 passed, release bars, commit 2c727a8
   S23    chk_engine  release, on E7           SIGNOFF PASS; 29 passed, release bars, commit 2c727a8
   S24    chk_engine  whole, on E7             SIGNOFF PASS; 29 passed, commit cf6c457, engine of release 1.1
   S25    kepel_chk   whole, on T27            stopped; frozen placement failed (29 cells a site off), 21 others passed
   S26    kepel_chk   whole, on T30            stopped at the end of a session; 21 passed, none failed
   S27    chk_engine  release, on E7           SIGNOFF PASS; 29 passed, release bars, commit 9b3aa98
   S28    kepel_chk   whole, on T34            SIGNOFF FAIL; 30 passed, clocks failed (clock slew 217 ps)
   S29    kepel_chk   whole, on T35            ended by the out-of-memory killer; 20 passed, none failed
   S30    kepel_chk   whole, on T35            SIGNOFF PASS; 31 passed, setup +13.0 ps, hold +8.4 ps, --record
   S31    kepel_chk   release, on T35          SIGNOFF PASS; 32 passed, release bars, commit f87e32a
   =====  ==========  =======================  ===========================================

The CI steps were run on a clean clone of commit 95d7b64 with an empty home
folder: 18 passed and 0 failed in 46 minutes, and the routed DEFs of both
levels were byte for byte those of runs E6 and T15. A clone of 251ac5f had
failed on the early run of the top (sdc, output delay 0 on the functional
scan outputs) and on the placement slack gate (-9.3 ps not listed).

The CI steps were run on a clean clone of commit 8b2bb23 with an empty home
folder: 11 passed and 0 failed in 22.5 minutes, the mutant check included.
The placement gate of the CI steps was then seen to fail on a bad input: with
a stale row ``place_slack_kepel_chk`` added to the pending list of that clone,
it reported "pending row place_slack_kepel_chk lists no failure any more" and
the steps ended 10 passed, 1 failed.

The CI steps were run on a clean clone of commit f5a0aeb with an empty home
folder: 18 passed and 0 failed in 48 minutes. The early run of the top passed
its sdc check with the clock on the PLL's ``LOCK`` pin, and the routed DEF of
the top was byte for byte that of run T20.

Run S11 read the build of commit f5a0aeb with the working copy of the
pending list and ran for 4 hours 12 minutes at five jobs. Static drop,
clocks, sdc, mutants, levels and goals pass. The setup miss of -4.9 ps on
the commit unit's ``last_copy`` paths is listed. gatesim, ir and record
failed only on pending rows for misses that no longer occur, and those rows
were removed; the record check wrote the top's figures to runs/signoff.csv.
drc failed on rule M4.W.3 (2,879 markers, first at 463.30, 389.86 um),
whose cause has not been looked into. The testbench changed while S11 ran,
so its gate-level run was repeated on its own as S12 with the committed
bench.

The sign-off command's runs S13 to S15 read builds on this machine of
commits 5a6c92c (E7), 1b7ecad (T22) and 3d06a77 (T23), whose layouts a
clean clone rebuilt byte for byte (the CI steps below). S13, the engine's
whole run on E7, passed in 26 minutes at five jobs. S14, the top's whole
run on T22, passed every check but slack in 97 minutes at seven jobs, drc
included (no marker beyond the stock rules in 512 windows); setup missed by
3.4 ps on five commit unit endpoints (runs/rail_vias.rst, section 4). S15,
the top's whole run on T23, passed all 30 checks in 82 minutes at eight
jobs: setup +2.1 ps, hold +10.6 ps, static drop 1.76% on VDD, 1.73% on VSS
and 1.14% on ``VDDPLL``, mutants 29 of 30 and 17 of 20 control, drc with no
marker beyond the stock rules in 512 windows. Its figures replace S11's in
runs/signoff.csv.

The CI steps were run on a clean clone of commit 9647936 with an empty
home folder: 18 passed and 0 failed in 30 minutes, and the routed DEFs of
both levels were byte for byte those of runs E7 and T22.

The CI steps on a clean clone of commit 3d06a77 passed 18 of 18 in 30
minutes, and its routed DEFs were byte for byte those of runs E7 and
T23.

Run S16 read the build of commit 5b86e86 (T26), which reproduced the DEF of
the first T26 build byte for byte, at eight jobs in 87 minutes, with
``--record``. Size, placement, macros, grid, routing, power and every timing
check passed: setup +16.7 ps at the slow corner, hold +1.3 ps at the fast
corner (a scan path in the egress), clocks, sdc, constrained and exceptions
included. The static drop check stopped because the committed bump points
were still those of T23's die, and goals failed only on the bench figures
that a run without the bench does not measure. The power figure of a run
without the engine's own run counts the engines from Liberty alone
(307.6 mW, against 645.0 mW in S15), so runs/signoff.csv keeps S15's power
figure. S17 ran the drop check alone with the renewed bump points. It
passed (1.72% on VDD, 1.76% on VSS, 1.19% on ``VDDPLL``), but in that run
too the engines drew no current, so these figures understate the drop and
are not used. S18 repeated power and drop with the engine's run S13 copied
into the build folder, and its power check again counted the engines from
Liberty alone, so it was stopped. Only a whole run counts each engine with
its own run's power.

The CI steps on a clean clone of commit b82daa4 (T26) passed 18 of 18 in
33 minutes.

``make signoff`` ran once on a clean clone of commit 0cdcb7b with an empty
build folder, at ten jobs, and passed in 112 minutes. It rebuilt both
levels, whose routed DEFs were byte for byte those of runs E7 and T26. S19,
the engine's whole run, passed all 28 checks with the figures of S13. S20,
the top's whole run, passed all 30 checks: setup +16.7 ps, hold +1.3 ps,
static drop 1.72% on VDD, 1.76% on VSS and 1.19% on ``VDDPLL`` with each
engine drawing its own run's 84.66 mW, drc with no marker beyond the stock
rules, mutants 29 of 30 and 17 of 20 control, and its figures within 2% of
runs/signoff.csv. The scan shift, reset, flat timing, PLL timing, budget,
PLL halo, clock report, layout and floorplan scripts all passed after it.
The lock check had no locked copy beside the clone to compare and reported
N/A; run alone in the project's checkout on the same commit, it passed at
both levels.

The CI steps on a clean clone of commit 498dca2 passed 18 of 18 in 28
minutes.

S21 ran ``signoff run --release`` on the engine in the same clean clone
and build, with the locked copy beside the clone, and passed all 29 checks
in 17 minutes, lock included.

S22 and S23 are the release runs of release 1.0, commit 2c727a8, on the same
build (release.rst): the top passed all 31 checks in 95 minutes, and the
engine all 29 in 14 minutes, with the figures of S20 and S19. ``make
handoff`` passed on that build, with 40 of 40 views in its manifest.

S24 to S26 are the runs of release 1.1 (eco_lost_count.rst). S24 signed
off the engine of release 1.0 again, on the build that the ECO top uses.
S25 signed off the first ECO top, T27, until it was stopped after its
frozen check had failed and every other check that had reported (21) had
passed. S26 signs off the changed top T30. The CI steps on clean clones
passed 21 of 22 at commit cf6c457 (the patched sources' design description
was not yet written by ``make eco``) and 22 of 22 at commit 3d6cdb7, in
about an hour, with the routed 1.0 DEFs and the T30 DEF byte for byte those
of the runs above.

The throughput runs are listed in the table below. P1 and P2 are each one
``make sim-throughput``, with ``SIM_SEED=1`` and ``SIM_SEED=2``, on the
patched sources of release 1.1, whose RTL is that of layout T34 and whose
bench takes options that set the pair. It builds the patched testbench at 16 and at 8 positions and runs the workload under the
default strict mask (0xFFFE0000) with random objects of 60 to 120 KiB and
about 4.8 MB in all, then the 64-byte run, with the fabric always ready. A
figure is the bytes emitted per 1,000 core cycles from the first 200,000
bytes out until the last input beat, and the table gives the bytes and
cycles that it rests on. Every case passed its checks against the reference
model, which takes a pair other than the default as read back from the
active mask registers.

.. table:: Throughput runs

   =========  =============  ==========  =======  =========  =========  =======  =========  =========
   Positions  Bench run      Loose mask  P1 rate  P1 bytes   P1 cycles  P2 rate  P2 bytes   P2 cycles
   =========  =============  ==========  =======  =========  =========  =======  =========  =========
   16         workload       0xFFE00000  45,286   4,534,972  100,141    45,349   4,582,657  101,053
   16         workload       0xFF000000  44,991   4,543,654  100,990    44,764   4,583,361  102,390
   16         workload       0xFE000000  28,310   4,543,654  160,496    28,745   4,583,361  159,450
   16         workload       0xFC000000  20,065   4,543,654  226,444    20,623   4,583,361  222,249
   16         small_objects  0xFFE00000  15,996   155,200    9,702      15,996   155,200    9,702
   8          workload       0xFFE00000  28,058   4,534,972  161,627    28,084   4,575,105  162,909
   8          workload       0xFF000000  26,118   4,543,654  173,964    26,497   4,583,361  172,974
   8          workload       0xFE000000  14,218   4,543,654  319,563    14,454   4,583,361  317,100
   8          workload       0xFC000000  9,975    4,543,654  455,506    10,385   4,583,297  441,351
   8          small_objects  0xFFE00000  14,621   155,200    10,615     14,619   155,200    10,616
   =========  =============  ==========  =======  =========  =========  =======  =========  =========

The target is 36,000 at 16 positions and 18,000 at 8. It holds at 8 loose
bits at both sizes. The 7-bit and 6-bit pairs and the 64-byte objects fall
below it, and those runs report their figures as known limits, because the
workload run fails on the target only for a pair of 8 loose bits or more.
Each case can be run alone from the project's root after the build. The
lines of P1 at 8 positions are shown below, and the 16-position lines use
``build/tb/verilator``.

.. code-block:: text

   build/tb/positions8/verilator/kepel_chk_tb +test=workload +strict_mask=FFFE0000 +object_min=61440 +object_max=122880 +workload_bytes=4800000 +loose_mask=FFE00000 +seed=1
   build/tb/positions8/verilator/kepel_chk_tb +test=workload +strict_mask=FFFE0000 +object_min=61440 +object_max=122880 +workload_bytes=4800000 +loose_mask=FF000000 +seed=1
   build/tb/positions8/verilator/kepel_chk_tb +test=workload +strict_mask=FFFE0000 +object_min=61440 +object_max=122880 +workload_bytes=4800000 +loose_mask=FE000000 +seed=1
   build/tb/positions8/verilator/kepel_chk_tb +test=workload +strict_mask=FFFE0000 +object_min=61440 +object_max=122880 +workload_bytes=4800000 +loose_mask=FC000000 +seed=1
   build/tb/positions8/verilator/kepel_chk_tb +test=small_objects +seed=1

The figures rest on the behavioural SRAM models and count cycles, not
timing. The strict mask, backpressure and seeds beyond 2 were not varied.
The longest case took 6.4 s in the simulator.
