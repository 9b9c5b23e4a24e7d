Homer-ACQ release notes
=======================

Release 1.0
-----------

Release 1.0 is the build of run clean-12, one ``make signoff SIGNOFF_ARGS=--record`` in a
fresh clone of commit ``e31d0ec`` with an empty build folder. The RTL is frozen at commit
``020b8b8``, and the flow, constraints and committed views are those of commit
``e31d0ec``. The release run, ``signoff run signoff/homer_acq.toml --release -j 6
--out build/signoff/release`` on the same build with the clone at commit ``6df6219``, ended
``SIGNOFF PASS homer_acq: 30 passed`` (``runs/signoff.rst``). The tag ``v1.0`` stands on the commit that adds these notes.
Commits after ``e31d0ec`` change documents, run records, ``runs/signoff.csv`` and
``signoff/pending`` only, none of them an input of the build.

**The release is not signed off as a whole.** The sign-off command passes
(``SIGNOFF PASS homer_acq: 29 passed``), but the project's own clock tree check fails on
the SRAM clock lead of DR-8, which three routed trees with different causes have missed.
The requirements let the release go on from the best routed database in that case, and
the item stands in ``signoff/pending`` with its figures (``runs/clock.rst``).

Main figures
------------

All from run clean-12 (``runs/signoff.rst``), in func unless a row names shift. Figures
through SRAM pins rest on the typical-only SRAM model and are estimates.

================================== =====================================================
Figure                             Value
================================== =====================================================
Clock                              ``core_clk`` 889 ps (1.125 GHz), ``axi_clk`` 1,778 ps
Setup WNS                          +22.8 ps at SS, +155.0 ps at TT, +219.6 ps at FF,
                                   shift +2,528.8 ps at SS
Hold WNS                           +13.2 ps at SS, +14.1 ps at TT, +3.6 ps at FF, the
                                   same in shift
Throughput                         4,562 cycles a hypothesis at 2 lanes (budget 5,248)
Cells                              44,691 placed, 6,014.5 um2, 55.9% of the core with the
                                   SRAMs
Outline                            152.820 x 214.110 um, 32,720 um2
Port skew                          ``core_clk`` 19.3 ps, ``axi_clk`` 12.7 ps at SS
Slew                               worst 0.2759 ns at SS against 0.32 ns
Static IR drop                     VDD 9.20 mV, VSS 6.25 mV, against 12.6 mV
Standard-cell power at TT          24.64 mW at full load, 2.57 mW at idle (10.4%)
Power with the SRAMs               49.94 mW at full load, 27.81 mW at idle (estimates)
Sign-off power, workload           82.10 mW at TT, with 4 mW for each active SRAM
DRC, LVS, routing                  0 judged DRC markers, LVS pass, 0 router markers
Function                           11 bench runs pass on the RTL and both netlists,
                                   coverage 99.7% of lines and 99.0% of branches, mutants
                                   28 of 30 and 18 of 20 in the control units
================================== =====================================================

Views
-----

``make views`` builds every view from the final database into ``build/flow/views/``.
Homer-ACQ integration notes describe each one and how to use it.

=========================== ===========================================================
File                        View
=========================== ===========================================================
``homer_acq.gds``           Layout, the SRAMs as empty cells
``homer_acq.lef``           Abstract, committed in ``views/``
``homer_acq.v``             Netlist
``homer_acq_ss.lib``        Timing model at SS, func mode, committed in ``views/``
``homer_acq_ff.lib``        Timing model at FF, func mode, committed in ``views/``
``homer_acq_ss.spef``,      Parasitics at each corner (one set of extraction rules, so
``homer_acq_tt.spef``,      the three files are the same)
``homer_acq_ff.spef``
``homer_acq_func.sdc``,     Constraints of each mode, each standing alone
``homer_acq_shift.sdc``
=========================== ===========================================================

The committed abstract comes from run clean-9 (commit ``da7ea4d``) and the models from
run clean-10 (commit ``b41bb3f``), and clean-12 built all three again byte for byte. The sign-off's ``rebuilt`` check passed on
them in clean-12.

Known limitations
-----------------

- Three SRAM clocks lie outside the lead window of the specification: ``u_metric_store.u_m3``
  leads its launching registers by 7.6 ps at SS (10 to 40 ps), and ``u_metric_store.u_m1``
  and ``u_sample_store.u_s2`` by 28.5 and 27.8 ps at FF (5 to 25 ps). Their hold at FF
  passes with at least +8.2 ps on every SRAM input.
- Hold at FF is +3.6 ps after routing, where the repair aimed at +8 ps, because the route
  that follows a hold buffer moves paths that the repair did not touch.
- The SRAM has a typical view only, so every figure through its pins is an estimate.
- The timing models leave out the block's derates and are optimistic against flat timing,
  by the amounts in Homer-ACQ integration notes, section Using the models. No model covers
  shift mode.
- The static drop was computed with each M9 strap fed along its whole length, not from
  bump positions.
- The DRC deck ran on 71 of the die's 352 windows.
- ``s_axi_rdata[18]`` to ``[30]`` other than ``[22]`` are driven from the nets of
  ``s_axi_rdata[17]`` and ``[22]``, so the load on those two pins shows in their delay.
- 3,143 hold buffers stand in the layout, against about 1,104 planned for the SRAM
  inputs, because the gate groups of the clock tree still differ in arrival by about
  24 ps at SS between the 10th and 90th percentiles.

Earlier candidate
-----------------

The build of run clean-9 (commit ``da7ea4d``) was the first candidate. Its sign-off ended
``SIGNOFF FAIL`` on the slew of two ``scan_en`` clock gate test enables at FF (0.3242 ns),
and its release run (commit ``31af344``) failed on the same item, so it was withheld and
carries no tag. Commit ``4eb33c1`` repairs those nets at global route with a margin of
their own.
