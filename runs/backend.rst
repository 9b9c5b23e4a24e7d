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
