Hand-off views of run clean-7
=============================

Run views-clean7 built the hand-off views from a copy of the build of run clean-7 with
``make views`` and read them back with ``make check-views``. Changing the view writing in
``flow/finish.tcl`` and ``flow/backend.mk`` made the final stage run again (136 s). Its
``6_final.odb``, ``6_final.def`` and ``6_final.v`` came out byte for byte equal to
clean-7's. The new GDS differs from clean-7's in 876 bytes, and KLayout's
``LayoutDiff`` finds the two layouts equal. The view sessions then took 13 s for the abstract,
83 s and 88 s for the two SDCs and 53 s and 54 s for the two models.

The sign-off extracted SS, TT and FF separately in clean-7, and its three SPEF files are
equal to each other and to ``6_final.spef`` but for the date line, because the kit has
one set of extraction rules. The three SPEF views are therefore copies of one file.

Read back
---------

Each SDC view was read alone with the routed netlist and the SPEF view, and every
constraint matched. With it, func mode gave the sign-off's figures of setup +34.1 ps at
SS and hold -2.4 ps at SS and -6.1 ps at FF. The port slack of each group lies within
1.5 ps of the sign-off's own, which picks the reference register at each corner alone
where the view SDC names one for both.

For the arcs, the flat block was read from the netlist, the SPEF and the func SDC
without its driving cells. The top was a generated netlist that takes every pin of the
abstract to a port of the same name, linked against the abstract and the model. Every
port delay was set to 0 on ``core_clk``, so that each slack gives the arc at the block's
clock pin. The tables give the worst arc of each group in ps, the setup and hold arcs of
the inputs and the latest and earliest clock-to-output of the outputs. Each cell
reads flat / flat without derates / model, and the last column is the largest
difference between the model and flat timing without derates.

.. list-table:: SS
   :header-rows: 1

   * - Ports
     - Count
     - Setup or latest output
     - Hold or earliest output
     - Model less flat without derates
   * - Sample bus
     - 258
     - -149.7 / -179.2 / -179.2
     - 292.8 / 265.0 / 265.0
     - 0.0
   * - ``disp_ready``
     - 1
     - -5.0 / -39.4 / -39.4
     - 302.0 / 274.4 / 274.4
     - 0.0
   * - Dispersion command
     - 17
     - 617.5 / 588.1 / 584.5
     - 502.4 / 528.8 / 547.5
     - -5.0
   * - ``res_ready``
     - 1
     - -102.3 / -134.6 / -134.6
     - 296.7 / 268.8 / 268.8
     - 0.0
   * - Result port, ``irq``
     - 67
     - 663.5 / 631.9 / 631.6
     - 476.4 / 501.5 / 519.5
     - -2.7
   * - AXI4-Lite inputs
     - 65
     - 4.3 / -34.3 / -34.3
     - 329.0 / 305.7 / 305.7
     - -0.8
   * - AXI4-Lite outputs
     - 41
     - 705.5 / 640.4 / 640.0
     - 484.1 / 509.6 / 528.4
     - -2.2
   * - ``core_rst_n``, ``axi_phase``
     - 2
     - -109.2 / -128.9 / -128.9
     - 290.9 / 262.5 / 262.5
     - 0.0
   * - ``axi_rst_n``
     - 1
     - -166.8 / -197.6 / -197.6
     - 316.4 / 287.5 / 287.5
     - 0.0
   * - ``scan_en``, ``scan_in``
     - 17
     - -141.6 / -177.6 / -177.6
     - 287.5 / 262.0 / 262.0
     - 0.0
   * - ``scan_out``
     - 16
     - 681.3 / 648.9 / 647.7
     - 423.6 / 445.9 / 468.2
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
     - -115.3 / -131.8 / -131.8
     - 192.5 / 176.2 / 176.2
     - 0.0
   * - ``disp_ready``
     - 1
     - -23.8 / -43.7 / -43.7
     - 191.3 / 175.1 / 175.1
     - 0.0
   * - Dispersion command
     - 17
     - 357.2 / 340.2 / 336.5
     - 297.9 / 313.5 / 321.0
     - -6.6
   * - ``res_ready``
     - 1
     - -79.1 / -97.9 / -97.9
     - 189.0 / 172.6 / 172.6
     - 0.0
   * - Result port, ``irq``
     - 67
     - 380.7 / 362.6 / 362.2
     - 284.5 / 299.4 / 307.9
     - -3.3
   * - AXI4-Lite inputs
     - 65
     - -16.9 / -39.7 / -39.7
     - 205.0 / 190.0 / 190.0
     - -0.3
   * - AXI4-Lite outputs
     - 41
     - 401.1 / 368.1 / 367.7
     - 287.1 / 302.2 / 311.2
     - -2.0
   * - ``core_rst_n``, ``axi_phase``
     - 2
     - -87.2 / -99.1 / -99.1
     - 191.0 / 174.5 / 174.5
     - 0.0
   * - ``axi_rst_n``
     - 1
     - -121.6 / -139.6 / -139.6
     - 204.4 / 187.6 / 187.6
     - 0.0
   * - ``scan_en``, ``scan_in``
     - 17
     - -108.8 / -129.3 / -129.3
     - 185.3 / 169.9 / 169.9
     - 0.0
   * - ``scan_out``
     - 16
     - 385.7 / 367.3 / 366.3
     - 248.3 / 261.4 / 271.6
     - -1.4

Differences and their causes
----------------------------

``write_timing_model`` leaves the SDC's derates out. Without derates, flat timing gives
every input arc of the model to within 0.8 ps. With the 5% derates, flat timing needs an
input's data 19.8 to 38.6 ps earlier at SS than the model does, and holds it 23.3 to
35.2 ps longer (12.0 to 22.8 ps and 14.0 to 20.8 ps at FF). The gap is 5% of the clock
and data delays inside the block.

The model has one clock-to-output arc for each edge of an output, from the latest path,
and the top's timer uses it for the earliest change too. Without derates an output can
change 11.3 to 30.5 ps earlier at SS than the model lets it (3.8 to 15.0 ps at FF), and
25.4 to 55.7 ps earlier with them (14.0 to 29.7 ps at FF). The latest arc of an output
lies 0.2 to 6.6 ps early in the model, and these are the outputs' judged differences. The
top puts the same load on the pin as flat timing does (for ``disp_valid`` the 5 fF and
the 6.0 fF that the model gives the pin, 11.0 fF in all), so the gap lies in how the
model's load table was formed. It was not traced further.

``s_axi_rdata[18]`` to ``[30]`` are driven by buffers on the nets of ``s_axi_rdata[17]``
and ``[22]``, so their delay grows with the load on those two pins, which a model of one
output at a time can't hold. With 5 fF on every output, flat timing puts them 33 ps later
at SS than the model. The check times these outputs with the two feeding pins unloaded,
as the model does, and reports the coupled figure in the flat column above (705.5 ps).

The clean-7 models and the first model sessions of this run showed two more faults. With ``axi_clk`` defined at
the gate output, ``write_timing_model`` gave no arc to 96 ports: 81 AXI4-Lite ports and
``axi_rst_n``, and 15 scan ports of chains through the AXI4-Lite registers. The model
sessions now clock those registers by ``core_clk`` through the gate. And when a timing
report ran in the same session before ``write_timing_model``, as in clean-7's flow, the
output arcs came out 14 to 52 ps later than without it at SS, matching flat timing
neither with nor without derates. ``flow/views.tcl`` calls ``write_timing_model`` before
any other timing command.

Tolerance
---------

The check fails when an arc exists on one side only, or when an input's setup or hold
arc or an output's latest arc lies more than 10 ps from flat timing without derates.
The driving cell of the clock port is the smallest fault that was tried. An SS model
written from the func SDC with its ``set_driving_cell`` lines moved every judged arc by
17.0 to 24.0 ps, and the check failed on all 781 of them. The tolerance lies below that and
above the 6.6 ps by which the model's latest output arcs lie early. The derates and the
earliest outputs are reported, not judged, because no arc of this model can hold them.
The integration notes give them as margins.

Failing inputs
--------------

``make check-views VIEWS_CHECK_DIR=build/views_bad_clean7`` read the views of this run
with the FF model that clean-7's flow wrote in place of the new one. SS passed, and FF
failed on 258 arcs: 192 that the old model lacks (the 96 ports above, both sides) and 66
latest output arcs that lie 11.4 to 23.3 ps late, from the timing report ahead of
``write_timing_model``::

   check-views: 258 arcs at FF lie more than 10.0 ps from flat timing without derates or exist on one side only
   check-views: model_ff FAIL
   check-views: failed sessions: model_ff
   check-views: FAIL

The SS model written with the driving cell, above, failed in a model session of its own
on the flat arcs of the passing run.

What was not run
----------------

The TT SPEF was not read back, since no model is written at TT. The GDS was compared with
clean-7's in KLayout, not read by OpenROAD. No shift-mode model exists. The multicycle
lines for the AXI4-Lite ports in the integration notes were tried once on the generated
top with a virtual AXI4-Lite clock (setup over 1,778 ps, hold at the launch edge), in a
session that is not part of the check.
