Whole sign-off
==============

Run clean-9 started as ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``118db8d`` whose ``build/`` was an empty folder. Synthesis, the floorplan, placement, the
clock tree and routing ran in that invocation (layout to the routed database in about 70
minutes). The hold repair after routing then needed a hold buffer, and its routing step
could not clear the detailed router's markers, so the run was stopped in that stage
(``runs/eco.rst``). After commits ``0835fca`` and ``ad3e288`` had changed that stage, the
clone was brought to them and ``make flow-eco``, ``make flow-final views`` and, with the
views committed (``da7ea4d``), ``make signoff SIGNOFF_ARGS=--record`` ran in the same
folder. Every stage up to routing was therefore built once, from the clean checkout, and
the stages from the hold repair on were built from the later commits. The last
invocation found every stage up to date and ran ``signoff run`` on 6 cores with the own
checks beside it. The sign-off judged ``build/flow/1_synth.v``, ``6_final.odb`` and
``6_final.gds`` in ``func`` and ``shift`` at SS, TT and FF, and wrote its figures to
``runs/signoff.csv``. It took about 27 minutes.

``runs/route.png``, the routed layout on M2 to M7 with the M9 straps and the SRAMs, is
written from ``build/flow/6_final.def`` of this run by
``$PYTHON_EXE flow/route_image.py build/flow/6_final.def runs/route.png``.

Verdict
-------

The last line of the run::

   SIGNOFF FAIL homer_acq (not signed off): 28 passed; failed: electrical; not applicable:
   frozen, antenna, levels, faults, record

What fails
----------

Slew at FF, in both modes, on two test-enable pins of clock gate copies::

   fail slew/func/FF: 2 pins over; worst u_metric_gate.u_icg_g7/SE 0.3242 ns (at most 0.32), _68506__t7/SE 0.3241 ns (at most 0.32)
   fail slew/shift/FF: 2 pins over; worst u_metric_gate.u_icg_g7/SE 0.3242 ns (at most 0.32), _68506__t7/SE 0.3241 ns (at most 0.32)

Both pins hang on ``net3788``, one of the ``scan_en`` nets, which the gate copies made
cross the core. The tree stage and the repair at global route run ``repair_design`` on it
with a 10% margin (commit ``118db8d``, after dev-b8 had 48 such pins at up to 0.59 ns),
and after routing it is 4.2 ps over at FF, with no pin over at SS or TT. Swapping its
``BUFx24_ASAP7_75t_L`` driver to SLVT in a trial session gave 0.3234 ns, because the wire
sets this slew, so a fix needs another buffer on the net and a new route. The item stands
in ``signoff/pending`` and was not attempted in this session.

What passes
-----------

Lock, rebuilt (the committed abstract and models equal the built ones), size, structure,
design, placement, grid, equiv, lvs, crossings, parasitics, corners, slack, bench (11 runs
on the RTL), routing (no router marker), macros, exceptions, constrained, clocks, sdc,
power, coverage (99.7% of lines, 99.0% of branches), gatesim (the 11 runs on the
synthesized and on the routed netlist), ir, rtl, drc (the deck on 71 of the die's 352
windows, 0 markers in the judged rules, 27,982 in 19 rules that stock blocks break too),
mutants (29 of 30, and 18 of 20 in the control units) and goals (4,562 cycles a
hypothesis).

============================ ==================================================================
Figure                       Value
============================ ==================================================================
Setup WNS, func              +23.4 ps at SS, +152.6 ps at TT, +219.0 ps at FF
Setup WNS, shift             +2,530.9 ps at SS
Hold WNS                     +9.2 ps at SS, +10.5 ps at TT, +5.8 ps at FF, the same in shift
Port skew, ``core_clk``      20.2 ps at SS against 44.5 ps (``res_metric[11]_reg``)
Port skew, ``axi_clk``       12.8 ps at SS against 88.9 ps
Clock pin slew               52.8 ps at TT against 60 ps
Power at TT, workload        82.10 mW (SRAMs 57.38 mW, clock 7.41 mW, leakage 1.12 mW)
Static IR drop               VDD 9.60 mV (1.37%), VSS 6.25 mV (0.89%), against 2%
Cells                        44,685 placed, 6,011.4 um2, 55.9% of the core with the SRAMs
Wire length                  269,286 um, 390,572 vias
============================ ==================================================================

The ir check fed each rail over every one of its M9 pin shapes (54 for VDD, 57 for VSS),
since the configuration names no bump positions, so the drop is a lower bound. Its worst
points lie at the SRAM clock chains (``sram_clock_2_364418`` on VDD), whose stages stand
together beside each SRAM pin. Power and IR rest on the typical-only SRAM model.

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
     - 5,407 of 5,457 flops gated (99.1%), SLVT 3,556 of 44,685 cells (8.0%), RVT 459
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
     - every port register within 19.7 ps of its clock's mean at SS and 16.7 ps at FF; SRAM
       leads +10.6 to +30.8 ps at SS, +16.0 to +28.6 ps at FF with ``u_m1`` (+28.6) and
       ``u_s2`` (+25.1) over 25 ps; ``core_clk`` 407.0 to 479.2 ps at SS, 251.8 to
       293.4 ps at FF
   * - ``check-sram-hold``
     - pass
     - no SRAM input negative at FF in func or shift, worst +8.0 ps (``u_s3``
       ``wd_in[67]``); 3,143 hold buffers
   * - ``check-power``
     - pass
     - standard cells 24.630 mW at full load and 2.569 mW at idle at TT, ratio 10.43% against 15%; 98.5% of the pins annotated
   * - ``check-views``
     - pass
     - the view SDCs with the routed netlist and SPEF give the sign-off's func slacks (setup
       +23.4 ps at SS, hold +9.2 ps at SS and +5.8 ps at FF); every judged model arc at SS
       and FF within 10 ps of flat timing without derates (``runs/views.rst``)
   * - ``check-ir``
     - pass
     - VDD 9.60 mV, VSS 6.25 mV against 12.6 mV

The ``make signoff`` run ended with this summary::

   PASS  layout and views
   PASS  flow-check
   PASS  checks
   FAIL  check-clock-tree
   PASS  check-sram-hold
   PASS  check-power
   PASS  check-views
   FAIL  SIGNOFF FAIL
   PASS  check-ir

``make signoff`` counts only SIGNOFF PASS as a pass, so the run exits with 1.

Release run
-----------

``signoff run signoff/homer_acq.toml --release -j 4 --out build/signoff/release`` ran on
the same build after ``make signoff``, with the clone at commit ``31af344``, whose
``signoff/pending`` lists the slew item. The release bars admit no open item, so the
listed slew failed as before, marked open with its pending reason::

   SIGNOFF FAIL homer_acq (not signed off): 29 passed; failed: electrical; not applicable:
   frozen, antenna, levels, faults

The record check passed there (22 of 22 figures within 2% of ``runs/signoff.csv``). The
release run took 34 minutes.

Earlier runs
------------

Run clean-7 (commit ``36b2b72``) ended ``SIGNOFF OPEN`` with hold as the one failing class:
5 endpoints at FF (worst -6.1 ps), 2 at TT and 1 at SS, on the scan input of
``best_timing[17]_reg`` and a few ``best_metric`` inputs fed by ``cand_metric`` flops, and
with two port registers 0.5 ps beyond the own check's window. The hold repair after
routing could then only swap cells to RVT.

========================= ==================== ==================== ====================
Item                      clean-signoff        clean-7              clean-9
========================= ==================== ==================== ====================
Router markers            59                   0                    0
DRC markers judged        29,505               0                    0
LVS                       2 shorts             pass                 pass
Setup WNS, func SS        +29.6 ps             +34.1 ps             +23.4 ps
Hold WNS, FF              -13.8 ps func,       -6.1 ps, 5           +5.8 ps
                          -43.1 ps shift       endpoints
Port skew, ``core_clk``   57.5 ps, 14 over     33.9 ps, none over   20.2 ps, none over
Clock pin slew            92.2 ps              49.9 ps              52.8 ps
Pins over 0.32 ns slew    11 to 30             0                    2 at FF
Hold buffers              --                   5,975                3,143 and 6
Static IR drop, VDD       4.67 mV              8.20 mV              9.60 mV
========================= ==================== ==================== ====================

Run clean-signoff (commit ``7cc9df5``) ended SIGNOFF FAIL. Beside the pending rows of
checks that then passed, it failed on routing (59 router markers on M3 against the supply
via pads) and LVS (2 shorts through them), DRC (29,505 markers in the grid's M7 to M9 via
arrays), hold (25 endpoints at FF in func, worst -13.8 ps; 51 to 77 port endpoints in
shift, worst -62.1 ps), port skew (14 registers, worst 57.5 ps), one clock pin's slew
(92.2 ps), data slew (11 to 30 pins) and 21 unbuffered inputs. Run clean-5 then showed the
lost router patches, the unbuffered scan outputs, the GDS slivers and a setup miss from a
shift-mode swap. ``runs/backend.rst`` gives each cause and fix.

