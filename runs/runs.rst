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
