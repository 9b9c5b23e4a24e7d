Homer-ACQ integration notes
===========================

Homer-ACQ is the timing, frequency and dispersion acquisition engine of the coherent DSP.
It is one hardened ASAP7 block, ``homer_acq``, with eight ``fakeram_256x128`` SRAMs,
clocked at 1.125 GHz by ``core_clk`` and programmed over an AXI4-Lite slave that runs on
``core_clk`` divided by two. It abuts the bulk dispersion equalizer on its west edge and
talks to the rest of the DSP on its north edge. The ports and registers are described in
Homer-ACQ interface.

Every figure in these notes comes from run clean-19, the build of release 1.3: one
``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ``a2ddaa7``, unless a
sentence names another run. The figures come from its sign-off reports and from ``make
views``, ``make check-views`` and the other own checks, which ran as steps of that command
on its database. The timing models in ``views/`` are the ones it built. The tables are
renewed with each release build; those of release 1.2 (the layout of run clean-18) are in
these notes at commit ``ae32d55``.

Views
-----

``make views`` builds the hand-off views from the final database
``build/flow/6_final.odb`` and its parasitics ``build/flow/6_final.spef`` into
``build/flow/views/``. The stage keeps a hash of its inputs (the database, the SPEF,
both constraint files, ``flow/setup.tcl`` and ``flow/views.tcl``) and runs again only
when one of them changes. Each OpenROAD session writes one view.

========================== ================================ =============================================
File                       View                             Written by
========================== ================================ =============================================
``homer_acq.gds``          Layout, SRAMs as empty cells     copy of ``6_final.gds``, streamed by KLayout
``homer_acq.v``            Netlist, without fill and taps   copy of ``6_final.v``
``homer_acq.lef``          Abstract                         ``write_abstract_lef -bloat_occupied_layers``
``homer_acq_func.sdc``     Functional mode constraints      ``write_sdc`` after reading ``func.sdc``
``homer_acq_shift.sdc``    Scan shift constraints           ``write_sdc`` after reading ``shift.sdc``
``homer_acq_ss.spef``      Parasitics at SS                 copy of ``6_final.spef``
``homer_acq_tt.spef``      Parasitics at TT                 copy of ``6_final.spef``
``homer_acq_ff.spef``      Parasitics at FF                 copy of ``6_final.spef``
``homer_acq_ss.lib``       Late timing model at SS, func    characterized on the flat block, SS alone
``homer_acq_ss_early.lib`` Early timing model at SS, func   the same session
``homer_acq_ff.lib``       Late timing model at FF, func    characterized on the flat block, FF alone
``homer_acq_ff_early.lib`` Early timing model at FF, func   the same session
========================== ================================ =============================================

The three SPEF files are the same file. The kit has one set of extraction rules (one
density model in ``rcx_patterns.rules``), so an extraction at SS, TT or FF gives the same
parasitics. The sign-off extracted each corner on its own in run clean-7, and its three
files equal the flow's ``6_final.spef`` byte for byte but for the date line. The same holds
for the sign-off files of runs clean-12 and clean-19.

Each SDC stands alone. It holds the clocks, case analysis, derates, drivers, loads and
port delays as they were read on the routed block, and it sources no file. The port
delays count from a register near the mean clock arrival, named with ``-reference_pin``
(``u_peak.lane[1].power_3[32]_reg/CLK`` on ``core_clk`` and ``s_axi_wready_reg/CLK`` on
``axi_clk`` in the func SDC of run clean-19), which was chosen with SS and FF loaded
together. Read the SDC after the netlist, and read the SPEF after the SDC.

The timing models of a corner are characterized in a session that loads that corner
alone. It times the routed block flat, with the parasitics and the func SDC and its
derates, with every port delay at 0 on ``core_clk`` and without the SDC's driving cells,
over a grid of 5 transitions at ``core_clk`` (5 to 80 ps), 11 data transitions (5 to
160 ps) and 13 output loads (1.44 to 92.16 fF). The SPEF is read again after each change
of load, because OpenSTA takes a port's load into a net's parasitics only when it reads
them. The gate that makes ``axi_clk`` sits inside the block, so the session clocks the
AXI4-Lite registers by ``core_clk`` through that gate, and every AXI4-Lite arc is related
to ``core_clk``. The models cover func mode only.

``make views-commit`` copies the abstract and the four models into ``views/`` of the
repository, and the sign-off check ``rebuilt`` holds the committed files to the built
ones. The committed models were built by run clean-19 with the method of release 1.2, a
session a corner, and equal those of the development run dev-19 byte for byte. The
abstract has been unchanged since commit ``da7ea4d``, since the outline and pins did not
change. ``make check-views`` reads the views back (``runs/views.rst``).

Using the models
~~~~~~~~~~~~~~~~

Each corner has a late model and an early model of the same cell, ``homer_acq``. Both
hold the same setup and hold arcs. The late model holds the latest change of every
output after the clock and the latest output transition, the early model the earliest.
OpenSTA keeps only one timing group per pin pair, type and condition when it reads a
library, so the two can't share one file. Read them for ``-max`` and ``-min``::

   read_lef homer_acq.lef
   read_liberty -max homer_acq_ss.lib
   read_liberty -min homer_acq_ss_early.lib

The arcs hold the block's own derates, counted inside the block as the sign-off counts
them: 5% late and early on cells and wires, 10% on the SRAM, the late factor on the
data path and the early one on the clock path of a setup check, and the other way round
for hold. Derating the model again at the top would count them twice, and a derate on a
check arc can't split it into its clock and data parts. Keep your derates off the block
instance, so that they are counted exactly once, for example::

   set_timing_derate -early 0.95
   set_timing_derate -late 1.05
   set_timing_derate -cell_delay -cell_check -early 1.0 [get_cells u_acq]
   set_timing_derate -cell_delay -cell_check -late 1.0 [get_cells u_acq]

OpenSTA takes an instance's derate before a library cell's or the global one. Your
derates still apply to your tree up to the block's ``core_clk`` pin and to your nets at
the block's pins.

Setup and hold are tables over the transition at ``core_clk`` and at the data pin. Each
output's delay after the clock and its transition are tables over the transition at
``core_clk`` and the load on the pin. Output pins have no capacitance in the models, so
the load in the tables is your load alone, and each input's capacitance is that of its
net inside the block, pins and wire. ``max_transition`` and ``max_capacitance`` give the
ends of the tables. Every output port has a driver of its own, so no output's delay
depends on the load of another pin.

Propagate your clocks once your tree is built. The arcs then count from the arrival at
the block's ``core_clk`` pin, with the transition there. ``make check-views`` times the
models that way in a generated top: a tree of ``BUFx12f``, ``BUFx12f`` and ``BUFx6f``
ahead of the block, 20 ps at the top's clock port, 25 ps at every data pin, 5 fF on every
output, the derate lines above and all port delays at 0. It compares every arc, for each
edge at the pin, with flat timing of the routed block with its derates in the same
conditions. The table gives, for each port group, the most optimistic and the most
pessimistic difference in ps between the models and flat timing (run clean-19). A positive
optimism is a smaller setup or hold need, an earlier latest output change or a later
earliest one than flat timing gives. The check fails above 1 ps of optimism and 15 ps of
pessimism.

================================ ======= ========= ========== ========= ==========
Ports                            Arcs    Optimism  Pessimism  Optimism  Pessimism
                                         SS        SS         FF        FF
================================ ======= ========= ========== ========= ==========
Sample bus                       1,032   0.0       0.0        0.0       0.0
``disp_ready``                   4       0.0       0.0        0.0       0.0
Dispersion command               68      0.1       0.1        0.0       0.0
``res_ready``                    4       0.0       0.0        0.0       0.0
Result port, ``irq``             268     0.5       0.5        0.2       0.2
AXI4-Lite inputs                 172     0.0       0.2        0.0       0.1
AXI4-Lite outputs                148     0.4       0.3        0.1       0.1
``core_rst_n``, ``axi_phase``    8       0.0       0.0        0.0       0.0
``axi_rst_n``                    4       0.0       0.0        0.0       0.0
``scan_en``, ``scan_in``         64      0.0       0.0        0.0       0.0
``scan_out``                     64      0.1       0.1        0.0       0.0
================================ ======= ========= ========== ========= ==========

An arc is a setup or hold need of an input, or the latest or earliest change of an
output, for one edge at the pin. 22 AXI4-Lite inputs, 4 AXI4-Lite outputs and
``scan_en`` have no timed path and no arc. The remaining differences come from the
interpolation in the tables, and the grid has a midpoint in each step of load and data
transition for that reason: the weak output drivers give a delay that bends with the
load (7.5 ps/fF at 2 fF and 4.3 ps/fF at 15 fF for ``res_metric[3]`` at SS), and a grid
of doubling loads put the result port 0.8 ps early at 5 fF.

Release 1.2 drew the earliest change of ``s_axi_rdata[18]`` to ``[30]`` (but ``[22]``) up
to 31.6 ps early at SS, because their drivers hung on the nets of ``s_axi_rdata[17]`` and
``[22]``, and limited those two pins to 5 fF. In release 1.3 each output has its own
driver (``make check-output-drivers``), no arc is judged for optimism alone, and the
limit is gone.

Clock tree path
~~~~~~~~~~~~~~~

``min_clock_tree_path`` in the early model and ``max_clock_tree_path`` in the late one
give the earliest and latest arrival at the block's 5,457 flops and eight SRAMs after the
rising edge at the ``core_clk`` pin, with the early and the late derate, as tables over
the transition at the pin. They hold no driving cell: your tree drives the pin. The
falling entries count from the falling edge.

============ ============= ============================= ================================
Corner       Transition    Models: earliest to latest    ``make check-clock-tree``,
             at the pin    (mean of the latest)          clean-19: earliest to latest
                                                         (mean)
============ ============= ============================= ================================
SS           5 ps          258.3 to 355.1 (335.3)        321.9 to 376.5 (356.8)
SS           20 ps         261.3 to 358.5 (338.6)
SS           40 ps         265.4 to 362.9 (343.1)
FF           5 ps          159.9 to 220.2 (206.3)        192.9 to 227.9 (214.0)
FF           20 ps         161.6 to 222.1 (208.1)
FF           40 ps         163.7 to 224.5 (210.5)
============ ============= ============================= ================================

The figures are in ps. ``make check-clock-tree`` takes the latest arrival at the 5,332
flops on ``core_clk`` with the late derate, from the func SDC, whose ``BUFx4_ASAP7_75t_L``
driving cell on ``core_clk`` adds about 22 ps at SS. Its earliest figure is therefore a
late arrival too, where the models give the earliest arrival with the early derate.

Balance your tree so that your registers that exchange data with the block are clocked
about the block's mean insertion after its ``core_clk`` pin, 339 ps at SS and 208 ps at
FF with about 20 ps of transition at the pin (439 and 269 ps in release 1.2). The port
budgets assume that. With ideal clocks, before your tree exists, OpenSTA places the clock
at the block's pin ahead of the edge by about the models' clock tree path. In one probe on
the SS models of release 1.2 (run rel-12) it placed it 334.9 ps ahead, where their earliest
clock tree path was 330.2 ps at 5 ps of transition; the models of release 1.3 were not
probed so. Port slacks read with ideal clocks are therefore estimates, and ``make
check-views`` does not judge that case.

Outline and pins
----------------

The block is a rectangle of 152.820 x 214.110 um (``SIZE`` in the abstract, ``CLASS
BLOCK``), with its origin at the south-west corner. Signal pins lie on two edges.

========= ====== =============================================================================
Edge      Layer  Pins, in order
========= ====== =============================================================================
West      M4     from south to north: ``smp_data[0]`` at y = 4.668 um to ``smp_data[255]`` at
                 175.212 um, ``smp_valid``, ``smp_frame``, then ``disp_valid``,
                 ``disp_value[0]`` to ``[15]`` and ``disp_ready`` at 190.236 um
North     M5     from west to east: AXI4-Lite (AW from x = 2.508 um, W, B, AR, R), then
                 ``axi_rst_n``, ``axi_phase``, ``core_clk`` (x = 92.604 um), ``core_rst_n``,
                 ``scan_en``, ``irq``, ``res_valid``, ``res_ready``, ``res_disp``,
                 ``res_timing``, ``res_freq`` and ``res_metric`` up to x = 150.300 um
North     M5     ``scan_in[k]`` and ``scan_out[k]`` side by side, k from 0 (x = 6.012 um) to
                 15 (x = 146.076 um), among the pins above
========= ====== =============================================================================

The sample bus follows the equalizer's bit order: sample 0 to 7 from south to north,
each as X I, X Q, Y I and Y Q, least significant bit first. Pins stand about 0.67 um
apart on the west edge and 0.67 to 0.72 um apart on the north edge. Each pin is a
0.024 um wide shape reaching 0.4 um into the block. ``core_clk`` is marked ``USE CLOCK``
in the abstract.

Supplies
~~~~~~~~

``VDD`` and ``VSS`` are the block's M9 straps, 0.8 um wide and running the full height of
the block. The straps of one net stand 8 um apart, and a ``VDD`` strap lies 4 um from
each neighbouring ``VSS`` strap.

====== ======= ============================== ========================
Net    Straps  Left edges (x, um)             Pin shapes in the LEF
====== ======= ============================== ========================
VDD    18      7.76, 15.76, ... 143.76        54
VSS    19      3.76, 11.76, ... 147.76        57
====== ======= ============================== ========================

The top must connect every strap of both nets, from the Pad layer through V9, or by M9
straps that continue the block's straps at the north and south edges.

The static drop inside the block is 7.49 mV on ``VDD`` (1.07%) and 4.72 mV on ``VSS``
(0.67%) at the workload's power, with each strap fed along its whole length. These are the
sign-off figures of run clean-19, with ideal supplies on all 54 ``VDD`` and 57 ``VSS`` pin
shapes on M9, and they rest on the typical-only SRAM model, so they are estimates. Fed
at points d apart, a ``VDD`` strap drops about 5 mV x (d / 50 um)^2 more midway between
them (an estimate from the grid's sizing in Homer-ACQ implementation, section Power
grid). The drop of your grid adds to both, and all of it must stay within 2% of the
0.63 V slow supply, 12.6 mV. With feeds 50 um apart, ``VDD`` would reach about 12.5 mV in
the block alone. Feed every strap at least every 20 um (about 0.8 mV more), which leaves
your grid about 4.3 mV on ``VDD`` and 7.1 mV on ``VSS`` up to the feed points.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The abstract blocks M1 to M9 and the implant layers over x = 0 to 150.66 um and the whole
height. Signals inside the block use M1 to M7, and the supply uses M1, M2, M8 and M9. Your
router can cross the block only on the Pad layer. The strip of 2.16 um at the east edge
is the core margin and holds no shape.

Clocks
------

============ ============================================ ==========================
Clock        Source                                       Period
============ ============================================ ==========================
``core_clk`` input pin on the north edge                  889 ps, 1.125 GHz
``axi_clk``  inside the block, ``core_clk`` passed by a    1,778 ps
             clock gate that ``axi_phase`` enables
============ ============================================ ==========================

The chip divides its core clock by two for its AXI4-Lite master and drives ``axi_phase``
high during the ``core_clk`` cycle that ends with a rising edge of its AXI4-Lite clock.
``axi_phase`` must keep alternating in every cycle, during resets too, because it is the
only enable of the gate that makes ``axi_clk``. The block's ``axi_clk`` therefore rises
on the same ``core_clk`` edges as the chip's AXI4-Lite clock.

Clock your AXI4-Lite master with that divided clock, from the same tree as the block's
``core_clk`` pin, and generated from the chip's core clock so that your timer relates
them. Inside the block, ``axi_clk`` reaches its registers on average 2.7 ps earlier (SS)
and 1.0 ps later (FF) than ``core_clk`` reaches the core registers (``make
check-clock-tree`` in run clean-19), and the AXI4-Lite budgets count from the mean ``axi_clk`` arrival. In
the models every AXI4-Lite arc is related to ``core_clk``, and a transfer spans two
``core_clk`` cycles. Tell your timer so, for example::

   set block_axi_in [get_pins -of_objects [get_cells u_acq] -filter "direction == input && name =~ s_axi_*"]
   set block_axi_out [get_pins -of_objects [get_cells u_acq] -filter "direction == output && name =~ s_axi_*"]
   set_multicycle_path 2 -setup -end -to $block_axi_in
   set_multicycle_path 1 -hold -end -to $block_axi_in
   set_multicycle_path 2 -setup -start -through $block_axi_out
   set_multicycle_path 1 -hold -start -through $block_axi_out

These lines were tried once in run views-clean7, on the read-back top of ``make
check-views`` with a virtual AXI4-Lite clock of 1,778 ps. Setup was then checked over
1,778 ps and hold at the launch edge, both ways. They were not tried on the views of later
runs. In flat timing with the view SDC, ``axi_clk`` is defined inside the
block and needs no such exception.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the arrivals in ps at the block's flops from the ``core_clk`` pin, each
taken as the latest arrival with the late derate (``make check-clock-tree`` on the routed
database of run clean-19, with its SPEF and the func SDC, whose ``BUFx4_ASAP7_75t_L``
driving cell on ``core_clk`` is included). The models' clock tree path and how to balance
your tree against it are given under Clock tree path above.

============ ======= ============ ========= ============
Clock        Corner  Earliest     Mean      Latest
============ ======= ============ ========= ============
``core_clk`` SS      321.9        356.8     376.5
``core_clk`` FF      192.9        214.0     227.9
``axi_clk``  SS      340.9        354.1     367.2
``axi_clk``  FF      206.5        215.0     222.9
============ ======= ============ ========= ============

Resets
------

Both resets are synchronous and active low, and each is registered once in its own
domain. Hold each low for at least two rising edges of its clock. ``core_rst_n`` is
sampled on ``core_clk`` and ``axi_rst_n`` on ``axi_clk``.

================================ ============================================================
Reset                            Effect
================================ ============================================================
``core_rst_n`` alone             A run in progress is aborted. ``disp_valid``, ``res_valid``
                                 and ``irq`` fall, and the candidates, ``HYP_DONE`` and the
                                 status bits of the core domain are cleared. The
                                 configuration registers keep their values, and a pending
                                 start request stays pending and starts a run after the
                                 reset ends.
``axi_rst_n`` alone              Every register of the AXI4-Lite domain returns to its reset
                                 value, the pending start request included. ``STATUS.BUSY``,
                                 ``STATUS.DONE``, ``STATUS.RESULT``, ``HYP_DONE``, the
                                 candidates and ``irq`` are held in the core domain and are
                                 not reset. The AW, W and AR ready outputs fall at the first
                                 edge at which the reset is sampled low, and ``s_axi_bvalid``
                                 and ``s_axi_rvalid`` fall, so a response in flight is lost.
                                 A run in progress completes with the configuration that it
                                 copied at its start, and a request that the sequencer
                                 accepts at the edge at which the AXI4-Lite logic enters
                                 reset starts its run.
Both together                    Both domains return to their reset values, with no run,
                                 pending start, result or response left. After release, the
                                 block waits for a start written over AXI4-Lite.
================================ ============================================================

No port takes a transfer while the logic behind it is in reset. The AXI4-Lite ready
outputs rise at the first edge at which ``axi_rst_n`` is sampled high, and a request in
the next cycle is served normally. The dispersion command and the result port stay idle
while the core domain is in reset. ``axi_clk`` keeps running during both resets, since
its gate is enabled by ``axi_phase`` alone.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock arrival at the
block's registers, not from the clock pin. The block uses the rest of the period, less
27 ps of setup uncertainty. The minimum delay outside is 0 on every port, and every input
is driven by ``BUFx4_ASAP7_75t_L`` and every output loaded with 5 fF. The table gives the
setup slack at SS and the hold slack at FF of the view SDC on the routed netlist with its
SPEF (budget sessions of ``make check-views`` in run clean-19).

================================ ============ ========= ========= ========= ========= =========
Ports                            Outside      Inside    Setup SS  Used SS   Hold FF   Hold FF
                                 (ps)         (ps)      (ps)      (ps)      (ps)      shift (ps)
================================ ============ ========= ========= ========= ========= =========
Sample bus, in                   355          534       +202.7    331.3     +11.1     +11.1
``disp_ready``, in               355          534       +116.9    417.1     +23.8     +23.8
Dispersion command, out          400          489       +254.0    235.0     +68.3     +68.3
``res_ready``, in                445          444       +61.5     382.5     +24.3     +24.3
Result port and ``irq``, out     445          444       +135.2    308.8     +50.8     +50.8
AXI4-Lite, in                    890          888       +438.9    449.1     +26.5     +10.0
AXI4-Lite, out                   890          888       +672.4    215.6     +33.7     +35.4
``core_rst_n``, ``axi_phase``    444.5        444.5     +53.5     391.0     +14.3     +14.3
``axi_rst_n``                    889          889       +622.6    266.4     +36.8     +20.3
``scan_en``, ``scan_in``         355.6        533.4     +236.5    296.9     +20.4     +20.4
``scan_out``                     355.6        533.4     +334.3    199.1     +35.3     +35.3
================================ ============ ========= ========= ========= ========= =========

Inside is the period less the budget (1,778 ps for the AXI4-Lite ports and
``axi_rst_n``), and used is inside less the setup slack, the 27 ps of uncertainty
included. The shift column is hold at FF in shift mode, where every port has 2,000 ps
outside. ``scan_en`` is held constant in both modes and has no timed path.

Scan
----

Every flop is a scan flop on one of 16 chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, and both pins stand side by side on the north edge above the stripe of
the block that the chain covers. Chains 0 to 14 hold 341 flops and chain 15 holds 342,
5,457 in all. The scan flop (``SDFHx1``) has only an inverting output, so each flop
inverts the data it passes.

In shift mode, drive ``core_clk`` at 200 MHz (5 ns) and hold ``scan_en`` at 1 for the
whole shift. ``scan_en`` drives the test enable of every clock gate, the one that makes
``axi_clk`` included, so every gate passes every edge and all flops shift on
``core_clk``. In functional mode ``scan_en`` must be 0. The constraints hold ``scan_en``
constant in both modes, so its change between shift and capture is not timed. Change it
with ``core_clk`` stopped, or leave it a full shift period before the next edge. Every
port has 40% of the shift period (2,000 ps) outside the block in shift mode. The shift
was simulated through all 16 chains of the routed netlist at 200 MHz (``make
check-scan-shift``).

The models do not cover shift mode. Time shift with the netlist, the SPEF and
``homer_acq_shift.sdc``. With the kit's sequential libraries, OpenSTA passes no clock edge
through a clock gate whose test enable is held at 1, so the flops behind a gate go
untimed in shift. The flow reads a copy without that ``when`` condition (``seq_library`` in
``flow/setup.tcl``), the sign-off times those flops as well, and your top must do the
same.

SRAM model
----------

The kit gives ``fakeram_256x128`` a typical view only, which every corner reads, with its
cell delays derated by 10% early and late instead of 5%. Every figure that depends on SRAM
timing or SRAM power is therefore an estimate: the setup and hold slack of paths that
start or end at an SRAM, the SRAM clock lead, and the SRAM power below. The port arcs and
budgets do not rest on the SRAMs, because every port is registered at the boundary.

Power
-----

Power is taken at TT from the activity of the testbench's sustained workload on the
routed netlist with its parasitics (``make check-power`` in run clean-19, with 98.5% of
the pins annotated from the traces). Full load is the ten hypotheses of the workload, and
idle is 4 us after lock with the sample bus live and ``STATUS`` polled.

========================== =============== ============= =============================
Window                     Standard cells  SRAMs         Total
========================== =============== ============= =============================
Full load                  21.85 mW        25.30 mW      47.15 mW
Idle                       1.67 mW         25.24 mW      26.91 mW
========================== =============== ============= =============================

The SRAM figures and the totals are estimates from the typical-only model. The standard
cells draw 7.65% of their full-load power at idle, against the 15% that the module budget
allows. The sign-off's power check, which adds 4 mW for each active SRAM, reads 79.32 mW
on the same workload at TT. It holds 57.38 mW in the SRAMs (an estimate) and 5.16 mW in
the clock network, and its leakage is 1.11 mW. Size the top's grid for the sign-off's
figure.

What is not signed off
----------------------

Run clean-19, one ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
``a2ddaa7``, ended ``SIGNOFF PASS homer_acq: 29 passed``, with the checks ``frozen``,
``antenna``, ``levels``, ``faults`` and ``record`` not applicable, and every own check of
``make signoff`` passed. Every pin's slew lies within 0.32 ns in both modes (worst 0.3117
ns at SS and 0.3064 ns at FF). ``signoff/pending`` is empty. Each SRAM clock leads its
launching registers by 10 to 40 ps at SS and 5 to 25 ps at FF (DR-8), and in clean-19 all
eight lie inside with 6.5 ps or more to spare (+19.5 to +28.7 ps at SS, +11.5 to +18.4 ps
at FF, ``runs/clock.rst``).

The lead protects the hold of the SRAM inputs. That hold passes at FF in func and shift
with +14.5 ps or more on every input (``u_sample_store.u_s3`` at ``addr_in[0]``, ``make
check-sram-hold``). The lead and the hold slack rest on the typical-only SRAM model and are
estimates.

The following passes with a thin margin or is not covered by any sign-off:

- Setup at SS is +20.4 ps in func, at the enable of a clock gate. Hold at FF is +10.1 ps.
  Flat timing at a top read hold inside a block 4 to 6 ps worse than the block alone on
  this kit, so a top should time the block flat or leave that margin.
- The worst slew is 0.3117 ns at SS (``u_capture.beat_data[210]_reg/SI``), 8.3 ps under
  the limit.
- No model covers shift mode, and the AXI4-Lite multicycle lines above were tried on a
  generated top only, in run views-clean7, not on the models of releases 1.2 or 1.3.
- The models were judged with propagated clocks after a tree. With ideal clocks the
  port slacks at a top are estimates.
- The static drop was computed with each strap fed along its length, not from bump
  positions, and the spacing of the feeds above is an estimate.
- SRAM timing and power rest on the typical-only model.
