First clock tree and routing
============================

Run cts-route-1 took the placed database of run place-l2-b (commit ``020b8b8``) through
the clock tree, hold repair and global routing with the scripts of commit ``938f8e2``.
Detailed routing did not finish: the run was stopped during the router's third
iteration. There is no routed database, GDS or sign-off run of it.

Hold repair with one corner per session
---------------------------------------

The first tree run repaired hold with both corners loaded and added 6,744 hold buffers
without clearing the misses. With both corners in one session OpenSTA gives ``axi_clk``,
which is generated at the output of its gate, the source latency of one corner and the
network latency of the other, so the misses were partly artefacts. ``flow/clock.tcl``
now builds the tree and repairs setup with both corners, then repairs hold in two more
sessions that load FF alone, one for ``func`` and one for ``shift``::

   tree func: setup WNS -14.2 ps TNS -14.2 ps at SS
   repaired func: setup WNS 37.5 ps TNS 0.0 ps at SS
   tree func: hold WNS -112.3 ps TNS -33872.0 ps at FF
   repaired func: hold WNS 3.9 ps TNS 0.0 ps at FF
   repair added 6077 buffers

Shift mode met hold at FF (+11.5 ps) without repair.

Clock tree
----------

The tree builder padded the shallow branches with delay buffers up to about 500 ps of
insertion at SS, and overshot the ungated port registers by 40 to 70 ps and the AXI gate
by about 340 ps. The script removes delay buffers chain by chain from the root (24 in
8 passes). The SRAM clock pins are disconnected before the tree and driven afterwards from
ungated tree nets. Their lead over the launching registers at SS::

   sram                           lead_ps
   u_metric_store.u_m0.u_macro    27.2
   u_sample_store.u_s1.u_macro    12.3
   u_sample_store.u_s3.u_macro    -1.0

Port registers against the mean arrival (limit 30 ps)::

   core_clk registers 5332 mean 475.7 ps, port registers 382, worst +40.9 ps, outside 30 ps 14
   axi_clk registers 125 mean 538.4 ps, port registers 125, worst +30.4 ps, outside 30 ps 18

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Tree and setup repair
     - 4.4 min
     - setup at SS -14.2 to +37.5 ps
   * - Hold at FF, ``func``
     - 1.8 min
     - -112.3 to +3.9 ps, 6,077 hold buffers, 46,499 cells
   * - Hold at FF, ``shift``
     - 0.5 min
     - +11.5 ps
   * - Global route
     - 13 min
     - overflow 0, 330,543 um, setup at SS +5.5 ps
   * - Detailed route, iterations 0 and 1
     - 45 min
     - 18,823, then 2,919 markers
   * - Detailed route, iteration 2
     - stopped at 40%
     - 2,849 markers

A second start of ``flow/route.tcl`` from the same ``4_cts.odb`` at 8 threads gave the
same setup slack at global route (+5.5 ps) and the same 18,823 markers after the first
iteration, so the stage repeats exactly. It was stopped in the second iteration.

Open
----

- The hold buffers are five times the plan's estimate of about 1,100 SRAM pins. Before
  repair the failing endpoints were 774 scan inputs, 505 data inputs and 206 SRAM inputs,
  from skew between gated groups at FF. Two levels of gating and the padded tree give
  about 500 ps of insertion delay.
- 14 port registers on ``core_clk`` (worst +40.9 ps) and 18 on ``axi_clk`` (+30.4 ps) lie
  beyond 30 ps of the mean arrival.
- The SRAM lead holds at SS but not at FF.
- The router's markers were not broken down. The grid's 7,900 stacked vias from M2 to M9,
  with landing pads on M3 to M7, are the suspected cause, not yet confirmed.
- Not checked: hold at SS, setup at FF, and hold after routing.

Detailed routing from a clean checkout
======================================

Run clean-1 built the level in a fresh checkout with an empty build folder (commit
``108e8af``, ``make views``). Synthesis, placement, the clock tree and global routing
gave the same figures as run cts-route-1: 6,077 hold buffers, hold at FF +3.9 ps, global
route 330,543 um with no overflow and setup at SS +5.5 ps. The router, on 8 threads with
up to 64 iterations, then went from 18,824 markers to 59 and stalled::

   [INFO DRT-0199]   Number of violations = 18824.
   [INFO DRT-0199]   Number of violations = 2919.
   [INFO DRT-0199]   Number of violations = 2644.
   [INFO DRT-0199]   Number of violations = 446.
   [INFO DRT-0199]   Number of violations = 105.
   [INFO DRT-0199]   Number of violations = 71.
   [INFO DRT-0199]   Number of violations = 60.
   [INFO DRT-0199]   Number of violations = 59.
   [INFO DRT-0199]   Number of violations = 59.
   [INFO DRT-0195] Start 9th stubborn tiles iteration.
       Completing 10% with 59 violations.
       elapsed time = 00:05:49

At five minutes or more for each further iteration the stage would have run into its
three-hour limit, so the run was stopped.

Cause
-----

A separate session routed ``5_1_global.odb`` for one iteration and wrote the router's
report, which gave the same 18,823 markers. Nearly all markers on M3 are against the
supply::

   violation type: Short
           srcs: net:net3304 net:VDD
           bbox = (32.4720, 96.9130) - (32.4900, 96.9470) on Layer M3

   Short on M3            4,427, of them 4,330 against VDD or VSS
   Metal spacing on M3    1,352, of them 1,277 against VDD or VSS

The grid joins the M9 straps to the rails with a via stack at each crossing, about
7,900 in all, and each stack has a landing pad on M3 to M7. The marker columns lie on the
M9 straps (x = 32.47 and 40.46 um, one strap pitch apart). The router works its way
round the pads by iteration 6, which is why it converges slowly rather than failing.

Fix
---

``flow/route.tcl`` now stops detailed routing after iteration 8 and routes on 14
threads. Run clean-2 (commit ``89ab084``) repeated the marker counts above exactly on 14
threads, in 58 minutes for the detailed route, and then stopped in the fill step::

   [ERROR DPL-0050] No fillers found for SLVTN.

The placer fills a gap with cells of its neighbours' implant, and only LVT fill cells were
given. With the fill cells of all three threshold voltages the database after the tree
filled without error (360,221 cells), and the route stage now writes ``5_2_droute.odb``
before the fill, so that a failure there no longer loses the route. Run clean-3 (commit
``72f29ff``) is the run that went on to the GDS and the sign-off (``runs/signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Iterations
     - Markers left
     - Detailed route
     - Outcome
   * - clean-1
     - 8
     - 0 to 9 (stopped)
     - 59
     - over 100 min
     - stopped, no database
   * - clean-2
     - 14
     - 0 to 8
     - 59
     - 58 min
     - stopped in the fill step

Grid, shift timing and hold after routing
-----------------------------------------

Runs dev-grid, dev-cts and dev-eco tried the fixes for the open items of run
clean-signoff on its own databases (commit ``d15e79e`` plus the changes, worktree builds),
before the flow of commit ``2e03c28`` was built again from a clean checkout.

Grid
~~~~

The DRC markers of clean-signoff lay in the via arrays of the M9 straps: ten cuts at
0.078 um on every level of the stacks to the rails. Run dev-grid built the floorplan
alone, streamed it to GDS and ran ``signoff run --only drc`` on it (71 windows; the
database cells have no placement yet, so ``gds/cells`` fails by construction).

================================ ======== ======== ======== ========
Grid                             V8.S.1-2 M7.W.2   M8.S.1   M5.W.3
================================ ======== ======== ======== ========
clean-signoff (full layout)      26,306   3,053    146      0
Two cuts at 0.114 um on the      0        643      94       76
rail stacks
And at most four on the SRAM     0        0        0        0
stacks, M8 pitch of 64 rows
================================ ======== ======== ======== ========

The remaining M7 markers came from the SRAM stacks, seven cuts wide, and M5.W.3 from
stacks of five cuts, whose M5 pads are exactly 20 minimum widths wide. M8.S.1 came from
straps that pdngen had snapped 40 nm towards a rail: with a pitch of 62 rows (16.74 um)
against the 0.08 um tracks, every fourth strap stood 35 nm from a pad. At 64 rows every
strap stands 75 nm from the pads on both sides.

Shift timing
~~~~~~~~~~~~

Sign-off found 51 to 77 port endpoints short of hold in shift, worst -62.1 ps from
``s_axi_bready`` to ``s_axi_bvalid_reg/D``, where the flow's shift session had reported
+11.5 ps. In shift the AXI4-Lite registers are clocked through the AXI gate about 100 ps
after the mean arrival of ``core_clk``, which the port delays count from. The flow never
saw those paths: ``report_checks -to s_axi_bvalid_reg/D`` found none, because the kit's
clock gate arcs carry ``when : "(ENA) + (!ENA * SE)"`` and ``scan_en`` is held at 1.
With the run-time library copy, the same session on the clean-3 tree::

   clock: tree shift: hold WNS -57.9 ps TNS -2612.1 ps at FF
   clock: repaired shift: hold WNS 8.0 ps TNS 0.0 ps at FF
   repair added 338 buffers

Port registers and clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run dev-cts built the tree again on the clean-3 placement. The late port registers sat on
four leaves of one ungated subtree, about +35 ps after the mean at SS.

=========================================== ================= ==========================
Tree                                        Worst port        Outside 30 ps
                                            register (ps)
=========================================== ================= ==========================
clean-3                                     +40.9             14
Port registers moved onto upper nets        +55.8             8
Leaves lifted one level                     +22.0             0
=========================================== ================= ==========================

Moving the registers loaded the upper nets and delayed every other leaf on them. Lifting
a leaf buffer moves one input pin instead. The tree step also moved the register with
92 ps of clock slew (``u_correlator.g_product[1].g_pol[1].q_old[2]_reg``) from a 42 um
branch net to the leaf 4.9 um away. With the SRAM clock chains derated late by 20%, the
func hold session added 6,336 hold buffers (6,077 before) and ended at +5.5 ps.

Hold after routing
~~~~~~~~~~~~~~~~~~

Run dev-eco took the clean-3 routed database. With FF alone and the extracted wires, the
session read exactly the sign-off's figure::

   eco: routed func: hold WNS -13.8 ps TNS -57.3 ps at FF

The first version inserted 12 hold buffers and routed incrementally. The detailed router
took every net again over the old wires (377,879 markers at 30% of iteration 0, 21 GB)
and was stopped. The second version swaps cells to their RVT twins, which needs no
routing::

   eco: swapped func: hold WNS -9.3 ps TNS -9.3 ps at FF
   cells swapped to RVT: 87

The one endpoint left, ``u_s0`` ``wd_in[83]``, had no cell that qualified: its
launching flop has 375 ps of FF setup slack at D, under the 450 ps bound. Its SRAM clock
arrives 14 ps after the flop's at FF (245.6 against 231.8 ps), so the lead of DR-8 is
lost there, which the derated chains in the hold session now cover. With both corners
loaded the session read hold at -163.5 ps, an artefact of ``axi_clk``.

Run clean-5
~~~~~~~~~~~

Run clean-5 built commit ``2e03c28`` from a clean checkout with an empty build folder and
started the whole sign-off on it. The narrow stacks changed detailed routing most:

======================= ============================ ============================
Iteration               clean-3 (markers)            clean-5 (markers)
======================= ============================ ============================
0                       18,824 (4,427 M3 shorts)     6,652 (377 M3 shorts)
1 to 3                  2,919, 2,644, 446            694, 357, 10
4 to 8                  105, 71, 60, 59, 59          1, 1, 0 (stopped at 0)
Detailed route          52 min                       43.5 min
======================= ============================ ============================

The tree put every ``core_clk`` port register within 30 ps of the mean (worst -25.2 ps
at the tree), and the hold sessions added 5,743 buffers in func and 232 in shift, where
the AXI4-Lite port paths are now timed (-38.0 ps before repair, +8.0 ps after). The
sign-off's clock checks and SRAM hold at FF (``make check-sram-hold``, worst +3.0 ps)
passed. Four faults showed:

- The shift session of the hold repair swapped ``cand_metric[15]_reg`` to RVT on the
  strength of its shift setup slack (4,484 ps). Its clock-to-output rose to 133.5 ps at
  SS, and func setup missed by 21.1 ps at ``_68499_/ENA``, the one slack item that
  failed. The shift bound now adds the difference of the periods.
- The hold repair wrote its database after extraction, which drops the router's patches:
  the routing check found 17,201 Min_Area markers on M2 (644 on M3, 569 on M4) and
  Corner_Spacing markers, and the note that no wire has a patch.
- The 16 ``scan_out`` ports met the last flop of their chain, which also feeds logic,
  without a buffer (electrical ``port_buffers``).
- KLayout joined away five short M2 path ends (lvs ``gds/wires``: "5 wires, vias or pins
  of the database are missing from the GDS"). With the widened DEF copy, ``signoff run
  --only lvs`` on the same layout passed 7 of 7.

Run clean-6 was started on commit ``5e4d8a5``, with the first fix alone, and was stopped
in global placement once the other three were known.

Run clean-7
~~~~~~~~~~~

Run clean-7 built commit ``36b2b72`` in one ``make signoff`` from a fresh clone with an
empty build folder. The router went from 6,756 markers to 730, 356, 18, 1, 1 and 0 in
35.6 minutes, the hold repair after routing took func hold at FF from -6.5 to -6.1 ps
with 37 swaps and found nothing to swap in shift, and the DEF copy widened no path end,
since the router's patches were kept. Setup at SS came out at +34.1 ps. The sign-off
ended SIGNOFF OPEN with hold alone open (``runs/signoff.rst``).
