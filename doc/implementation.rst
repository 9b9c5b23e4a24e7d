Homer-ACQ implementation
========================

Homer-ACQ is placed as one flat block in ASAP7. About 39,000 standard cells sit around
eight ``fakeram_256x128`` SRAMs, which form two clusters of two columns. The sample store
cluster is on the west side next to the sample bus pins, the metric store cluster on the
east side, and the correlator runs between them. The control units, the result port and
the register file share the band above the SRAMs with the AXI4-Lite pins. Signals route on
M1 to M7, and the supplies use the M1 and M2 rails and an M8 and M9 mesh.

Floorplan
---------

Outline
~~~~~~~

The flow sizes the core for every synthesis. It adds up the standard-cell area after
every flop has been replaced by its scan twin, adds the eight SRAMs, and divides by the
starting utilization of 53%. It then solves for a rectangular die 1.4 times as high as it
is wide, with 2.16 um (eight rows) between the core and the die edge, and rounds the core
up to whole sites and rows. The figures below are those of the current RTL with
``LANES = 2``. They are written to ``build/flow/reports/floorplan.rpt`` and are fixed at
RTL freeze.

=============================== ==================
Figure                          Value
=============================== ==================
Standard cells, scan included   5,258.6 um2
SRAMs                           11,235.8 um2
Core                            148.500 x 209.790 um
Die                             152.820 x 214.110 um
Aspect ratio (die)              1.401
Utilization at sizing           52.95%
Utilization after placement     53.9%
=============================== ==================

SRAMs
~~~~~

The SRAM pins are all on the west edge of the macro in R0, on M4. The left column of
each cluster is therefore mirrored (MY), so that both columns turn their pins to the
channel of 20 um between them. The read multiplexer of the sample store and the
read-modify-write datapath of the metric store are placed in these channels. The
columns are stacked from the south edge of the core. The sample store starts 8 um from
the west edge of the core, which leaves a strip for the capture register beside the
sample bus pins. The metric store ends one halo from the east edge. Every origin lies on
the site grid in x and on a multiple of 2.16 um in y, which is a whole number of rows
and of M4 tracks, so that the SRAM pins land on tracks.

================================= ======== ============ =====================
Instance                          Column   Orientation  Origin (um)
================================= ======== ============ =====================
``u_sample_store.u_s0.u_macro``   left     MY           12.204, 4.320
``u_sample_store.u_s1.u_macro``   right    R0           48.924, 4.320
``u_sample_store.u_s2.u_macro``   left     MY           12.204, 92.880
``u_sample_store.u_s3.u_macro``   right    R0           48.924, 92.880
``u_metric_store.u_m0.u_macro``   left     MY           95.202, 4.320
``u_metric_store.u_m1.u_macro``   right    R0           131.922, 4.320
``u_metric_store.u_m2.u_macro``   left     MY           95.202, 92.880
``u_metric_store.u_m3.u_macro``   right    R0           131.922, 92.880
================================= ======== ============ =====================

The centre between the clusters is 25.6 um wide and the band above the SRAMs is 35.1 um
high. Both are narrower than the 40 um and 45 um of the plan, because two lanes need less
area than the four that the plan assumed.

Every SRAM carries a halo of 2 um on each side. The tap step removes the rows inside the
halos, so no cell can be placed there. Taps (``TAPCELL_ASAP7_75t_L``) stand every 25 um
in each row, and every row segment, including the short ones beside the SRAMs, ends in a
tap cell on both sides.

Pins
~~~~

The pins are placed by ``flow/pins.tcl`` in a fixed order. The sample bus follows the
equalizer's bit order, which is the order of ``smp_data`` from bit 0 up: sample 0 to 7
from south to north, each as X I, X Q, Y I and Y Q, least significant bit first.

======== ====== ===================================================================
Edge     Layer  Pins, in order
======== ====== ===================================================================
West     M4     ``smp_data[0]`` to ``smp_data[255]``, ``smp_valid`` and ``smp_frame``
                from the bottom of the SRAM stack to its top, then ``disp_valid``,
                ``disp_value[0]`` to ``[15]`` and ``disp_ready`` above them
North    M5     AXI4-Lite (AW, W, B, AR, R), then ``axi_rst_n``, ``axi_phase``,
                ``core_clk``, ``core_rst_n``, ``scan_en``, then ``irq``,
                ``res_valid``, ``res_ready`` and the result fields, from west to east
North    M5     ``scan_in[k]`` and ``scan_out[k]`` side by side, over the stripe of
                flops that chain k takes
Both     M9     ``VDD`` and ``VSS``, the M9 straps
======== ====== ===================================================================

Power grid
~~~~~~~~~~

The grid keeps M3 to M7 free of supply straps. Stacked vias lead from the M9 straps
down to the rails and to the horizontal M4 supply pins of the SRAMs, and the via landing
pads are the only supply shapes on those layers.

======== ============ =========== ========================================================
Layer    Width (um)   Pitch (um)  Use
======== ============ =========== ========================================================
M1, M2   0.018        0.54        Cell rails, one VDD and one VSS rail per pitch
M8       0.08         17.28       Horizontal straps midway between two rails
M9       0.8          8.0         Vertical straps, VDD and VSS 4 um apart, the block pins
======== ============ =========== ========================================================

The M8 straps are narrow on purpose. A strap over a rail cuts that rail off from the
stacks, and a strap wider than 0.08 um between two rails blocks the stacks to them, so
M8 only joins the M9 straps across the block. pdngen places a strap by its centre and
snaps it to the M8 tracks (0.08 um). With a pitch of 64 rows (17.28 um, 216 tracks)
every strap lands the same way, 75 nm from the via pads of the rails on either side,
where M8.S.1 needs 40 nm. A pitch of 62 rows left every fourth strap 35 nm from a pad.

Every cut layer uses a cut pitch of 0.114 um, which V8's 57 nm spacing needs. The stacks
from M2 to M9 have two cuts on each level, so that their pads on M3 to M7 are about
0.15 um wide and block few signal tracks. With ten cuts, their 0.8 um pads on M3 held
most of the detailed router's markers (``runs/backend.rst``), and their M7 pads broke
the 0.64 um maximum width of M7. The stacks from the SRAM pins have at most four cuts on
each level, because five at this pitch make an M5 pad exactly 20 minimum widths wide,
which M5.W.3 forbids.

The grid is sized for the static drop of 12.6 mV, which is 2% of the 0.63 V slow supply.
The plan takes 80 mW, of which the eight SRAMs draw 4 mW each. The remaining 48 mW
(76 mA) of the standard cells spread over about 16,000 um2 give 4.75 uA/um2, and each
VDD rail carries the current of a strip 0.54 um high, 2.6 uA/um. With the rail
resistance of the kit's wire model (M1 and M2 in parallel, 27.8 ohm/um) and the M9
straps as the feed, the worst point of a rail lies 4 um from the nearest VDD strap and
drops

   2.6 uA/um x 27.8 ohm/um x (8 um)^2 / 8 = 0.6 mV.

A stack from a rail to M9 has two cuts on each level and about 40 ohm in all, and
carries the 21 uA of 8 um of rail, which adds 0.8 mV. An SRAM takes 6.35 mA through its
five VDD pin stripes, which two VDD straps cross, so ten stacks of about 8 ohm from M4 to
M9 (four cuts a level) carry 0.64 mA each and drop 5.1 mV. The worst drop inside the
block is therefore about 6 mV, within 12.6 mV. The parent grid must feed every M9 strap at least every
50 um of its length. A VDD strap of 0.8 um at 0.4 ohm a square carries about 33 uA/um,
and drops another 5 mV midway between feeds 50 um apart. These figures are estimates. The
sign-off's static analysis of the layout, fed over every M9 pin shape, is recorded in
``runs/signoff.rst``.

Clocks and constraints
----------------------

The constraints are in ``constraints/func.sdc`` (functional mode) and
``constraints/shift.sdc`` (scan shift). Both are in ps and fF, as the ASAP7 libraries
are. The same files serve before and after clock tree synthesis. When
``::clock_tree_built`` is 1, every clock is propagated, and ``at_mean_arrival`` from the
sign-off tool's ``sdc.tcl`` then gives each port budget a reference pin at the mean
clock arrival of the registers.

Clocks
~~~~~~

===== =========== ========== ====================================================
Mode  Clock       Period     Source
===== =========== ========== ====================================================
func  core_clk    889 ps     Port ``core_clk``
func  axi_clk     1,778 ps   Output of the clock gate that ``axi_phase`` enables,
                             generated from ``core_clk`` with edges 1, 2 and 5
shift core_clk    5,000 ps   Port ``core_clk``, passed by every open clock gate
===== =========== ========== ====================================================

The SDC finds the AXI clock gate by query, as the one clock gate cell in the fanout of
``axi_phase``, and stops with an error if it finds none or several. Because ``axi_clk``
is derived at the gate, both domains come from one tree and the tree builder balances
them. Every path between the domains is timed in one core cycle. The setup uncertainty
is 27 ps and the hold uncertainty 8 ps on every clock.

Port budgets
~~~~~~~~~~~~

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loaded with 5 fF. All
minimum delays are 0. In shift mode every port except ``core_clk`` has 2,000 ps (40% of
the shift period) on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max (ps)
     - Output max (ps)
   * - ``smp_data``, ``smp_valid``, ``smp_frame``, ``disp_ready``
     - core_clk
     - 355
     -
   * - ``disp_valid``, ``disp_value``
     - core_clk
     -
     - 400
   * - ``res_ready``
     - core_clk
     - 445
     -
   * - ``res_valid``, ``res_disp``, ``res_timing``, ``res_freq``, ``res_metric``, ``irq``
     - core_clk
     -
     - 445
   * - ``s_axi_*``
     - axi_clk
     - 890
     - 890
   * - ``core_rst_n``, ``axi_phase``
     - core_clk
     - 444.5
     -
   * - ``axi_rst_n``
     - axi_clk
     - 889
     -
   * - ``scan_en``, ``scan_in``
     - core_clk
     - 355.6
     -
   * - ``scan_out``
     - core_clk
     -
     - 355.6

Exceptions
~~~~~~~~~~

The constraints hold no false or multicycle path.

=========================================== ================================================
Constraint                                  Reason
=========================================== ================================================
``set_case_analysis 0 scan_en`` (func)      Scan inputs and gate test enables stay inactive
``set_case_analysis 1 scan_en`` (shift)     Every flop shifts and every clock gate is open
Generated clock ``axi_clk``                 The divided clock exists only at the gate output
Cell derate 0.90 and 1.10 on the SRAM       The SRAM has a typical view only
=========================================== ================================================

Every other cell and net is derated by 5% early and late.

Checks in the flow
~~~~~~~~~~~~~~~~~~

The flow reads each SDC through ``read_constraints`` in ``flow/setup.tcl``, which stops
when a ``get_ports``, ``get_pins`` or other query matches nothing. After placement it runs
``check_setup`` in functional mode and stops on any unconstrained endpoint, unclocked
register, missing port delay, loop or unexpanded generated clock.

With the kit's sequential libraries, OpenSTA passes no clock edge through a clock gate
whose test enable is held at 1, because the gate's clock arc carries a ``when``
condition. In shift mode every register behind a gate would then be untimed, although
the sign-off times it. Every OpenROAD session of the flow therefore reads a run-time copy
of those libraries in ``build/flow/liberty/`` without that condition (``seq_library`` in
``flow/setup.tcl``, which checks that it removes exactly 40 of them). Before the copy,
the shift hold session found no path from the AXI4-Lite inputs, and the sign-off found
51 to 77 of them short of hold. ``flow/check_shift.tcl`` stops on every kind of problem
in shift mode but unconstrained endpoints, which it counts by pin in
``build/flow/reports/check_setup_shift_endpoints.rpt``.

Flow
----

You run the flow with make from the root of the repository. The targets come from
``flow/flow.mk``.

=================== ============================================== ================================
Target              Does                                           Writes in ``build/flow``
=================== ============================================== ================================
``flow-synth``      Yosys synthesis, clock gates, scan enables     ``1_synth.v``
``flow-floorplan``  Scan flops, outline, SRAMs, taps, pins, grid   ``2_floorplan.odb``
``flow-place``      Global placement, chains, repair, legalization ``3_1_global.odb``,
                                                                   ``3_place.odb``,
                                                                   ``3_place.def``,
                                                                   ``reports/3_place.png``
``flow-check``      The floorplan and scan check of CI             ``logs/check_floorplan.log``
``flow-early``      ``signoff run --early`` on ``3_place.odb``     ``build/signoff/``
=================== ============================================== ================================

Each stage keeps a hash of the content of its inputs (scripts, constraints, the previous
stage's output and the tool versions) in ``build/flow/STAGE.inputs`` and runs again only
when that hash changes. A fresh checkout with an old build folder therefore redoes only
the stages whose inputs differ. Each step has a time limit, writes its log to
``build/flow/logs``, and removes its output when it fails. Reports go to
``build/flow/reports``. OpenROAD runs with a fixed thread count, 8 in every stage but detailed routing, which has 14, so that runs repeat exactly.
The settings of every stage are in ``flow/setup.tcl``.

Synthesis
~~~~~~~~~

``flow/synth.tcl`` reads ``rtl/*.sv`` with ``read_slang``, flattens the design and
synthesizes it with Booth multipliers, Kogge-Stone carry chains and no adder cells.
Registers keep their signal names (``NAME_reg``). Yosys then turns register enables into
clock gates (``ICGx1_ASAP7_75t_R``, for four flops or more), and every clock gate, the
wrapper instances included, gets ``scan_en`` on its test enable. Yosys leaves every
register with a synchronous reset outside the inferred gates, so each inferred gate
clocks only flops without a reset, and no reset waits for a gate to open. Flops map to
``DFFHQNx1_ASAP7_75t_L``, which has a scan twin, and ``DFFHQx4`` is never used. ABC maps
the logic for the 889 ps period with a delay script on the LVT and SLVT libraries at the
slow corner. The step stops when more than 28% of the cells are SLVT.
``build/flow/reports/synth_cells.rpt`` counts cells, flops, clock gates and cells per
threshold voltage.

Scan
~~~~

The floorplan step replaces every flop by its SDFH twin in place and connects its SE pin
to ``scan_en``. The placement step stitches the 16 chains once global placement has
given the flops their locations. Each chain starts on the flop nearest to its
``scan_in`` pin and ends on the flop nearest to its ``scan_out`` pin, so the tie-off of
``scan_out`` in the RTL is replaced by the last flop of the chain. In between, the chain
takes a stripe of flops sorted by x, running south on the west half of the stripe and
north on its east half. ``build/flow/reports/scan_chains.rpt`` lists every chain. SDFH
has only an inverting output, so every chain inverts at each flop.

Placement
~~~~~~~~~

Global placement is timing driven and routability driven, at a target density of 0.60.
The flow then writes ``3_1_global.odb`` and continues in a new session, because
``repair_design`` crashed (signal 11 in ``dbNetwork::findFlatDbNet``) when it ran in the
session that had placed the design and stitched the chains. The second session repairs
slew, capacitance and fanout with a margin of 10%, legalizes, connects the supply pins of the new buffers,
runs ``check_power_grid`` on both nets, checks the constraints, and writes
``3_place.odb`` and ``3_place.def``. It stops on any supply pin left unconnected, as the
floorplan step does after building the grid. The case analysis on ``scan_en`` is lifted during the
repair, because the resizer leaves a constant net unbuffered, and ``scan_en`` drives
every scan flop and clock gate. Ahead of the repair, every data input gets a
``BUFx2_ASAP7_75t_L`` at its pin, so that no input port drives logic directly. The last
flop of each scan chain also feeds logic, so each ``scan_out`` port gets a buffer of its
own as well, placed on that flop and legalized with the rest.

Results
~~~~~~~

The current RTL (two lanes) gave these figures at the slow corner with ideal clocks and
estimated wire parasitics.

================================ =================
Figure                           Value
================================ =================
Synthesized cells                38,947
Placed cells (taps aside)        39,229
Taps and end caps                6,121
Flops, and flops behind a gate   5,457 and 5,407
Clock gates                      45
SLVT share                       8.4%
Worst setup slack at SS          +114.6 ps
Total negative slack at SS       0 ps
Chain lengths                    341 to 342
Run time, synthesis to check     12 minutes
================================ =================

The worst paths end in the candidate list of the sequencer (``best_freq``, 14 cells
deep) and in the logarithm of the peak unit (19 cells deep). The routability mode of
global placement stopped at an estimated congestion of 1.16, above its target, so the
global routing of the channels must be watched in the next stage. Not run yet: clock
tree synthesis, routing, hold analysis at FF and the static drop analysis.

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.tcl`` runs in CI (``make flow-check``) on
``build/flow/3_place.odb``, or on the database named by ``CHECK_DATABASE``. It prints one
line for each check and exits with 1 when any check fails or cannot read its input.

================ ==========================================================================
Check            Passes when
================ ==========================================================================
utilization      The core was sized at 53% and the floorplan report states the same
outline          The die is a rectangle 1.4 times as high as wide, within 0.5%
halos            Every SRAM has a 2 um halo on each side, with no row and no cell inside
pin_sides        Sample bus and dispersion command on the west edge, in bit order, with
                 the command north of the bus, and every other port on the north edge
orientation      The left column of each cluster is MY, the right column R0, and the clock
                 pin of every SRAM lies on the edge that faces the channel
scan_chains      Tracing SI from each ``scan_in`` through buffers reaches its ``scan_out``,
                 and every scan flop lies on exactly one of the 16 chains
scan_enable      The SE pin of every clock gate and scan flop is driven from ``scan_en``
layers           The settings route signals on M1 to M7 and supplies on M1, M2, M8 and M9,
                 and every pin lies on a layer of its kind
supply_layers    No supply shape on M3 to M7 is larger than a via landing pad
================ ==========================================================================

Back end
--------

The back end takes the placed database ``build/flow/3_place.odb`` through clock tree
synthesis, routing and fill to the final database, its GDS and the hand-off views. You
run it with ``make flow-final``, and ``make views`` adds the timing models. Each stage
writes its database into ``build/flow/`` and its reports into ``build/flow/reports/``, and
runs again only when the content of its inputs changes.

========================= ================================================================
Target                    Sessions and output
========================= ================================================================
``flow-cts``              ``flow/clock.tcl`` three times: ``4_1_cts.odb``, ``4_2_cts.odb``,
                          ``4_cts.odb``
``flow-route``            ``flow/route.tcl``: ``5_1_global.odb``, ``5_2_droute.odb``,
                          ``5_route.odb``
``flow-eco``              ``flow/eco.tcl`` four times: ``5_3_eco_func.odb``,
                          ``5_eco.odb``
``flow-final``            ``flow/finish.tcl`` and KLayout: ``6_final.odb``, ``.def``,
                          ``.v``, ``.spef``, ``.gds``
``views``                 ``flow/finish.tcl`` once for each corner:
                          ``views/homer_acq_ss.lib`` and ``views/homer_acq_ff.lib``
========================= ================================================================

Clock tree
~~~~~~~~~~

The first session builds the tree, hangs the SRAMs on it, reads the constraints again
on the built tree and repairs setup with both corners loaded. Two more sessions repair
hold at FF alone, first in func mode and then in shift mode (``FLOW_CORNER=ff`` with
``FLOW_MODE=func`` or ``shift``). Hold must be judged with one corner loaded, because
with both corners OpenSTA gives ``axi_clk``, which is generated at the output of the
AXI4-Lite gate, the source latency of one corner and the network latency of the other.
The port delays follow the mean clock arrival once the tree exists, and OpenSTA can't
replace them in the session that set them, so each mode also needs a session of its own.

Synthesis gives one clock gate to each register enable, below the five unit gates of the
RTL, and the registers of one enable spread over up to 160 um. With one instance of each
gate, the clock crossed the core three times on its way to such a register: to the unit
gate, out to the enable gate and out again to the registers. The first session therefore
copies every gate into each tile of a 4 by 6 grid over the core where it clocks registers,
and places the copy at their centre (``flow/clock_gates.tcl``, ``clock_gates.rpt``). A
copy serves at least 8 registers, and smaller groups join the nearest copy of their gate.
A copy of a unit gate that clocks enable gates clocks nothing else. Every copy takes the
enable and test-enable nets of its original, so the logic is unchanged. The AXI4-Lite gate
stays single, because ``axi_clk`` is defined on its output.

The tree is made of ``BUFx12_ASAP7_75t_L``, and its wires are estimated on M5 at
19 ohm/um instead of the platform's 51 ohm/um. The tree builder does not balance the
branches behind the gates (``-no_insertion_delay``). Its own balancing worked from its own
delay model, which left 70 ps between gate groups at SS and the AXI4-Lite gate about
340 ps late, so that the flow had to take delay buffers out again. Instead, the first
session takes the mean clock arrival of every register group, the registers behind one
gate copy or on one leaf of the ungated tree, and delays each group towards the latest
one with a chain of ``BUFx12_ASAP7_75t_L`` at its gate or leaf (``flow/clock_balance.tcl``,
``clock_balance.rpt``). The gates on the ungated tree are delayed first, by the whole
stages that their latest group can take, so that the groups behind them share that part
of the chain. A stage weighs more at FF than the gates and wires above it do, so a group
padded to the target at SS arrives late at FF. The number of stages is therefore set by
the lag at SS and the lag at FF averaged, which leaves a padded group about as early at
SS as it is late at FF.

Registers left on a branch net that also drives leaf buffers move to the nearest leaf
buffer on that net (``clock_sinks.rpt``). One such register had 92 ps of clock slew
against 60 ps in the first sign-off.

The port registers must be clocked within 30 ps of the mean arrival (design review
finding DR-11). A ``core_clk`` leaf buffer whose port registers arrive on average more
than 15 ps after the mean is lifted one level, onto the input net of the buffer that
drives it, unless that would take them more than 5 ps ahead of the mean
(``clock_lifts.rpt``). Moving the port registers themselves onto an upper net was tried
first: it loaded that net and delayed every other leaf on it by about 20 ps. On
``axi_clk`` every register is a port register, so a lift there would move the mean with
it. ``build/flow/reports/clock_ports.rpt`` lists the port registers outside 30 ps.

The SRAM clock pins are taken off ``core_clk`` before the tree is built, because the tree
builder would put them on a macro tree of their own. Afterwards each SRAM is driven
through a chain of ``BUFx4_ASAP7_75t_L``, one every 60 um, from the ungated tree net
whose arrival leads the registers that launch the SRAM's inputs by 25 ps (finding DR-8).
The tap is chosen by an estimate of the chain's delay, so each chain is then trimmed into
a lead of 15 to 35 ps at SS. A late SRAM clock loses the first stage of its chain, or with
one stage left moves one level up the tree, and an early one gains a stage at its pin
(``clock_sram_trim.rpt``). The specification's window is 10 to 40 ps at SS and 5 to 25 ps
at FF, and ``make check-clock-tree`` fails an SRAM outside it. The SRAM clock stays
ungated, as the RTL has it. ``clock_srams.rpt`` gives each SRAM's tap and lead. The hold
sessions derate the cells of these chains late by 20%, because their routed delay came
out up to 15 ps over the placed estimate and left SRAM inputs short of hold at FF after
routing.

Scan chains after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched by location at placement, before any tree exists, so most shift
hops joined two gate groups. In run clean-7, 719 of the 1,368 endpoints short of hold at
FF before repair were scan inputs, and about 2,400 of the 5,975 hold buffers served them.
Once the tree is built and balanced, the first session stitches the chains again
(``flow/scan_order.tcl``). Each chain keeps the flops beside its pins. The other flops
are grouped by gate copy and leaf net, the groups and leaves are taken in falling order
of clock arrival, and the flops of a leaf by the nearest next flop, so that a shift hop
goes to a flop clocked no later than its source. The order is cut into 16 equal chains
and written to ``build/flow/reports/scan_chains_tree.rpt``, which the scan shift check
of ``make signoff`` reads.

Hold margin before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold sessions repair hold at FF with a margin of 10 ps. The margin comes from the
change of hold slack between the placed estimate and the routed wires, taken at FF in
func on every endpoint of run clean-7 (``scripts/hold_change.tcl`` and
``scripts/hold_change.py``): ``4_cts.odb`` with placement parasitics after the hold
repair, against ``5_route.odb`` with the parasitics extracted from its wires. Near failing
means a placed slack under 30 ps.

=============== ========== ============ ============= =============== =================
Endpoints       Count      Mean change  1st pct.      Near failing,   Near failing,
                                                      1st pct.        worst
=============== ========== ============ ============= =============== =================
Register D      5,433      +0.1 ps      -11.3 ps      -8.3 ps         -15.2 ps
Register SI     5,457      -0.4 ps      -9.2 ps       -7.5 ps         -17.5 ps
SRAM inputs     1,104      -0.5 ps      -18.9 ps      -16.0 ps        -20.6 ps
Output ports    137        -8.6 ps      -28.4 ps      none            none
=============== ========== ============ ============= =============== =================

A margin of 10 ps covers the loss of 99% of the register endpoints near failing, with
about 2 ps to spare. The SRAM inputs lose more, because their clock chains run long, and
the hold sessions cover that with the 20% late derate on those chains instead of a larger
margin for every endpoint.
The output ports have more than 90 ps of hold slack. In clean-7, with a margin of 8 ps,
18 endpoints ended below zero after routing. Those that still fall short past the margin
are repaired on the routed database (below).

Routing and fill
~~~~~~~~~~~~~~~~

Signals are routed on M2 to M7 and the clock on M4 to M7, with the capacity of every
layer reduced by 25% for global routing. Slew, capacitance and setup are repaired on the
global routes with both corners loaded, slew and capacitance with a margin of 10%. The
ASAP7 technology LEF has no antenna rules, so the antenna check after routing finds
nothing by construction.

Detailed routing runs on 14 threads and stops after iteration 8. The supply reaches the
rails through stacked vias from M9 to M2, one at each crossing of a rail with an M9 strap,
and their landing pads on M3 stand in the way of the signal wires. With pads of ten cuts
(0.8 um), 4,330 of the 4,427 shorts on M3 after the first iteration were against such a
pad, and the router stayed at about 60 markers from iteration 6 on. The stacks now have
two cuts and pads about 0.15 um wide. The markers that remain are written to
``build/flow/reports/route_drc.rpt``, and the routed database before fill is kept as
``5_2_droute.odb``.

Every row is then filled with the plain fill cells of all three threshold voltages
(``FILLER`` and ``FILLERxp5``, ``_L``, ``_SL`` and ``_R``). The placer fills a gap only
with the implant of its neighbours and stops when that flavour is missing. Decap cells are
not used, because placed after routing they can break spacing to wires.

Hold after routing
~~~~~~~~~~~~~~~~~~

Hold is repaired once more on the routed database (``flow/eco.tcl``), in a session for
each mode with the fast corner alone and the parasitics extracted from the routed wires.
On the first routed layout this session read the same worst func hold at FF as the
sign-off (-13.8 ps at ``u_sample_store.u_s0.u_macro/wd_in[83]``). For every endpoint
below +3 ps, the cell with the most setup slack on its worst path is swapped to its RVT
twin, a round at a time, until no endpoint is left or no cell qualifies. An RVT twin has
the outline and pins of its cell, so no wire moves and no routing is needed. A cell
qualifies when the FF setup slack through it, and for a flop also at its D pin, is at
least 450 ps, which leaves room for the SS delays. In shift the bound is 4,561 ps, the
same 450 ps plus the difference between the 5,000 ps and 889 ps periods, because every
path that a swap slows also runs in func. The RVT logic libraries are read by every
session from this stage on. ``eco_swaps_MODE.rpt`` lists each swap.

Extraction drops the router's patches from the database it runs on, so the session that
chooses the swaps writes only their list (``eco_swaps_MODE.txt``). A second session
(``FLOW_APPLY=1``) reads the routed database without extracting and swaps the masters.
Run clean-5 wrote the extracted database instead, and the sign-off's routing check found
17,201 Min_Area markers on M2 and no patch in any wire.

The detailed router could not patch this database incrementally. Given twelve hold
buffers and the incremental global route, it routed every net again over the old wires
and reached 377,879 markers at 30% of its first iteration, so that attempt was stopped.
With both corners loaded, the session read hold up to 150 ps worse than the sign-off,
because ``axi_clk`` mixes the latencies of both corners, so setup is judged from the FF
slack.

Final database and views
~~~~~~~~~~~~~~~~~~~~~~~~

The final session writes the database, DEF and netlist before it extracts parasitics,
because extraction drops the router's patches. M8 and M9 get the resistance of the
extraction rules, which the platform's settings leave out. The GDS is
streamed by KLayout with the platform's layer map, pins on datatype 251 and the LEF paths
of the technology file counted from ``build/flow/``. The SRAMs have no layout and stay
empty cells in the GDS.

A routed path in the database is a chain of segments, each extended by half the wire
width at an inner corner, while a DEF path has extensions at its two ends only. Where the
router ends a path with a segment shorter than half the width and an explicit extension,
the DEF path stops short of the database's shape, and KLayout joins the short segment
away. In run clean-5 the GDS lacked five such M2 slivers. ``flow/stream_def.py``
therefore writes ``6_stream.def``, a copy of the DEF in which each such end is widened to
the database's shape, and the GDS is streamed from it.

=============================== ===========================================================
View                            File in ``build/flow/``
=============================== ===========================================================
GDS                             ``6_final.gds``
Netlist, without fill and taps  ``6_final.v``
LEF abstract                    ``views/homer_acq.lef``
Parasitics                      ``views/homer_acq.spef``
Constraints as read             ``views/homer_acq.sdc``
Timing models                   ``views/homer_acq_ss.lib``, ``views/homer_acq_ff.lib``
=============================== ===========================================================

Each timing model is written in a session with its corner alone, from the func
constraints without ``set_driving_cell``. With both corners loaded the fast model takes
the slow clock-to-output, and the driving cell of the clock port would be counted into
every arc, so that the model looks better for hold than the layout is. The integrator
supplies the drivers.

Results
~~~~~~~

The figures below come from one run on the placed database with ``LANES`` = 2 (39,229
placed cells, setup WNS +114.6 ps at placement). Timing is estimated from placement
parasitics up to the clock tree and from global routes after that.

================================== ===========================================================
Figure                             Value
================================== ===========================================================
Tree, first session                4.4 min, setup WNS -14.2 ps at SS before repair, +37.5 ps
                                   and TNS 0 after
Delay buffers removed              24, in 8 passes
Port registers on ``core_clk``     382, mean arrival 475.7 ps at SS, 14 more than 30 ps from
                                   it (worst +40.9 ps)
Port registers on ``axi_clk``      125, mean arrival 538.4 ps at SS, 18 more than 30 ps from
                                   it (worst +30.4 ps)
SRAM clock lead at SS              -1.0 to +29.4 ps against the launching registers
Hold at FF, func                   -112.3 ps and TNS -33,872 ps before repair, +3.9 ps after,
                                   6,077 hold buffers, 1.8 min
Hold at FF, shift                  +11.5 ps, no repair, 0.5 min
Cells after the tree               46,499
Global route                       overflow 0, 330,543 um, 13% of the capacity, setup WNS
                                   +5.5 ps at SS with no repair needed
Detailed route                     18,823 markers after the first iteration (21.5 min),
                                   2,919 after the second (24 min)
================================== ===========================================================

Before hold repair at FF, the endpoints with negative hold slack were 774 scan inputs,
505 data inputs and 206 SRAM inputs (195 of them ``wd_in``). The SRAM clock chains, which run up
to 170 um on ``BUFx4_ASAP7_75t_L``, scale differently from the gated register branches.
In the worst SRAM hold check at FF the clock of ``u_sample_store.u_s3.u_macro`` arrives
29 ps after that of its launching register, so the lead at SS does not hold at FF.

Run clean-3 took the same placed design through routing to the GDS in a clean
checkout. Detailed routing ended after iteration 8 with 59 markers in 52 minutes on 14
threads, the final session took 80 seconds, the GDS 12 seconds and each timing model
35 seconds. The final netlist has 46,503 cells (8,351 buffers, 776 of them in the clock
tree), 6,121 taps and 360,201 fill cells. Setup at SS with the extracted parasitics is
+29.6 ps. The FF model session found hold at -11.3 ps.

Run clean-7 built commit ``36b2b72``, with the grid, tree steps and hold repair after
routing described above, from a clean checkout with an empty build folder in one
``make signoff``. Its figures, timing estimated as above up to global routing and
extracted after it:

================================== ===========================================================
Figure                             Value
================================== ===========================================================
Tree, first session                setup WNS -5.6 ps at SS before repair, +15.2 ps after
Port registers on ``core_clk``     382, mean arrival 474.2 ps at SS, none more than 30 ps from
                                   it (worst -25.2 ps), four leaves lifted
Port registers on ``axi_clk``      125, mean arrival 537.5 ps at SS, 13 more than 30 ps from
                                   it (worst +30.4 ps)
Hold at FF, func                   -101.5 ps before repair, +5.5 ps after, 5,743 hold buffers
Hold at FF, shift                  -38.0 ps before repair, +8.0 ps after, 232 hold buffers
Global route                       2.6 min, setup WNS -30.1 ps at SS, +0.6 ps after 1.4 min
                                   of repair
Detailed route                     6,756 markers after the first iteration, then 730, 356,
                                   18, 1, 1 and 0 after the seventh, 35.6 min
Hold after routing, FF             func -6.5 ps (TNS -34.2 ps) to -6.1 ps (TNS -13.5 ps) with
                                   37 RVT swaps; shift no swap left to make
Final database                     setup WNS +34.1 ps at SS, 46,674 cells (8,519 buffers, 780
                                   in the clock tree), 6,121 taps, 360,378 fill cells
================================== ===========================================================

The whole sign-off of this layout is recorded in ``runs/signoff.rst``.
