First whole sign-off
====================

Run clean-signoff is ``make signoff SIGNOFF_ARGS=--record`` in the clean checkout of
runs clean-1 to clean-4 (``runs/backend.rst``), at commit ``7cc9df5``. Every layout stage
was current by the content of its inputs, so ``make`` went straight to ``signoff run``,
on 6 cores, with the own checks beside it. The sign-off judged ``build/flow/1_synth.v``,
``6_final.odb`` and ``6_final.gds`` in ``func`` and ``shift`` at SS, TT and FF. Its
figures are in ``runs/signoff.csv``.

``runs/route.png``, the routed layout on M2 to M7 with the M9 straps and the SRAMs, is
written from ``build/flow/6_final.def`` of this run by
``$PYTHON_EXE flow/route_image.py build/flow/6_final.def runs/route.png``.

Verdict
-------

The last line of the run::

   SIGNOFF FAIL homer_acq (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure,
   crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, sdc,
   constrained, exceptions, record; open: routing, drc, lvs, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults

The run was made with the ``signoff/pending`` of the earlier commits, which still listed
every layout check as not run. Sign-off fails a pending row under which nothing fails, so
the rows of the checks that passed (gatesim, equiv, rtl, structure, crossings,
placement, macros, grid, antenna, power, ir, corners, parasitics, sdc, constrained,
exceptions and record) failed with "nothing fails under the pending row". Those rows have been
removed, and the rows of the checks that fail now carry the figures below.

What fails
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Items
     - Figure
   * - routing
     - ``rules/Short/M3``, ``rules/Metal_Spacing/M3``, ``shorts``
     - 31 shorts and 24 spacing markers on M3 between signal wires and the M3 pads of
       the supply via stacks; 30 shorts traced
   * - lvs
     - ``shorts``
     - 2 shorts: VDD and VSS each joined to three signal nets through those pads
   * - drc
     - ``rule/M7.W.2``, ``rule/M8.S.1``, ``rule/V8.S.1-2``
     - 3,053, 146 and 26,306 markers, all in the grid's M7 to M9 via arrays under the
       M8 straps; sign-off names a wider ``-cut_pitch`` for ``add_pdn_connect``
   * - slack
     - ``hold/func/FF``, ``hold/func/TT``, ``hold/shift/SS``, ``TT``, ``FF``
     - func: 25 endpoints at FF, worst -13.8 ps at
       ``u_sample_store.u_s0.u_macro/wd_in[83]``, and 1 at TT (-4.5 ps); shift: 51, 53
       and 77 endpoints at SS, TT and FF, worst -62.1 ps from ``s_axi_bready`` to
       ``s_axi_bvalid_reg/D``. Setup is met at every corner in both modes.
   * - clocks
     - ``port_skew/func/SS/core_clk``, ``slew/func/TT``, ``slew/shift/TT``
     - 14 of 382 port registers, worst 57.5 ps from the mean (``core_rst_q_reg``)
       against 44.5 ps; one flop clock pin at 92.2 ps against 60 ps
   * - electrical
     - ``slew/MODE/CORNER``, ``port_buffers``
     - 11, 12 and 30 pins over 0.32 ns at SS, TT and FF (worst 0.350 ns at
       ``_40403_/A2``); 21 input ports reach logic with no buffer

What passes
-----------

Lock, design, bench (11 runs on the RTL), coverage (99.7% of lines, 99.0% of branches),
mutants (29 of 30, and 18 of 20 in the control units), goals (4,562 cycles a
hypothesis, 686 under the budget), gatesim (the 11 runs on the synthesized and on the
routed netlist, from four power-up states each), equiv (every compare point but 12 proven, those 12 held
over 20,000 random cycles, with ``scan_en`` at 0), rtl, structure (with the unused
AXI4-Lite bits and the constant OKAY responses listed under ``[[allow]]``), crossings,
size, placement, macros, grid, antenna (the kit has no antenna rules), corners,
parasitics, sdc, constrained, exceptions, record, power (79.87 mW in total at TT on the
workload, 100% of the pins annotated) and ir. Static drop::

   VDD  Worstcase IR drop: 4.67e-03 V   Percentage drop  : 0.67 %
   VSS  Worstcase IR drop: 5.22e-03 V   Percentage drop  : 0.75 %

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
     - 5,407 of 5,457 flops gated (99.1%), SLVT 7.5% of the routed netlist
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
     - 14 ``core_clk`` port registers beyond 30 ps at SS (worst +55.1 ps), 10 at FF
       (+33.6 ps); ``core_clk`` latency 376.3 to 484.0 ps at SS, 229.1 to 291.2 ps at
       FF; utilization 56.0% after routing
   * - ``check-sram-hold``
     - fail
     - 23 of 1,104 SRAM inputs negative at FF in func (worst -13.8 ps), 6,077 hold
       buffers
   * - ``check-power``
     - pass
     - standard cells 22.401 mW at full load and 2.065 mW at idle at TT, ratio 9.22%
       against 15%; 98.6% of the pins annotated; 31 minutes
   * - ``check-ir``
     - pass
     - VDD 4.67 mV, VSS 5.22 mV against 12.6 mV

The drc check ran the deck on 71 of the die's 352 windows of 10 um, which sign-off draws
at random, and set aside 123,649 markers of 20 rules that stock blocks break too. The ir
check fed each rail over every one of its M9 pin shapes (54 for VDD, 57 for VSS), since
the configuration names no bump positions, so the drop is a lower bound.
The ``make signoff`` run ended with this summary::

   PASS  layout and views
   PASS  flow-check
   PASS  checks
   FAIL  check-clock-tree
   FAIL  check-sram-hold
   PASS  check-power
   FAIL  SIGNOFF FAIL
   PASS  check-ir

Causes and next steps
---------------------

The routing, LVS and DRC faults all come from the power grid. The M2-to-M9 via stacks
put a landing pad on M3 at every rail crossing, and the router ends beside 55 of them
(``runs/backend.rst``). The via arrays between M7, M8 and M9 break the via and metal
spacing rules of the deck. The grid needs fewer stacks, reaching the rails from an M5 or
M6 layer of its own, and wider cut pitches above M6.

The hold misses at FF are on the SRAM data inputs of ``u_s0`` and ``u_s3``, whose clock
chains lead their launching flops by -10.8 to +16.8 ps at SS instead of 25 ps, and the
8 ps margin of the tree stage did not cover the routed parasitics. The shift-mode misses
start at input ports. The flow's shift session after the tree found hold met (+11.5 ps)
and repaired nothing, so it judges these ports differently from sign-off, which has not
been explained yet. The port registers that arrive late are the ungated ones near the
root of the tree. All of these need a hold and skew repair on the routed database, a
scripted stage that has not been written yet.
