Homer-ACQ release notes
=======================

Release 1.3
-----------

Release 1.3 is the build of run clean-19, one ``make signoff SIGNOFF_ARGS=--record`` in a
fresh clone of commit ``a2ddaa7`` with an empty build folder (03:14 to 08:01, 287 minutes on 15 cores). The RTL is
frozen at commit ``020b8b8`` and does not change; the flow and constraints are those of
commit ``41d4742``, and the committed views (``views/``) are those that clean-19 built,
byte for byte. The sign-off ended ``SIGNOFF PASS homer_acq: 29 passed; not applicable:
frozen, antenna, levels, faults, record`` in func and shift at SS, TT and FF, and every own
check of ``make signoff`` passed. The release run, ``signoff run signoff/homer_acq.toml
--release -j 8 --out build/signoff/release`` in a fresh clone of commit ``ed64c6d`` (which
commits clean-19's ``runs/signoff.csv`` and changes no input of the build) on the clean-19
build, ended ``SIGNOFF PASS homer_acq: 30 passed; not applicable: frozen, antenna, levels, faults``, with ``record`` finding the figures of clean-19 within
their tolerances (``runs/signoff.rst``). Commits after ``a2ddaa7`` change documents, run
records and ``runs/signoff.csv`` only. Release 1.2 stays buildable from commit
``ae32d55``.

**The release is signed off.** The function, the ports, the outline, the pins and the
method of the timing models are those of release 1.2; the layout is new.

What changed
~~~~~~~~~~~~

The clock network and the hold repair, all in the flow (``runs/clock.rst``):

- Each enable gate copy has a unit gate copy beside it, in place of one unit gate copy a
  tile that drove every enable gate copy there through two ``BUFx12`` levels. The clock
  gates are LVT.
- The padding that balances the gate groups is ``BUFx4``, not ``BUFx12``, and the tree
  builder adds no dummy loads. The balance takes a padding stage as 27.6 ps at SS and
  16.0 ps at FF, the mean ``BUFx4`` stage of an earlier tree (run tree-b).
- The hold repair of the tree stage uses the delay cell ``HB4xp67``.
- Setup is repaired to a margin of 25 ps at global route.
- The hold repair after routing aims at +12 ps at FF with a setup bound of +20 ps at SS,
  and a hold trim by threshold-voltage swaps alone follows its route (``make flow-hold``),
  so that no route comes after the last hold change.
- Every output port has a driver of its own (``flow/output_drivers.tcl``), and ``make
  check-output-drivers`` in ``make signoff`` holds the netlist to that.

Before and after
~~~~~~~~~~~~~~~~

Release 1.1 (and 1.2, the same layout) is run clean-18, release 1.3 run clean-19. Each
figure comes from the run's sign-off report or from the own check named. Figures through
SRAM pins rest on the typical-only SRAM model and are estimates.

=================================== ========================== ==========================
Figure                              1.1 (clean-18)             1.3 (clean-19)
=================================== ========================== ==========================
Mean ``core_clk`` insertion, SS     458.0 ps (410.4 to 479.5)  356.8 ps (321.9 to 376.5)
Mean ``core_clk`` insertion, FF     275.1 ps (254.0 to 293.9)  214.0 ps (192.9 to 227.9)
Clock network power, full load      7.437 mW                   5.165 mW
Standard cells, full load / idle    24.66 / 2.60 mW (10.53%)   21.85 / 1.67 mW (7.65%)
Sign-off power, workload, TT        82.126 mW                  79.315 mW
Hold cells                          3,142 (211 SRAM, 1,022     1,563 (14 SRAM, 358 input
                                    input port, 81 scan,       port, 36 scan, 1,155 data)
                                    1,828 data)
Hold WNS at FF, func and shift      +4.4 ps                    +10.1 ps
Hold WNS at SS / TT                 +11.9 / +12.8 ps           +26.7 / +17.8 ps
Setup WNS at SS / TT / FF, func     +21.2 / +145.5 / +210.2 ps +20.4 / +155.1 / +212.4 ps
Setup WNS at SS, shift              +2,526.7 ps                +2,521.4 ps
Placed cells, cell area             44,688, 6,014.6 um2        42,536, 5,816.3 um2
Utilization after routing           55.9%                      55.3%
Port registers from the mean        19.4 ps SS, 18.8 ps FF     13.2 ps SS, 13.0 ps FF
SRAM clock lead, SS (10 to 40 ps)   +13.6 to +27.7 ps          +19.5 to +28.7 ps
SRAM clock lead, FF (5 to 25 ps)    +15.0 to +23.3 ps          +11.5 to +18.4 ps
SRAM input hold at FF, worst        +5.2 ps                    +14.5 ps
Worst slew, SS                      0.2612 ns                  0.3117 ns (limit 0.32)
Clock pin slew, TT                  51.8 ps                    50.6 ps
Static IR drop, VDD / VSS           9.23 / 5.37 mV             7.49 / 4.72 mV
SLVT share, clock gating            7.96%, 99.08%              7.77%, 99.08%
Outputs fed from another output's   12 (``s_axi_rdata[18]``    none
net                                 to ``[30]`` but ``[22]``)
Route after the hold repair         76.7 min                   47.6 min
Mutants caught, all / control       29 of 30, 18 of 20         28 of 30 (29 of 30 in the
                                                               release run), 18 of 20
=================================== ========================== ==========================

The insertion comes from ``make check-clock-tree``, the clock network power from the
sign-off's ``power`` check, standard-cell power from ``make check-power``, the hold cells
from ``scripts/hold_buffer_classes.tcl`` on the final database, and the port registers
and SRAM leads from ``make check-clock-tree``. The register endpoints alone read +9.0 ps
in func and +10.1 ps in shift at FF in the flow's own extraction
(``scripts/hold_endpoint_classes.tcl``). Every other figure of release 1.1 that is not in
the table is unchanged: the outline, the pins, the throughput (4,562 cycles a
hypothesis), the scan chains, coverage (99.7% of lines, 99.0% of branches), 0 router and
judged DRC markers and LVS.

The aims of the release against these figures: mean insertion at SS at most 380 ps (met,
356.8), clock network at most 6.3 mW (met, 5.165), at most 1,600 hold cells (met,
1,563), hold at FF at least +8 ps at every register endpoint in both modes (met, +10.1
ps in the sign-off), setup at SS at least +20 ps (met, +20.4, by 0.4 ps), standard-cell
power below 24.66 mW (met, 21.85).

Known limitations
~~~~~~~~~~~~~~~~~

- Setup at SS is +20.4 ps in func, 0.4 ps over the release's aim of +20 ps, at the enable
  of the clock gate ``_68500_`` from ``cand_metric[7]_reg``.
- The worst slew at SS is 0.3117 ns at ``u_capture.beat_data[210]_reg/SI``, 8.3 ps under
  the 0.32 ns limit (0.2612 ns in release 1.1).
- The tree buffers below the last gate (694 ``BUFx12``, 19 ``BUFx4f``) draw half of the
  clock network's power, 2.546 mW.
- The SRAM has a typical view only, so every figure through its pins is an estimate.
- The static drop was computed with each rail fed over every M9 pin shape, not from bump
  positions, so it is a lower bound.
- The DRC deck ran on 71 of the die's 352 windows.
- The models were judged in one set of conditions a corner, with propagated clocks; no
  model covers shift mode.
- The proof that mutant 8 is equivalent does not always end within the mutants check's
  time limit; the count is then 28 of 30.

Release 1.2
-----------

Release 1.2 is release 1.1 with new timing models and a new model check. The layout is
that of run clean-18 and does not change: the build of release 1.2, run rel-12, holds
clean-18's ``6_final.def`` and ``6_final.gds`` byte for byte, and ``make views`` at commit
``d998bcd`` built the models from them. The models, the abstract and the rest of the
repository are those of commit ``e921614``. In a fresh clone of that commit on the rel-12
build, ``make signoff SIGNOFF_ARGS=--release`` ended ``SIGNOFF PASS homer_acq: 30 passed;
not applicable: frozen, antenna, levels, faults``, with ``record`` finding the 22 figures
of clean-18 and ``rebuilt`` the five committed views, and every own check of ``make
signoff`` passed (``runs/signoff.rst``). Release 1.1 stays buildable from commit
``a166b61``.

**The release is signed off.** Every figure of release 1.1 below stands unchanged.

What changed
~~~~~~~~~~~~

- Each corner has a late model (``homer_acq_ss.lib``, ``homer_acq_ff.lib``) and an early
  model (``homer_acq_ss_early.lib``, ``homer_acq_ff_early.lib``), read with ``-max`` and
  ``-min``. They are characterized on the routed block flat with its derates, over tables
  of the ``core_clk`` transition, the data transition and the output load, so that they
  hold the block's derates and the earliest change of each output. The top keeps its own
  derates off the block instance (Homer-ACQ integration notes, section Using the models).
- ``make check-views`` times the models in a generated top with a clock tree, propagated
  clocks and the top's derates, exactly as the integration notes say, and judges every arc
  for each edge against flat timing of the routed block in the same conditions. It fails
  at more than 1 ps of optimism or 15 ps of pessimism. It failed on all 1,836 arcs a
  corner of the release 1.1 models (``runs/views.rst``).
- ``s_axi_rdata[17]`` and ``[22]`` carry a ``max_capacitance`` of 5 fF in the models.
- The integration notes no longer ask for margins at the block's ports.

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The most optimistic arc of each group in ps, as ``make check-views`` reads it, for the
release 1.1 models (from ``write_timing_model``, one a corner) and those of release 1.2.
A positive figure is one that a top would take and the block does not give.

================================ ========== ========== ========== ==========
Ports                            1.1 SS     1.2 SS     1.1 FF     1.2 FF
================================ ========== ========== ========== ==========
Sample bus                       30.6       0.0        22.7       0.0
``disp_ready``                   27.1       0.0        13.7       0.0
Dispersion command               48.5       0.1        27.9       0.1
``res_ready``                    36.6       0.0        25.9       0.0
Result port, ``irq``             44.4       0.5        27.1       0.2
AXI4-Lite inputs                 37.5       0.0        25.9       0.0
AXI4-Lite outputs                69.0       0.4        33.7       0.2
``core_rst_n``, ``axi_phase``    28.9       0.0        21.2       0.0
``axi_rst_n``                    29.0       0.0        21.1       0.0
``scan_en``, ``scan_in``         30.9       0.0        22.9       0.0
``scan_out``                     54.0       0.1        30.6       0.0
================================ ========== ========== ========== ==========

The most pessimistic arc of release 1.2 lies within 0.5 ps in every group, except the
earliest change of the twelve AXI4-Lite outputs that hang on the nets of
``s_axi_rdata[17]`` and ``[22]``: 31.6 ps at SS and 14.1 ps at FF, because those arcs are
taken with both pins unloaded.

Known limitations
~~~~~~~~~~~~~~~~~

- The arcs of ``s_axi_rdata[18]`` to ``[30]`` other than ``[22]`` hold only while
  ``s_axi_rdata[17]`` and ``[22]`` carry at most 5 fF each, and their earliest change is
  drawn up to 31.6 ps early. Their own drivers come with the next layout.
- The models were judged in one set of conditions a corner (the transitions and loads of
  the check), and between grid points the tables are interpolated. With ideal clocks the
  port slacks at a top are estimates. No model covers shift mode.
- Every limitation of release 1.1 but the models' own stands: hold at FF +4.4 ps against
  the repair's +8 ps aim, ``u_s2`` 1.7 ps inside its FF lead window, the typical-only SRAM
  model, the IR drop fed over every M9 pin shape, DRC on 71 of 352 windows.

Release 1.1
-----------

Release 1.1 is the build of run clean-18, one ``make signoff SIGNOFF_ARGS=--record`` in a
fresh clone of commit ``f422491`` with an empty build folder. The RTL is frozen at commit
``020b8b8``; the flow and constraints are those of commit ``7ea90f2``, and the committed
views (``views/``) are those that clean-18 built, byte for byte. The release run, ``signoff
run signoff/homer_acq.toml --release -j 6 --out build/signoff/release`` on the same build
with the clone at commit ``2aa6371`` (which commits clean-18's ``runs/signoff.csv`` and the
empty ``signoff/pending`` and changes no input of the build), ended
``SIGNOFF PASS homer_acq: 30 passed; not applicable: frozen, antenna, levels, faults``
in 36 minutes (its longest check, mutants, 2,158 s), with the ``record`` check finding each of the 22 recorded figures within its
tolerance of ``runs/signoff.csv``; its mutants gave 28 of 30 (the proof of mutant 8 did
not end) and 18 of 20 (``runs/signoff.rst``). Commits after ``f422491`` change documents,
run records, ``runs/signoff.csv`` and ``signoff/pending`` only.

**The release is signed off.** The sign-off command passes in func and shift at SS, TT
and FF, every own check of ``make signoff`` passes, and ``signoff/pending`` is empty. The
SRAM clock lead of DR-8, open in release 1.0, is met (``runs/clock.rst``).

Main figures
~~~~~~~~~~~~

All from run clean-18 (``runs/signoff.rst``), in func unless a row names shift. Figures
through SRAM pins rest on the typical-only SRAM model and are estimates.

================================== =====================================================
Figure                             Value
================================== =====================================================
Clock                              ``core_clk`` 889 ps (1.125 GHz), ``axi_clk`` 1,778 ps
Setup WNS                          +21.2 ps at SS, +145.5 ps at TT, +210.2 ps at FF,
                                   shift +2,526.7 ps at SS
Hold WNS                           +11.9 ps at SS, +12.8 ps at TT, +4.4 ps at FF, the
                                   same in shift
Throughput                         4,562 cycles a hypothesis at 2 lanes (budget 5,248)
Cells                              44,688 placed, 6,014.6 um2, 55.9% of the core with the
                                   SRAMs
Outline                            152.820 x 214.110 um, 32,720 um2
Port skew                          ``core_clk`` 19.8 ps, ``axi_clk`` 12.3 ps at SS
SRAM clock lead                    +13.6 to +27.7 ps at SS (window 10 to 40), +15.0 to
                                   +23.3 ps at FF (window 5 to 25)
Slew                               worst 0.2612 ns at SS against 0.32 ns
Static IR drop                     VDD 9.23 mV, VSS 5.37 mV, against 12.6 mV
Standard-cell power at TT          24.66 mW at full load, 2.60 mW at idle (10.53%)
Power with the SRAMs               49.96 mW at full load, 27.83 mW at idle (estimates)
Sign-off power, workload           82.13 mW at TT, with 4 mW for each active SRAM
DRC, LVS, routing                  0 judged DRC markers, LVS pass, 0 router markers
Function                           11 bench runs pass on the RTL and both netlists,
                                   coverage 99.7% of lines and 99.0% of branches, mutants
                                   29 of 30 and 18 of 20 in the control units
================================== =====================================================

Views
~~~~~

``make views`` builds every view from the final database into ``build/flow/views/``, as
listed under Release 1.0. The committed abstract has been unchanged since commit
``da7ea4d``; the models were written by run dev-17 (commit ``7ea90f2``), and clean-18
built all three again byte for byte, so the sign-off's ``rebuilt`` check passed on them.

Known limitations
~~~~~~~~~~~~~~~~~

- Hold at FF is +4.4 ps after routing, where the repair aims at +8 ps, because the route
  that follows a hold buffer or a pin-stage move moves paths that the repair did not
  touch.
- ``u_sample_store.u_s2`` leads its launching registers by 23.3 ps at FF, 1.7 ps inside
  the window. The SRAM write hold at FF is +5.2 ps or more (``u_s0``).
- The SRAM has a typical view only, so every figure through its pins is an estimate.
- The timing models leave out the block's derates and are optimistic against flat timing,
  by the amounts in Homer-ACQ integration notes, section Using the models. No model covers
  shift mode.
- The static drop was computed with each rail fed over every M9 pin shape, not from bump
  positions, so it is a lower bound.
- The DRC deck ran on 71 of the die's 352 windows.
- ``s_axi_rdata[18]`` to ``[30]`` other than ``[22]`` are driven from the nets of
  ``s_axi_rdata[17]`` and ``[22]`` (netlist of run clean-12), so the load on those two
  pins shows in their delay.
- 3,134 hold buffers stand in the layout, against about 1,104 planned for the SRAM
  inputs.
- The proof that mutant 8 is equivalent does not always end within the mutants check's
  time limit; the count is then 28 of 30.

Release 1.0
-----------

Release 1.0 is the build of run clean-12, one ``make signoff SIGNOFF_ARGS=--record`` in a
fresh clone of commit ``e31d0ec`` with an empty build folder. The RTL is frozen at commit
``020b8b8``, and the flow, constraints and committed views are those of commit
``e31d0ec``. The release run, ``signoff run signoff/homer_acq.toml --release -j 6
--out build/signoff/release`` on the same build with the clone at commit ``6df6219``, ended
``SIGNOFF PASS homer_acq: 30 passed`` (``runs/signoff.rst``). Its notes were added in commit ``64db997``; the tag ``v1.0`` that named it is not in this
repository.
Commits after ``e31d0ec`` change documents, run records, ``runs/signoff.csv`` and
``signoff/pending`` only, none of them an input of the build.

**The release is not signed off as a whole.** The sign-off command passes
(``SIGNOFF PASS homer_acq: 29 passed``), but the project's own clock tree check fails on
the SRAM clock lead of DR-8, which three routed trees with different causes have missed.
The requirements let the release go on from the best routed database in that case, and
the item stands in ``signoff/pending`` with its figures (``runs/clock.rst``).

Main figures
~~~~~~~~~~~~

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
~~~~~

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
~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~

The build of run clean-9 (commit ``da7ea4d``) was the first candidate. Its sign-off ended
``SIGNOFF FAIL`` on the slew of two ``scan_en`` clock gate test enables at FF (0.3242 ns),
and its release run (commit ``31af344``) failed on the same item, so it was withheld and
carries no tag. Commit ``4eb33c1`` repairs those nets at global route with a margin of
their own.
