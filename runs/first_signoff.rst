..
   ----------------------------------------------------------------------
   first_signoff.rst   First whole sign-off runs of both levels
   ----------------------------------------------------------------------

=============================
First whole sign-off runs
=============================

1. Engine
=========

Run S6 (on E4) is described in first_route.rst. Run S7 (on E5) passed
every check that it reached and was stopped when E6 replaced E5. Run S8,
on E6 at commit ee828af, passed 26 checks and failed one:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  gatesim      22 of 24 items passed
         fail synth/test=deadlock: fails from seed2, ones: BENCH FAIL, after: ERROR 18391.000 ns
         [deadlock] no content found with the 650 planned hits of a 39056-byte object
   SIGNOFF FAIL chk_engine (not signed off): 26 passed; failed: gatesim

The gate-level runs reseed the bench's random numbers. The bench's search
for content that places 650 planned hash hits in a 39,056-byte object
tried eight random fills and found none with seed 2 and from all ones.
This is a weakness of the bench, not of the design: the search now tries
64 fills (commit 6565420), and the deadlock run passes from seeds 1 to 3
in RTL simulation, also from all ones. No whole run has been made since.

The main figures of S8 are listed below.

======================  ===========================  =========
Figure                  Value                        Limit
======================  ===========================  =========
Setup slack, SS         10.9 ps                      0
Hold slack, FF          4.5 ps                       0
Port skew               11.8 ps                      30 ps
Clock latency, SS       226.0 ps                     none
Clock skew              24.0 ps                      none
IR drop                 0.68% (4.8 mV)               1%
Power, TT, workload     84.3 mW                      none
Router and DRC markers  0                            0
Coverage                99.5% lines, 98.6% branches  90%
Mutants                 26 of 30, control 18 of 20   26 and 14
======================  ===========================  =========

2. Top level
============

Run S9, on T15 at commit 95d7b64 with the pending list of the placement
stage, ran for about two hours on four cores, with its tool sessions at up
to 12 GB, and was stopped at the end of the session before routing, drc,
clocks, sdc, exceptions, constrained, mutants and levels had reported. Its
other results are below.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     4 of 4 items passed
   FAIL  slack        48 of 49 items passed
         fail pending/*: nothing fails under the pending row kepel_chk:slack: remove the row
   FAIL  lvs          7 of 8 items passed
         fail pending/*: nothing fails under the pending row kepel_chk:lvs: remove the row
   OPEN  ir           0 of 3 items passed
         fail drop/VDD: 7.2273 % (at most 2), 50.6 mV at u_engine3 (561.408, 293.037)
         fail drop/VDDPLL: 7.0086 % (at most 2), 49.1 mV at u_clkrst.u_pll (302.748, 365.2)
         fail drop/VSS: 7.4436 % (at most 2), 52.1 mV at u_engine3 (561.408, 292.653)
   OPEN  crossings    8 of 9 items passed
         fail synchroniser/u_clkrst.u_pll: u_clkrst.u_pll: matches no crossing ...
   OPEN  structure    5 of 6 items passed
         fail unread_input: 2 unread inputs not listed under [[allow]] ...: reg_addr[0], reg_addr[1]
   OPEN  gatesim      22 of 24 items passed
         fail synth/test=deadlock: fails from ones: ... no content found with the 650 planned hits

Slack, corners, electrical, parasitics, lvs, macros, power, grid, rtl, equiv,
placement and antenna failed only on rows of the pending list that the
placement stage had left, under which nothing fails any more; those rows
are gone. The register port takes byte addresses of words, so the two low
address bits are now allowed as unread. The top's functional constraints
gave the scan outputs no budget when the run started, which the sdc check
of the early run in the CI steps refused (output delay 0); they now have
10 ps, and the early run of the top passes. The gate-level bench of S9 was
built before the content search was widened. The static drop is the
largest open item: ``VDDPLL`` runs as one M5 wire of the pin's width for
about 28 um, so its resistance is several times the 3.5 ohm of the plan,
and the VDD and VSS drop peaks inside ``u_engine3``, for a cause not yet
analysed.

3. Flat timing
==============

Run F1 (``make flat-timing``) linked the routed top with the four engines
as their own routed netlists and each level's SPEF (read_spef -path for
every engine), one session per mode and corner:

.. code-block:: text

   key                                parasitics verdict        wns_ps       tns_ps   failing  paths
   flat_timing.setup.func.all         ext/ext    PASS              2.1          0.0         0  every path
   flat_timing.setup.func.lst_cmt     ext/ext    PASS             37.6          0.0         0  through engine lst_ and cmt_ ports
   flat_timing.setup.func.seg         ext/ext    PASS              6.9          0.0         0  through engine seg_ ports
   flat_timing.hold.func.all          ext/ext    PASS              5.7          0.0         0  every path
   flat_timing.hold.func.pll          ext/ext    PASS             21.0          0.0         0  PLL DIV and BYPASS to REF

Each run reported 437 drivers without parasitics (report_parasitic_annotation),
which were not looked into. The clock report of the same build gives the
engine clock pins within -8.7 and +8.0 ps of the top registers' mean less
the engine's own insertion delay (213.5 ps at the slow corner).

