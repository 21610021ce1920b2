..
   ----------------------------------------------------------------------
   eco_lost_count.rst   Release 1.1 ECO: count of objects lost at reset
   ----------------------------------------------------------------------

=====================================
ECO of release 1.1: lost-object count
=====================================

Release 1.0 lost, with no descriptor and no count, every object that lay
wholly inside the block when a core reset fell. Release 1.1 counts such
objects in ``LOST_COUNT`` (interface specification, sections 5.2 and 8.3).
The change was made as a functional ECO on the routed 1.0 top (T26), which
keeps its placement, routing and clock tree. The engines do not change.

1. Change and review
====================

The specification of the count was written first and reviewed by a
reviewer with no part in it, before the RTL (design review, rows L-1 to
L-12). The review found four faults that would have given a wrong count:
a second reset during the egress flush could cancel a loss against an
object open at both ports (L-1), repeated resets could wrap the count
(L-2), the asynchronous path reset chose between multi-bit sums (L-3), and
``in_ready`` falls combinationally at the reset's assertion (L-4, kept as a
known limit). The RTL that followed is ``chk_lost`` with small changes to
``chk_ingress``, ``chk_egress``, ``chk_regs`` and ``kepel_chk``, all in
eco/lost_count.patch, with the bench cases and the model.

Two faults of the port logic after a second core reset were found on the
patched RTL of layout T30 (design review, rows L-13 and L-14). A core reset
while the ingress discarded the rest of an object set ``drop_start`` again,
so ``DROP_COUNT`` counted the object twice. The egress descriptor side read
the path reset at its asynchronous assertion (``drained``, ``desc_pop``,
``flush`` and the clear of the descriptor pointer synchronizer), so a second
reset in the first cycle of an abort descriptor's presentation withdrew
``dsc_valid`` between edges, and an assertion close to an edge could split
``hold_count``. The bench cases written for them failed on that RTL::

   ERROR 99537.700 ns [resets] dsc_valid fell before the descriptor (object 0x63cfcb1c, offset 0, length 768, abort 1) was accepted
   ERROR 102660.000 ns [resets] drop over two core resets: DROP_COUNT rose by 2 over both resets, expected 1

The mend, in the same patch, keeps ``drop_start`` when a core reset meets a
drop and gives the port logic that keeps its state through a core reset
the path reset only through one two-flop synchronizer in the top
(``u_fab_path_sync``). The egress descriptor side reads it directly, and
the ingress framing and ``chk_lost`` register it once more, because the
synchronizer sits at the egress end of the south edge. The descriptor write
pointer takes a third stage, so that the core side's return to 0 reaches the
pops only after they have stopped. ``in_ready`` and the egress read side,
which holds nothing across a reset, still see the path reset at once. All
twelve runs pass on the mended RTL (seed 1).

2. ECO stage
============

The stage (flow/func_eco.tcl) starts from the routed 1.0 database. It runs
the steps below.

1. The patched copy of the sources is synthesized with the 1.0 script.
2. flow/eco_netlist.py gives that netlist the routed top's scan: each flop
   of the 1.0 top keeps its scan cell and chain place, and the new flops
   join chain 47 (fabric) and chain 50 (reference) after the chain flop
   nearest their logic. Synchronizer flops stay off the chains.
3. The layout tool brings the netlist into the database. Registers pair by
   name, cells that still serve stay with their wires, and dead cells go.
4. Every 1.0 cell is held (no sizing, no removal, held in place). The new
   cells are placed by wire length among them and legalized, new flops take
   the nearest leaf of their clock tree and branch of the scan enable tree.
5. After detailed routing, design and setup repair run on extracted wires,
   on nets of new cells only. Scan inputs under 9 ps of hold in the flow get
   one buffer beside their flop, because sign-off read the 1.0 top's closest
   scan path (+1.3 ps, run S20) about 2 ps below the flow.
6. The routed repair runs, with hold repaired only where it fails, because a
   repair round pads every end that meets hold by under its margin. Fill is
   placed, and the final stage extracts and writes the views as for the 1.0
   top.

3. Runs
=======

The ECO builds are listed below, each on the routed 1.0 top T26 (DEF
digest in eco/base_defs.sha256), with the flow's slack after the stage.
Cells added and removed are the stage's own count (10_eco_cells.rpt),
without fill.

=====  =======  ===========  ==========  =========  ==============  ===============================================
Run    Commit   Cells added  Removed     Resized    Slack (ps)      Result
=====  =======  ===========  ==========  =========  ==============  ===============================================
T27    cf6c457  1,050        45          0          +10.5, +9.1     sign-off S25: frozen placement failed, 29 cells
                                                                    of the 1.0 top one site off
T28    725fad4  1,499        45          0          +6.0, +10.6     frozen passed; the routed repair padded 541 hold
                                                                    ends (451 buffers)
T29    58dbab5  1,166        45          0          -21.6 (core)    a 20 ps setup aim buffered 1.0 core nets
T30    bbaf222  1,046        45          0          +4.1, +9.1      sign-off S26 (not finished)
T31    working  1,947        53          0          -44.0 (core)    first build of the mended port logic; a commit
                                                                    unit input took an equal, slower signal
T32    working  1,614        53          0          +1.3, +10.6     the commit input restored; the routed repair
                                                                    padded narrow hold ends (451 buffers)
T33    working  1,568        48          0          +0.4, +10.6     ingress and lost count register the path reset
                                                                    copy; 467 hold buffers after a 0.3 ps miss
T34    fca65f9  1,101        48          0          +0.4, +9.1      routed repair mends only failing hold; sign-off
                                                                    S28: clock slew 217 ps at one fabric leaf
T35    6ff753c  1,098        48          0          +3.0, +9.1      new flops on leaf buffers of their own; sign-off
                                                                    S29 ended early, S30 SIGNOFF PASS
=====  =======  ===========  ==========  =========  ==============  ===============================================

Slack is the flow's setup and hold after the routed repair, on its own
extraction, worst over every clock. The moved cells of T27 came from the
setup repair's legalization, which moved 1.0 cells that were not held
(found by printing their places after each step); holding them as LOCKED
was not enough, since the legalizer lets a LOCKED cell give way, so they are
held FIRM (DEF FIXED) from the netlist update on. The 1.0 DEFs of both
levels and the T27 ECO DEF came out byte for byte in the CI run on a clean
clone of cf6c457.

The cells that T30 adds are 135 flops (101 on scan chains, 34 synchronizer
stages off them), 540 gates of the patched netlist, 330 buffers of design
and setup repair, 43 buffers on scan inputs for hold and 2 hold buffers of
the routed repair, 1,046 in all. The 45 cells removed are gates and
buffers of the 1.0 netlist that the patched netlist no longer uses; the
sign-off configuration lists them under [frozen] except. Chain 47 grows
from 1,018 to 1,102 flops and chain 50 from 321 to 338.

T31 to T34 build the mended port logic (commit fca65f9, with the tool hook
of commit 0ddc50f). T31 to T33 ran from the working copy. The patched RTL
synthesizes to a netlist that differs from T30's well outside the changed
units, and the netlist update follows it. In T31 it gave an input of a 1.0
commit unit cell (``remap91719``) another signal of equal function on a
longer path, and the setup repair of nets of new cells then missed the
commit unit's ``last_copy`` paths by 44 ps::

   Startpoint: u_commit.walk_hit_offset[230]$_DFF_P_
   Endpoint: u_commit.last_copy[17][12]$_DFFE_PP_
   ...  _157475_/Y (OR2x2) -> remap79254/Y (INVx2) -> remap91719/Y (AND3x2) ...
                                -43.97   slack (VIOLATED)

T32 restored that input in the stage and met timing, but the one path
reset synchronizer was placed at the egress end of the south edge (x = 461
um), far from the ingress and ``chk_lost``, and ``u_lost.waiting`` missed by
31 ps after routing, which started a routed repair round. Every round pads
the ends that meet hold by under the margin (451 buffers). T33 registers the synchronizer's output at the
ingress and in ``chk_lost``, which closed the fabric paths. Its synthesis
placed a new inverter into a commit unit path instead, which the stage's
repair met, but a 0.3 ps miss after routing started a round that padded 467
ends again. The restore step found nothing to restore there and was
dropped. T34 has the routed repair mend only hold that fails (a margin just
under zero), and its round fixed the 0.3 ps by one pin swap.

S28 signed off T34 and failed one check: clocks read 217 ps of clock slew
at the sinks of fabric leaf ``clknet_leaf_50_fab_clk`` against 60 ps at the
typical corner (50 of 25,496 clock pins over). The stage had hung each new
flop on the nearest leaf of its tree, which put 50 of them on that leaf
(67 sinks, where the 1.0 tree gives a fabric leaf at most 19). With each
leaf held to 19 sinks, the new flops of ``chk_lost`` went to leaves farther
away and still read up to 190 ps at the slow corner (a build of the working copy). T35 gives
the new flops leaf buffers of their own, as the tree builder would: groups
of at most 16 flops within 30 um (the top's clock cluster settings), each
on a buffer like the nearest leaf's, fed from that leaf's parent net. No
new flop's clock pin then exceeds 60 ps even at the slow corner; the
fullest input is that of a new leaf buffer, 81 ps at the slow corner,
against up to 131 ps at inputs of 1.0 clock buffers that sign-off passes
at the typical corner. A timing session at the typical corner on the flow's
extraction, with a 60 ps limit on clock paths, finds 50 register clock pins
over it on T34 (up to 221.9 ps at ``u_lost.fresh[0]``, where S28 read 217.0
ps) and none on T35. That session is not a committed check. Sign-off S30
then read T35's clock slew: at most 44.0 ps at the typical corner
(``u_clkrst.u_core_path_rst.rst_n``), none of 25,496 clock pins over 60 ps.

The cells that T35 adds are 142 flops (103 on scan chains, 39 synchronizer
stages off them), 567 gates of the patched netlist, 14 leaf buffers, 333
buffers of design and setup repair and 42 buffers on scan inputs for hold,
1,098 in all, and it removes the same 48 cells as T34. Chain 47 has 1,104
flops and chain 50 338.

4. Checks and sign-off
======================

On T35 the checks below ran, each on the build of commit 6ff753c. The CI
steps on a clean clone of that commit rebuilt the T35 DEF byte for byte
(22 of 22 steps passed in 72 minutes, on five processors).
An earlier clean clone of commit fca65f9 had passed 22 of 22 in 50 minutes
and rebuilt the T34 DEF byte for byte. A clean clone of commit bd42fb2 (S31's
records committed) passed 22 of 22 in 50 minutes with an empty home folder,
and rebuilt the DEFs of E7, T26 and T35 byte for byte.

================================  ==============================================================
Check                             Result
================================  ==============================================================
Equivalence with the patched RTL  EQUIVALENT (equivalence check, scan_en held 0, scan outputs removed)
Scan shift, all 51 chains         PASS; chain 47 has 1,104 flops, chain 50 338
Reset simulation                  PASS
Flat timing                       PASS; +3.2 ps setup (1.0: +7.6), +9.1 ps hold (1.0: +5.2)
PLL timing and halo               PASS; least hold +21.1 ps, no cell or foreign net in the halo
Partition budgets                 FAIL; scan_out at the slow corner -0.4 ps of its share (listed)
Clock report                      fab_clk register skew 44.0 ps slow (1.0: 19.3 ps)
Layout and floorplan checks       PASS
Hand-off views                    40 of 40; LEF byte for byte that of T26
================================  ==============================================================

The scan_out share was met on T26 (by 0.4 ps) and on T34, and is missed on
T35 by 0.4 ps, while the path itself has 89.7 ps of slack. The path from
``u_engine0/scan_out[0]`` to the port ``scan_out[0]`` runs through the
same twelve buffers as on T26, and its nets extract the same (within
0.001 fF). The core clock reaches ``u_engine0/clk`` 0.8 ps later at the slow
corner (178.7 ps on T26, 179.5 ps on T35, ``make clock-report``), and the
register arrivals of the core clock move by 0.7 to 0.9 ps with it. Two
nets of the tree below the PLL output, ``clknet_1_0__f__028683_`` and
``clknet_leaf_0__028683_``, are routed in T35's DEF exactly as in T26's,
but extract 0.33 and 0.31 fF more: 25 new nets of the ECO and 15 rerouted
ones run beside them on the same layers, within 0.2 um (a DEF comparison
read for this note, not a project check). The row stands in
signoff/pending. The fabric clock's
register skew rose with the new flops' own leaf buffers, whose latency
differs from that of the 1.0 leaves; timing meets.

S27, the engine's release run on E7 with the build of commit 9b3aa98,
passed all 29 checks (mutants 26 of 30 and 19 of 20 control, static drop
0.73%). S28, the whole run of T34, passed 30 checks and failed clocks on
the slew of one fabric leaf (section 3). S29, the whole run of T35 at ten
jobs, was ended 50 minutes in by the machine's out-of-memory killer, which
took the sign-off command's process (24.6 GB) while the CI steps, a second
sign-off run and the own checks shared the machine; it had passed 20 checks
with none failed.

S30 is the whole run of T35 again, ``signoff run signoff/kepel_chk_eco.toml
-j 10 --record``, with the build of commit 6ff753c (the inputs of every
stage unchanged to commit b6d113c) and nothing else on the machine. It
took 1 hour 47 minutes and gave SIGNOFF PASS: 31 checks passed, antenna
(no rules in the kit), faults (none listed) and record (written, not
compared) not applicable. It wrote the figures of kepel_chk-eco in
runs/signoff.csv. An excerpt of its output::

   PASS  frozen       7 of 7 items passed, 561 s
   PASS  slack        48 of 48 items passed, 1990 s
   PASS  lvs          7 of 7 items passed, 2566 s
   PASS  mutants      2 of 2 items passed, 3760 s
   PASS  routing      6 of 6 items passed, 4370 s
   PASS  drc          3 of 3 items passed, 4956 s
   PASS  clocks       22 of 22 items passed, 5771 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS kepel_chk-eco: 31 passed; not applicable: antenna, faults, record

Its report gives a static drop of 1.72% on VDD, 1.76% on VSS (at most 2%)
and 1.19% on the PLL's supply, mutants 29 of 30 and 17 of 20 control (the
same survivors 5, 93, 96 and 109 as at 1.0, runs/mutants.rst), no router
or deck marker, and a clock slew of at most 44.0 ps at the typical corner.

S31 is the release run of the changed top, ``signoff run
signoff/kepel_chk_eco.toml -j 10 --release``, started at commit f87e32a
(S30's record committed) on the same build, with nothing else on the
machine. It took 1 hour 36 minutes and gave SIGNOFF PASS with 32 checks:
the 31 of S30, each with the same figures (only the bench's run time
differs), and record, which found every
main figure within its tolerance of runs/signoff.csv. Antenna and faults
were not applicable, as in S30. An excerpt of its output::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 640 s
   PASS  slack        48 of 48 items passed, 1244 s
   PASS  mutants      2 of 2 items passed, 3955 s
   PASS  drc          3 of 3 items passed, 5110 s
   PASS  ir           3 of 3 items passed, 5737 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kepel_chk-eco: 32 passed; not applicable: antenna, faults

S30 and S31 ran in the working copy's build, not in a clean clone as the
release runs of 1.0 did; the CI steps on a clean clone of commit 6ff753c
rebuilt the T35 DEF byte for byte, and ``make signoff`` has not run as a
whole on a clean checkout for release 1.1.

Before and after the ECO, in sign-off:

==================  ===============  ===============  ===============
Figure              1.0 (S20, T26)   1.1 (S28, T34)   1.1 (S30, T35)
==================  ===============  ===============  ===============
Setup, slow         +16.7 ps         +10.5 ps         +13.0 ps
Hold, fast          +1.3 ps          +7.8 ps          +8.4 ps
Clock slew, typ.    not recorded     217.0 ps         44.0 ps
Cells, routed       152,197          153,250          153,247
Scan flops          25,184           25,287           25,287
==================  ===============  ===============  ===============

The worst setup path of T34 and T35 is the commit unit's ``last_copy[14][9]``
to ``last_copy[18][4]``, through an inverter that the netlist update added
(section 3). The worst hold path of T35 is a scan path in the egress
(``desc_storage[14][42]`` to ``desc_storage[6][86]``).
