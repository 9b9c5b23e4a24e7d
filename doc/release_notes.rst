Homer-ACQ release notes
=======================

Release 1.0
-----------

Release 1.0 is to be made from the build of run clean-9, and it is withheld until the two
items below are closed, so no commit carries the tag ``v1.0`` yet. The RTL is frozen at
commit ``020b8b8``, and the flow, constraints and committed views of the candidate are
those of commit ``da7ea4d``, from which run clean-9 built the layout and ran the whole
sign-off. Later commits change documents, run records and ``signoff/pending`` only.

**The candidate is not signed off.** The sign-off of run clean-9 ended ``SIGNOFF FAIL``
on one item, the slew of two clock gate test-enable pins at FF, and the project's own
clock tree check fails on the clock lead of two SRAMs at FF. Both stand in
``signoff/pending``. The slew item was found in that run and has had no attempt yet, so
the rule that lets a release go on from the best routed database after three attempts
does not apply to it. The release run, ``signoff run signoff/homer_acq.toml --release``
on the same build at commit ``31af344``, ended ``SIGNOFF FAIL`` with 29 checks passing and
electrical failing, the listed slew item among the release bars (``runs/signoff.rst``).

Main figures
------------

All from run clean-9 (``runs/signoff.rst``), in func unless a row names shift. Figures
through SRAM pins rest on the typical-only SRAM model and are estimates.

================================== =====================================================
Figure                             Value
================================== =====================================================
Clock                              ``core_clk`` 889 ps (1.125 GHz), ``axi_clk`` 1,778 ps
Setup WNS                          +23.4 ps at SS, +152.6 ps at TT, +219.0 ps at FF
Hold WNS                           +9.2 ps at SS, +10.5 ps at TT, +5.8 ps at FF, the same
                                   in shift
Throughput                         4,562 cycles a hypothesis at 2 lanes (budget 5,248)
Cells                              44,685 placed, 6,011.4 um2, 55.9% of the core with the
                                   SRAMs
Outline                            152.820 x 214.110 um, 32,720 um2
Port skew                          ``core_clk`` 20.2 ps, ``axi_clk`` 12.8 ps at SS
Static IR drop                     VDD 9.60 mV, VSS 6.25 mV, against 12.6 mV
Standard-cell power at TT          24.63 mW at full load, 2.57 mW at idle (10.4%)
Power with the SRAMs               49.93 mW at full load, 27.81 mW at idle (estimates)
Sign-off power, workload           82.10 mW at TT, with 4 mW for each active SRAM
DRC, LVS, routing                  0 judged DRC markers, LVS pass, 0 router markers
Function                           11 bench runs pass on the RTL and both netlists,
                                   coverage 99.7% of lines and 99.0% of branches, mutants
                                   29 of 30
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

The sign-off's ``rebuilt`` check holds the committed abstract and models to the built
ones, and it passed in run clean-9.

Known limitations
-----------------

- Two clock gate test enables on a ``scan_en`` net, ``u_metric_gate.u_icg_g7/SE`` and
  ``_68506__t7/SE``, have 0.3242 ns of slew at FF against 0.32 ns. The net is constant in
  both modes.
- Two SRAM clocks lead their launching registers by 28.6 ps (``u_metric_store.u_m1``) and
  25.1 ps (``u_sample_store.u_s2``) at FF, against 5 to 25 ps. Their hold at FF passes
  with at least +8.0 ps.
- The SRAM has a typical view only, so every figure through its pins is an estimate.
- The timing models leave out the block's derates and are optimistic against flat timing,
  by the amounts in Homer-ACQ integration notes, section Using the models. No model covers
  shift mode.
- The static drop was computed with each M9 strap fed along its whole length, not from
  bump positions.
- The DRC deck ran on 71 of the die's 352 windows.
- 3,143 hold buffers stand in the layout, against about 1,104 planned for the SRAM
  inputs, because the gate groups of the clock tree still differ in arrival by about
  24 ps at SS between the 10th and 90th percentiles.
