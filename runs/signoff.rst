Whole sign-off
==============

Run clean-19 (release 1.3)
--------------------------

Run clean-19 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``a2ddaa7`` whose ``build/`` was a link to an empty folder. The flow of ``a2ddaa7`` is that
of ``41d4742``; the commits after ``41d4742`` change documents, run records, a report
script and the committed views only. That one invocation built everything from the RTL:
synthesis, the floorplan, placement, the clock tree, routing with the setup repair at
global route, the hold repair after routing with its whole-design route, the hold trim by
swaps (``make flow-hold``), the SRAM clock lead trim, the final database, the GDS and the
views, then ran ``signoff run`` with the own checks beside it. It began at 03:14 and
ended at 08:01, in 287 minutes on this machine (15 cores); synthesis to the tree stage took 32 minutes, the route stage
53, the hold repair after routing 79 (its whole-design route 48.5, of which detailed
routing 47.6), the hold trim with its report sessions 10, the lead trim 5, the final stage
2 and the views 37 with one model session after the other, so the layout and views were
done at 06:54 (220 minutes); ``signoff run`` then took 38 minutes (06:54 to 07:32), beside
the own checks. The sign-off judged
``build/flow/1_synth.v``, ``6_final.odb`` and ``6_final.gds`` in ``func`` and ``shift`` at
SS, TT and FF, and wrote its figures to ``runs/signoff.csv``.

Clean-19 repeated development run dev-19 byte for byte: ``1_synth.v``, ``4_1_cts.odb``,
``5_route.odb``, ``5_eco.odb``, ``5_hold.odb``, ``5_lead.odb``, ``6_final.odb``,
``6_final.def`` and ``6_final.v`` are equal between the two builds, and so are the hold
repair's change lists, the move choice (``lead_move_choose.rpt``) and the lead trim's
reports. ``6_final.spef`` differs only in its ``*DATE`` line and ``6_final.gds`` only in the
date fields of its records (882 bytes). Every sign-off figure equals that of dev-19 but for
the RTL simulation time, and the mutant count is the same, 28 of 30 (the proof of mutant 8
did not end in either run). The views clean-19 built equal the committed ones, which come
from dev-19, byte for byte (``rebuilt`` passes). Only the stage times differ: this
machine routed 19% slower than in dev-19 (detailed route 47.1 against 39.7 minutes).

The last line of the run::

   SIGNOFF PASS homer_acq: 29 passed; not applicable: frozen, antenna, levels, faults, record

Not applicable: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has
no antenna rules), ``levels`` (no macro is a hardened block with its own GDS), ``faults``
(no fault run is listed) and ``record`` (the run wrote its figures rather than comparing
them).

The own checks of ``make signoff``::

   PASS  layout and views
   PASS  flow-check
   PASS  checks
   PASS  check-output-drivers
   PASS  check-clock-tree
   PASS  check-sram-hold
   PASS  check-power
   PASS  check-views
   PASS  SIGNOFF PASS
   PASS  check-ir

* ``checks``: gated 5,407 of 5,457 flops (99.08%), SLVT 3,303 of 42,536 cells (7.77%),
  xprop (5,206 cycles, no unknown output), reset gates and the scan shift of the routed
  netlist through all 16 chains.
* ``check-output-drivers``: every output port has a driver of its own.
* ``check-clock-tree``: ``core_clk`` 321.9 / 356.8 / 376.5 ps at SS and 192.9 / 214.0 /
  227.9 ps at FF; port registers within 12.8 ps at SS and 13.0 ps at FF (``core_clk``),
  13.2 and 8.5 ps (``axi_clk``); SRAM leads +19.5 to +28.7 ps at SS and +11.5 to +18.4 ps
  at FF, all eight inside both windows.
* ``check-sram-hold``: no SRAM input negative at FF in func or shift, the worst +14.5 ps
  (``u_s3`` ``addr_in[0]``).
* ``check-power``: standard cells 21.851 mW at full load and 1.670 mW idle, 7.65%.
* ``check-views``: every judged arc within 0.5 ps of flat timing at SS and FF
  (``runs/views.rst``).
* ``check-ir``: VDD 7.49 mV, VSS 4.72 mV against 12.6 mV.

The sign-off's longest checks (``build/signoff/homer_acq.log``)::

   PASS  rtl          7 of 7 items passed, 1523 s
   PASS  ir           2 of 2 items passed, 1545 s
   PASS  drc          3 of 3 items passed, 2089 s
   PASS  gatesim      22 of 22 items passed, 2176 s
   PASS  mutants      2 of 2 items passed, 2266 s

============================ ==================================================================
Figure                       Value
============================ ==================================================================
Setup WNS, func              +20.4 ps at SS, +155.1 ps at TT, +212.4 ps at FF
Setup WNS, shift             +2,521.4 ps at SS
Hold WNS                     +26.7 ps at SS, +17.8 ps at TT, +10.1 ps at FF, the same in shift
Worst setup path at SS       ``cand_metric[7]_reg/QN`` to ``_68500_/ENA``
Worst hold path at FF        ``u_peak.lane[0].log_r_1[7]_reg/QN`` to
                             ``u_peak.lane[0].log_r_2[7]_reg/D``
Port skew, ``core_clk``      14.8 ps at SS against 44.5 ps (``u_sequencer.capture_busy_reg``)
Port skew, ``axi_clk``       11.5 ps at SS against 88.9 ps
Clock pin slew               50.6 ps at TT against 60 ps
Slew, worst pin              0.3117 ns at SS (``u_capture.beat_data[210]_reg/SI``), 0.3064 ns
                             at FF, against 0.32 ns
Power at TT, workload        79.32 mW (SRAMs 57.38 mW, clock 5.16 mW, leakage 1.11 mW)
Static IR drop               VDD 7.49 mV (1.07%), VSS 4.72 mV (0.67%), against 2%
Cells                        42,536 placed, 5,816.3 um2, 55.3% of the core with the SRAMs
Wire length                  268,132 um, 380,337 vias
Mutants                      28 of 30 (93.3%), 18 of 20 in the control units (90%)
============================ ==================================================================

The ir check fed each rail over every one of its M9 pin shapes (54 for VDD, 57 for VSS),
since the configuration names no bump positions, so the drop is a lower bound. Its worst
VDD point lies at an SRAM clock chain (``sram_clock_5_334251``). Power and IR rest on the
typical-only SRAM model. The worst slew is 8.3 ps under the limit, at the scan input of a
sample capture register; release 1.1 had 0.2612 ns.

``runs/route.png``, the routed layout on M2 to M7 with the M9 straps and the SRAMs, is
written by ``$PYTHON_EXE flow/route_image.py build/flow/6_final.def runs/route.png`` from
clean-19's ``6_final.def``.


Release run release-19 (release 1.3)
------------------------------------

The release run is ``signoff run signoff/homer_acq.toml --release -j 8 --out
build/signoff/release`` in a fresh clone of commit ``ed64c6d``, which commits the
``runs/signoff.csv`` that clean-19 wrote and changes no input of the build, with ``build/``
linked to the clean-19 build. It ran from 07:38 to 08:07 (30 minutes), beside the last own
checks of clean-19 and CI run ci-23, and ended::

   SIGNOFF PASS homer_acq: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       22 of 22 items passed, 0 s

``record`` found each of the 22 figures of ``runs/signoff.csv`` within its tolerance, and
``rebuilt`` the five committed views. The proof that mutant 8 is equivalent ended this
time, so the mutants check read 29 of 30 (three proved equivalent, two set aside by the
tool's rule for RAM pins; survivors 16 and 94, ``doc/verification.rst``) and 18 of 20 in
the control units. Its longest checks::

   PASS  rtl          7 of 7 items passed, 1544 s
   PASS  ir           2 of 2 items passed, 1568 s
   PASS  gatesim      22 of 22 items passed, 1619 s
   PASS  drc          3 of 3 items passed, 1662 s
   PASS  mutants      2 of 2 items passed, 1777 s

This is release 1.3 (``doc/release_notes.rst``). The own checks were not run again in the
release run; they are those of clean-19 above, on the same build.

Run dev-19 (development build of the flow for release 1.3)
-----------------------------------------------------------

Run dev-19 built the flow of commit ``41d4742`` from the RTL in a clone of main whose
``build/`` was a link to an empty folder, with ``make flow-final`` and ``make -j3 views``
(the first route was stopped and the route stage run again after the setup margin at global
route changed, ``runs/clock.rst``), copied the models into the clone's ``views/`` with
``make views-commit`` and ran ``make signoff`` without ``--record`` on that build (01:27 to
02:37). It is not a clean-checkout run and it does not sign the block off. The sign-off
command ended::

   SIGNOFF FAIL homer_acq (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
   FAIL  record       20 of 22 items passed, 0 s
           fail cell_area_um2: 5816.3, recorded as 6014.6 (within 120)
           fail power_mw: 79.315, recorded as 82.126 (within 1.64)

``record`` holds a run to ``runs/signoff.csv``, which clean-18 wrote; the new tree took
198 um2 of cells and 2.8 mW off the block, beyond the recorded bounds. A ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout renews the file, and was not run on this
flow. Every other check passed, ``rebuilt`` (5 of 5) with the models of dev-19 in
``views/``. Its figures (``report.json``): setup +20.4 ps at SS, +155.1 ps at TT and
+212.4 ps at FF in func, +2,521.4 ps at SS in shift; hold +26.7 ps at SS, +17.8 ps at TT
and +10.1 ps at FF in both modes; 42,536 placed cells, 5,816.3 um2, 55.3% utilization;
0 router markers and 0 judged DRC markers (71 of 352 windows); LVS pass; power 79.315 mW
(clock network 5.165 mW, SRAMs 57.385 mW); IR 7.49 mV; port skew 14.9 ps; clock slew
50.6 ps; mutants 28 of 30 (93.3%) and 18 of 20 control.

The own checks of ``make signoff`` all passed::

   PASS  layout and views
   PASS  flow-check
   PASS  checks
   PASS  check-output-drivers
   PASS  check-clock-tree
   PASS  check-sram-hold
   PASS  check-power
   PASS  check-views
   FAIL  SIGNOFF FAIL
   PASS  check-ir

* ``checks``: gated 5,407 of 5,457 flops (99.08%), SLVT 3,303 of 42,536 cells (7.77%),
  xprop, reset gates and the scan shift of the routed netlist through all 16 chains.
* ``check-output-drivers``: every output port has a driver of its own.
* ``check-clock-tree``: ``core_clk`` 321.9 / 356.8 / 376.5 ps at SS and 192.9 / 214.0 /
  227.9 ps at FF; port registers within 12.8 ps at SS and 13.0 ps at FF (``core_clk``),
  13.2 and 8.5 ps (``axi_clk``); SRAM leads +19.5 to +28.7 ps at SS and +11.5 to +18.4 ps
  at FF, all eight inside both windows.
* ``check-sram-hold``: no SRAM input negative at FF, the worst +14.5 ps.
* ``check-power``: standard cells 21.851 mW at full load and 1.670 mW idle, 7.65%.
* ``check-views``: every judged arc within 0.5 ps of flat timing at SS and FF; no output
  port is fed from another's net, so no arc is judged for optimism alone.
* ``check-ir``: VDD 7.49 mV, VSS 4.72 mV against 12.6 mV.

Run clean-18 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``f422491`` whose ``build/`` was a link to an empty folder. That one invocation built
everything: synthesis, the floorplan, placement, the clock tree, routing, the hold repair
after routing with the SRAM pin-stage move (``flow/lead.tcl``, ``flow/eco_route.tcl``),
the SRAM clock lead trim, the final database, the GDS and the views, then ran ``signoff
run`` with the own checks beside it. It began at 23:02 and ended at 03:58, in 296 minutes
on this machine (15 cores), of which the routing stage took 78 minutes and the hold
repair's whole-design route 76.7. The sign-off judged ``build/flow/1_synth.v``,
``6_final.odb`` and ``6_final.gds`` in ``func`` and ``shift`` at SS, TT and FF, and wrote
its figures to ``runs/signoff.csv``. The flow of ``f422491`` is that of ``7ea90f2``; the
commits after ``f422491`` change documents and run records only.

Clean-18 repeated development run dev-17 (``runs/clock.rst``): the change lists of the
hold repair, the move sessions' choice (``lead_move_choose.rpt``), the lead trim's
changes (``lead_apply_ff.rpt``), ``6_final.v`` and ``6_final.def`` are equal byte for byte
between the two builds, and so is the layout picture. Every sign-off figure equals that
of dev-17 but for the mutant count: the proof that mutant 8 is equivalent ended within its
time limit here and had not in dev-17 (below). The views clean-18 built equal the
committed ones, which come from dev-17, byte for byte (``rebuilt`` passes).

``runs/route.png``, the routed layout on M2 to M7 with the M9 straps and the SRAMs, is
written by ``$PYTHON_EXE flow/route_image.py build/flow/6_final.def runs/route.png`` from
clean-18's ``6_final.def``; it is byte for byte ``runs/route_dev17.png``.

Verdict
-------

The last line of the run::

   SIGNOFF PASS homer_acq: 29 passed; not applicable: frozen, antenna, levels, faults, record

Not applicable: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has
no antenna rules), ``levels`` (no macro is a hardened block with its own GDS), ``faults``
(no fault run is listed) and ``record`` (the run wrote its figures rather than comparing
them).

What passes
-----------

Lock, rebuilt (the committed abstract and models equal the built ones), size, structure,
design, parasitics, electrical (no pin over 0.32 ns of slew at any corner, worst 0.2612 ns
at SS), slack, corners, grid, crossings, equiv, placement, lvs, macros, routing (no router
marker), coverage (99.7% of lines, 99.0% of branches), bench (11 runs on the RTL), power,
exceptions, constrained, clocks, sdc, rtl, gatesim (the 11 runs on the synthesized and on
the routed netlist), ir, drc (the deck on 71 of the die's 352 windows, 0 markers in the
judged rules, 27,991 in rules that stock blocks break too), mutants (29 of 30, and 18 of
20 in the control units) and goals (4,562 cycles a hypothesis).

The sign-off's check times (``build/signoff/homer_acq.log``)::

   PASS  slack        36 of 36 items passed, 180 s
   PASS  routing      6 of 6 items passed, 853 s
   PASS  gatesim      22 of 22 items passed, 1912 s
   PASS  ir           2 of 2 items passed, 1945 s
   PASS  drc          3 of 3 items passed, 2033 s
   PASS  mutants      2 of 2 items passed, 2179 s

============================ ==================================================================
Figure                       Value
============================ ==================================================================
Setup WNS, func              +21.2 ps at SS, +145.5 ps at TT, +210.2 ps at FF
Setup WNS, shift             +2,526.7 ps at SS
Hold WNS                     +11.9 ps at SS, +12.8 ps at TT, +4.4 ps at FF, the same in shift
Worst setup path at SS       ``cand_metric[15]_reg/QN`` to ``_68500__t22/ENA``
Worst hold path at FF        ``u_correlator.g_product[1].history[154]_reg/QN`` to
                             ``u_peak.best_right[6]_reg/SI``
Port skew, ``core_clk``      19.8 ps at SS against 44.5 ps (``res_disp[8]_reg``)
Port skew, ``axi_clk``       12.3 ps at SS against 88.9 ps
Clock pin slew               51.8 ps at TT against 60 ps
Slew, worst pin              0.2612 ns at SS, 0.2419 ns at FF, against 0.32 ns
Power at TT, workload        82.13 mW (SRAMs 57.38 mW, clock 7.44 mW, leakage 1.12 mW)
Static IR drop               VDD 9.23 mV (1.32%), VSS 5.37 mV (0.77%), against 2%
Cells                        44,688 placed, 6,014.6 um2, 55.9% of the core with the SRAMs
Wire length                  269,564 um, 390,749 vias
Mutants                      29 of 30 (96.7%), 18 of 20 in the control units (90%)
============================ ==================================================================

Hold at FF is +4.4 ps, where the hold repair after routing aims at +8 ps: the stage's
routing step routes the whole design again when it adds a hold buffer or moves a pin
stage, and the new route moves the slack of paths that the stage did not touch
(``runs/eco.rst``). The ir check fed each rail over every one of its M9 pin shapes (54 for
VDD, 57 for VSS), since the configuration names no bump positions, so the drop is a lower
bound. Its worst VDD point lies at an SRAM clock chain (``sram_clock_2_344416``). Power and
IR rest on the typical-only SRAM model.

The proof that mutant 8 (the test enable of the metric store's clock gate inverted) is
equivalent ended within its time limit in this run, as in clean-14, where it had not in
clean-12 and dev-17 (``doc/verification.rst``, section Mutants). The survivors are 16, 94
and 105, each killed by ``make unit-survivors``.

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
     - 5,407 of 5,457 flops gated (99.08%), SLVT 3,558 of 44,688 cells (7.96%), RVT 492
   * - ``check-xprop``
     - pass
     - no unknown control output after reset
   * - ``check-reset-gates``
     - pass
     - seeds 1 to 4 on the RTL, netlist proof on ``1_synth.v``
   * - ``check-scan-shift``
     - pass
     - all 16 chains of the routed netlist at 200 MHz
   * - ``check-clock-tree``
     - pass
     - every port register within 19.4 ps of its clock's mean at SS and 18.8 ps at FF;
       SRAM leads +13.6 to +27.7 ps at SS inside 10 to 40 ps and +15.0 to +23.3 ps at FF
       inside 5 to 25 ps; ``core_clk`` 410.4 to 479.5 ps at SS (mean 458.0), 254.0 to
       293.9 ps at FF (mean 275.1)
   * - ``check-sram-hold``
     - pass
     - no SRAM input negative at FF in func or shift, worst +5.2 ps (``u_s0``
       ``wd_in[126]``); 3,134 hold buffers
   * - ``check-power``
     - pass
     - standard cells 24.660 mW at full load and 2.596 mW at idle at TT, ratio 10.53%
       against 15%; 98.5% of the pins annotated
   * - ``check-views``
     - pass
     - the view SDCs with the routed netlist and SPEF give the sign-off's hold slack at FF
       (+4.4 ps in func and shift); every judged model arc at SS and FF within 10 ps of
       flat timing without derates (``runs/views.rst``)
   * - ``check-ir``
     - pass
     - VDD 9.23 mV, VSS 5.37 mV against 12.6 mV

The SRAM leads that ``check-clock-tree`` judged, in ps (clock pin arrival less the mean
arrival of the SRAM's launching registers)::

   SRAM       SS      FF
   u_m0     +20.5   +18.5
   u_m1     +20.5   +15.0
   u_m2     +22.5   +16.9
   u_m3     +17.3   +15.0
   u_s0     +27.7   +18.0
   u_s1     +24.7   +17.8
   u_s2     +13.6   +23.3
   u_s3     +22.7   +16.7

The ``make signoff`` run ended with this summary::

   signoff: results
   PASS  layout and views
   PASS  flow-check
   PASS  checks
   PASS  check-clock-tree
   PASS  check-sram-hold
   PASS  check-power
   PASS  check-views
   PASS  SIGNOFF PASS
   PASS  check-ir

``make signoff`` exits with 1 when any line reads FAIL; here none did.

Release run rel-12
------------------

Release 1.2 changes the timing models and their check only. Its build, run rel-12, is a
copy of the clean-18 build in which ``make views`` at commit ``d998bcd`` characterized
the four new models (``runs/views.rst``); ``make flow-final`` found every stage up to
date, and ``6_final.def`` and ``6_final.gds`` are clean-18's files byte for byte. In a
fresh clone of commit ``e921614``, which commits those models, with its build linked to
that folder, ``make signoff SIGNOFF_ARGS=--release`` ran the sign-off command in release
mode beside every own check, in 41 minutes (mutants, the longest check, 2,065 s)::

   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  mutants      2 of 2 items passed, 2065 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS homer_acq: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff: results
   PASS  layout and views
   PASS  flow-check
   PASS  checks
   PASS  check-clock-tree
   PASS  check-sram-hold
   PASS  check-power
   PASS  check-views
   PASS  SIGNOFF PASS
   PASS  check-ir

``rebuilt`` held the abstract and the four models in ``views/`` to the built ones. The
record check found each of the 22 recorded figures of clean-18 within its tolerance, as
the layout is unchanged. The mutants gave 28 of 30 (survivors 8 and 16, as in the
release run of 1.1) and 18 of 20 in the control units. This is release 1.2
(``doc/release_notes.rst``).

Release run on clean-18
-----------------------

``signoff run signoff/homer_acq.toml --release -j 6 --out build/signoff/release`` ran on
the clean-18 build after ``make signoff``, with the clone brought to commit ``2aa6371``,
which commits the figures of ``runs/signoff.csv`` and the empty ``signoff/pending`` and
changes no input of the build. It took 36 minutes (mutants, its longest check, 2,158 s),
beside CI run ci-17, and ended::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS homer_acq: 30 passed; not applicable: frozen, antenna, levels, faults

The record check found each of the 22 recorded figures within its tolerance of
``runs/signoff.csv``. The mutants gave 28 of 30 there (the proof of mutant 8 did not end
within its time limit) and 18 of 20. This is release 1.1 (``doc/release_notes.rst``).

Run clean-14
------------

Run clean-14 (a fresh clone of commit ``400efd6``, the flow before the pin-stage move, 130
minutes on a faster machine) ended ``SIGNOFF PASS homer_acq: 29 passed``, with setup
+22.8 ps at SS, hold +3.6 ps at FF, +14.1 ps at TT and +13.2 ps at SS, power 82.104 mW,
IR 9.20 mV on VDD and 6.34 mV on VSS, 44,691 cells and mutants 29 of 30. Its own check
``check-clock-tree`` failed on one SRAM lead::

   check-clock-tree: u_sample_store.u_s2.u_macro at FF, clock 261.4 ps, 154 launching flops at 289.2 ps mean, lead +27.8 ps (window 5 to 25 ps)

Its figures were those of run clean-12 but for the power, the VSS drop and the mutant
count, which the lead trim's nine threshold-voltage swaps and the mutant proof's time
limit explain.

Release run on clean-12
-----------------------

Run clean-12 (commit ``e31d0ec``) built the same layout without the lead trim and ended
``SIGNOFF PASS`` with 29 checks, mutants 28 of 30; its ``check-clock-tree`` failed on
three SRAM leads (``u_m3`` +7.6 ps at SS, ``u_m1`` +28.5 and ``u_s2`` +27.8 ps at FF).
``signoff run signoff/homer_acq.toml --release -j 6 --out build/signoff/release`` ran on
the same build after ``make signoff``, with the clone brought to commit ``6df6219``, which
commits the figures of ``runs/signoff.csv`` and the SRAM lead row of
``signoff/pending`` and changes no input of the build. It took 1,948 s and ended::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS homer_acq: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars admit no open item among the sign-off's checks, and none was open. The
record check found each of the 22 recorded figures within its tolerance of
``runs/signoff.csv``, and the mutants gave 28 of 30 and 18 of 20 again. The release bars
do not cover the project's own checks, so the SRAM lead of ``check-clock-tree`` stays
open beside this verdict.

Earlier runs
------------

Run clean-9 (commits ``118db8d`` to ``da7ea4d``) ended ``SIGNOFF FAIL`` on one item:
two clock gate test-enable pins on the ``scan_en`` net ``net3788`` had 0.3242 ns of slew
at FF against 0.32 ns, in both modes::

   fail slew/func/FF: 2 pins over; worst u_metric_gate.u_icg_g7/SE 0.3242 ns (at most 0.32), _68506__t7/SE 0.3241 ns (at most 0.32)

The net crosses the core to the gate copies. The repair at the tree and at global route,
with the design's 10% margin, left it 4.2 ps over after routing, because its routed slew
was 1.39 times the global-route estimate; swapping its ``BUFx24_ASAP7_75t_L`` driver to
SLVT gave 0.3234 ns, since the wire sets this slew. Commit ``4eb33c1`` repairs the
``scan_en`` nets once more at global route with a slew margin of 40% (8 buffers on 8 of
the 139 nets in clean-10 and clean-12). The release run on the clean-9 build (commit
``31af344``) ended ``SIGNOFF FAIL`` on the same item, and release 1.0 was withheld then.

Run clean-10 built the flow of ``4eb33c1`` from a fresh clone and its views, which were
committed (``b41bb3f``); the machine was replaced during its sign-off, and runs clean-10
and clean-11 (a second clean build begun beside it) ended there with no verdict. Their
build folders were lost with the machine.

Run clean-7 (commit ``36b2b72``) ended ``SIGNOFF OPEN`` with hold as the one failing class:
5 endpoints at FF (worst -6.1 ps), 2 at TT and 1 at SS, on the scan input of
``best_timing[17]_reg`` and a few ``best_metric`` inputs fed by ``cand_metric`` flops, and
with two port registers 0.5 ps beyond the own check's window. The hold repair after
routing could then only swap cells to RVT.

========================= ================ ================ ================ ================
Item                      clean-signoff    clean-7          clean-9          clean-12
========================= ================ ================ ================ ================
Verdict                   FAIL             OPEN             FAIL             PASS
Router markers            59               0                0                0
DRC markers judged        29,505           0                0                0
LVS                       2 shorts         pass             pass             pass
Setup WNS, func SS        +29.6 ps         +34.1 ps         +23.4 ps         +22.8 ps
Hold WNS, FF              -13.8 ps func,   -6.1 ps, 5       +5.8 ps          +3.6 ps
                          -43.1 ps shift   endpoints
Port skew, ``core_clk``   57.5 ps, 14 over 33.9 ps, none    20.2 ps, none    19.3 ps, none
Clock pin slew            92.2 ps          49.9 ps          52.8 ps          52.5 ps
Pins over 0.32 ns slew    11 to 30         0                2 at FF          0
Hold buffers              --               5,975            3,143 and 6      3,143 and 4
Static IR drop, VDD       4.67 mV          8.20 mV          9.60 mV          9.20 mV
========================= ================ ================ ================ ================

Run clean-signoff (commit ``7cc9df5``) ended SIGNOFF FAIL. Beside the pending rows of
checks that then passed, it failed on routing (59 router markers on M3 against the supply
via pads) and LVS (2 shorts through them), DRC (29,505 markers in the grid's M7 to M9 via
arrays), hold (25 endpoints at FF in func, worst -13.8 ps; 51 to 77 port endpoints in
shift, worst -62.1 ps), port skew (14 registers, worst 57.5 ps), one clock pin's slew
(92.2 ps), data slew (11 to 30 pins) and 21 unbuffered inputs. Run clean-5 then showed the
lost router patches, the unbuffered scan outputs, the GDS slivers and a setup miss from a
shift-mode swap. ``runs/backend.rst`` gives each cause and fix.
