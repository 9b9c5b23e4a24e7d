Hand-off views of run clean-12
==============================

The models in ``views/`` were committed again from run dev-17 (commit ``7ea90f2``, the
tree stage's placing fine pass and the SRAM pin-stage move before the hold repair's route,
built in the development build; ``runs/clock.rst``). The abstract is unchanged. Before
them, the models of run lead-12 (commit ``3f9c46d``) were committed, and run clean-14
(commit ``400efd6``) built an abstract and models byte for byte equal to those, and its
``rebuilt`` and ``make check-views`` passed (setup +22.8 ps and hold +13.2 ps at SS, hold
+3.6 ps at FF in func through the view SDCs). Run clean-18 (commit ``f422491``, the flow of
``7ea90f2`` from a clean checkout) built an abstract and models byte for byte equal to the
committed ones; its ``rebuilt`` and ``make check-views`` passed (hold +4.4 ps at FF in func
and shift through the view SDCs, every judged model arc at SS and FF within 10 ps of flat
timing without derates). The figures below were measured on the views of run clean-12.

Run clean-12 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``e31d0ec`` with an empty build folder. As steps of that command, ``make flow-final views``
built the hand-off views in its own build from the final database, and ``make check-views``
read them back. The abstract and both models of the run were byte for byte equal to the
files then in ``views/``. The models there had been committed from run clean-10 at commit
``b41bb3f``, and the abstract has been unchanged since commit ``da7ea4d``. The sign-off's
``rebuilt`` check passed on all three. ``make check-views`` wrote its logs and tables into
``build/views_check/`` and ended::

   check-views: every judged arc at FF within 10.0 ps of flat timing without derates
   check-views: model_ff PASS
   check-views: PASS

In the build, ``homer_acq.gds``, ``homer_acq.v`` and the three SPEF views are byte for
byte equal to ``6_final.gds``, ``6_final.v`` and ``6_final.spef``. The sign-off's SS, TT
and FF files in ``signoff/homer_acq/parasitics/`` equal ``6_final.spef`` but for the date
line, because the kit has one set of extraction rules. The three SPEF views are therefore
copies of one file.

Read back
---------

Each SDC view was read alone with the routed netlist and the SPEF view of its corner, and
every constraint matched (sessions ``budget_func_ss``, ``budget_func_ff`` and
``budget_shift_ff``). With the func SDC, the budget sessions gave the same worst slacks as
the sign-off of clean-12 for setup at SS (+22.8 ps) and for hold at SS (+13.2 ps) and FF
(+3.6 ps)::

   check-views: func SS worst setup slack +22.8 ps, worst hold slack +13.2 ps
   check-views: func FF worst setup slack +219.0 ps, worst hold slack +3.6 ps

The worst setup slack at FF is a port path, from ``axi_phase`` to the enable of
``u_axi_gate.u_icg``, which the sign-off lists at +219.6 ps. For the groups on
``core_clk``, the port slack lies within 3.2 ps at SS and 2.5 ps at FF of the worst paths
that the sign-off lists for the same ports in ``signoff/homer_acq/timing/func/SS/sta.tsv``
and ``FF/sta.tsv``. The sign-off picks the reference register of ``core_clk`` at each
corner alone (``u_refine.denominator_abs[1]_reg`` at SS and ``u_sequencer.hyp_last[2]_reg``
at FF), where the view SDC names ``u_peak.lane[0].s_re_3[2]_reg`` for both. The AXI4-Lite
groups agree to within 0.1 ps, since both refer them to ``s_axi_rdata[16]_reg``. The
setup of ``axi_rst_n`` could not be compared, because the sign-off lists only its path to
``axi_rst_q_reg/D`` (+678.7 ps at SS) and not its worst (+620.6 ps in
``budget_func_ss``).

The clean-7 figures below are those of run views-clean7, and the clean-9 figures those of
the read-back of the clean-9 views. Both were read back in the same way.

======================================== ============ ============ ============
Func mode                                clean-7      clean-9      clean-12
======================================== ============ ============ ============
Worst setup slack at SS                  +34.1 ps     +23.4 ps     +22.8 ps
Worst hold slack at SS                   -2.4 ps      +9.2 ps      +13.2 ps
Worst hold slack at FF                   -6.1 ps      +5.8 ps      +3.6 ps
Largest judged model difference at SS    -5.0 ps      -5.0 ps      -5.0 ps
Largest judged model difference at FF    -6.6 ps      -6.4 ps      -6.5 ps
======================================== ============ ============ ============

For the arcs, the flat block was read from the netlist, the SPEF and the func SDC
without its driving cells. The top was a generated netlist that takes every pin of the
abstract to a port of the same name, linked against the abstract and the model. Every
port delay was set to 0 on ``core_clk``, so that each slack gives the arc at the block's
clock pin. The tables give the worst arc of each group in ps (``compare_ss.tsv`` and
``compare_ff.tsv`` of clean-12), the setup and hold arcs of the inputs and the latest and
earliest clock-to-output of the outputs. Each cell reads flat / flat without derates /
model, and the last column is the largest difference between the model and flat timing
without derates.

.. list-table:: SS
   :header-rows: 1

   * - Ports
     - Count
     - Setup or latest output
     - Hold or earliest output
     - Model less flat without derates
   * - Sample bus
     - 258
     - -170.6 / -198.3 / -198.3
     - 332.5 / 307.3 / 307.3
     - 0.0
   * - ``disp_ready``
     - 1
     - 4.6 / -6.1 / -6.1
     - 331.2 / 304.0 / 304.0
     - 0.0
   * - Dispersion command
     - 17
     - 681.8 / 649.3 / 644.5
     - 523.0 / 550.5 / 565.7
     - -5.0
   * - ``res_ready``
     - 1
     - -103.7 / -136.6 / -136.6
     - 323.4 / 296.2 / 296.2
     - 0.0
   * - Result port, ``irq``
     - 67
     - 676.4 / 644.1 / 641.9
     - 499.7 / 526.0 / 545.9
     - -2.5
   * - AXI4-Lite inputs
     - 65
     - -20.6 / -57.0 / -57.0
     - 335.5 / 310.7 / 310.7
     - -0.8
   * - AXI4-Lite outputs
     - 41
     - 642.3 / 611.7 / 611.4
     - 454.1 / 478.1 / 502.5
     - -2.4
   * - ``core_rst_n``, ``axi_phase``
     - 2
     - -69.4 / -82.4 / -82.4
     - 316.1 / 289.4 / 289.4
     - 0.0
   * - ``axi_rst_n``
     - 1
     - -160.6 / -187.4 / -187.4
     - 326.5 / 299.5 / 299.5
     - 0.0
   * - ``scan_en``, ``scan_in``
     - 17
     - -199.6 / -227.3 / -227.3
     - 338.0 / 311.4 / 311.4
     - 0.0
   * - ``scan_out``
     - 16
     - 618.5 / 589.0 / 588.5
     - 458.7 / 482.9 / 506.5
     - -1.6

.. list-table:: FF
   :header-rows: 1

   * - Ports
     - Count
     - Setup or latest output
     - Hold or earliest output
     - Model less flat without derates
   * - Sample bus
     - 258
     - -140.6 / -157.5 / -157.5
     - 216.3 / 201.1 / 201.1
     - 0.0
   * - ``disp_ready``
     - 1
     - -20.1 / -26.8 / -26.8
     - 215.5 / 199.1 / 199.1
     - 0.0
   * - Dispersion command
     - 17
     - 395.0 / 376.2 / 370.1
     - 315.5 / 332.1 / 338.3
     - -6.5
   * - ``res_ready``
     - 1
     - -87.5 / -107.0 / -107.0
     - 215.5 / 198.8 / 198.8
     - 0.0
   * - Result port, ``irq``
     - 67
     - 397.4 / 378.5 / 376.1
     - 302.5 / 318.4 / 328.6
     - -2.5
   * - AXI4-Lite inputs
     - 65
     - -35.3 / -57.1 / -57.1
     - 217.2 / 202.2 / 202.2
     - -0.1
   * - AXI4-Lite outputs
     - 41
     - 364.6 / 342.9 / 342.6
     - 274.2 / 288.6 / 300.8
     - -2.2
   * - ``core_rst_n``, ``axi_phase``
     - 2
     - -70.5 / -78.5 / -78.5
     - 215.7 / 199.1 / 199.1
     - 0.0
   * - ``axi_rst_n``
     - 1
     - -122.1 / -138.4 / -138.4
     - 216.1 / 200.1 / 200.1
     - 0.0
   * - ``scan_en``, ``scan_in``
     - 17
     - -145.9 / -161.7 / -161.7
     - 216.4 / 200.6 / 200.6
     - 0.0
   * - ``scan_out``
     - 16
     - 361.1 / 343.9 / 343.4
     - 274.0 / 288.4 / 300.2
     - -1.4

The count is that of the ports in the group. Of them, 22 AXI4-Lite inputs, 4 AXI4-Lite
outputs and ``scan_en`` have no arc on either side, which leaves 781 judged arcs at each
corner.

Differences and their causes
----------------------------

``write_timing_model`` leaves the SDC's derates out. Without derates, flat timing gives
every input arc of the model to within 0.8 ps at SS and 0.1 ps at FF. With the 5%
derates, flat timing needs an input's data 10.7 to 36.3 ps earlier at SS than the model
does, and holds it 24.8 to 29.7 ps longer (6.7 to 21.8 ps and 14.8 to 17.8 ps at FF). The
gap is 5% of the clock and data delays inside the block. The smallest setup gap is that of
``disp_ready``, whose worst setup path ends at the enable of the clock gate ``_68503_``
in the sign-off's endpoint list of clean-12, not at a flop. A gate is clocked ahead of the
flops behind it, so less clock delay is derated on that path.

The model has one clock-to-output arc for each edge of an output, from the latest path,
and the top's timer uses it for the earliest change too. Without derates an output can
change 15.2 to 33.6 ps earlier at SS than the model lets it (6.1 to 16.6 ps at FF), and
24.3 to 60.0 ps earlier with them (14.1 to 32.1 ps at FF). The latest arc of an output
lies 0.2 to 5.0 ps early in the model at SS and 0.3 to 6.5 ps at FF, and these are the
outputs' judged differences. In run views-clean7 the top was found to put the same load
on the pin as flat timing (for ``disp_valid`` the 5 fF and the 6.0 fF that the clean-7
model gave the pin, 11.0 fF in all), so the gap lies in how the model's load table was
formed. It was not traced further. The loads were measured in views-clean7 only and were
not compared again for clean-9 or clean-12. The models that clean-12 rebuilt give
``disp_valid`` 6.1 fF at both corners.

``s_axi_rdata[18]`` to ``[30]``, except ``[22]``, are driven by ``BUFx2_ASAP7_75t_L``
buffers in the clean-12 netlist. Ten of them (``[18]`` to ``[21]``, ``[23]`` to ``[26]``,
``[28]`` and ``[29]``) hang on the net of ``s_axi_rdata[17]``, and ``[27]`` and ``[30]``
on that of ``[22]``. Their delay therefore grows with the load on those two pins, which a
model of one output at a time can't hold. The flat sessions time these outputs once more
with the two feeding pins unloaded, as the model does, and the column without derates holds
those figures. The clean-12 log reads the same at both corners::

   check-views: 10 outputs fed from the net of s_axi_rdata[17], timed with s_axi_rdata[17] unloaded
   check-views: 2 outputs fed from the net of s_axi_rdata[22], timed with s_axi_rdata[22] unloaded

With 5 fF on every output and the derates, flat timing puts the latest change of these
twelve outputs 61.5 to 62.2 ps later at SS than the model (31.2 to 31.8 ps at FF), against
25.7 to 30.8 ps (15.3 to 18.5 ps at FF) for the other AXI4-Lite outputs. Taking 5% of each
arc off for the derates leaves 32.8 to 34.7 ps of load coupling at SS and 14.3 to 15.5 ps
at FF. The coupled outputs reach 631.4 ps at SS in the flat column, so the group's latest
flat figure at SS (642.3 ps) is that of ``s_axi_rdata[1]``, which is not coupled. At FF
the group's latest flat figure (364.6 ps) is that of ``s_axi_rdata[29]``, which is.

Two faults of the clean-7 models were found in run views-clean7 and fixed in
``flow/views.tcl`` before run clean-9. With ``axi_clk`` defined at the gate output,
``write_timing_model`` gave no arc to 96 ports (81 AXI4-Lite ports and ``axi_rst_n``, and
15 scan ports of chains through the AXI4-Lite registers). And a timing report in the same
session ahead of ``write_timing_model`` made the output arcs 14 to 52 ps later at SS. The
model sessions since then clock those registers by ``core_clk`` through the gate and call
``write_timing_model`` before any other timing command. In clean-12 their logs
(``flow/logs/6_3_model_ss.log`` and ``6_3_model_ff.log``) read, for SS::

   views: 346 driving cells dropped, axi_clk folded into core_clk, /work/clean12/build/flow/reports/model_func_ss.sdc

Every port that has an arc in flat timing has one in the clean-12 models at both corners.

Tolerance
---------

The check fails when an arc exists on one side only, or when an input's setup or hold
arc or an output's latest arc lies more than 10 ps from flat timing without derates.
Clean-12 has 781 judged arcs at each corner, and the largest difference is 5.0 ps at SS
and 6.5 ps at FF, both on the dispersion command. The faults that the tolerance was
weighed against were tried in run views-clean7, and the driving cell of the clock port was
the smallest of them. An SS model written there from the func SDC with its
``set_driving_cell`` lines moved every judged arc by 17.0 to 24.0 ps, and the check failed
on all 781 of them. The tolerance lies below that and above the amounts by which the
model's latest output arcs lie early, 6.6 ps in clean-7, 6.4 ps in clean-9 and 6.5 ps in
clean-12. The derates and the earliest outputs are reported, not judged, because no arc of
this model can hold them. Homer-ACQ integration notes give them as margins in section
Using the models.

Failing inputs
--------------

No faulty view was read back for clean-9 or clean-12. That the check fails on a faulty
model was shown in run views-clean7. There, ``make check-views
VIEWS_CHECK_DIR=build/views_bad_clean7`` read the views of that run with the FF model that
clean-7's flow wrote in place of the new one. SS passed, and FF failed on 258 arcs, 192
that the old model lacks (the 96 ports above, both sides) and 66 latest output arcs that
lie 11.4 to 23.3 ps late, from the timing report ahead of ``write_timing_model``::

   check-views: 258 arcs at FF lie more than 10.0 ps from flat timing without derates or exist on one side only
   check-views: model_ff FAIL
   check-views: failed sessions: model_ff
   check-views: FAIL

The SS model written with the driving cell, above, failed in a model session of its own
on the flat arcs of that run.

What was not run
----------------

The TT SPEF was not read back, since no model is written at TT. The shift SDC was read at
FF only. The GDS view was compared with ``6_final.gds`` byte for byte and was not read by
OpenROAD or KLayout. No shift-mode model exists. Neither the driving-cell fault nor an old
model was tried on the clean-12 views. The multicycle lines for the AXI4-Lite ports in
Homer-ACQ integration notes, section Clocks, were tried once in run views-clean7, on the
generated top with a virtual AXI4-Lite clock (setup over 1,778 ps, hold at the launch
edge), in a session that is not part of the check. They were not tried on the clean-9 or
clean-12 views.
