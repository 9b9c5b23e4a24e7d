Whole sign-off
==============

Run clean-7 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``36b2b72`` whose ``build/`` was an empty folder. The one ``make`` invocation ran
synthesis, the floorplan, placement, the clock tree, routing, the hold repair after
routing, the final database, the GDS and the timing models, then ``signoff run`` on 6
cores with the own checks beside it. The sign-off judged ``build/flow/1_synth.v``,
``6_final.odb`` and ``6_final.gds`` in ``func`` and ``shift`` at SS, TT and FF. Its
figures are in ``runs/signoff.csv``. The layout took 68 minutes (detailed routing 35.6)
and the sign-off 34 minutes.

``runs/route.png``, the routed layout on M2 to M7 with the M9 straps and the SRAMs, is
written from ``build/flow/6_final.def`` of this run by
``$PYTHON_EXE flow/route_image.py build/flow/6_final.def runs/route.png``.

Verdict
-------

The last line of the run::

   SIGNOFF OPEN homer_acq (not signed off): 27 passed; open: slack; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Everything that failed stands in ``signoff/pending``.

What fails
----------

Hold, in both modes at every corner, on the scan input of ``best_timing[17]_reg`` and a
few ``best_metric`` inputs, all launched by ``cand_metric`` flops:

====== ===================== =================== =================================
Corner Worst (ps)            Endpoints           Path
====== ===================== =================== =================================
SS     -2.4                  1                   ``cand_metric[12]_reg/QN`` to
                                                 ``best_timing[17]_reg/SI``
TT     -4.0                  2, -4.2 ps in all   same
FF     -6.1                  5, -13.5 ps in all  same
====== ===================== =================== =================================

The figures are the same in ``shift``, since the scan path is timed in both modes. The
hold repair on the routed database (``flow/eco.tcl``) saw the same -6.5 ps before it and
-6.1 ps after its 37 swaps in func. It found no cell to swap on these paths: the scan
input is fed straight from the ``cand_metric`` flop, whose other paths into the
comparison logic have less than the 450 ps of FF setup slack that a swap needs, and
the router could not take new hold buffers. Setup is met at every corner, worst
+34.1 ps in func at SS.

What passes
-----------

Lock, design, bench (11 runs on the RTL), coverage (99.7% of lines, 722 of 724; 99.0% of
branches, 309 of 312), mutants (28 of 30, 93.3%, and 18 of 20 in the control units),
goals (4,562 cycles a hypothesis, 686 under the budget), gatesim (the 11 runs on the
synthesized and on the routed netlist, from four power-up states each), equiv (every
output, register, clock, reset and macro input proved, with ``scan_en`` at 0), rtl,
structure, crossings, size (46,674 placed cells), placement, macros, grid, routing (no
router marker), drc (the deck on 71 of the die's 352 windows, 0 markers in the judged
rules, 27,746 in 18 rules that stock blocks break too), lvs (the GDS's metal and vias
traced to the cells' pins), corners, parasitics, clocks, electrical, sdc, constrained,
exceptions, power and ir.

============================ ==================================================================
Figure                       Value
============================ ==================================================================
Setup WNS, func              +34.1 ps at SS, +195.6 ps at TT, +247.6 ps at FF
Port skew, ``core_clk``      33.9 ps at SS against 44.5 ps (``u_sequencer.capture_busy_reg``)
Port skew, ``axi_clk``       26.3 ps at SS against 88.9 ps
Clock pin slew               49.9 ps at TT against 60 ps
Data slew                    worst 0.296 ns at SS against 0.32 ns, no pin over
Power at TT, workload        79.77 mW (SRAMs 57.38 mW, clock 4.84 mW, leakage 1.11 mW),
                             100% of 148,914 pins annotated
Static IR drop               VDD 8.20 mV (1.17%), VSS 4.52 mV (0.65%), against 2%
Wire length                  253,218 um, 387,964 vias
============================ ==================================================================

The ir check fed each rail over every one of its M9 pin shapes (54 for VDD, 57 for VSS),
since the configuration names no bump positions, so the drop is a lower bound. With two
cuts a level in the rail stacks, VDD's drop is 8.20 mV against 4.67 mV with ten.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``flow-check``
     - pass
     - 9 of 9 on the placed database
   * - ``check-gating``
     - pass
     - 5,407 of 5,457 flops gated (99.1%), SLVT 7.5% of the routed netlist (RVT 82 cells)
   * - ``check-xprop``
     - pass
     - 5,206 cycles judged, no unknown control output
   * - ``check-reset-gates``
     - pass
     - seeds 1 to 4 on the RTL, netlist proof on ``1_synth.v``
   * - ``check-scan-shift``
     - pass
     - all 16 chains of the routed netlist at 200 MHz
   * - ``check-clock-tree``
     - fail
     - 2 ``core_clk`` port registers beyond 30 ps at SS by the check's own measure (worst
       +30.5 ps), none at FF (+18.5 ps); ``core_clk`` latency 401.0 to 463.5 ps at SS,
       231.7 to 281.3 ps at FF; utilization 53.9% after placement, 56.0% after routing
   * - ``check-sram-hold``
     - pass
     - no SRAM input negative at FF in func or shift, worst +2.9 ps (``u_s3``
       ``wd_in[122]``); 5,975 hold buffers
   * - ``check-power``
     - pass
     - standard cells 22.303 mW at full load and 2.074 mW at idle at TT, ratio 9.30% against 15%; 98.6% of the pins annotated
   * - ``check-ir``
     - pass
     - VDD 8.20 mV, VSS 4.52 mV against 12.6 mV

The clock tree check takes the latest arrival with the late derate, while the sign-off
takes the midpoint of early and late latency, so it reads the two port registers at
+30.5 ps where the sign-off's port skew passes with 33.9 ps against its 44.5 ps. The SRAM
clock lead, which the check reports without judging it, is -9.3 to +40.3 ps at SS and -0.8
to +26.1 ps at FF against the 25 ps of the plan, lowest at ``u_s3``.
The ``make signoff`` run ended with this summary::

   PASS  layout and views
   PASS  flow-check
   PASS  checks
   FAIL  check-clock-tree
   PASS  check-sram-hold
   PASS  check-power
   FAIL  SIGNOFF OPEN
   PASS  check-ir

``make signoff`` counts only SIGNOFF PASS as a pass, so the run exits with 1.

Earlier run
-----------

Run clean-signoff (commit ``7cc9df5``) ended SIGNOFF FAIL. Beside the pending rows of
checks that then passed, it failed on routing (59 router markers on M3 against the supply
via pads) and LVS (2 shorts through them), DRC (29,505 markers in the grid's M7 to M9 via
arrays), hold (25 endpoints at FF in func, worst -13.8 ps; 51 to 77 port endpoints in
shift, worst -62.1 ps), port skew (14 registers, worst 57.5 ps), one clock pin's slew
(92.2 ps), data slew (11 to 30 pins) and 21 unbuffered inputs. Run clean-5 then showed the
lost router patches, the unbuffered scan outputs, the GDS slivers and a setup miss from a
shift-mode swap. ``runs/backend.rst`` gives each cause and fix.

========================= ======================== ========================
Item                      clean-signoff            clean-7
========================= ======================== ========================
Router markers            59                       0
DRC markers judged        29,505                   0
LVS                       2 shorts                 pass
Setup WNS, func SS        +29.6 ps                 +34.1 ps
Hold WNS, FF              -13.8 ps func,           -6.1 ps, 5 endpoints
                          -43.1 ps shift
Port skew, ``core_clk``   57.5 ps, 14 over         33.9 ps, none over
Clock pin slew            92.2 ps                  49.9 ps
Pins over 0.32 ns slew    11 to 30                 0
Unbuffered ports          21                       0
Static IR drop, VDD       4.67 mV                  8.20 mV
========================= ======================== ========================
