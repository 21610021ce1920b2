..
   ----------------------------------------------------------------------
   release.rst   Release 1.0: release runs S22 and S23, hand-off
   ----------------------------------------------------------------------

===========
Release 1.0
===========

Release 1.0 is commit 2c727a8. Its build folder is the one that ``make
signoff`` filled from an empty folder on a clean clone of commit 0cdcb7b
(runs S19 and S20, runs.rst). The commits between 0cdcb7b and 2c727a8
change the README, the notes, the run records and comment lines of
signoff/pending, and no input of the flow or of the sign-off command, so
that build is the build of 2c727a8. The clone was moved to 2c727a8 without
a rebuild, and the sign-off command's rebuilt check passed on it in S22.

1. Runs
=======

Both release runs were run in that clone, with the locked limits beside it,
pinned to eight cores at eight jobs, one after the other.

=====  ==========  ===============================  ==========  ==============
Run    Level       Command                          Time        Verdict
=====  ==========  ===============================  ==========  ==============
S22    kepel_chk   ``signoff run --release``        95 min      SIGNOFF PASS
S23    chk_engine  ``signoff run --release``        14 min      SIGNOFF PASS
=====  ==========  ===============================  ==========  ==============

S23 repeats S21 (the engine's release run on commit 0cdcb7b, also SIGNOFF
PASS with 29 checks) on the release commit, so that both levels' release
runs name one commit. Its figures equal S21's and S19's.

``make handoff`` ran on the same build, on the other seven cores, while S22
ran. It passed, and its manifest reads "commit 2c727a8 clean, 40 of 40
views". The partition budgets table in that hand-off passed at every corner
and mode, and the PLL halo check found no instance and no foreign net in
the halo.

2. Excerpts
===========

The verdict lines of S22, the top (sign-off command 1.6d), as printed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 77 s
   PASS  gatesim      24 of 24 items passed, 901 s
   PASS  slack        48 of 48 items passed, 1356 s
   PASS  corners      11 of 11 items passed, 1359 s
   PASS  mutants      2 of 2 items passed, 1475 s
   PASS  lvs          7 of 7 items passed, 1592 s
   PASS  routing      6 of 6 items passed, 3766 s
   PASS  ir           3 of 3 items passed, 4599 s
   PASS  drc          3 of 3 items passed, 5262 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kepel_chk: 31 passed; not applicable: frozen, antenna, faults

The lines left out above are the other checks, each PASS (design, size,
structure, coverage, placement, equiv, crossings, grid, rtl, power,
macros, electrical, parasitics, exceptions, clocks, constrained, sdc,
levels, goals). The static drop items of S22 read::

   drop/VDD     1.72 % (at most 2), 12 mV at u_ingress.g_ram[7].u_ram.u_macro
   drop/VDDPLL  1.1896 % (at most 2), 8.33 mV at u_clkrst.u_pll
   drop/VSS     1.7601 % (at most 2), 12.3 mV at rebuffer109806

and its figures, in the command's units (ns, um, mW)::

   setup_slack_ns=0.016651 hold_slack_ns=0.001269 power_mw=646.22
   die_area_um2=2.4338e+05 die_aspect=1.5923 cell_area_um2=21665
   bench_bytes_per_kcycle=44927 bytes_per_kcycle_per_position=2807.9

The last lines of S23, the engine::

   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=84.664 period_ns=0.7092 setup_slack_ns=0.010575
            hold_slack_ns=0.010218 ... die_aspect=1.4444
   SIGNOFF PASS chk_engine: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

3. Comparison with the records
==============================

Every figure of S22 and S23 equals that of S20 and S19 (runs.rst) and the
README's table: setup +16.7 ps and hold +1.3 ps at the top, +10.6 ps and
+10.2 ps in the engine, drop 1.72%, 1.76% and 1.19%, power 646.2 mW at
the top and 84.66 mW an engine. Nothing in the README or the run records
had to be corrected.

4. What the release carries
===========================

No item is pending (signoff/pending). The limits that stay with the
release are those of the README's open list and the integration notes,
section 10: the thin hold margin at the top (+1.3 ps), the two thin engine
port shares at the slow corner (``rst_n`` +1.1 ps, ``scan_out`` +0.4 ps),
the four surviving mutants argued but not proved equivalent, and the
typical-only SRAM models.
