Hold repair with routing after clean-7
======================================

Run eco-1 took the routed database of run clean-7 (``5_route.odb``, commit ``36b2b72``)
through the reworked hold stage of commit ``cb79f96`` with ``make flow-eco``, in a build
folder that held a copy of clean-7's ``build/flow``. Only the stage and what follows it
ran again. ``make flow-final`` then wrote the final database and GDS, and
``signoff run signoff/homer_acq.toml --only timing`` and ``--only routing,lvs`` judged
them. Clean-7 had ended with hold open on five endpoints at FF, all launched by
``cand_metric`` flops, because the stage could only swap cells to RVT and found no cell
that it was allowed to swap on those paths.

Why the earlier attempt routed everything again
-----------------------------------------------

A trial on the clean-7 database repeated the earlier attempt in one session: fill
removed, incremental global route, five ``BUFx2`` at the failing load pins, legalized with
every other cell locked, the wires of the four driver nets destroyed, and
``detailed_route`` on 6 threads. Pin access took 7 minutes, since it is done for the
whole design, and the router's first iteration then worked through every tile of the die
at the pace of a fresh route::

   [INFO DRT-0157] Number of guides:     376393
   [INFO DRT-0184] Done with 176875 vertical wires in 6 frboxes and 120223 horizontal wires in 8 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:17, memory = 7067.75 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:07:40, memory = 14840.75 (MB).
       Completing 30% with 207 violations.
       elapsed time = 00:08:56, memory = 15913.66 (MB).

The router keeps the wires that exist, but it reads every net, every guide and every
tile, so a change of nine nets costs about as much as routing the block. The trial was
stopped after 9 minutes of its first iteration. The same router session, given a
database in which only the changed nets are regular nets, routed them in about a minute.

A second trial routed the stage's 44 RVT swaps and 5 buffers in one incremental global
route, swapping with ``replace_cell`` after ``global_route -start_incremental``. The
global router took the nets of the swapped cells as changed, and 107 nets lost their
wires on top of the 9 that the buffers changed, spread over the die. The swaps are now
made in the database with ``swapMaster`` before the incremental route opens, and the
routing step finds the nets to route as those that have no wire and had one before.

The earlier attempt's 377,879 markers at 30% of the first iteration were not repeated.
That session had extracted the routed wires to time hold before it inserted its twelve
buffers, and extraction is known to drop the router's patches from the database that it
runs on (run clean-5), so the router started from wires without their patches. This
cause is likely but was not shown by a trial.

How eco-1 routed
----------------

The routing step of eco-1 hid every net but the changed ones from the detailed router. Each
held net has its wire detached, its guides kept in a list and its cell pins taken off,
and becomes a special net with a copy of its shapes within 2 um of the changed nets'
guides. After the route everything is put back, and the rules are checked again with
every net in place. The router's lines in eco-1 (``logs/5_4_eco_route.log``)::

   Number of snets:          47598
   Number of nets:           32
   [INFO DRT-0157] Number of guides:     138
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 8 violations.
       elapsed time = 00:00:17, memory = 2608.58 (MB).
   [INFO DRT-0199]   Number of violations = 8.
   Viol/Layer          M2
   Short                8
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 0 violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:01:33, elapsed time = 00:00:24, memory = 3144.02 (MB), peak = 3886.11 (MB)

The 32 regular nets are the 9 changed nets and 23 unused ports, which have no wire. The
stage's own summary (``reports/eco_route.rpt``)::

   changes: 44 swaps to RVT, 5 hold buffers
   nets to route: 9
   edits and global route: 0.2 min
   routing area: 66.40 171.85 78.95 194.66 um
   held nets: 47596, 17533 shapes near the changes
   detailed route: 1.3 min, router markers 0
   rule check with every net: 0.5 min, markers 0

A comparison of ``5_eco.odb`` with ``5_route.odb`` found 47,621 nets with the same wire
length, shape count, pins and guides, and differences only in the four driver nets and the
five new nets. The cells went from 46,682 to 46,687 and the fill cells from 360,378 to
360,367.

Setup bound at SS
-----------------

The first pass chose 48 swaps at FF and no buffer. The check at SS rejected the four
swaps of ``cand_metric`` flops, which feed the comparison of the best four candidates::

   routed func: setup WNS 34.1 ps TNS 0.0 ps at SS
   changed func: setup WNS -27.8 ps TNS -27.8 ps at SS
   rejected swap {cand_metric[12]_reg} SDFHx2_ASAP7_75t_R, setup through cand_metric[12]_reg -18.7 ps at SS in func
   rejected swap {cand_metric[14]_reg} SDFHx1_ASAP7_75t_R, setup through cand_metric[14]_reg -18.7 ps at SS in func
   rejected swap {cand_metric[15]_reg} SDFHx2_ASAP7_75t_R, setup through cand_metric[15]_reg -27.8 ps at SS in func
   rejected swap {cand_metric[7]_reg} SDFHx1_ASAP7_75t_R, setup through cand_metric[7]_reg -16.2 ps at SS in func

The second pass chose 44 swaps and buffered the five paths that the rejected swaps had
served, each with one ``BUFx2_ASAP7_75t_L``: at ``best_timing[17]_reg/SI``,
``best_metric[44]_reg/SI`` and at the ``A1`` pins of ``_63665_``, ``_40493_`` and
``_40479_``, the inputs fed by ``cand_metric``, so that the comparison paths into the
same gates are not slowed. All 49 changes passed, with at least 127.6 ps of setup slack
through each changed cell at SS in func and 2,730.5 ps in shift, and the third pass was
skipped::

   routed func: hold WNS -6.5 ps TNS -34.2 ps at FF
   swapped func: hold WNS -6.2 ps TNS -9.9 ps at FF
   buffered func: hold WNS 3.0 ps TNS 0.0 ps at FF
   changed func: setup WNS 34.1 ps TNS 0.0 ps at SS

Results
-------

Hold and setup in each corner and mode, from an OpenROAD session per corner and mode on
``6_final.odb`` with ``6_final.spef`` (the routed parasitics), before (clean-7) and after
(eco-1). ``signoff run --only timing`` on eco-1 gave the same figures.

====== ===== ======================== ======================== ================== ==================
Corner Mode  Hold before (ps)         Hold after (ps)          Setup before (ps)  Setup after (ps)
====== ===== ======================== ======================== ================== ==================
FF     func  -6.1, 5 endpoints        +3.0                     +247.6             +247.6
FF     shift -6.1, 5 endpoints        +3.0                     +2,739.2           +2,739.2
TT     func  -4.0, 2 endpoints        +7.1                     +195.6             +195.6
TT     shift -4.0, 2 endpoints        +7.1                     +2,671.2           +2,671.5
SS     func  -2.4, 1 endpoint         +13.3                    +34.1              +34.0
SS     shift -2.4, 1 endpoint         +13.3                    +2,551.6           +2,553.0
====== ===== ======================== ======================== ================== ==================

The sign-off's slack check passed every setup and hold item in both modes at SS, TT and
FF (worst hold +3.045 ps at FF, ``capture_done_reg/QN`` to ``capture_arm_reg/SI``,
worst setup +34.026 ps in func at SS). It failed only on the ``hold/*`` row of
``signoff/pending``, under which nothing fails any more, so that row must be removed.
Corners, parasitics, clocks, electrical, sdc, constrained and exceptions passed.

The stage took 14.8 minutes with ``make flow-eco`` on a shared machine:

======================================== ============
Sessions                                 Time (s)
======================================== ============
Pass 1, choose and check                 245
Pass 2, choose and check                 234
Pass 3, skipped                          1
Route                                    163
Reports at FF and SS                     245
======================================== ============

Not run
-------

The DRC deck was not run on the eco-1 GDS. The views (``make views``), the power, IR and
gate-level checks and the whole sign-off were not run again. The stage's behaviour with no
hold miss was not tried on a database without one.

Later runs on the dev-b8 database
---------------------------------

Run dev-b8 (commit ``389ef7f``, its own build) reached the stage with FF hold at -3.7 ps
(TNS -10.3 ps) in func after routing. The choice found 26 swaps and no buffer, and the
routing step stopped::

   Error: eco.tcl, 125 eco: the changed nets have no global route

With swaps alone no net changes, so nothing was left to route. The stage now swaps the
masters and writes the database with its wires and fill as they were (commit
``29b174d``). dev-b8 then ended at +3.0 ps of FF hold in both modes, +12.8 ps at SS and
+22.4 ps of func setup at SS (``eco_summary.rpt``), and the sign-off's slack check passed
every setup and hold item.

The buffer path was then tried on copies of the dev-b8 build, with three hold buffers
added by hand to the change list (at ``best_timing[17]_reg/SI``, ``best_metric[44]_reg/SI``
and ``u_peak.lane[1].power_sum_2[17]_reg/SI``), the 26 swaps kept, the routing step run
alone, and ``signoff run --only routing`` on the final database:

========== ========================================== ========== ========= =================
Trial      Routing of the changed nets                Router     Time      Sign-off routing
                                                      markers
========== ========================================== ========== ========= =================
eco-3      nets with guides in the area regular, the  0          14.4 min  FAIL: 17 shorts,
           others hidden, copies of their shapes                           40 spacing
           within 4 um of the area                                         markers (M2-V4)
eco-4      as eco-3, copies wherever the regular      0          15.7 min  FAIL: 10 corner
           nets' guides run (483,729 shapes)                               spacings (M2-M4)
========== ========================================== ========== ========= =================

Every marker lay between a net that the router had routed again and a net or a cell pin
that it could not see: ``_02114_ and clknet_0__68502__t22_gclk at 78.941 201.519 um``
(Corner_Spacing M2) in both. The hidden nets lose their cell pins for the time of the
route, since the router stops with DRT-0300 on a signal pin of a special net, and the
router then keeps no spacing to those pins. Routing the changed nets alone with the other
nets hidden was therefore dropped.

Run clean-9
-----------

In run clean-9 (commit ``118db8d``) routing left FF hold at -22.0 ps in func (TNS
-40.6 ps). Swaps brought it to -14.6 ps, on the input port register
``axi_phase_q_reg/D`` alone, and the stage buffered that pin with ``HB2xp67_ASAP7_75t_R``.
The routing step then ran the detailed router on the whole routed design with the new
nets, which read, before it had changed anything::

   [INFO DRT-0199]   Number of violations = 1429.
   Viol/Layer          M1     M2
   Metal Spacing      609    818
   Short                0      2

A trial on the dev-b8 database (eco-5, three buffers) had read 1,399 such markers and
still held 1,396 after its second iteration, when it was stopped. Giving the session the
route stage's layers (commit ``0835fca``) changed nothing: clean-9 read the same 1,429.
The run was stopped there, in the ECO stage, after 9 minutes of the first iteration.

Since commit ``ad3e288`` the routing step takes out every wire, keeps the global routes,
and routes the design again as the route stage does, and the choice repairs hold to +8 ps
rather than +3 ps, because the new route moves the slack of paths that the stage did not
touch. clean-9 then continued from the ECO stage in the same build folder.

With the new routing step, clean-9's stage chose 298 swaps and 6 hold buffers, the buffer
at ``axi_phase_q_reg/D`` now an ``HB3xp67_ASAP7_75t_R`` to reach +8 ps. The routing step
took out the wires of 45,620 nets and routed the design again in 38.5 minutes, from 7,485
markers after the first iteration to 0::

   changes: 298 swaps to RVT, 6 hold buffers
   nets to route: 12
   wires taken out: 45620
   detailed route of the whole design: 38.5 min, router markers 0

====== ===== ================================= =================================
Corner Mode  Routed, before the stage (ps)     After the stage (ps)
====== ===== ================================= =================================
FF     func  hold -22.0 (TNS -40.6)            hold +5.8
FF     shift hold after the func changes +1.1  hold +5.8
SS     func  setup +23.8                       setup +23.4, hold +9.2
SS     shift setup +2,527.0                    setup +2,530.9, hold +9.2
====== ===== ================================= =================================

These are the stage's own reports (``eco_summary.rpt``), each from a session with one
corner and the extracted parasitics of ``5_eco.odb``. The sign-off's figures for the same
database are in ``runs/signoff.rst``.


Run clean-12
------------

Run clean-12 (commit ``e31d0ec``, from a clean checkout) ran the stage as part of its one
``make signoff``. Routing left FF hold at -21.2 ps in func (TNS -33.3 ps), at
``axi_phase_q_reg/D``. Swaps brought it to -13.8 ps, and three hold buffers to +8.0 ps;
the func changes left shift at +1.1 ps, and one more buffer and 73 swaps brought shift to
+8.0 ps. The SS setup check of each pass rejected no change::

   changes: 297 swaps to RVT, 4 hold buffers
   nets to route: 8
   wires taken out: 45630
   detailed route of the whole design: 53.8 min, router markers 0

The buffers stand at ``axi_phase_q_reg/D`` (``HB3xp67_ASAP7_75t_R``, -13.8 to +15.9 ps),
``u_peak.lane_left[30]_reg/SI`` and ``u_peak.lane[1].log_power_4[14]_reg/SI`` in func,
and at the hold buffer ``hold5171`` in front of ``u_capture.beat_data[222]_reg/D`` in
shift (``build/flow/reports/eco_changes_func.rpt`` and ``eco_changes_shift.rpt``).

====== ===== ================================= =================================
Corner Mode  Routed, before the stage (ps)     After the stage (ps)
====== ===== ================================= =================================
FF     func  hold -21.2 (TNS -33.3)            hold +3.6
FF     shift hold after the func changes +1.1  hold +3.6
SS     func  setup +23.3                       setup +22.8, hold +13.2
SS     shift setup +2,526.4                    setup +2,528.8, hold +13.2
====== ===== ================================= =================================

As in clean-9, the route of the whole design that follows a hold buffer moves the slack of
paths that the stage did not touch: the stage chose its changes for +8 ps, and the new
route left +3.6 ps at FF. The sign-off of the same database gives the same figures
(``runs/signoff.rst``). The detailed route of the whole design took 53.8 minutes here,
against 35.6 minutes for the same flow in run clean-10 on the machine that was replaced,
and the route stage's detailed route 47.2 against 33.6 minutes; the results repeat, the
times do not.
