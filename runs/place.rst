Placement at 889 ps
===================

The first placements of the 2-lane design decided two things: how the flow repairs the
placed netlist, and where the RTL had to be re-pipelined.

Repair in a fresh session
-------------------------

In run place-l2-crash, ``repair_design`` stopped with signal 11 in the session that had
run timing-driven placement and stitched the chains::

   rsz::RepairDesign::repairDriver(...)
   odb::dbModITerm::getParent() const
   Segmentation fault

The same run showed ``scan_en`` unbuffered, with 5,355 loads and a slew of 33.9 ns,
because the case analysis that holds ``scan_en`` at 0 in ``func`` also hides its net
from the resizer. Placement now writes ``3_1_global.odb`` and ``flow/repair.tcl``
continues in a new session, where the case analysis on ``scan_en`` is lifted while the
nets are repaired.

Correlator select fanout
------------------------

Run place-l2-a met every path but one group, all in the correlator's first multiplier
stage::

   worst slack max -61.4
   tns max -251.2
   Startpoint: u_correlator.stage[12]_reg
   Endpoint: u_correlator.g_product[0].g_pol[1].cross_im[7]_reg

The path starts at the flop that selects which half of the sample word feeds the
multipliers, fans out through five buffer levels (about 310 ps) and then runs through the
partial products and two carry-save layers, 19 cells in all. The RTL now registers the
selected samples beside the multipliers, which costs one cycle from pass start and 64
flops, and the peak unit's squares were split over two stages as folded carry-save rows
(commit ``020b8b8``). Run place-l2-b then met timing everywhere::

   worst slack max 114.6
   tns max 0.0
   114.6  14 best_freq[46]_reg/D -> cand_metric[15]_reg/QN
   115.7  19 u_peak.lane[0].log_power_4[3]_reg/D -> u_peak.lane[0].power_3[42]_reg/QN

.. list-table::
   :header-rows: 1

   * - Figure
     - place-l2-a
     - place-l2-b
   * - WNS at SS, ``func`` (ps)
     - -61.4
     - +114.6
   * - TNS (ps)
     - -251.2
     - 0
   * - Placed cells (without taps)
     - 35,928
     - 39,229
   * - Flops
     - 5,355
     - 5,457
   * - SLVT share
     - 11.8%
     - 8.4%
   * - Utilization after placement
     - 53.0%
     - 53.9%

The floorplan check (``make flow-check``) passed all nine items on place-l2-b, and
``signoff run --early`` on ``build/flow/3_place.odb`` passed its five checks. The layout
picture is ``runs/place.png``.

Not checked at this stage: clock tree, hold, routing and parasitics. The placer's
congestion estimate ended at 1.16, above its target, and its intermediate timing-driven
slack of -890 ps is not explained.
