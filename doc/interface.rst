Homer-ACQ interface
===================

Homer-ACQ is driven over its AXI4-Lite slave and works on the sample stream of the
bulk dispersion equalizer. You program a list of dispersion hypotheses, write the start
command, and read the winner from the result port or from the candidate registers once
the interrupt is raised. Every port is synchronous to ``core_clk`` or to ``axi_clk``,
which is ``core_clk`` divided by two inside the block.

Clocks and resets
-----------------

=============== ====== ============================================================
Port            Dir    Function
=============== ====== ============================================================
``core_clk``    in     Core clock, 1.125 GHz (889 ps)
``axi_phase``   in     High during the ``core_clk`` cycle that ends with an AXI4-Lite
                       rising edge. It must alternate every cycle, also in reset.
``core_rst_n``  in     Synchronous reset of the core domain, active low, sampled on
                       ``core_clk``
``axi_rst_n``   in     Synchronous reset of the AXI4-Lite domain, active low, sampled
                       on ``axi_clk``
=============== ====== ============================================================

``axi_clk`` rises at the end of every ``core_clk`` cycle in which ``axi_phase`` is high.
The AXI4-Lite ports are sampled and driven on those edges. The gate that makes
``axi_clk`` is enabled by ``axi_phase`` alone, so ``axi_clk`` keeps running at half rate
while either reset is asserted.

Each reset is registered once in its own domain before it is used. The logic of a domain
is therefore in reset from the second rising edge of its clock at which the reset input
is low, up to and including the first edge at which the input is high again. Hold each
reset low for at least two edges of its clock.

A reset of the core domain alone:

- aborts a run in progress, drops ``disp_valid``, ``res_valid`` and ``irq``, and clears
  the candidates, ``HYP_DONE`` and the status bits held in the core domain
  (``STATUS.BUSY``, ``STATUS.DONE`` and ``STATUS.RESULT``);
- leaves the configuration registers as programmed;
- leaves a pending start request pending (`Start, busy and unread results`_).

A reset of the AXI4-Lite domain alone:

- returns every register of the AXI4-Lite domain to its reset value, including a
  pending start request. ``STATUS.BUSY``, ``STATUS.DONE``, ``STATUS.RESULT``,
  ``HYP_DONE``, the candidates and ``irq`` are held in the core domain and are not
  reset, so the pending start bit is the only bit of ``STATUS`` that is reset;
- holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low;
- drops ``s_axi_bvalid`` and ``s_axi_rvalid``, so that a response in flight is lost;
- lets a run in progress finish with the configuration that it copied at its start.
  A request that the sequencer accepts at the edge at which the AXI4-Lite logic enters
  reset starts its run. A write of 1 to ``START`` performed at the first edge that
  samples ``axi_rst_n`` low, for example, leaves its request pending at the next edge,
  where the reset clears it and an idle sequencer accepts it.

The three AXI4-Lite ready outputs are cleared directly from the ``axi_rst_n`` input, so
they fall at the first edge at which the input is sampled low, together with the
registered reset, and no request is accepted while the logic behind it is in reset. A
request accepted at that first edge is dropped by the reset without a response. The ready
outputs rise at the first edge at which ``axi_rst_n`` is sampled high again, so the first
request can be taken at the next edge, when the logic has left reset. A request presented
in the first cycle after a reset ends is served normally.

Sample bus
----------

=================== ====== =========================================================
Port                Dir    Function
=================== ====== =========================================================
``smp_data[255:0]`` in     Eight dual-polarization samples, sample k in bits
                           ``[32k+31:32k]``, each as X I ``[7:0]``, X Q ``[15:8]``,
                           Y I ``[23:16]``, Y Q ``[31:24]``, signed 8-bit
``smp_valid``       in     The beat holds samples
``smp_frame``       in     The beat is the first of a frame
=================== ====== =========================================================

The bus has no ready signal and is never stalled. Sample ``8b + k`` of a window is
sample k of the b-th valid beat of the window. A capture starts on the first beat that
has both ``smp_valid`` and ``smp_frame`` after the sequencer has armed it, and takes the
next 256 valid beats including that one. Beats without ``smp_valid`` are skipped, and
``smp_frame`` on a later beat of the window is ignored. A capture waits for a frame marker
without limit. A core reset ends such a run.

Capture 1 of a hypothesis can start at the end of the settle time (`Dispersion
command`_). Each later capture can start at the earliest on the beat sampled three
``core_clk`` edges after the last beat of the capture before it. Captures 3 and 4 reuse
the buffers of captures 1 and 2, so they also wait until the correlation pass over that
buffer has issued its last read (Homer-ACQ specification, section "Operation"). With
frames back to back, capture 2 therefore takes the second frame after the one that
capture 1 took.

Dispersion command
------------------

==================== ====== ========================================================
Port                 Dir    Function
==================== ====== ========================================================
``disp_valid``       out    A dispersion setting is offered
``disp_value[15:0]`` out    Dispersion in ps/nm, signed
``disp_ready``       in     The equalizer takes the setting
==================== ====== ========================================================

A transfer takes place at each rising edge of ``core_clk`` at which ``disp_valid`` and
``disp_ready`` are both high. ``disp_value`` is stable while ``disp_valid`` is high, and
``disp_valid`` stays high until the transfer. Exactly one transfer is made for each
hypothesis, in order. The settle time (``SETTLE`` cycles) counts from the cycle after the
transfer. Capture 1 can start on the beat sampled ``SETTLE`` + 1 ``core_clk`` edges after
the transfer.

Result port and interrupt
-------------------------

======================= ====== =====================================================
Port                    Dir    Function
======================= ====== =====================================================
``res_valid``           out    The result of a run is offered
``res_disp[15:0]``      out    Dispersion of the winner, ps/nm, signed
``res_timing[16:0]``    out    Timing offset, unsigned, 11 integer and 6 fraction bits
``res_freq[15:0]``      out    Angle of P at the peak, signed, -32768 is -pi
``res_metric[15:0]``    out    Metric at the peak, signed, 9 fraction bits
``res_ready``           in     The receiver takes the result
``irq``                 out    A result has been posted and not yet cleared
======================= ====== =====================================================

The result port follows the same valid/ready rule as the dispersion command. Exactly one
transfer is made for each run. ``irq`` rises in the same cycle as ``res_valid`` and stays
high until software writes 1 to ``STATUS.DONE``, independent of the result transfer.
``irq`` and ``STATUS.DONE`` fall at the first ``core_clk`` edge after the edge at which
that write is performed. A result posted at either of those two edges leaves them set.

AXI4-Lite slave
---------------

The slave has the AW, W, B, AR and R channels of AXI4-Lite with a 12-bit address, 32-bit
data and write strobes (``s_axi_awaddr[11:0]``, ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr[11:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid``, ``s_axi_rready``). All of them are sampled and driven on ``axi_clk``.

Each of AW, W and AR has a holding register of one entry, and its ready output is high
exactly when that register is empty and the domain is out of reset. AW and W may arrive
in either order or together. A write is performed at the first edge at which both the
address and the data are held and the B channel is free (``s_axi_bvalid`` low, or high
with ``s_axi_bready`` high at that edge). At that edge the register is updated, both
holding registers are emptied and ``s_axi_bvalid`` rises. A read is performed at the
first edge at which the address is held and the R channel is free in the same sense. At
that edge the read data are captured and ``s_axi_rvalid`` rises. When a read and a write
of the same register are performed at the same edge, the read returns the value from
before the write.

Addresses are byte addresses, and bits ``[1:0]`` are ignored. A write updates only the
bytes whose strobe is set. A write to a read-only or unmapped address is ignored, and a
read of an unmapped address returns 0. Every response is OKAY (``2'b00``).

Registers
---------

=========== ================ ====== ========== ==================================================
Offset      Name             Access Reset      Fields
=========== ================ ====== ========== ==================================================
``0x000``   ``ID``           RO     0x48414351 Block identifier
``0x004``   ``PARAM``        RO     LANES      ``[2:0]`` correlator lanes (2 or 4)
``0x008``   ``START``        W1S    0          ``[0]`` write 1 to request a run; reads the request
                                               while it is pending
``0x00C``   ``STATUS``       RO/W1C 0          ``[0]`` BUSY, ``[1]`` DONE (W1C), ``[2]`` RESULT
                                               (``res_valid``), ``[3]`` START pending
``0x010``   ``DISP_START``   RW     0          ``[15:0]`` dispersion of hypothesis 0, signed
``0x014``   ``DISP_STEP``    RW     0          ``[15:0]`` step between hypotheses, signed
``0x018``   ``HYP_LAST``     RW     0          ``[7:0]`` number of hypotheses minus one
``0x01C``   ``SETTLE``       RW     0          ``[15:0]`` settle time in core cycles
``0x020``   ``HYP_DONE``     RO     0          ``[8:0]`` hypotheses completed in the current or
                                               last run
``0x040``   ``CAND0_DISP``   RO     0          ``[15:0]`` dispersion, ``[31]`` valid
``0x044``   ``CAND0_TIMING`` RO     0          ``[16:0]`` timing offset
``0x048``   ``CAND0_FREQ``   RO     0          ``[15:0]`` frequency offset angle
``0x04C``   ``CAND0_METRIC`` RO     0          ``[15:0]`` metric
``0x050``   ``CAND1_*``      RO     0          as candidate 0, at ``0x050`` to ``0x05C``
``0x060``   ``CAND2_*``      RO     0          as candidate 0, at ``0x060`` to ``0x06C``
``0x070``   ``CAND3_*``      RO     0          as candidate 0, at ``0x070`` to ``0x07C``
=========== ================ ====== ========== ==================================================

Signed fields read sign-extended to 32 bits, so ``CAND*_FREQ``, ``CAND*_METRIC`` and
``DISP_*`` read as 32-bit signed numbers. ``CAND*_DISP`` bits ``[30:16]`` copy bit 15.

Configuration is copied when a run starts, so a write to ``DISP_START``, ``DISP_STEP``,
``HYP_LAST`` or ``SETTLE`` during a run, or at the edge at which the run starts, takes
effect at the next run. A read returns the value last written.

The candidates are the four best hypotheses of the current or last run, best first. A
hypothesis enters while fewer than four candidates are kept, or when its metric is
greater than that of a kept candidate. It goes behind every kept candidate with an equal
or higher metric, and the last candidate drops out when a fifth enters. They are cleared
when a run starts and by a core reset. A cleared candidate reads 0 in every field.
Hypothesis h is set to ``DISP_START + h * DISP_STEP``, modulo 2^16.

Start, busy and unread results
------------------------------

A run lasts from the acceptance of its start request to the transfer of its result on
the result port. ``STATUS.BUSY`` is high during a run.

- A write of 1 to ``START[0]`` sets the start request, which stays pending until the
  sequencer accepts it. Writing 1 while a request is pending changes nothing. A write of
  1 performed at the edge that accepts the request changes nothing either.
- A pending request is accepted at the first AXI edge after it is set, after the result
  of the previous run has been taken and after the core logic has left reset.
  ``disp_valid`` rises at that edge. A start written during a run, or while a result is
  unread, therefore waits and starts the next run once the result has been taken.
- Acceptance and the clearing of the request happen at the same ``axi_clk`` edge, so a
  request is never taken twice or lost. A start written while the core domain is in reset
  stays pending and starts a run after that reset ends. A run that a core reset aborts is
  not restarted.
- The candidates and ``HYP_DONE`` change at the edge at which the next ``disp_valid``,
  or ``res_valid`` after the last hypothesis, rises.
- ``STATUS.DONE`` reads ``irq``, and both are set when a result is posted. A write of 1
  to ``STATUS[1]`` clears them at the first ``core_clk`` edge after the edge at which the
  write is performed, and a result posted at either of those edges leaves them set. A
  read of ``STATUS`` performed at the edge of the write therefore returns DONE from
  before the write, and one performed at the next AXI edge returns it low unless a result
  was posted at one of the two edges.
