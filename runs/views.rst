Hand-off views
==============

Views of release 1.3: run clean-19
----------------------------------

The abstract and the four timing models in ``views/`` are those that run clean-19 built
(``runs/signoff.rst``) with the method of release 1.2 below, one model session a corner,
and they equal those of the development run dev-19 byte for byte. The outline and the pins
did not change, so the abstract is still that of commit ``da7ea4d``. Every output now has a
driver of its own, and the model sessions found no fed output::

   views: 0 outputs fed from the nets of , characterized with those at 0 and 5.0 fF
   views: 459 of 486 ports have timed paths
   views: 5465 flop and SRAM clock pins at a core_clk transition of 20 ps, earliest 261.3 ps early, latest 358.5 ps late, mean 338.6 ps late

(the first line names the empty list of fed outputs; the sessions still ran their pass of
late loads, which then changes no arc). The budget sessions of ``make check-views`` read
each SDC view alone and found the sign-off's worst slacks::

   check-views: func SS worst setup slack +20.4 ps, worst hold slack +26.7 ps
   check-views: func FF worst setup slack +211.6 ps, worst hold slack +10.1 ps
   check-views: shift FF worst setup slack +2725.7 ps, worst hold slack +10.0 ps

The generated top, with the tree and conditions below, put the clock at the block's pin
62.3 ps late at SS (transition 28.0 ps rising) and 36.6 ps late at FF (13.9 ps). Every
judged arc lay within 0.5 ps of flat timing on both sides, and no arc is judged for
optimism alone. The worst arc of each group, flat / model in ps, then the most optimistic
and the most pessimistic difference (``compare_ss.tsv``, ``compare_ff.tsv``):

SS:

================================ ====== =================== =================== ========= ==========
Ports                            Arcs   Setup or latest     Hold or earliest    Optimism  Pessimism
================================ ====== =================== =================== ========= ==========
Sample bus                       1,032  -37.5 / -37.5       241.2 / 241.2       0.0       0.0
``disp_ready``                   4      49.6 / 49.6         226.9 / 226.9       0.0       0.0
Dispersion command               68     549.4 / 549.4       434.4 / 434.4       0.1       0.1
``res_ready``                    4      13.5 / 13.5         229.3 / 229.3       0.0       0.0
Result port, ``irq``             268    623.2 / 623.2       401.2 / 401.2       0.5       0.5
AXI4-Lite inputs                 172    110.3 / 110.3       239.3 / 239.3       0.0       0.2
AXI4-Lite outputs                148    524.5 / 524.1       373.1 / 373.1       0.4       0.3
``core_rst_n``, ``axi_phase``    8      22.0 / 22.0         243.3 / 243.3       0.0       0.0
``axi_rst_n``                    4      -72.5 / -72.5       223.5 / 223.5       0.0       0.0
``scan_en``, ``scan_in``         64     -72.0 / -72.0       225.8 / 225.8       0.0       0.0
``scan_out``                     64     513.5 / 513.4       376.2 / 376.2       0.1       0.1
================================ ====== =================== =================== ========= ==========

FF:

================================ ====== =================== =================== ========= ==========
Ports                            Arcs   Setup or latest     Hold or earliest    Optimism  Pessimism
================================ ====== =================== =================== ========= ==========
Sample bus                       1,032  -49.3 / -49.3       155.8 / 155.8       0.0       0.0
``disp_ready``                   4      9.3 / 9.3           143.0 / 143.0       0.0       0.0
Dispersion command               68     319.9 / 319.9       255.6 / 255.6       0.0       0.0
``res_ready``                    4      -10.9 / -10.9       142.4 / 142.4       0.0       0.0
Result port, ``irq``             268    342.1 / 342.1       238.2 / 238.2       0.2       0.2
AXI4-Lite inputs                 172    43.2 / 43.2         156.9 / 156.9       0.0       0.1
AXI4-Lite outputs                148    307.3 / 307.3       222.8 / 222.7       0.1       0.1
``core_rst_n``, ``axi_phase``    8      1.5 / 1.5           152.6 / 152.6       0.0       0.0
``axi_rst_n``                    4      -63.0 / -63.0       146.6 / 146.6       0.0       0.0
``scan_en``, ``scan_in``         64     -65.6 / -65.6       146.9 / 146.9       0.0       0.0
``scan_out``                     64     294.9 / 294.9       222.7 / 222.7       0.0       0.0
================================ ====== =================== =================== ========= ==========

Release 1.2: run rel-12
-----------------------

The abstract and the four timing models of release 1.2 are those of run rel-12. Run rel-12 is ``make views`` and ``make views-commit`` at commit
``d998bcd`` in a build folder that holds the final database of run clean-18: a copy of
that build, whose ``6_final.def`` and ``6_final.gds`` are the files of clean-18 byte for
byte. ``make flow-final`` found every stage up to date, so only the views stage ran again,
because ``flow/views.tcl`` had changed. The abstract and both SDC views came out equal to
those of clean-18 byte for byte. The models are new.

Models
~~~~~~

Each model session loads one corner, times the routed block flat with its SPEF and the
func SDC with its derates, and writes a late model (``homer_acq_ss.lib``,
``homer_acq_ff.lib``) and an early one (``homer_acq_ss_early.lib``,
``homer_acq_ff_early.lib``). The grid is 5 transitions at ``core_clk`` (5 to 80 ps), 11
at the data pins (5 to 160 ps) and 13 output loads (1.44 to 92.16 fF), and each output is
timed three times: with every output at the load of the grid, and for the twelve outputs
fed from the nets of ``s_axi_rdata[17]`` and ``[22]`` once with those two pins at their
5 fF limit and once unloaded. The SS session took 21.6 minutes and the FF session 22.7
minutes on 4 threads each, side by side (``6_3_model_ss.log`` and ``6_3_model_ff.log``),
most of it in the 39 reads of the SPEF that a change of port load needs::

   views: 346 driving cells and the port delays dropped, axi_clk folded into core_clk, .../model_func_ss.sdc
   views: 12 outputs fed from the nets of {s_axi_rdata[17]} {s_axi_rdata[22]}, characterized with those at 0 and 5.0 fF
   views: 459 of 486 ports have timed paths
   views: 5465 flop and SRAM clock pins at a core_clk transition of 20 ps, earliest 333.2 ps early, latest 460.8 ps late, mean 439.3 ps late

A development build of the same code on the clean-18 database, with a grid of doubling
loads (1.44 to 92.16 fF in 7 steps) and data transitions (5 to 160 ps in 6 steps), passed
the check with the result port at 0.8 ps of optimism at SS (``res_metric[3]``, falling,
latest change 637.56 ps in the model against 638.40 ps flat). That output's delay bends
with the load, from 7.5 ps/fF at 2 fF to 4.3 ps/fF at 15 fF, and the interpolation
between 2.88 and 5.76 fF fell short. The grid of rel-12 has a midpoint in each step of
load and of data transition, which brought the worst optimism to 0.5 ps.

Read back
~~~~~~~~~

``make check-views`` on the rel-12 views first read each SDC view alone with the routed
netlist and the SPEF of its corner. Every constraint matched, and the worst slacks equal
those of the clean-18 sign-off::

   check-views: func SS worst setup slack +21.2 ps, worst hold slack +11.9 ps
   check-views: func FF worst setup slack +211.2 ps, worst hold slack +4.4 ps
   check-views: shift FF worst setup slack +2724.1 ps, worst hold slack +4.4 ps

It then generated a top with every pin of the abstract on a port of the same name and a
tree of ``BUFx12f``, ``BUFx12f`` and ``BUFx6f`` ahead of the block's ``core_clk``, read
the late model with ``-max`` and the early one with ``-min``, and timed it with
propagated clocks, the top's 5% derates, the instance lines that keep them off the block,
20 ps at the clock port, 25 ps at every data pin, 5 fF on every output and every port
delay at 0::

   check-views: SS clock at the block pin 62.7 ps late, 56.1 ps early, transition 28.7 ps rising, 22.8 ps falling
   check-views: FF clock at the block pin 36.8 ps late, 33.0 ps early, transition 14.3 ps rising, 12.8 ps falling

Each arc is the slack of a port for one edge, taken back to the block's pins with the
clock's arrival at ``core_clk``. The flat session timed the routed netlist with the SPEF
and the func SDC without its driving cells, ``axi_clk`` folded into ``core_clk`` as in
the models, the same transitions at the pins and 5 fF on every output, and compared. The
check ended::

   check-views: every judged arc at SS within 1.0 ps of flat timing on the optimistic side and 15.0 ps on the other
   check-views: every judged arc at FF within 1.0 ps of flat timing on the optimistic side and 15.0 ps on the other
   check-views: PASS

The tables give the worst arc of each group in ps (``compare_ss.tsv`` and
``compare_ff.tsv`` in ``build/views_check``): the largest setup need or latest output
change, the largest hold need or earliest output change, each flat / model, then the
most optimistic and the most pessimistic difference of the group, and that of the early
arcs of the twelve fed outputs, which are judged for optimism only.

.. list-table:: SS
   :header-rows: 1

   * - Ports
     - Arcs
     - Setup or latest output
     - Hold or earliest output
     - Optimism
     - Pessimism
   * - Sample bus
     - 1,032
     - -167.6 / -167.6
     - 330.7 / 330.7
     - 0.0
     - 0.0
   * - ``disp_ready``
     - 4
     - 5.4 / 5.4
     - 331.4 / 331.4
     - 0.0
     - 0.0
   * - Dispersion command
     - 68
     - 691.7 / 691.7
     - 528.8 / 528.8
     - 0.1
     - 0.1
   * - ``res_ready``
     - 4
     - -94.6 / -94.6
     - 317.2 / 317.2
     - 0.0
     - 0.0
   * - Result port, ``irq``
     - 268
     - 682.1 / 682.0
     - 506.2 / 506.1
     - 0.5
     - 0.5
   * - AXI4-Lite inputs
     - 172
     - -19.7 / -19.7
     - 333.4 / 333.4
     - 0.0
     - 0.4
   * - AXI4-Lite outputs
     - 148
     - 638.8 / 638.8
     - 460.2 / 460.2
     - 0.4
     - 0.3, fed 31.6
   * - ``core_rst_n``, ``axi_phase``
     - 8
     - -52.1 / -52.1
     - 310.4 / 310.4
     - 0.0
     - 0.0
   * - ``axi_rst_n``
     - 4
     - -153.2 / -153.2
     - 320.8 / 320.8
     - 0.0
     - 0.0
   * - ``scan_en``, ``scan_in``
     - 64
     - -196.6 / -196.6
     - 338.5 / 338.5
     - 0.0
     - 0.0
   * - ``scan_out``
     - 64
     - 624.3 / 624.3
     - 464.9 / 464.8
     - 0.1
     - 0.1

.. list-table:: FF
   :header-rows: 1

   * - Ports
     - Arcs
     - Setup or latest output
     - Hold or earliest output
     - Optimism
     - Pessimism
   * - Sample bus
     - 1,032
     - -135.6 / -135.6
     - 211.6 / 211.6
     - 0.0
     - 0.0
   * - ``disp_ready``
     - 4
     - -15.8 / -15.8
     - 211.7 / 211.7
     - 0.0
     - 0.0
   * - Dispersion command
     - 68
     - 399.4 / 399.4
     - 317.1 / 317.1
     - 0.1
     - 0.0
   * - ``res_ready``
     - 4
     - -80.2 / -80.2
     - 210.5 / 210.5
     - 0.0
     - 0.0
   * - Result port, ``irq``
     - 268
     - 399.1 / 399.1
     - 304.6 / 304.6
     - 0.2
     - 0.2
   * - AXI4-Lite inputs
     - 172
     - -32.2 / -32.2
     - 211.9 / 211.9
     - 0.0
     - 0.1
   * - AXI4-Lite outputs
     - 148
     - 366.7 / 366.7
     - 275.5 / 275.5
     - 0.2
     - 0.1, fed 14.1
   * - ``core_rst_n``, ``axi_phase``
     - 8
     - -57.1 / -57.1
     - 209.4 / 209.4
     - 0.0
     - 0.0
   * - ``axi_rst_n``
     - 4
     - -115.9 / -115.9
     - 210.2 / 210.2
     - 0.0
     - 0.0
   * - ``scan_en``, ``scan_in``
     - 64
     - -139.5 / -139.5
     - 211.8 / 211.8
     - 0.0
     - 0.0
   * - ``scan_out``
     - 64
     - 362.4 / 362.4
     - 275.7 / 275.7
     - 0.0
     - 0.0

The 1,836 judged arcs at each corner are the setup and hold needs of 231 inputs and the
latest and earliest change of 228 outputs, each for a rising and a falling edge. 22
AXI4-Lite inputs, 4 AXI4-Lite outputs and ``scan_en`` have no timed path on either side.
The fed outputs are ``s_axi_rdata[18]`` to ``[30]`` other than ``[22]``. Their earliest
change is taken with ``s_axi_rdata[17]`` and ``[22]`` unloaded, and the check's 5 fF on
those pins makes it 29.8 to 31.6 ps later at SS, which is the pessimism of those arcs.
Their latest change is taken at the 5 fF limit and agrees with flat timing.

Failing on the release 1.1 models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check was run once on the models of release 1.1 (``views/homer_acq_ss.lib`` and
``homer_acq_ff.lib`` at commit ``a166b61``, written by ``write_timing_model``), used the
way the 1.1 notes said: one library a corner, here copied under both names, with the
other views of clean-18::

   make check-views VIEWS_CHECK_DIR=<views of clean-18 with the 1.1 models> VIEWS_CHECK_BUILD=<own folder>

Every judged arc failed at both corners, against 1 ps of optimism::

   check-views: SS AXI4-Lite outputs    148 arcs, late flat 638.9 model 598.0, early flat 460.3 model 502.3, most optimistic 69.0, most pessimistic -32.1, fed outputs' early arcs -13.8 ps
   check-views: SS scan_out              64 arcs, late flat 624.4 model 587.8, early flat 465.0 model 506.6, most optimistic 54.0, most pessimistic -32.4, fed outputs' early arcs - ps
   check-views: SS Dispersion command    68 arcs, late flat 691.8 model 647.0, early flat 529.0 model 565.3, most optimistic 48.5, most pessimistic -36.3, fed outputs' early arcs - ps
   check-views: SS Result port, irq     268 arcs, late flat 682.2 model 641.0, early flat 506.3 model 546.4, most optimistic 44.4, most pessimistic -35.0, fed outputs' early arcs - ps
     smp_data[0] rise late arc: model -227.59 ps, flat -199.78 ps, optimistic by 27.81 ps
     smp_data[0] rise early arc: model 265.19 ps, flat 292.52 ps, optimistic by 27.33 ps
   check-views: 1836 arcs at SS are optimistic by more than 1.0 ps, pessimistic by more than 15.0 ps, or exist on one side only
   check-views: flat_ss FAIL
   check-views: FF AXI4-Lite outputs    148 arcs, late flat 366.8 model 336.8, early flat 275.6 model 300.4, most optimistic 33.7, most pessimistic -17.1, fed outputs' early arcs -12.2 ps
   check-views: 1836 arcs at FF are optimistic by more than 1.0 ps, pessimistic by more than 15.0 ps, or exist on one side only
   check-views: flat_ff FAIL
   check-views: failed sessions: flat_ss flat_ff
   check-views: FAIL

The 1.1 models leave out the derates and give each output one arc, from its latest
path, so the top took up to 69.0 ps at SS and 33.7 ps at FF that the block does not
give. These are the figures that the 1.1 notes asked an integrator to add as margins.
An earlier pass of the same command, before ``port_slack`` took its edge as an optional
argument, also failed its three budget sessions on a Tcl error, which shows that a
session that crashes fails the check.

Earlier models
--------------

Releases 1.0 and 1.1 carried one model a corner from ``write_timing_model``. The check of
that time judged them against flat timing without derates, with 10 ps of tolerance, and
passed with 5.0 ps at SS and 6.5 ps at FF at most on the clean-12 models. Run
views-clean7 found two faults in the first models and ``flow/views.tcl`` fixed them: with
``axi_clk`` defined at the gate output, 96 ports had no arc, and a timing report ahead of
``write_timing_model`` made the output arcs 14 to 52 ps late at SS.

What was not run
----------------

No TT model is written and the TT SPEF was not read back. The shift SDC was read at FF
only, and no model covers shift mode. The GDS view was compared with ``6_final.gds`` byte
for byte and was not read by OpenROAD or KLayout. The check judges one set of conditions
a corner (the transitions and loads above). Between the grid points the tables are
interpolated, and other conditions were not compared with flat timing. The models were
not tried with ideal clocks, apart from one probe on the SS models, which placed the
clock at the block's pin 334.9 ps ahead of the edge. The AXI4-Lite multicycle lines of the
integration notes were not tried on these models.
