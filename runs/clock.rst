Clock structure and hold cells
==============================

Run clean-7 needed 5,975 hold buffers, about 13% of its placed cells, against about
1,100 planned for the SRAM inputs. Its ``core_clk`` insertion was 401 to 464 ps at SS,
and the tree builder padded the tree with 107 delay buffers that a script then partly
took out again. The runs below start from the placed database of clean-7
(``3_place.odb``, identical in every clean build since, by its DEF) and change only the
clock tree stage, so their figures compare directly. Each is one ``make flow-cts`` in the
development build; hold is at FF in func before and after the hold sessions, setup at SS
after the first session, all with placement parasitics.

Where the misses came from
--------------------------

A session with FF alone on clean-7's ``4_1_cts.odb`` listed every endpoint below zero
hold slack with the innermost clock gate of its launching and capturing registers
(``scripts/clock_hold_classes.tcl``):

======================== ========= ============ ======================================
Endpoint                 Count     Worst (ps)   Launch and capture
======================== ========= ============ ======================================
Scan input (SI)          719       -101.5       715 between two gate groups, 16 from
                                                ``scan_in`` ports
Register data (D)        449       -68.4        every one between two gate groups,
                                                299 from input ports
SRAM inputs              200       -36.0        all from registers of another group
Total                    1,368     TNS -28,833
======================== ========= ============ ======================================

The mean arrivals of the 45 gate groups spread over 448 to 568 ps at SS and 262 to
330 ps at FF. The hold buffers that repair placed ran to 1,646 on scan-only nets, 721 on
nets shared by scan and logic, 2,374 behind input ports and 320 ahead of SRAM inputs,
counted from the sinks of each buffer chain on ``4_cts.odb``.

Three causes stand out. The chains were stitched by location at placement, before any
tree existed, so nearly every shift hop joined two gate groups. The registers of one
enable gate spread over up to 160 um (``_68490_`` clocks 285 registers over 43 x 161 um),
so each gate had a subtree of up to 78 buffers and 150 ps, and the clock crossed the core
three times: to the unit gate, out to the enable gate and out again. The tree builder
then balanced the groups by its own delay estimate, padding every shallow branch with
``BUFx12`` stages, which left 70 ps between groups and put the AXI4-Lite gate about 340 ps
late before the delay-chain removal.

Runs
----

======== ============================================== ============== =============== ============
Run      Change                                         Hold before    Hold buffers    Setup after
                                                        repair (ps)    func + shift    tree (ps)
======== ============================================== ============== =============== ============
clean-7  tree builder balancing, chain removal,         -101.5 /       5,743 + 232     +15.2
         chains by location, margin 8 ps                -30,973
dev-scan chains stitched again after the tree,          -101.5 /       3,765 + 223     +14.7
         falling arrival by gate and leaf               -22,519
dev-b1   gate copies in 4 x 6 tiles, no builder         -59.1 /        2,901 + 611     +5.6
         balancing, groups balanced by SS arrival       -16,892
dev-b2   groups balanced by SS and FF arrival           -58.4 /        2,975 + 195     +10.6
         averaged, margin 10 ps                         -14,503
dev-tree unit gate copies for enable gates apart,       -58.7 /        2,692 + 190     +13.8
         SRAM clocks trimmed into the lead window       -11,807
dev-b6   every group's padding behind its gate          --             --              -22.9
dev-b7   as dev-b6, the AXI4-Lite gate's padding in     -73.8 /        3,420 + 237     +19.4
         front of it                                    -17,714
dev-b8   as dev-b7, AXI4-Lite registers timed with the  -63.2 /        3,370 + 175     +5.5
         gate's own delay (commit ``389ef7f``)          -17,450
======== ============================================== ============== =============== ============

The hold TNS is the flow's figure of the first hold session. dev-tree (commit
``ca34fa5``) had 52% fewer hold buffers than clean-7, and its misses before repair were 26
scan inputs (16 from ``scan_in`` ports), 389 register inputs (298 from input ports) and 86
SRAM inputs, 501 in all.

dev-tree failed the idle power limit. At global route (``make check-power
POWER_SPEF=global`` on its ``5_1_global.odb``) the standard cells drew 26.84 mW at full
load and 5.045 mW at idle, 18.8% against 15%, with 3.879 mW of idle clock power against
0.772 mW in clean-7. Its balancing put each gate's padding in front of the gate, 311
stages on the ungated tree (402 ungated buffers in all), which toggle in every idle
cycle. dev-b6 moved every gate's padding behind the gate, onto its output, where it
stops with the gate: 89 ungated buffers were left. But the AXI4-Lite gate then clocked
early, and its enable, the ``axi_phase`` port with half a period of input delay, missed
setup by 22.9 ps at ``u_axi_gate.u_icg/ENA`` after repair. dev-b7 kept that one gate's
padding in front of it (95 ungated buffers, setup +19.4 ps), but its ``axi_clk``
registers came out 49 ps later than the ``core_clk`` mean (553.6 against 504.5 ps at SS),
because the balancing measured them from the gate's input and left out the gate's own
delay. dev-b8 adds the gate's delay, read at SS and scaled to FF by the arrivals at its
input, which brought the ``axi_clk`` mean to 526.8 ps and every port register within
24.9 ps of its clock's mean at SS. Its misses before repair are 27 scan inputs (16 from
``scan_in`` ports), 426 register inputs (282 from input ports) and 211 SRAM inputs, 664
in all, TNS -15,669 ps (``scripts/clock_hold_classes.tcl`` at FF in func). It needs 663
more hold buffers than dev-tree, because each group now carries its own padding and the
hold buffers no longer share the chains in front of the gates. At global route dev-b8
drew 25.58 mW at full load and 2.787 mW at idle, 10.9% against 15%, with 1.511 mW of idle
clock power (``make check-power POWER_SPEF=global`` on its ``5_1_global.odb``). dev-b8 is
what the flow does (commit ``389ef7f``).

Two further runs were stopped. dev-lift moved the gate of every group later than the
90th percentile by half a stage one level up the tree, to lower the latest group and the
target with it. The upper nets grew longer and slower, so the target moved from 491.0 to
492.0 ps at SS, and the change was dropped. dev-input balanced the groups of input port
registers by their FF lag alone, to take them earlier at FF. Balancing to the latest
group at FF made them the latest instead, 27 to 30 ps after the mean at SS, so that run
was stopped too.

Tree figures
------------

================================= =================== =================== =================== ===================
Figure                            clean-7             dev-tree            dev-b8              dev-b15, clean-9
================================= =================== =================== =================== ===================
Clock gates                       45                  160 (115 copies)    155 (115 copies)    155 (115 copies)
Register groups balanced          45 gate groups      140 gate and leaf   140 gate and leaf   140 gate and leaf
                                                      groups              groups              groups
Group means at SS, 10th to 90th   460 to 502 ps       493 to 515 ps       490 to 516 ps       492 to 515 ps
percentile
Group means at FF, 10th to 90th   271 to 297 ps       297 to 311 ps       295 to 311 ps       295 to 312 ps
percentile
Mean ``core_clk`` arrival at SS   474 ps              504 ps              505 ps              505 ps
Mean ``axi_clk`` arrival at SS    --                  530 ps              527 ps              502 ps
Delay buffers                     107 by the builder, 542 by the flow     536 by the flow     540 by the flow
                                  24 taken out
Buffers on the ungated tree       --                  402                 93                  93, and 8 SRAM
                                                                                              chains
SRAM clock lead at SS             0.2 to 32.9 ps      18.3 to 34.8 ps     10.6 to 34.8 ps     14.9 to 29.2 ps
SRAM clock lead at FF             --                  --                  --                  13.2 to 28.7 ps
Hold misses before repair         1,368               501                 664                 533
================================= =================== =================== =================== ===================

The gate group means come from ``scripts/clock_groups.tcl`` on ``4_1_cts.odb`` with one
corner loaded (129 gate groups in dev-b8, which counts the leaf groups with their gate),
and the SRAM lead from ``clock_srams.rpt``. The skew between gate groups is 22 ps at SS
and 14 ps at FF in dev-tree, and 25 and 16 ps in dev-b8, between the 10th and 90th
percentiles, against 42 and 26 ps. The cost is latency and delay buffers: with the tree
builder's padding gone, the flow pads every group to the latest one, which sits behind a
unit gate copy, a three-level tree below it and an enable gate, so that the mean arrival
rose by 30 ps and the flow added 536 to 542 delay buffers. The latest group, the only one
without a delay stage, sets that target. Lifting it failed (dev-lift), and a lower target
needs a shallower tree below the unit gate copies, which is left open. The whole-run
figures (insertion at SS and FF after routing, cell count, setup and power) are in the
record of the run that signs off.

dev-b8 after routing
--------------------

dev-b8 was routed, repaired and finished in its own build (``make flow-final views``),
and ``make signoff`` ran on it without ``--record``. Setup, hold, routing, DRC, LVS, IR and
power passed; the own clock tree check and the sign-off's slew check failed:

* ``make check-clock-tree`` on ``6_final.odb`` with its SPEF: ``core_clk`` latency 415.5
  to 486.4 ps at SS (mean 466.5) and 260.8 to 299.3 ps at FF (mean 281.2), ``axi_clk``
  mean 481.5 and 288.5 ps. Eleven ``u_capture.beat_data`` port registers lay 30.0 to
  30.5 ps before the mean at SS (-24.9 ps at the tree), none beyond 30 ps at FF (worst
  +16.1 ps). Three SRAMs lay outside the lead window::

     check-clock-tree: u_metric_store.u_m0.u_macro at SS, clock 406.2 ps, 151 launching flops at 469.9 ps mean, lead +63.7 ps (window 10 to 40 ps)
     check-clock-tree: u_metric_store.u_m1.u_macro at SS, clock 411.0 ps, 151 launching flops at 469.9 ps mean, lead +58.8 ps (window 10 to 40 ps)
     check-clock-tree: u_sample_store.u_s0.u_macro at FF, clock 259.2 ps, 154 launching flops at 290.1 ps mean, lead +31.0 ps (window 5 to 25 ps)
     check-clock-tree: u_metric_store.u_m1.u_macro at FF, clock 253.3 ps, 151 launching flops at 282.3 ps mean, lead +29.0 ps (window 5 to 25 ps)
     check-clock-tree: u_sample_store.u_s1.u_macro at FF, clock 286.8 ps, 154 launching flops at 283.6 ps mean, lead -3.3 ps (window 5 to 25 ps)

  The tree stage had estimated 27.7 and 18.8 ps for ``u_m0`` and ``u_m1``, whose chains
  ran 188 and 208 um from a tap across the core with two stages left after trimming. The
  routed tree came out about 7% faster than the estimate with clock wires at M5, and the
  long chains far more, so the chains with the most wire moved the most. ``u_s1``, fed
  through 109 um, led by 26.5 ps at SS but lagged at FF, because wire delay falls less
  than cell delay from SS to FF.
* The sign-off's electrical check: 48 clock gate ``SE`` pins at up to 0.588 ns of slew at
  SS against 0.32 ns (``_68493__t7/SE``), on the ``scan_en`` nets that the gate copies
  share with their gates. ``repair_design`` leaves nets under case analysis alone.
* The sign-off's slack check passed every item and failed only on the pending row of hold,
  under which nothing failed any more.

Power of dev-b8 from the routed netlist with its parasitics (``make check-power``):
24.66 mW of standard cells at full load and 2.607 mW at idle, 10.6% against 15%, with
1.408 mW of idle clock power.

SRAM chains and port registers after dev-b8
--------------------------------------------

The tree stage since then (``flow/clock.tcl``) takes each SRAM's tap within 90 um of its
pin, puts the first stage at the tap and the others beside the pin, trims the chain at SS
and FF with stage counts and then with the size of the stage at the pin, and gives early
port register leaves one balance stage. ``repair_design`` runs with the case analysis of
``scan_en`` lifted, at the tree and at global route. The tree stage's estimates, from
``clock_srams.rpt`` with placement parasitics:

========= ============================================= ====================================
Run       Change                                        SRAM leads at SS / FF (ps)
========= ============================================= ====================================
dev-b8    chains one stage every 60 um, taps up to      10.6 to 34.8 at SS, FF not trimmed;
          208 um away, trimmed at SS                    routed: three SRAMs outside
dev-b10   taps within 90 um, stages at the pin          two SRAMs at -24.5 and -17.3 at SS
                                                        (a one-stage chain could not be
                                                        shortened); the taps' extra load
                                                        moved every register 17 ps later
dev-b11   first stage at the tap, leads measured        16.3 to 29.2 at SS, 14.9 to 31.1 at
          against fresh launch means, lift of a         FF (``u_m2`` 27.1, ``u_s0`` 27.8,
          one-stage chain                               ``u_s2`` 31.1)
dev-b12,  SLVT chain                                    stopped in the trim with EST-0104
dev-b13                                                 (inconsistent parasitics state)
dev-b14   LVT chain, pin stage chosen by its least      16.3 to 29.2 at SS, 14.9 to 27.8 at
          margin to the specification's windows         FF (``u_m2`` 26.2, ``u_s0`` 27.8,
                                                        ``u_s2`` 26.0)
dev-b15   early port register leaves delayed before     14.9 to 29.2 at SS, 13.2 to 28.7 at
          the SRAMs are hung, within 22 ps of the mean  FF (``u_m2`` 26.2, ``u_s2`` 28.7);
          at both corners (commit ``118db8d``)          port registers within 16.7 ps at SS
========= ============================================= ====================================

dev-b15 is what the flow does. Its tree needed 3,011 hold buffers in func and 134 in
shift, against 3,370 and 175 in dev-b8, with setup at +6.3 ps after repair.

The SRAMs that lead by too much at FF are those whose launching registers are clocked
late at FF for their SS arrival: the registers that launch the sample store's inputs sit
behind the copies of the capture gate, whose leaves were 16 to 27 ps before the mean at SS
and 2 to 5 ps after it at FF in dev-b14, because their paths carry more wire than most. A
chain of cells cannot follow both corners there: a stage moves the SS lead 1.7 times as
much as the FF lead, and a size step 2.2 times, while the window at FF is 20 ps wide.

clean-9 after routing
---------------------

Run clean-9 built the tree of dev-b15 from a clean checkout and routed it. ``make
check-clock-tree`` on its ``6_final.odb`` with the SPEF:

=================================== ======================== ========================
Figure                              SS                       FF
=================================== ======================== ========================
``core_clk`` latency, 5,332 flops   407.0 to 479.2 ps,       251.8 to 293.4 ps,
                                    mean 457.0               mean 274.4
``axi_clk`` latency, 125 flops      443.1 to 466.1 ps,       268.3 to 284.9 ps,
                                    mean 457.8               mean 277.4
Port registers, ``core_clk``        worst +19.7 ps, none     worst +16.7 ps, none
                                    beyond 30 ps             beyond 30 ps
Port registers, ``axi_clk``         worst -14.7 ps           worst -9.1 ps
SRAM clock lead                     +10.6 to +30.8 ps, all   +16.0 to +28.6 ps, two
                                    within 10 to 40 ps       beyond 25 ps
=================================== ======================== ========================

The port registers, 30.5 ps early in dev-b8, now lie within 20 ps of the mean at both
corners, so that item is closed. Two SRAMs still lead by too much at FF::

   check-clock-tree: u_metric_store.u_m1.u_macro at FF, clock 247.2 ps, 151 launching flops at 275.8 ps mean, lead +28.6 ps (window 5 to 25 ps)
   check-clock-tree: u_sample_store.u_s2.u_macro at FF, clock 261.2 ps, 154 launching flops at 286.3 ps mean, lead +25.1 ps (window 5 to 25 ps)

The tree stage had estimated ``u_m1`` at +16.8 ps at SS and +21.5 ps at FF from a tap
86.5 um away, and ``u_s2`` at +14.9 and +28.7 ps. At SS the routed leads stayed within
the window, and at FF they did not. The SRAM lead has now been missed after routing by
three different trees (clean-7, dev-b8, clean-9), each with the cause given above, and it
stands in ``signoff/pending``, now with the clean-12 figures. Narrowing it further needs the
SRAM clock paths to carry the same share of wire as their launching registers' paths, or
those registers' paths less wire, which is left open.

============================== ==================== ======================== ====================
Figure                         clean-7              clean-9                  clean-12
============================== ==================== ======================== ====================
Hold misses at FF before       1,368, worst -101.5  533, worst -55.4 ps      533, worst -55.4 ps
repair (tree, func)            ps                   (``clock_hold_classes``)
Hold buffers before routing    5,743 + 232          3,011 + 134              3,011 + 134
Hold changes after routing     37 swaps             298 swaps, 6 buffers     297 swaps, 4 buffers
Mean ``core_clk`` latency, SS  431.4 ps             457.0 ps                 457.8 ps
Skew between gate groups,      42 ps at SS, 26 ps   24 ps at SS, 17 ps       as clean-9 (same
10th to 90th percentile        at FF                at FF (at the tree)      tree)
Port registers beyond 30 ps    2 at SS              none                     none
SRAM leads outside the window  3 at SS              2 at FF                  1 at SS, 2 at FF
============================== ==================== ======================== ====================

clean-12 after routing
----------------------

Run clean-12 (commit ``e31d0ec``, from a clean checkout) built the same tree as clean-9:
the tree stage's log gives the same figures (setup +6.3 ps after repair, hold -55.4 ps at
FF before repair, 3,011 and 134 hold buffers). Only the
route differs, since the ``scan_en`` nets got 8 more buffers at global route. ``make
check-clock-tree`` on its ``6_final.odb`` with the SPEF:

=================================== ======================== ========================
Figure                              SS                       FF
=================================== ======================== ========================
``core_clk`` latency, 5,332 flops   411.4 to 479.5 ps,       252.1 to 294.5 ps,
                                    mean 457.8               mean 274.9
``axi_clk`` latency, 125 flops      443.4 to 466.4 ps,       268.5 to 285.0 ps,
                                    mean 458.0               mean 277.5
Port registers, ``core_clk``        worst +18.8 ps, none     worst +19.6 ps, none
                                    beyond 30 ps             beyond 30 ps
Port registers, ``axi_clk``         worst -14.6 ps           worst -9.0 ps
SRAM clock lead                     +7.6 to +30.1 ps, one    +14.3 to +28.5 ps, two
                                    under 10 ps              beyond 25 ps
=================================== ======================== ========================

::

   check-clock-tree: u_metric_store.u_m3.u_macro at SS, clock 452.8 ps, 151 launching flops at 460.5 ps mean, lead +7.6 ps (window 10 to 40 ps)
   check-clock-tree: u_metric_store.u_m1.u_macro at FF, clock 247.3 ps, 151 launching flops at 275.8 ps mean, lead +28.5 ps (window 5 to 25 ps)
   check-clock-tree: u_sample_store.u_s2.u_macro at FF, clock 261.4 ps, 154 launching flops at 289.2 ps mean, lead +27.8 ps (window 5 to 25 ps)

========== ============ ============ ============ ============
SRAM       clean-9 SS   clean-12 SS  clean-9 FF   clean-12 FF
========== ============ ============ ============ ============
``u_m0``   +12.8        +12.0        +17.1        +16.5
``u_m1``   +29.9        +29.9        +28.6        +28.5
``u_m2``   +15.8        +15.3        +18.9        +18.8
``u_m3``   +10.6        +7.6         +16.0        +14.3
``u_s0``   +30.8        +30.1        +20.8        +20.2
``u_s1``   +24.8        +23.6        +19.5        +18.4
``u_s2``   +11.8        +15.3        +25.1        +27.8
``u_s3``   +22.2        +22.6        +16.3        +16.6
========== ============ ============ ============ ============

With the same tree, the route alone moved the leads by up to 3.5 ps (``u_s2`` at SS),
which took ``u_m3`` out of the window at SS and ``u_s2`` further out at FF. A lead set at
the tree therefore carries about 3 ps of routing noise on each side, on top of the
corner spread that the earlier runs describe, and the FF window of 20 ps leaves little
room for both. The same check on clean-12's routed database before the hold repair
(``5_route.odb`` with the stage's extraction) read ``u_m3`` +7.6 ps at SS and ``u_m1``
+28.4 and ``u_s2`` +27.6 ps at FF; the repair's reroute moved the eight leads by 0.9 ps at
most (``u_s1`` at FF).

Clean-12 is no fourth attempt: it routes the tree of clean-9 again. A fourth attempt would
trim the leads on the final route, where they no longer move. A change of threshold
voltage keeps a cell's footprint and needs no new route, but it moves a chain stage by
about 7.7 ps at SS and 2.4 ps at FF (LVT to RVT, measured on clean-9's routed
database), three times as much at SS as at FF, so it can bring ``u_m1`` into the window
(two stages) but not ``u_s2``, whose SS lead has 5.3 ps to spare while its FF lead must
fall by 2.8 ps. A resize moves SS and FF in a ratio of about 2.2 and needs a route of the
changed nets; combining one faster threshold voltage with one smaller size on the same
chain would give the ratio under 2 that ``u_s2`` needs.

Run probe-lead tried such trims on clean-12's ``6_final.odb`` in sessions outside the flow
(``scripts/sram_lead_probe.tcl``, with ``CHECK_CORNER``, ``CHECK_DATABASE``,
``CHECK_PARASITICS``, ``PROBE_SRAM`` and ``PROBE_SETS``, one set of changes after another,
each taken back before the next). One corner is loaded and the extracted SPEF is kept for
every wire, so a resized cell is timed on its old wires and no new route was made. The
script stops with FAIL on a cell or master that it cannot find, as it did once on a
master named ``NOPE``. The chains are eight ``BUFx4``/``BUFx5`` stages for ``u_m1``, nine ``BUFx4``
for ``u_m3``, and two ``BUFx4`` for ``u_s2`` (``sram_clock_6_704452`` at the pin and
``sram_clock_6_684450``) behind ``balance_leaf_3554197``, a ``BUFx12`` that drives one
other chain as well. Leads in ps:

=========================================================== ========== ==========
Change                                                      SS lead    FF lead
=========================================================== ========== ==========
``u_m1`` as routed                                          +29.9      +28.5
``u_m1``, two middle stages to RVT                          +14.3      +23.7
``u_m3`` as routed                                          +7.6       +14.3
``u_m3``, one middle stage to SLVT                          +11.5      +15.2
``u_s2`` as routed                                          +15.3      +27.8
``u_s2``, pin stage to RVT                                  -1.7       +22.6
``u_s2``, pin stage to ``BUFx2`` SLVT                       +4.9       +22.9
``u_s2``, pin stage ``BUFx2`` SLVT, second ``BUFx4`` SLVT   +9.6       +24.2
``u_s2``, as above and the balance leaf to SLVT             +12.8      +24.9
=========================================================== ========== ==========

Threshold-voltage swaps alone, which keep the route, bring ``u_m1`` and ``u_m3`` into the
window with 1.3 ps or more to spare, and the hold through each SRAM stays positive at FF.
Of 26 single changes and 9 combinations on the ``u_s2`` chain, the best leaves its FF lead
0.1 ps inside the window, and it resizes the pin stage, which needs a new route. The
route after the hold repair moved the leads by up to 0.9 ps in clean-12. The launching registers of ``u_s0`` and ``u_s2`` arrive 14.3 ps
after the ``core_clk`` mean at FF and 3.3 ps before it at SS, and that spread, not the
SRAM chain, is what the trim must undo. A fourth attempt should therefore move those
registers' clock, in the tree stage, rather than trim ``u_s2`` after routing. None of
these changes is in the flow.

Fourth attempt: the lead trim after routing
-------------------------------------------

The fourth attempt trims the leads where they no longer move: on the repaired route, by
threshold-voltage swaps in each SRAM's own clock chain (``flow/lead.tcl``, stage
``flow-lead``, ``doc/implementation.rst``). A swap keeps the cell's outline and pins, so
the stage routes nothing and the leads it measures are those that the sign-off and
``make check-clock-tree`` read.

Run lead-12 ran the stage on clean-12's ``5_eco.odb`` and ``eco_final.spef`` (a copy of
the clean-12 build, every earlier stage kept by content hash), then the final session,
the views and ``make check-clock-tree``. The stage measured the leads of clean-12 to the
tenth of a picosecond, so its sessions take the lead as the check does. Leads in ps:

========== ================ ================ ====================================
SRAM       clean-12 SS, FF  lead-12 SS, FF   Swaps
========== ================ ================ ====================================
``u_m0``   +12.0, +16.5     +19.6, +17.9     two stages to SLVT, one to RVT
``u_m1``   +29.9, +28.5     +15.5, +22.7     two stages to RVT, one to SLVT
``u_m2``   +15.3, +18.8     as routed        none, 5.3 ps inside both windows
``u_m3``   +7.6, +14.3      +19.2, +17.1     three stages to SLVT
``u_s0``   +30.1, +20.2     as routed        none, 4.8 ps inside
``u_s1``   +23.6, +18.4     as routed        none, 6.6 ps inside
``u_s2``   +15.3, +27.8     +15.3, +27.8     none found
``u_s3``   +22.6, +16.6     as routed        none, 8.4 ps inside
========== ================ ================ ====================================

The leads after the swaps are within 0.2 ps of the sums that the choice expected. Setup
at SS stayed at +22.8 ps and hold at FF at +3.6 ps in func, and the SRAMs' own paths kept
at least 235 ps of setup at SS and 8.2 ps of hold at FF. The nine swaps change the
clock chains' loads on their taps by a fraction of a femtofarad, which moved the arcs of
the timing models by about 0.01 ps, so the models in ``views/`` were committed again from
this build. The stage stops with an error on a missing table or a line it cannot read, as
it did on ``lead_ff.txt`` taken away and on a line ``bogus line`` added to it.

``u_s2`` stays outside: a swap moves its lead about 3.3 times as far at SS as at FF, and
its SS lead has 5.3 ps to spare while its FF lead must fall by 2.8 ps. Its balance,
lead_SS - 3.3 lead_FF, is -76 ps as routed, below the -64 ps from which swaps can reach
both windows. That balance comes from the launching registers of ``u_s0`` and ``u_s2``,
whose clock paths carry more wire than the SRAM's (ratio of SS to FF arrival 1.58, against
1.69 for the ``u_s2`` clock at the tree).

Run trials-12 tried to set the balance in the tree stage instead, on clean-12's placed
database: each SRAM was built from each of its eight best-ranked taps in turn, measured,
and kept on the tap whose balance lay nearest that of the windows' centre. The trials
were measured at the stage count that the nominal stage delay gives, which left the
leads 20 to 100 ps too small, and the coarse passes that follow change the balance by
about 20 ps a stage: ``u_s2`` ended as in clean-12 (+14.9 ps at SS, +28.7 ps at FF at the
tree), and ``u_s0``, on a new tap, at +1.1 and +26.7 ps, worse than before. The change
was taken out and is not in the flow. A tree stage that sets the balance would have to
measure each tap after its coarse passes, or move the launching registers' clock.

Run probe-move estimated, outside the flow, what a wire-heavier clock path would do for
``u_s2`` (``scripts/sram_move_probe.tcl`` on clean-12's ``6_final.odb``, one corner a
session, every wire estimated from placement as the tree stage estimates it; the script
stops with FAIL on a cell it cannot find, as it did on a cell named ``nope``). It moves
the chain's pin stage ``sram_clock_6_704452``, which stands 2 um east of the SRAM's clock
pin and 29 um from the chain's first stage, and prints the change of the lead. The
estimate of the unmoved chain reads +16.3 ps at SS and +29.5 ps at FF, against +15.3 and
+27.8 ps extracted. Changes in ps:

============================== ========== ========== ===========================
Move of the pin stage (um)     SS         FF         Change of the balance
============================== ========== ========== ===========================
10 south                       -11.0      -6.7       +11.1
20 south                       -21.8      -15.2      +28.4
30 south                       -33.3      -25.3      +50.2
10 east                        -0.5       -0.9       +2.5
20 east                        -0.6       -3.7       +11.6
30 east                        -7.1       -10.9      +28.9
20 east, 10 south              -11.1      -12.7      +30.8
30 east, 10 south              -19.1      -20.8      +49.5
30 east, 10 north              -14.0      -18.4      +46.7
============================== ========== ========== ===========================

A longer wire in the SRAM's own path delays its clock relatively more at FF than a stage
of cells does (a ratio of the SS change to the FF change of 0.7 to 1.6 here, against about
1.7 for a stage), so it raises the balance, by 1.7 to 2.7 ps for each picosecond at FF. Added to the routed leads, 30 um east would give
+8.2 and +16.9 ps, a balance of -48 ps, from which two SLVT swaps reach about +17.6 and
+19.5 ps, 5.5 ps inside both windows; 30 um east, 10 um north gives +1.3 and +9.4 ps and
leaves 0.7 ps. The first of these lies inside the footprint of ``u_s3`` and would move in
legalization. These are placement estimates on one database, and routing moved leads by
up to 13 ps at SS from such estimates. A fifth attempt would let the tree stage place the
pin stage of an SRAM whose balance lies outside the trim's reach away from the pin, at
the legal spot whose estimated balance lies nearest the windows' centre, and leave the
rest to the lead trim after routing. None of this is in the flow.

Moving the stage on the routed database was tried next (``scripts/sram_route_probe.tcl``:
the stage moved on clean-12's final database and only its two nets routed again in
detail). The detailed router, given the fully routed design, used 14 GB and had not left
its ``Init gr pin query`` step when the session was stopped, so the move went into the
tree stage instead.

Fifth attempt: the place of the pin stage at the tree
-----------------------------------------------------

The tree stage's fine pass now chooses the place of each chain's pin stage as well as its
size (commit ``5bd7a8b``, ``doc/implementation.rst``). It tries 16 places up to 20 um along
the macro's edge and 30 um away from it with five sizes, 80 candidates, and keeps for each
SRAM the candidate whose estimated leads, shifted along the line that the lead trim's
swaps follow, leave the most margin to both windows (counted up to 7 ps; a tenth of the
margin without swaps breaks near ties).

Runs tree-14a and tree-14b ran the tree session with the new pass on the placed database
of run clean-14 (a copy of its build up to ``3_place.odb``, which reproduces clean-12's).
Tree-14a, with a first draft of the score that did not cap the margin after swaps, kept
off-centre candidates for ``u_m0`` and ``u_m1`` whose margin without swaps was negative,
and its session stopped at its very end, after writing ``4_1_cts.odb`` and printing its
summary, with ``Error: clock.tcl, 889 Empty command name ""``, on a line past the end of
that draft; the cause was not found. Tree-14b ran the committed pass, sourced inside a
``catch`` so that any error would print its trace, and ended cleanly; the hold session
that followed it, run as the flow runs it, ended cleanly as well. The pass took 785 s.
Leads estimated at the tree (``clock_srams.rpt``), in ps:

========== ======================== ==========================================
SRAM       tree-14b SS, FF          Pin stage kept
========== ======================== ==========================================
``u_m0``   +19.0, +16.3             ``BUFx6f``, 20 um along
``u_m1``   +8.2, +12.5              ``BUFx6f``, 20 um along the other way
``u_m2``   +19.6, +16.9             ``BUFx5``, 20 um along
``u_m3``   +21.7, +17.3             ``BUFx6f``, 20 um along
``u_s0``   +30.7, +16.6             ``BUFx6f``, 10 um along
``u_s1``   +20.0, +14.6             ``BUFx6f``, 10 um along the other way
``u_s2``   +17.1, +17.3             ``BUFx6f``, 20 um along and 20 um away
``u_s3``   +26.5, +19.2             ``BUFx4``, in place (a one-stage chain)
========== ======================== ==========================================

The tree of clean-9 and clean-12 had estimated ``u_s2`` at +14.9 ps at SS and +28.7 ps at
FF, a balance of -80 ps; it now comes out of the tree 7.1 ps inside both windows with a
balance of -40 ps, within the trim's reach. ``u_m1`` is kept 1.8 ps under the SS window,
on a candidate whose leads three SLVT swaps can bring 7 ps inside both. The hold session
after tree-14b repaired func hold at FF to +6.8 ps with 3,015 buffers (3,011 in clean-12).

Run clean-15 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``5bd7a8b`` with an empty build folder. Its tree stage repeated tree-14b to the tenth of a
picosecond, so the pass repeats exactly. After routing and the hold repair (328 swaps to
RVT and 8 hold buffers, the whole design routed again in 28.1 minutes with 0 router
markers), the lead trim (``lead_choose.rpt``, ``lead_apply_*.rpt``) read and set these
leads, in ps:

========== ================ ================ ================ =====================================
SRAM       tree estimate    routed           after the trim   Swaps
========== ================ ================ ================ =====================================
``u_m0``   +19.0, +16.3     +20.3, +18.6     as routed        none
``u_m1``   +8.2, +12.5      +28.4, +23.2     +17.1, +18.4     pin stage to SLVT, two to RVT
``u_m2``   +19.6, +16.9     +12.5, +12.4     +21.1, +15.0     one stage to SLVT
``u_m3``   +21.7, +17.3     +17.1, +14.9     as routed        none
``u_s0``   +30.7, +16.6     +43.1, +23.1     +27.7, +18.0     two stages to RVT, one to SLVT
``u_s1``   +20.0, +14.6     +24.8, +17.8     as routed        none
``u_s2``   +17.1, +17.3     +27.8, +28.2     +16.8, +25.3     pin stage to RVT
``u_s3``   +26.5, +19.2     +22.7, +16.7     as routed        none
========== ================ ================ ================ =====================================

``u_s2`` misses the FF window by 0.3 ps, where clean-14 missed it by 2.8 ps; the other
seven lie inside both windows. The fifth attempt therefore misses too, for this cause: the
tree stage's placement estimate moved by up to 20.2 ps at SS and 10.9 ps at FF from the
routed leads (``u_m1``, ``u_s2``), against the 7 ps of margin the pass kept. For
``u_s2`` both corners moved by about 11 ps, as a wire's delay does, whose RC is the same
at every corner in this kit: the estimate overstated the delay of the 40 um wire from the
moved pin stage to the clock pin. ``scripts/sram_move_probe.tcl`` on clean-15's
``6_final.odb`` (no move) estimates ``u_s2`` at +7.1 ps at SS and +15.0 ps at FF against
+16.8 and +25.3 ps extracted, an error of 10 ps at both corners, where the same probe on
clean-12's unmoved chain was 1.0 and 1.7 ps off. The routed balance of ``u_s2``,
-65 ps, lay at the edge of the swaps' reach, and its two-stage chain offers four swaps.
SRAM hold at FF kept 5.1 ps or more at each SRAM's write paths after the trim (``u_s0``),
and the trim left setup at SS at +21.2 ps and hold at FF at +4.5 ps in func.

The sign-off of clean-15 ended SIGNOFF FAIL with 28 checks passed and ``rebuilt`` failed
alone: ``views/`` still held the models written by the flow before the fine pass, and the
rebuilt models differ from them (229 entries of ``homer_acq_ff.lib`` and 361 of
``homer_acq_ss.lib``). Every other check of the sign-off passed: hold +4.5 ps at FF,
+12.9 ps at TT and +12.0 ps at SS, setup +21.2 ps at SS, 0 router and DRC markers, LVS,
IR 9.24 mV, SLVT 3,560 of 44,688 cells (7.97%). The own checks passed but for
``check-clock-tree`` on ``u_s2``; the port registers lay within 19.5 ps of the mean.

A sixth attempt would take the wire out of the estimate's hands: place the pin stage at
the tree as here, but judge the place by leads measured after routing, which means moving
the stage in the repair after routing, before its whole-design route (the probe-route
attempt shows that the router cannot route two nets of a routed design alone in useful
time), or calibrating the fine pass's wire estimate against routed chains.

Sixth attempt: the pin stage moved on the routed database
---------------------------------------------------------

The sixth attempt keeps the fifth's fine pass at the tree and places the pin stages once
more on the routed database, by leads measured there, before the hold repair's route
(``doc/implementation.rst``, SRAM pin-stage move). That route is the last step that routes
the whole design, so a moved stage is routed with the hold buffers and needs no routing
step of its own; the probe-route attempt above had shown that the router cannot route two
nets of a routed design alone in useful time. The trials use the placement estimate for
the change that a move makes, and the error seen in clean-15 is taken out of it: for each
SRAM tried, the estimate's clock-wire resistance is scaled until the estimated delay of
the pin stage's two wires equals the extracted delay.

Run dev-17 is ``make flow-lead``, ``make flow-final`` and ``make views`` in the
development build on this commit's flow, from the RTL with an empty build folder (the
tree stage repeated tree-14b and clean-15: ``u_s2`` estimated at +17.1 ps at SS and
+17.3 ps at FF). The move sessions (``lead_move_choose.rpt``) read these routed leads on
``5_route.odb`` and tried four SRAMs, in ps:

========== ================ ======== ============================== ============================
SRAM       routed SS, FF    Margin   Resistance scale (SS, FF)      Choice, expected SS, FF
========== ================ ======== ============================== ============================
``u_m1``   +28.9, +23.5     1.5      0.99 (19.7 ps routed, 19.9     10 um along the edge:
                                     estimated, at FF)              +17.6, +13.5
``u_m2``   +10.9, +11.0     0.9      1.16 (23.0 against 19.8)       ``BUFx5`` to ``BUFx6f`` in
                                                                    place: +21.6, +16.0
``u_s0``   +43.3, +23.3     -3.3     1.22 (13.9 against 11.4)       kept: no trial gains 2 ps
                                                                    within the path margins
``u_s2``   +27.9, +28.2     -3.2     0.62 (22.0 against 35.6)       10 um away from the pin:
                                                                    +18.9, +19.6
========== ================ ======== ============================== ============================

The scale of ``u_s2``, 0.62, is the 10 ps error of clean-15's estimate: the routed wires
of its moved pin stage delay its clock 14 ps less than the estimate at the tree. The
other four SRAMs lay 6.9 ps or more inside both windows and were not tried. ``u_s0``,
whose SS lead is over the window, is left to the lead trim, whose swaps brought it in
clean-15.

The hold repair's route session (``eco_route.rpt``) made 328 swaps to RVT, 8 hold buffers
and the three moves; the placer put each moved stage within 0.01 um of its offset. It
routed the whole design again in 64.7 minutes with 0 router markers. Hold at FF came to
+4.4 ps and setup at SS to +21.2 ps in func (``eco_summary.rpt``). The lead trim then read
and set these leads, in ps:

========== ================ ================ ================ =================================
SRAM       expected, move   routed           after the trim   Swaps
========== ================ ================ ================ =================================
``u_m0``   --               +20.5, +18.5     as routed        none
``u_m1``   +17.6, +13.5     +20.5, +15.0     as routed        none
``u_m2``   +21.6, +16.0     +22.5, +16.9     as routed        none
``u_m3``   --               +17.3, +15.0     as routed        none
``u_s0``   --               +43.1, +23.1     +27.7, +18.0     two stages to RVT, one to SLVT
``u_s1``   --               +24.7, +17.8     as routed        none
``u_s2``   +18.9, +19.6     +25.1, +26.3     +13.6, +23.3     pin stage to RVT
``u_s3``   --               +22.7, +16.7     as routed        none
========== ================ ================ ================ =================================

All eight SRAMs lie inside both windows after the trim, for the first time. The moves of
``u_m1`` and ``u_m2`` came within 3 ps of their expectation, and the one of ``u_s2`` within
6.2 ps at SS and 6.7 ps at FF: the scaled estimate still overstates the change of its
moved wire, by about a third. ``u_s2`` is left 1.7 ps inside the FF window, the thinnest
margin of the eight; the trim's only gain there was the RVT swap of the pin stage, along
the swap line. The SRAM write hold at FF kept +5.2 ps or more after the trim (``u_s0``)
and every read and write setup at SS +248 ps or more; the trim changed neither the design's
setup WNS at SS (+21.2 ps) nor its hold WNS at FF (+4.4 ps).

``make signoff`` (without ``--record``) on the dev-17 build, after ``make views-commit``,
ended as follows (``build/signoff/homer_acq.log`` and ``make signoff``'s summary)::

   PASS  slack        36 of 36 items passed, 313 s
   PASS  routing      6 of 6 items passed, 896 s
   PASS  drc          3 of 3 items passed, 1815 s
   PASS  mutants      2 of 2 items passed, 1968 s
   SIGNOFF PASS homer_acq: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  check-clock-tree
   PASS  check-sram-hold
   PASS  check-power
   PASS  check-views
   PASS  SIGNOFF PASS
   PASS  check-ir

Its figures: setup +21.2 ps at SS in func; hold +4.4 ps at FF, +12.8 ps at TT and
+11.9 ps at SS; 0 router markers, 0 DRC markers judged, LVS pass; power 82.126 mW; IR
9.23 mV on VDD and 5.37 mV on VSS; 44,688 cells, SLVT 7.96%, 99.08% of flops gated;
standard cells 2.596 mW idle against 24.660 mW at full load (10.53%); 3,134 hold buffers;
SRAM write hold at FF +5.2 ps or more; every port register within 19.4 ps of the mean at
SS and 18.8 ps at FF; mutants 28 of 30 (the proof of the equivalent mutant 8 did not end,
as in clean-12) and 18 of 20 control. The sixth attempt thus meets the SRAM clock lead with
every check passing, in the development build. It is not yet the issue's run: that build
was not a fresh clone, its stages ran in several ``make`` calls, and the sign-off ran
without ``--record``. One ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
this flow is the step that remains.

``runs/route_dev17.png`` is the routed layout of dev-17, written by
``$PYTHON_EXE flow/route_image.py build/flow/6_final.def runs/route_dev17.png`` from that
build. ``runs/route.png`` is now written from clean-18 and equals it byte for byte.

The clean-checkout run: clean-18
--------------------------------

Run clean-18 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
``f422491`` (the flow of ``7ea90f2``) with an empty build folder, in 296 minutes
(``runs/signoff.rst``). It repeated dev-17 exactly: the move sessions chose the same three
moves (``eco_moves.txt`` and ``lead_move_choose.rpt`` equal byte for byte), the hold
repair's route session made the same 328 swaps, 8 hold buffers and three moves and routed
the whole design again with 0 router markers (76.7 minutes on this machine), the lead
trim made the same swaps (``lead_apply_ff.rpt`` equal), and ``6_final.def`` is the same
file. ``make check-clock-tree`` read these leads and passed::

   check-clock-tree: u_sample_store.u_s2.u_macro at SS, clock 439.9 ps, 154 launching flops at 453.5 ps mean, lead +13.6 ps (window 10 to 40 ps)
   check-clock-tree: u_sample_store.u_s0.u_macro at SS, clock 425.9 ps, 154 launching flops at 453.5 ps mean, lead +27.7 ps (window 10 to 40 ps)
   check-clock-tree: u_sample_store.u_s2.u_macro at FF, clock 265.2 ps, 154 launching flops at 288.5 ps mean, lead +23.3 ps (window 5 to 25 ps)
   check-clock-tree: core_clk at SS, 382 port registers, worst +19.4 ps from the mean, 0 beyond 30 ps
   check-clock-tree: core_clk at FF, 382 port registers, worst +18.8 ps from the mean, 0 beyond 30 ps
   check-clock-tree: PASS

All eight SRAM leads lie inside both windows, +13.6 to +27.7 ps at SS and +15.0 to
+23.3 ps at FF, in a run from a clean checkout. The sign-off of the same invocation ended
``SIGNOFF PASS homer_acq: 29 passed`` and every own check passed, so the
``sram_clock_lead`` row is taken out of ``signoff/pending``. The thinnest margin stays
``u_s2`` at FF, 1.7 ps inside the window, and the SRAM hold that the lead protects is an
estimate on the typical-only SRAM model (worst +5.2 ps at FF, ``u_s0`` ``wd_in[126]``).
