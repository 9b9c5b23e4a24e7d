Homer-ACQ runs
==============

Each row is one run of the flow that decided something. WNS and TNS are setup figures
at SS in ``func`` (placement with estimated wire parasitics and ideal clocks), hold is at
FF, overflow is global-route overflow, and area is the standard-cell area without taps.
A dash means that the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-l4-first
     - before ``48fb3e3``
     - synthesis, LANES 4
     - --
     - --
     - --
     - --
     - --
     - 8,875
     - ``runs/lanes.rst``
   * - place-l4
     - before ``48fb3e3``
     - global placement, LANES 4 (stopped in the timing report, STA-0562)
     - --
     - --
     - --
     - --
     - --
     - 11,242
     - ``runs/lanes.rst``
   * - synth-l2, synth-l4
     - ``48fb3e3``
     - synthesis of both lane counts
     - --
     - --
     - --
     - --
     - --
     - 4,343 and 7,542
     - ``runs/lanes.rst``
   * - place-l2-crash
     - ``63f0a45``
     - global placement, repair stopped (signal 11 in repair_design)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``runs/place.rst``
   * - place-l2-a
     - ``63f0a45``
     - global placement and repair
     - -61.4
     - -251.2
     - --
     - --
     - --
     - 4,972
     - ``runs/place.rst``
   * - place-l2-b
     - ``020b8b8``
     - global placement and repair
     - +114.6
     - 0
     - --
     - --
     - --
     - 5,259
     - ``runs/place.rst``
   * - cts-route-1
     - ``938f8e2``
     - clock tree, hold repair, global route; detailed route stopped in its third iteration
     - +5.5 (global route)
     - 0
     - +3.9 (after the tree)
     - 0
     - 2,849 router markers (unfinished)
     - --
     - ``runs/backend.rst``
   * - clean-1
     - ``108e8af``
     - clean checkout, to detailed route; stopped at 59 markers in iteration 9
     - +5.5 (global route)
     - 0
     - +3.9 (after the tree)
     - 0
     - 59 router markers (stopped)
     - --
     - ``runs/backend.rst``
   * - clean-2
     - ``89ab084``
     - route stage again, 8 iterations on 14 threads; stopped in the fill step (DPL-0050)
     - +5.5 (global route)
     - 0
     - --
     - 0
     - 59 router markers
     - --
     - ``runs/backend.rst``
   * - clean-3, clean-4
     - ``72f29ff``, ``7cc9df5``
     - route, final database, GDS and timing models (clean-4 reran the final stage after
       the model session's fix)
     - +29.6 (extracted)
     - 0
     - -11.3 (FF model session)
     - 0
     - 59 router markers
     - 6,024.6 (sign-off)
     - ``runs/backend.rst``
   * - clean-signoff
     - ``7cc9df5``
     - ``make signoff`` with ``--record``: the whole sign-off in both modes and the own
       checks
     - +29.6
     - 0
     - -62.1 (shift, SS); -13.8 (func, FF)
     - 0
     - 59 router markers, 29,505 DRC markers, 2 LVS shorts
     - 6,024.6
     - ``runs/signoff.rst``
   * - dev-grid
     - ``d15e79e`` and the grid of ``2e03c28``
     - floorplan, GDS of the floorplan, ``signoff run --only drc``
     - --
     - --
     - --
     - --
     - 0 markers in the grid (71 windows)
     - --
     - ``runs/backend.rst``
   * - dev-cts
     - ``d15e79e`` and the tree of ``2e03c28``
     - clock tree and hold sessions on the clean-3 placement
     - +37.5 (after the tree)
     - 0
     - +5.5 func, +8.0 shift
     - --
     - --
     - --
     - ``runs/backend.rst``
   * - dev-eco
     - ``d15e79e`` and ``flow/eco.tcl`` of ``2e03c28``
     - hold repair by RVT swaps on the clean-3 routed database
     - --
     - --
     - -13.8 to -9.3 (func, FF)
     - --
     - --
     - --
     - ``runs/backend.rst``
   * - clean-5
     - ``2e03c28``
     - ``make signoff``, clean checkout: new grid, tree steps and hold repair after
       routing; the sign-off ended SIGNOFF FAIL (``make`` was stopped with run clean-6,
       and the own checks after ``check-power`` did not run)
     - -21.1 (extracted)
     - -21.1
     - +3.1 (FF model session)
     - 0
     - 0 router markers; sign-off routing and lvs failed (patches lost, GDS slivers)
     - --
     - ``runs/backend.rst``
   * - clean-6
     - ``5e4d8a5``
     - ``make signoff``, clean checkout; stopped in global placement for the fixes of
       ``36b2b72``
     - --
     - --
     - --
     - --
     - --
     - --
     - ``runs/backend.rst``
   * - clean-7
     - ``36b2b72``
     - ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone with an empty build
       folder: the layout to GDS and the views (68 min), the whole sign-off in both modes
       (34 min) and the own checks; SIGNOFF OPEN
     - +34.1 (sign-off, extracted)
     - 0
     - -6.1 (sign-off, FF)
     - 0
     - 0 router markers, 0 DRC markers judged, LVS pass
     - 6,016.2 (sign-off)
     - ``runs/signoff.rst``
   * - dev-scan
     - before ``ca34fa5``
     - clock tree from the clean-7 placement: chains stitched again after the tree
     - +14.7 (tree)
     - --
     - -101.5 before repair
     - --
     - --
     - --
     - ``runs/clock.rst``
   * - dev-b1, dev-b2
     - before ``ca34fa5``
     - clock tree: gate copies, groups balanced by arrival
     - +5.6, +10.6 (tree)
     - --
     - -59.1, -58.4 before repair
     - --
     - --
     - --
     - ``runs/clock.rst``
   * - dev-tree
     - ``ca34fa5``
     - routed: unit gate copies, SRAM trim; idle power 18.8% at global route
     - +0.9 (global route)
     - --
     - -7.5 after routing (RVT swaps)
     - 0
     - 0 router markers
     - --
     - ``runs/clock.rst``
   * - dev-b6, dev-b7
     - before ``389ef7f``
     - clock tree: padding behind the gates
     - -22.9, +19.4 (tree)
     - --
     - --, -73.8 before repair
     - --
     - --
     - --
     - ``runs/clock.rst``
   * - dev-b8
     - ``389ef7f``, ``29b174d``
     - ``make signoff`` in its own build: SIGNOFF FAIL on 48 gate SE slews (and the stale
       hold row), ``check-clock-tree`` fail
     - +22.4 (ECO report, extracted)
     - 0
     - +3.0 (ECO report, FF)
     - 0
     - 0 router markers, DRC pass
     - --
     - ``runs/clock.rst``, ``runs/eco.rst``
   * - eco-3, eco-4
     - ``dd1b932`` with the stage of ``118db8d`` in trial
     - ECO routing of three hand-added hold buffers on the dev-b8 database, changed nets
       alone; sign-off routing check failed (57 and 10 markers)
     - --
     - --
     - --
     - --
     - 0 router markers
     - --
     - ``runs/eco.rst``
   * - clean-8
     - ``dd1b932``
     - ``make signoff`` from a fresh clone; stopped in detailed routing once dev-b8 had
       shown its slew and clock tree failures
     - --
     - --
     - --
     - --
     - --
     - --
     - this table
   * - dev-b10 to dev-b15
     - before ``118db8d``
     - clock tree only: SRAM chains near their pins, early port register leaves
     - +6.3 (dev-b15, tree)
     - --
     - -55.4 before repair (dev-b15)
     - --
     - --
     - --
     - ``runs/clock.rst``
   * - eco-5
     - ``118db8d`` stage in trial
     - ECO routing of three hand-added hold buffers on the dev-b8 database, whole design
       with every wire kept; stopped at 1,396 router markers after its second iteration
     - --
     - --
     - --
     - --
     - 1,396 router markers
     - --
     - ``runs/eco.rst``
   * - clean-9
     - ``118db8d`` to routing, ``ad3e288`` for the ECO stage, ``da7ea4d`` for the
       sign-off
     - ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone with an empty build
       folder, stopped in the ECO stage and continued in the same folder; SIGNOFF FAIL on
       two slews at FF, ``check-clock-tree`` fail on two SRAM leads at FF
     - +23.4 (sign-off, extracted)
     - 0
     - +5.8 (sign-off, FF)
     - 0
     - 0 router markers, 0 DRC markers judged, LVS pass
     - 6,011.4 (sign-off)
     - ``runs/signoff.rst``
   * - release-9
     - ``31af344``
     - ``signoff run --release`` on the clean-9 build: SIGNOFF FAIL, 29 checks pass, the
       listed slew item fails the release bars
     - +23.4
     - 0
     - +5.8
     - 0
     - 0 router markers, 0 DRC markers judged, LVS pass
     - 6,011.4
     - ``runs/signoff.rst``
   * - clean-10
     - ``4eb33c1``
     - ``make flow-final views`` from a fresh clone with an empty build folder; its views
       committed (``b41bb3f``); the sign-off begun on it ended with the machine, no verdict
     - +22.8 (hold repair stage, SS)
     - 0
     - +3.6 (hold repair stage, FF)
     - 0
     - 0 router markers
     - --
     - ``runs/signoff.rst``
   * - clean-11
     - ``b41bb3f``
     - ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone, begun beside clean-10;
       ended with the machine, no verdict, its build folder lost
     - --
     - --
     - --
     - --
     - --
     - --
     - ``runs/signoff.rst``
   * - clean-12
     - ``e31d0ec``
     - one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone with an empty build
       folder and an empty ``HOME``: SIGNOFF PASS; ``check-clock-tree`` fail on three SRAM
       leads (listed in ``signoff/pending``)
     - +22.8 (sign-off, extracted)
     - 0
     - +3.6 (sign-off, FF)
     - 0
     - 0 router markers, 0 DRC markers judged, LVS pass
     - 6,014.5 (sign-off)
     - ``runs/signoff.rst``
   * - release-12
     - ``6df6219``
     - ``signoff run --release`` on the clean-12 build: SIGNOFF PASS, 30 checks
       pass, the record check 22 of 22 figures
     - +22.8
     - 0
     - +3.6
     - 0
     - 0 router markers, 0 DRC markers judged, LVS pass
     - 6,014.5
     - ``runs/signoff.rst``
   * - probe-lead
     - ``6df6219`` and later
     - threshold-voltage and size changes on the SRAM clock chains of the clean-12 final
       database, timed on its wires, outside the flow: ``u_m1`` and ``u_m3`` into the lead
       window, ``u_s2`` 0.1 ps inside it at best
     - --
     - --
     - --
     - --
     - --
     - --
     - ``runs/clock.rst``
   * - trials-12
     - ``6df6219`` and later, taken out
     - tree session on the clean-12 placement with each SRAM built from each of its eight
       best taps in turn and kept on the tap of best balance: ``u_s2`` as before, ``u_s0``
       worse; not in the flow
     - --
     - --
     - --
     - --
     - --
     - --
     - ``runs/clock.rst``
   * - lead-12
     - ``3f9c46d``
     - lead trim stage, final session, views and ``make check-clock-tree`` on a copy of the
       clean-12 build: seven SRAMs inside both lead windows, ``u_s2`` at +27.8 ps at FF
     - +22.8 (flow, SS)
     - --
     - +3.6 (flow, FF)
     - --
     - --
     - --
     - ``runs/clock.rst``
   * - probe-move
     - ``0892d30``
     - moves of ``u_s2``'s pin stage on the clean-12 final database, leads estimated from
       placement: 30 um east raises its balance by 29 ps
     - --
     - --
     - --
     - --
     - --
     - --
     - ``runs/clock.rst``
   * - probe-route
     - ``abacb08`` (script)
     - the same move on the routed database with only the stage's nets routed again: the
       detailed router used 14 GB and had not left ``Init gr pin query`` when stopped
     - --
     - --
     - --
     - --
     - --
     - --
     - ``runs/clock.rst``
   * - clean-13
     - ``2495f00``
     - ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone: equal to clean-12 byte for
       byte through ``5_route.odb`` and the repair's change lists; ended with the machine
       in the repair's route, no verdict, its build folder lost
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - tree-14a
     - draft of ``5bd7a8b``
     - tree session with the pin stage placed by the fine pass, on clean-14's placement:
       stopped at its end with ``Empty command name`` after writing its database
     - --
     - --
     - --
     - --
     - --
     - --
     - ``runs/clock.rst``
   * - tree-14b
     - ``5bd7a8b``
     - the same session, ended cleanly, and the func hold session: ``u_s2`` estimated at
       +17.1 ps at SS and +17.3 ps at FF; 3,015 hold buffers
     - +6.3 (flow, SS, placement)
     - 0
     - +6.8 (flow, FF, placement)
     - --
     - --
     - --
     - ``runs/clock.rst``
   * - clean-14
     - ``400efd6``
     - one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone with an empty build
       folder, in 130 min: SIGNOFF PASS, 29 checks; ``check-clock-tree`` fail on
       ``u_s2`` alone (+27.8 ps at FF); equal to clean-12 but for the lead trim's nine
       swaps (power 82.104 mW against 82.101)
     - +22.8 (sign-off, extracted)
     - 0
     - +3.6 (sign-off, FF)
     - 0
     - 0 router markers, 0 DRC markers judged, LVS pass
     - 6,014.5 (sign-off)
     - ``runs/signoff.rst``
   * - clean-15
     - ``5bd7a8b``
     - one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone with an empty build
       folder, in 142 min: SIGNOFF FAIL on ``rebuilt`` alone, because ``views/`` held the
       models of the flow before the fine pass; 28 checks pass; ``check-clock-tree`` fail
       on ``u_s2`` alone (+25.3 ps at FF, 0.3 ps outside); 44,688 cells, power 82.123 mW
     - +21.2 (sign-off, extracted)
     - 0
     - +4.5 (sign-off, FF)
     - 0
     - 0 router markers, 0 DRC markers judged, LVS pass
     - --
     - ``runs/clock.rst``
   * - dev-17
     - ``7ea90f2``
     - ``make flow-lead flow-final views`` in the development build from an empty build
       folder: the pin stages of ``u_m1``, ``u_m2`` and ``u_s2`` moved on the routed
       database, the whole design routed again with 0 markers in 64.7 min; after the lead
       trim all eight SRAM leads inside both windows (``u_s2`` +13.6 ps at SS, +23.3 ps at
       FF); then ``make signoff`` on that build without ``--record``: SIGNOFF PASS, 30
       checks, every own check PASS
     - +21.2 (sign-off, extracted)
     - 0
     - +4.4 (sign-off, FF)
     - 0
     - 0 router markers, 0 DRC markers judged, LVS pass
     - 6,014.6 (sign-off)
     - ``runs/clock.rst``
   * - clean-18
     - ``f422491`` (flow of ``7ea90f2``)
     - one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone with an empty build
       folder, in 296 min: SIGNOFF PASS, 29 checks, every own check PASS,
       ``check-clock-tree`` included (all eight SRAM leads inside both windows, ``u_s2``
       +13.6 ps at SS and +23.3 ps at FF); equal to dev-17 byte for byte in the repair's
       change lists, the moves, ``6_final.v`` and ``6_final.def``; mutants 29 of 30
     - +21.2 (sign-off, extracted)
     - 0
     - +4.4 (sign-off, FF)
     - 0
     - 0 router markers, 0 DRC markers judged, LVS pass
     - 6,014.6 (sign-off)
     - ``runs/signoff.rst``
   * - release-18
     - ``2aa6371`` (build of clean-18)
     - ``signoff run --release`` on the clean-18 build: SIGNOFF PASS, 30 checks, the
       ``record`` check passing on 22 figures; release 1.1
     - +21.2 (sign-off, extracted)
     - 0
     - +4.4 (sign-off, FF)
     - 0
     - 0 router markers, 0 DRC markers judged, LVS pass
     - 6,014.6 (sign-off)
     - ``runs/signoff.rst``
   * - views-dev-19
     - ``d998bcd`` less its final grid (development build on the clean-18 database)
     - the new model sessions with a grid of doubling loads: ``check-views`` passed, the
       result port 0.8 ps optimistic at SS (``res_metric[3]``), so the grid gained a
       midpoint in each step
     - +21.2 (view SDC)
     - --
     - +4.4 (view SDC, FF)
     - --
     - --
     - --
     - ``runs/views.rst``
   * - views-r11
     - ``d998bcd`` (``check-views`` on the models of release 1.1)
     - ``make check-views`` with the 1.1 models as both early and late models: FAIL,
       1,836 of 1,836 arcs at each corner, up to 69.0 ps optimistic at SS
     - --
     - --
     - --
     - --
     - --
     - --
     - ``runs/views.rst``
   * - rel-12
     - ``d998bcd`` (views), ``e921614`` (committed)
     - ``make views`` on a copy of the clean-18 build (``6_final.def`` and
       ``6_final.gds`` unchanged), ``make views-commit``; ``check-views`` PASS, at most
       0.5 ps optimistic at SS and 0.2 ps at FF
     - +21.2 (view SDC)
     - --
     - +4.4 (view SDC, FF)
     - --
     - --
     - --
     - ``runs/views.rst``
   * - release-12
     - ``e921614`` (build of rel-12)
     - ``make signoff SIGNOFF_ARGS=--release`` on the rel-12 build in a fresh clone:
       SIGNOFF PASS, 30 checks, ``record`` 22 of 22, every own check PASS; release 1.2
     - +21.2 (sign-off, extracted)
     - 0
     - +4.4 (sign-off, FF)
     - 0
     - 0 router markers, 0 DRC markers judged, LVS pass
     - 6,014.6 (sign-off)
     - ``runs/signoff.rst``
   * - tree-a
     - development branch, not landed (``runs/clock.rst``, Trees for release 1.3)
     - ``make flow-cts`` on clean-18's placed database: a unit gate copy beside each
       enable gate copy, delay cells for the hold repair, own output drivers; mean
       ``core_clk`` arrival 431.8 ps at SS by estimate, 1,671 hold cells, clock network
       7.040 mW at the tree stage
     - +7.0 (tree)
     - 0
     - -53.7 before repair
     - --
     - --
     - --
     - ``runs/clock.rst``
   * - tree-b
     - development branch, not landed
     - ``make flow-cts``: as tree-a with ``BUFx4`` padding, no dummy loads, ``BUFx4f``
       sink clustering; 429.3 ps, 1,567 hold cells, clock network 5.315 mW at the tree
       stage
     - +7.2 (tree)
     - 0
     - -51.8 before repair
     - --
     - --
     - --
     - ``runs/clock.rst``
   * - tree-c
     - development branch, not landed
     - ``make flow-cts``, ``flow-route``, ``flow-eco``: as tree-b with LVT clock gates and a
       ``BUFx24`` root buffer; 420.0 ps at the tree stage, 377.5 ps routed; clock network
       7.161 mW at global route and 6.846 mW routed (533 ``BUFx24`` in the gates' trees);
       after the hold repair hold +6.3 ps at FF, 1,603 hold cells
     - +29.6 (after the hold repair, extracted)
     - 0
     - +6.3 (FF, after the hold repair)
     - 0
     - 0 router markers
     - --
     - ``runs/clock.rst``
   * - tree-d
     - development branch, not landed
     - ``make flow-cts``: as tree-c with groups over 100 registers split; 418.6 ps, 7 port
       registers beyond 30 ps at the tree stage; dropped
     - +5.8 (tree)
     - 0
     - -61.2 before repair
     - --
     - --
     - --
     - ``runs/clock.rst``
   * - tree-e
     - flow of ``cb016fa``
     - ``make flow-cts``, ``flow-route``: as tree-c with the ``BUFx12`` root and the
       ``BUFx4`` stage taken as 27.6/16.0 ps; 405.4 ps at the tree stage, 356.9 ps routed
       at SS and 214.2 ps at FF; 1,529 hold cells; clock network 5.454 mW at global route
       and 5.164 mW routed, standard cells 22.69 mW at global route
     - +4.2 (global route, repaired)
     - 0
     - -48.3 before repair
     - 0
     - 0 router markers
     - --
     - ``runs/clock.rst``
   * - dev-19
     - flow of ``41d4742``
     - ``make flow-final``, ``views``, ``signoff`` (no ``--record``) from the RTL: tree-e with
       the hold repair after routing to +12 ps, the hold trim by swaps and a 25 ps setup
       margin at global route; 356.8 ps mean insertion at SS, clock network 5.165 mW,
       1,563 hold cells; sign-off 29 passed, ``record`` failed on area and power (the
       block changed)
     - +20.4 (sign-off, SS)
     - 0
     - +10.1 (sign-off, FF)
     - 0
     - 0 router and judged DRC markers
     - 5,816.3
     - ``runs/clock.rst``, ``runs/signoff.rst``
   * - clean-19
     - ``a2ddaa7`` (flow of ``41d4742``)
     - one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone with an empty build
       folder, in 287 min: SIGNOFF PASS, 29 checks, every own check PASS; equal to
       dev-19 byte for byte in every database from synthesis to ``6_final.odb``; the six
       aims of release 1.3 met (356.8 ps mean insertion at SS, clock network 5.165 mW,
       1,563 hold cells, hold +10.1 ps at FF, setup +20.4 ps at SS, standard cells
       21.85 mW); mutants 28 of 30 (the proof of mutant 8 did not end) and 18 of 20
     - +20.4 (sign-off, extracted)
     - 0
     - +10.1 (sign-off, FF)
     - 0
     - 0 router markers, 0 DRC markers judged, LVS pass
     - 5,816.3 (sign-off)
     - ``runs/signoff.rst``, ``runs/clock.rst``
   * - release-19
     - ``ed64c6d`` (build of clean-19)
     - ``signoff run --release`` on the clean-19 build: SIGNOFF PASS, 30 checks, the ``record`` check passing on 22 figures, mutants 29 of 30, in 30 min; release 1.3
     - +20.4 (sign-off, extracted)
     - 0
     - +10.1 (sign-off, FF)
     - 0
     - 0 router markers, 0 DRC markers judged, LVS pass
     - 5,816.3 (sign-off)
     - ``runs/signoff.rst``
