Homer-ACQ design review
=======================

The architecture plan was reviewed against the requirements before design work, by
reading only. Each finding below gives the case that fails, its severity, the fix that
the design now carries, and the test or run that covers it. DR-12 to DR-14 come from a
second reading of the plan. Every cover names the run that shows it. Run clean-12 is the
whole sign-off of the routed layout from a clean checkout (``make signoff``, commit
``e31d0ec``), and runs clean-9 (commit ``da7ea4d``) and clean-7 (commit ``36b2b72``) the
ones before it. In all three, the bench check ran the eleven
runs on the RTL, and the gatesim check ran them on the synthesized and the routed netlist
from four power-up states each. Run ci-verif is one ``make ci`` in
a fresh clone (Homer-ACQ verification, section Continuous integration), which is where
the unit benches ran.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A registered ready input sees BREADY one edge late, so BVALID stays up for a second
       transfer, and dropping valid early loses a response when ready falls. The same holds
       for RVALID, ``res_valid`` and ``disp_valid``.
     - ``disp_ready``, ``res_ready``, ``s_axi_bready`` and ``s_axi_rready`` feed the next
       state of their valid and data flops directly. AW, W and AR go into holding
       registers whose ready outputs are flops.
     - Testbench protocol monitors in every run (one transfer per item, payload stable
       while valid), with ready held high across back-to-back transfers and dropped in the
       first valid cycle (runs ``protocol``, ``workload``, ``resets``). They pass on the
       RTL and on the synthesized and routed netlists in runs clean-7, clean-9 and clean-12.
   * - DR-2
     - high
     - The kit's SRAM model ORs each write into the old word and drives X without
       ``ce_in``, so zeros never overwrite and stale sums leak into a new hypothesis.
     - The project's own model ``sim/fakeram_256x128.v`` overwrites, starts unknown and
       drives X when not enabled. It is named as the macro's model in
       ``signoff/homer_acq.toml``. Read data is used only in the cycle after the read.
     - Runs ``overwrite`` (all ones, then all zeros, then random) and ``back_to_back``
       (two hypotheses from power-up with no preload), bit-exact against the model, pass
       on the RTL and, with the project's model of the macro, on the synthesized and
       routed netlists in runs clean-7, clean-9 and clean-12. Unit bench ``unit-datapath-sram`` passes in run
       ci-verif.
   * - DR-3
     - high
     - A gated unit gets no clock edge while ``core_rst_n`` is low, so its flags keep
       power-up values and the first run can deadlock.
     - Every unit gate is enabled by the unit's ``clock_enable`` or the registered core
       reset.
     - ``make check-reset-gates``: a two-state run from random power-up values (four
       seeds) with every unit ``clock_enable`` forced to 0 in reset, after which every reset
       flop holds its reset value and a run completes bit-exact. On the synthesized
       netlist, a proof that every gate above a reset flop is open while in reset. Both
       pass in runs clean-7, clean-9, clean-12 and ci-verif.
   * - DR-4
     - high
     - A clock gate inferred from a write decode stays closed in shift mode, so its
       registers do not shift.
     - After synthesis, the test enable of every clock gate is connected to ``scan_en``
       by query (``flow/synth.tcl``).
     - ``make flow-check`` (``scripts/check_floorplan.tcl``) finds every clock gate's test
       enable on ``scan_en`` in the placed database, in runs clean-7, clean-9, clean-12 and ci-verif.
       ``make check-scan-shift`` shifts through all 16 chains of the routed netlist at
       200 MHz in runs clean-7, clean-9 and clean-12, and through those of the placed netlist in run ci-verif.
   * - DR-5
     - high
     - Supply straps on M5 and M6 break the layer target (signals M1 to M7, power on M8
       and M9).
     - Straps only on M8 and M9, with stacked vias to the M1 and M2 rails and to the
       SRAMs' M4 pins (``flow/pdn.tcl``).
     - ``make flow-check`` finds no supply strap on M3 to M7 in the placed database, in
       run clean-7 and in run ci-verif. In runs clean-7, clean-9 and clean-12 the routed grid passes the
       sign-off's grid check (static IR drop under DR-10).
   * - DR-6
     - medium
     - At an idle gap of one cycle between passes, the next pass reads bank pair 0 while
       pair 0 is written back.
     - The pairs follow a free-running phase, and a pass starts its reads only in pair
       0's read phase.
     - Assertion in ``acq_metric_store`` over every run on the RTL and run ``pass_gaps``
       (capture ends swept across the end of a pass), which pass in runs clean-7, clean-9 and clean-12. Unit bench
       ``unit-datapath-schedule``, where a gap of one cycle without the phase rule must fire
       the assertion, passes in run ci-verif.
   * - DR-7
     - medium
     - Full-scale input gives equal metrics and a zero interpolation denominator. A zero
       P gives a CORDIC angle of about 100 degrees instead of 0.
     - The fraction is 0 when the denominator is zero or positive, and the angle is 0
       when P is zero, in the model and the RTL.
     - Run ``degenerate`` with the cases ``zero``, ``fullscale``, ``ramp_low`` (peak at
       d = 1) and ``ramp_high`` (peak at d = 2015, including a zero denominator with a
       nonzero numerator), which passes on the RTL and both netlists in runs clean-7, clean-9 and clean-12.
   * - DR-8
     - medium
     - At FF, a scan flop beside an SRAM input misses the 63 ps hold requirement by about
       18 ps on 1,104 pins, and the hold cells are missing from the area budget.
     - The SRAM clock pins are to be hung on the register tree about 25 ps ahead of their
       neighbouring flops, and the remaining hold cells counted.
     - ``make check-sram-hold`` in run clean-14: no SRAM input has negative hold slack at
       FF in func or shift on the routed database (worst +8.2 ps at ``u_s3``), with 3,143
       hold buffers against the 1,104 estimated (5,975 in clean-7). The specification sets
       the lead to 10 to 40 ps at SS and 5 to 25 ps at FF, and ``make check-clock-tree``
       judges it. After the lead trim on the repaired route (``flow/lead.tcl``), seven
       SRAMs lie inside both windows in clean-14, and ``u_s2`` leads by 27.8 ps at FF
       (clean-12, without the trim: ``u_m3`` 7.6 ps at SS, ``u_m1`` and ``u_s2`` 28.5 and
       27.8 ps at FF; clean-15, with the pin stages placed at the tree: ``u_s2`` 25.3 ps at
       FF), missed by five attempts. The sixth, the flow of commit ``7ea90f2`` with the pin
       stages moved on the routed database, met it: in run clean-18, one ``make signoff
       SIGNOFF_ARGS=--record`` from a clean checkout of ``f422491``, all eight SRAMs lie
       inside both windows (``u_s2`` 13.6 ps at SS and 23.3 ps at FF, as in development
       run dev-17), and ``check-clock-tree`` and ``check-sram-hold`` pass (worst +5.2 ps
       at ``u_s0``, 3,134 hold buffers); ``signoff/pending`` no longer holds the item. In
       run clean-19, the layout of release 1.3 with its new clock tree, all eight lie
       inside both windows with 6.5 ps or more to spare (+19.5 to +28.7 ps at SS, +11.5 to
       +18.4 ps at FF) and the SRAM input hold at FF is +14.5 ps or more (``u_s3``) with
       1,563 hold cells. The check failed as it should on clean-7's leads (-9.3 to
       +40.3 ps at SS). These figures rest on the typical-only SRAM model and are
       estimates.
   * - DR-9
     - medium
     - The chains were stitched after the database that CI checks, so CI would find no
       chain.
     - The chains are stitched by location within the global placement stage.
     - ``make flow-check`` traces 16 chains on ``build/flow/3_place.odb``, every flop on
       exactly one, in runs clean-7, clean-9, clean-12 and ci-verif (5,457 flops, 341 or 342 a chain).
   * - DR-10
     - medium
     - The IR budget was taken at 0.7 V. At 0.63 V, 13.5 mV is 2.1%.
     - The grid is sized for 12.6 mV, 2% of 0.63 V.
     - The sign-off's ir check and ``make check-ir`` in run clean-12: VDD 9.20 mV (1.31%)
       and VSS 6.25 mV (0.89%) against 12.6 mV. Each rail is fed over every one of its M9
       pin shapes, since no bump positions are given, so the drop is a lower bound. In run
       clean-19: VDD 7.49 mV (1.07%) and VSS 4.72 mV (0.67%).
   * - DR-11
     - not a fault
     - The result port budget was said to carry the clock insertion delay as well.
     - None needed, since budgets count from the mean clock arrival
       (``at_mean_arrival``). Port registers must be clocked within 30 ps of the mean.
     - In run clean-12 the sign-off's port skew passes (``core_clk`` 19.3 ps against its
       44.5 ps, ``axi_clk`` 12.7 ps against 88.9 ps), and setup and hold are met at every
       corner. The stricter own ``make check-clock-tree`` finds every port register within
       18.8 ps of its clock's mean at SS and 19.6 ps at FF. In clean-7 it had read two
       ``core_clk`` port registers at +30.1 and +30.5 ps at SS. In run clean-19 the
       sign-off reads 14.8 ps on ``core_clk`` and 11.5 ps on ``axi_clk``, and the own
       check every port register within 13.2 ps at SS and 13.0 ps at FF.
   * - DR-12
     - high
     - With the reset term in its enable, the gate that makes ``axi_clk`` passes every
       core edge during reset. A reset input that arrives half an AXI period after an AXI
       edge is sampled by the extra edge, and can release the domain 889 ps before its next
       edge.
     - The ``axi_clk`` gate is enabled by ``axi_phase`` alone, which keeps toggling in
       reset. Gates below it keep their reset term.
     - A testbench check in every run that no AXI4-Lite output changes across a core edge
       that is not an AXI edge. Run ``resets`` applies four AXI resets during a run, falling
       and rising just before and just after an AXI edge, with traffic in flight. Both pass
       on the RTL and both netlists in runs clean-7, clean-9 and clean-12. A reset term planted in the gate's
       enable failed ``resets`` when it was tried, outside the recorded runs.
   * - DR-13
     - high
     - A start written during a core reset is missed if it is a pulse, or restarts an
       aborted run if it is a stored bit. A one-cycle done pulse is missed by the AXI
       side in one of the two phases.
     - The start request is held in the register file until the sequencer accepts it in
       a cycle that ends with an AXI edge, so acceptance and clearing happen at the same
       edge. DONE is a level in the core domain, which a write clears at the first
       ``core_clk`` edge after the AXI edge that performs it.
     - Run ``resets``: core resets first sampled at the edge that performs a START write
       and at the next edge give exactly one run, and mid-run resets do not restart the
       run. Run ``gaps``: results posted on and between AXI edges (``SETTLE`` 100 and 101)
       each set DONE and ``irq``. Both pass on the RTL and both netlists in runs clean-7, clean-9 and clean-12.
       Acceptance in the other phase failed every run when it was tried, outside the
       recorded runs.
   * - DR-14
     - medium
     - The registered AXI reset clears the holding registers one edge after the ready
       outputs could still accept, so a request taken in the first cycle of reset is lost
       without a response.
     - The AXI4-Lite ready flops are cleared directly from the ``axi_rst_n`` input, so
       they fall together with the registered reset.
     - Run ``resets``: AW, W and AR presented in the cycle after ``axi_rst_n`` is first
       sampled low are taken exactly two edges after the reset ends and then served. A
       check in every run fails any handshake at an edge where the AXI logic is in reset.
       Both pass on the RTL and both netlists in runs clean-7, clean-9 and clean-12. Ready flops cleared from the
       registered reset failed every run when it was tried, outside the recorded runs.
