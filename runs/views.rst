Hand-off views of run clean-9
=============================

Run clean-9 built its hand-off views with ``make views`` in its own build, from the final
database of the flow of commit ``da7ea4d``, and read them back with ``make check-views``.
The abstract and both models were committed in ``views/`` at commit ``da7ea4d``, and the
sign-off's ``rebuilt`` check passed on them. The check wrote its logs and tables into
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
the sign-off of clean-9, setup +23.4 ps at SS and hold +9.2 ps at SS and +5.8 ps at FF::

   check-views: func SS worst setup slack +23.4 ps, worst hold slack +9.2 ps
   check-views: func FF worst setup slack +217.8 ps, worst hold slack +5.8 ps

The port slack of each group lies within 2.1 ps of the worst paths that the sign-off lists
for the same ports in ``signoff/homer_acq/timing/func/SS/sta.tsv`` and ``FF/sta.tsv``.
The sign-off picks the reference register of ``core_clk`` at each corner alone
(``u_refine.offset[5]_reg`` at SS and ``u_sequencer.settle[6]_reg`` at FF), where the view
SDC names ``u_peak.lane[1].log_power_4[13]_reg`` for both. The AXI4-Lite groups agree to
0.1 ps, since both refer them to ``s_axi_rdata[16]_reg``. The setup of ``axi_rst_n`` could
not be compared, since the sign-off lists only its path to ``axi_rst_q_reg/D`` (+672.5 ps
at SS) and not its worst (+614.1 ps in ``budget_func_ss``).

The clean-7 figures below are those of run views-clean7, which read back the views of
run clean-7 in the same way.

======================================== ============ ============
Func mode                                clean-7      clean-9
======================================== ============ ============
Worst setup slack at SS                  +34.1 ps     +23.4 ps
Worst hold slack at SS                   -2.4 ps      +9.2 ps
Worst hold slack at FF                   -6.1 ps      +5.8 ps
Largest judged model difference at SS    -5.0 ps      -5.0 ps
Largest judged model difference at FF    -6.6 ps      -6.4 ps
======================================== ============ ============

For the arcs, the flat block was read from the netlist, the SPEF and the func SDC
without its driving cells. The top was a generated netlist that takes every pin of the
abstract to a port of the same name, linked against the abstract and the model. Every
port delay was set to 0 on ``core_clk``, so that each slack gives the arc at the block's
clock pin. The tables give the worst arc of each group in ps (``compare_ss.tsv`` and
``compare_ff.tsv``), the setup and hold arcs of the inputs and the latest and earliest
clock-to-output of the outputs. Each cell reads flat / flat without derates / model, and
the last column is the largest difference between the model and flat timing without
derates.

.. list-table:: SS
   :header-rows: 1

   * - Ports
     - Count
     - Setup or latest output
     - Hold or earliest output
     - Model less flat without derates
   * - Sample bus
     - 258
     - -166.3 / -193.8 / -193.8
     - 332.3 / 307.1 / 307.1
     - 0.0
   * - ``disp_ready``
     - 1
     - 4.6 / -6.0 / -6.0
     - 330.8 / 303.6 / 303.6
     - 0.0
   * - Dispersion command
     - 17
     - 683.7 / 651.2 / 646.2
     - 522.1 / 549.5 / 564.7
     - -5.0
   * - ``res_ready``
     - 1
     - -98.4 / -131.6 / -131.6
     - 318.2 / 290.7 / 290.7
     - 0.0
   * - Result port, ``irq``
     - 67
     - 677.0 / 644.8 / 642.5
     - 499.8 / 526.1 / 546.2
     - -2.5
   * - AXI4-Lite inputs
     - 65
     - -21.8 / -58.1 / -58.1
     - 335.4 / 310.1 / 310.1
     - -0.8
   * - AXI4-Lite outputs
     - 41
     - 642.9 / 612.2 / 612.0
     - 454.4 / 478.3 / 502.6
     - -2.3
   * - ``core_rst_n``, ``axi_phase``
     - 2
     - -67.2 / -80.2 / -80.2
     - 311.2 / 284.2 / 284.2
     - 0.0
   * - ``axi_rst_n``
     - 1
     - -154.2 / -181.3 / -181.3
     - 321.6 / 294.4 / 294.4
     - 0.0
   * - ``scan_en``, ``scan_in``
     - 17
     - -199.2 / -226.8 / -226.8
     - 338.0 / 311.4 / 311.4
     - 0.0
   * - ``scan_out``
     - 16
     - 618.1 / 588.7 / 588.2
     - 458.6 / 482.7 / 506.2
     - -1.7

.. list-table:: FF
   :header-rows: 1

   * - Ports
     - Count
     - Setup or latest output
     - Hold or earliest output
     - Model less flat without derates
   * - Sample bus
     - 258
     - -137.2 / -154.0 / -154.0
     - 215.9 / 201.0 / 201.0
     - 0.0
   * - ``disp_ready``
     - 1
     - -20.0 / -26.7 / -26.7
     - 215.3 / 198.8 / 198.8
     - 0.0
   * - Dispersion command
     - 17
     - 396.4 / 377.5 / 371.1
     - 315.1 / 331.6 / 337.8
     - -6.4
   * - ``res_ready``
     - 1
     - -85.8 / -105.4 / -105.4
     - 214.9 / 198.0 / 198.0
     - 0.0
   * - Result port, ``irq``
     - 67
     - 398.0 / 379.0 / 376.6
     - 302.8 / 318.8 / 329.1
     - -2.5
   * - AXI4-Lite inputs
     - 65
     - -36.0 / -57.7 / -57.7
     - 217.2 / 202.1 / 202.1
     - -0.1
   * - AXI4-Lite outputs
     - 41
     - 364.3 / 342.9 / 342.6
     - 273.9 / 288.4 / 300.5
     - -2.2
   * - ``core_rst_n``, ``axi_phase``
     - 2
     - -69.4 / -77.5 / -77.5
     - 213.7 / 197.0 / 197.0
     - 0.0
   * - ``axi_rst_n``
     - 1
     - -120.5 / -136.8 / -136.8
     - 214.8 / 198.8 / 198.8
     - 0.0
   * - ``scan_en``, ``scan_in``
     - 17
     - -145.7 / -161.4 / -161.4
     - 216.2 / 200.6 / 200.6
     - 0.0
   * - ``scan_out``
     - 16
     - 360.8 / 343.7 / 343.2
     - 273.8 / 288.2 / 300.0
     - -1.4

Differences and their causes
----------------------------

``write_timing_model`` leaves the SDC's derates out. Without derates, flat timing gives
every input arc of the model to within 0.8 ps at SS and 0.1 ps at FF. With the 5%
derates, flat timing needs an input's data 10.7 to 36.3 ps earlier at SS than the model
does, and holds it 25.0 to 29.8 ps longer (6.7 to 21.8 ps and 14.7 to 17.6 ps at FF). The
gap is 5% of the clock and data delays inside the block. The smallest setup gap is that of
``disp_ready``, whose worst setup path ends at the enable of the clock gate ``_68503_``
in the sign-off's endpoint list, not at a flop. A gate is clocked ahead of the flops
behind it, so less clock delay is derated on that path.

The model has one clock-to-output arc for each edge of an output, from the latest path,
and the top's timer uses it for the earliest change too. Without derates an output can
change 15.2 to 33.6 ps earlier at SS than the model lets it (6.1 to 16.6 ps at FF), and
24.3 to 60.0 ps earlier with them (14.1 to 32.1 ps at FF). The latest arc of an output
lies 0.2 to 5.0 ps early in the model at SS and 0.3 to 6.4 ps at FF, and these are the
outputs' judged differences. In clean-7 the top was found to put the same load on the pin
as flat timing (for ``disp_valid`` the 5 fF and the 6.0 fF that the model gave the pin,
11.0 fF in all), so the gap lies in how the model's load table was formed. It was not
traced further, and the loads were not compared again for clean-9, whose models give
``disp_valid`` 6.1 fF.

``s_axi_rdata[18]`` to ``[30]``, except ``[22]``, are driven by ``BUFx2_ASAP7_75t_L``
buffers on the net of ``s_axi_rdata[17]`` (ten outputs) or ``[22]`` (``[27]`` and
``[30]``) in the clean-9 netlist. Their delay therefore grows with the load on those two
pins, which a model of one output at a time can't hold. The flat sessions time these
outputs once more with the two feeding pins unloaded, as the model does, and the column
without derates holds those figures::

   check-views: 10 outputs fed from the net of s_axi_rdata[17], timed with s_axi_rdata[17] unloaded
   check-views: 2 outputs fed from the net of s_axi_rdata[22], timed with s_axi_rdata[22] unloaded

With 5 fF on every output and the derates, flat timing puts the latest change of these
twelve outputs 61.5 to 62.2 ps later at SS than the model (31.1 to 31.8 ps at FF), against
25.7 to 30.9 ps (15.3 to 17.4 ps at FF) for the other AXI4-Lite outputs. Taking 5% of each
arc off for the derates leaves 32.8 to 34.7 ps of load coupling at SS and 14.3 to 15.5 ps
at FF. The coupled outputs reach 630.9 ps at SS in the flat column, so the group's latest
flat figure (642.9 ps) is that of ``s_axi_rdata[1]``, which is not coupled.

Two faults of the clean-7 models were found in run views-clean7 and fixed in
``flow/views.tcl`` before this run. With ``axi_clk`` defined at the gate output,
``write_timing_model`` gave no arc to 96 ports (81 AXI4-Lite ports and ``axi_rst_n``, and
15 scan ports of chains through the AXI4-Lite registers). And a timing report in the same
session ahead of ``write_timing_model`` made the output arcs 14 to 52 ps later at SS. The
clean-9 model sessions clock those registers by ``core_clk`` through the gate and call
``write_timing_model`` before any other timing command. Their logs
(``flow/logs/6_3_model_ss.log`` and ``6_3_model_ff.log``) read, for SS::

   views: 346 driving cells dropped, axi_clk folded into core_clk, /work/clean8/build/flow/reports/model_func_ss.sdc

Every port that has an arc in flat timing has one in the clean-9 models at both corners.

Tolerance
---------

The check fails when an arc exists on one side only, or when an input's setup or hold
arc or an output's latest arc lies more than 10 ps from flat timing without derates.
Clean-9 has 781 judged arcs at each corner, and the largest difference is 5.0 ps at SS
and 6.4 ps at FF, both on the dispersion command. The faults that the tolerance was
weighed against were tried in run views-clean7, and the driving cell of the clock port was
the smallest of them. An SS model written there from the func SDC with its
``set_driving_cell`` lines moved every judged arc by 17.0 to 24.0 ps, and the check failed
on all 781 of them. The tolerance lies below that and above the 6.6 ps (clean-7) and
6.4 ps (clean-9) by which the model's latest output arcs lie early. The derates and the
earliest outputs are reported, not judged, because no arc of this model can hold them.
Homer-ACQ integration notes give them as margins in section Using the models.

Failing inputs
--------------

No faulty view was read back for clean-9. That the check fails on a faulty model was shown
in run views-clean7. There, ``make check-views VIEWS_CHECK_DIR=build/views_bad_clean7``
read the views of that run with the FF model that clean-7's flow wrote in place of the new
one. SS passed, and FF failed on 258 arcs, 192 that the old model lacks (the 96 ports
above, both sides) and 66 latest output arcs that lie 11.4 to 23.3 ps late, from the
timing report ahead of ``write_timing_model``::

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
model was tried on the clean-9 views. The multicycle lines for the AXI4-Lite ports in
Homer-ACQ integration notes, section Clocks, were tried once in run views-clean7, on the
generated top with a virtual AXI4-Lite clock (setup over 1,778 ps, hold at the launch
edge), in a session that is not part of the check. They were not tried on the clean-9
views.
