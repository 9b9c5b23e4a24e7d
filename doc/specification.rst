Homer-ACQ specification
=======================

Homer-ACQ is the timing, frequency and dispersion acquisition engine of the coherent DSP.
It captures windows of dual-polarization samples from the bulk dispersion equalizer,
correlates each window against a copy of itself 16 samples later, and accumulates the
correlation over four captures for each dispersion hypothesis. A sequencer steps the
equalizer through up to 256 hypotheses, keeps the best four and reports the winner with
its timing and frequency offset. The ports and registers are described in
``doc/interface.rst``.

The block is one flat level, ``homer_acq``, in ASAP7 with eight ``fakeram_256x128``
SRAMs, and runs at 1.125 GHz (889 ps) at the slow corner. The parameter ``LANES``, the
number of timing offsets evaluated per cycle, is 2. It was set after the first synthesis
of both values, because 2 lanes come nearest to the planned 50,000 placed cells (run
record ``runs/lanes.rst``).

Operation
---------

A run steps through the hypotheses h = 0 to ``HYP_LAST``. For each hypothesis the
sequencer sends the dispersion ``DISP_START + h * DISP_STEP`` to the equalizer, waits
``SETTLE`` cycles after the transfer, and then captures four windows and correlates each
of them in one pass over the metric store. Capture 1 goes to buffer A. Capture 2 goes to
buffer B and can start at the earliest on the beat sampled three edges after the last
beat of capture 1, so with frames back to back it takes the second frame after capture 1.
Pass k reads its buffer at ``LANES`` samples a cycle, and capture k + 2 refills that
buffer once pass k has issued its last read, so captures 2 to 4 are hidden behind passes.
Pass 1 writes the metric store without adding, and pass 4 streams the final sums to the
peak unit. Refine then turns the peak into a candidate, the best four are updated, and
the next dispersion command follows in the next cycle. After the last hypothesis the
winner is posted on the result port and ``irq`` is raised.

A pass is 2048 / ``LANES`` read cycles followed by 32 / ``LANES`` cycles of zeros, which
complete the spans of the last offsets. A pass requested while the previous one is still
feeding zeros starts when it ends. The first metric read of a pass is issued only in the
read phase of bank pair 0 (at 2 lanes, bank 0), so successive passes never read and
write one bank in the same cycle.

Throughput
~~~~~~~~~~

Counted from the end of the settle time to the candidate update, at 2 lanes and with a
frame marker every 256 beats:

====================================================== ==========
Step                                                   Cycles
====================================================== ==========
Frame alignment of capture 1, at most                  255
Capture 1                                              256
Four passes of 1,024 read cycles and 16 zero cycles    4,160
Pipeline, metric, interpolation and CORDIC             about 60
Total, at most                                         about 4,730
Budget, 1,152 + 8,192 / ``LANES``                      5,248
====================================================== ==========

The testbench's sustained workload measures 4,562 cycles for its slowest hypothesis
(``FIGURE hypothesis_cycles``, run ``test=workload``).

Clocks and resets
-----------------

``core_clk`` enters on the north edge and clocks every unit but the register file. The
chip supplies ``axi_phase``, which is high in the ``core_clk`` cycle that ends with an
AXI4-Lite edge. It enables one clock gate whose output is ``axi_clk``, defined in the
constraints as a clock generated from ``core_clk`` with the edges 1, 2 and 5. Both
domains therefore come from one tree and are timed together, with one core period on
every path between them. There is no asynchronous crossing.

Each reset is registered once in its domain. The unit clock gates (capture, correlator
with the sample-store read side, metric store, peak with refine) are enabled by the
unit's ``clock_enable`` or by the registered core reset, so that every gated flop is
clocked during reset. The gate that makes ``axi_clk`` is enabled by ``axi_phase`` alone,
because a reset term there would clock the AXI4-Lite domain at the full core rate during
reset. Clock gates inferred in synthesis from register enables sit below the unit gates.
In shift mode ``scan_en`` opens every gate through its test enable.

Floorplan
---------

The block is a rectangle 1.4 high to 1 wide at 53% starting utilization. The SRAMs stand
in four columns of two from the south edge, with 2 um halos. The sample store (S0 to S3)
forms the west cluster and the metric store (M0 to M3) the east cluster. In each cluster
the left column is mirrored (MY) and the right one is R0, so that the pins of both face a
20 um channel that holds the store's multiplexers and read-modify-write datapath. The
correlator lanes sit between the clusters, and the peak unit, refine, sequencer and
register file in the north band. The sample bus and the dispersion command enter on the
west edge, and every other port on the north edge. Signals route on M1 to M7, and the
supply mesh uses M8 and M9 with the cell rails on M1 and M2.

Sizes and margins
~~~~~~~~~~~~~~~~~

==================================== =====================================================
Quantity                             Value
==================================== =====================================================
Standard cells after synthesis       38,947 cells, 4,632 um2 (2 lanes)
Standard cells with scan flops       5,259 um2
SRAMs                                8 x 16.72 x 84 um, 11,236 um2
Core at 53%                          (5,259 + 11,236) / 0.53 = 31,120 um2
Core outline                         148.5 x 209.8 um, on the row and site grid
SRAM stacks                          2 x 84 um plus halos, from the south edge to 177 um
Centre strip between the clusters    25.6 um
North band above the SRAMs           35.1 um
West edge pins                       276 (sample bus, dispersion command), 0.76 um apart
North edge pins                      211 (AXI4-Lite, result, clocks, resets, scan),
                                     0.70 um apart
==================================== =====================================================

The figures come from ``build/flow/reports/floorplan.rpt`` of the placement run recorded
in ``runs/place.rst`` (run place-l2-b). They are smaller than the plan's estimate, because two lanes were
chosen, so the centre strip is narrower than the plan's 40 um.

Timing budgets at SS
~~~~~~~~~~~~~~~~~~~~

The slow corner is SS, 0.63 V, 100 C, with 5% derates on cells and nets, early and late,
10% on the SRAMs (typical view only) and 27 ps of setup uncertainty. Every port budget
counts from the mean clock arrival at the port registers, which must lie within 30 ps of
that mean.

================================ ============= =========================================
Interface                        Outside       Left inside the block
================================ ============= =========================================
Sample bus, ``disp_ready``       355 ps in     889 - 355 = 534 ps to the first register
Dispersion command               400 ps out    489 ps from the clock to the pin
Result port, ``irq``             445 ps        444 ps each way
AXI4-Lite                        890 ps        888 ps of the 1,778 ps period
Resets, ``axi_phase``            half a period 444 ps (889 ps for ``axi_rst_n``)
Scan ports                       40%           60% of the period
================================ ============= =========================================

Inside the block a register-to-register path has 889 - 27 = 862 ps less the 5% late
derate, about 820 ps of cell and wire delay, of which the flop's clock-to-output and
setup take about 80 ps. The sliding-sum loop of each lane, one 22-bit add with a reload
multiplexer, is the loop that cannot be pipelined.

SRAM clock lead
~~~~~~~~~~~~~~~

Each SRAM clock pin is hung on the ungated tree ahead of the registers that launch its
inputs. The lead, the mean clock arrival of those registers less the arrival at the SRAM
pin, must lie between 10 and 40 ps at SS and between 5 and 25 ps at FF. The lower bound
keeps the SRAM clock from arriving after its launching registers. The SRAM has a typical
view only, so its hold figure at FF is an estimate, and that estimate must not rest on a
late SRAM clock. The upper bound comes from the setup of the SRAM inputs, which lose the
lead from the 862 ps of a register path. The tree stage aims at 25 ps at SS and trims each
SRAM into 15 to 35 ps, which leaves 5 ps each way for the change from placement to
routing. On the routed database, the hold repair's route stage moves or sizes the stage at
the clock pin of an SRAM whose lead lies less than 4 ps inside either window, by the
extracted delay of that stage's wires. After routing and the hold repair, the lead trim swaps the threshold voltage of
stages of an SRAM's own clock chain where its lead lies less than 4 ps inside either
window, and takes the swaps that leave the most margin to both windows while the SRAM's
read and write paths keep 10 ps of setup at SS and 5 ps of hold at FF
(``doc/implementation.rst``, SRAM clock lead trim).

Power and IR drop
~~~~~~~~~~~~~~~~~

With each SRAM taken as active at 4 mW, the SRAMs draw 32 mW. The standard cells add
about 40 mW at full load (an estimate to be replaced by the workload's measured power),
so the grid is sized for about 80 mW, 127 mA at 0.63 V. The static drop must stay within
2% of 0.63 V, which is 12.6 mV on each rail, so the grid from the M9 pins to the farthest
cell rail must stay under about 0.1 ohm. The grid is described in ``doc/implementation.rst``.

Arithmetic
----------

Every quantity is an integer in two's complement. A right shift truncates towards minus
infinity. The reference model (``model/homer_acq_model.py``) implements this section and
the RTL matches it bit for bit.

Window
~~~~~~

A window holds the samples x(0) to x(2047) of one capture. Each sample has four signed
8-bit parts: X I, X Q, Y I and Y Q. Samples x(n) with n of 2048 or more are read as zero.

Products and sliding sums
~~~~~~~~~~~~~~~~~~~~~~~~~

For n = 0 to 2047 + 15, with both polarizations p in {X, Y}::

    c_re(n) = sum_p  I_p(n) * I_p(n+16) + Q_p(n) * Q_p(n+16)        18-bit signed
    c_im(n) = sum_p  I_p(n) * Q_p(n+16) - Q_p(n) * I_p(n+16)        18-bit signed
    e(n)    = sum_p  I_p(n+16)^2 + Q_p(n+16)^2                      17-bit unsigned

For each offset d = 0 to 2047::

    P_re(d) = c_re(d) + ... + c_re(d+15)                            22-bit signed
    P_im(d) = c_im(d) + ... + c_im(d+15)                            22-bit signed
    R(d)    = e(d) + ... + e(d+15)                                  21-bit unsigned

None of these sums can overflow its width.

Accumulation over captures
~~~~~~~~~~~~~~~~~~~~~~~~~~

The metric store holds, for each offset d, the sums over the four captures k = 1 to 4 of
one hypothesis::

    S_re(d) = sat22( S_re(d) + (P_re(d) >> 1) )     starting from 0 at k = 1
    S_im(d) = sat22( S_im(d) + (P_im(d) >> 1) )
    S_r(d)  = sat20u( S_r(d) + (R(d) >> 2) )

sat22 clamps to -2^21 .. 2^21 - 1 and sat20u to 0 .. 2^20 - 1 after each addition. With
every sample part at -128, the sums saturate at the fourth capture.

A metric store word holds two offsets, the even one in bits ``[63:0]`` and the odd one in
bits ``[127:64]``. Within the 64 bits of one offset, S_re is in ``[21:0]``, S_im in
``[43:22]`` and S_r in ``[63:44]``.

Metric
~~~~~~

L(v) of an unsigned integer v > 0 is a fixed-point logarithm with 9 fraction bits: with
e the position of the leading one of v (v >= 2^e, v < 2^(e+1)), the fraction f is the 9
bits below the leading one, truncated, and padded with zeros below bit 0 when e < 9::

    f    = ((v << 9) >> e) & 511
    L(v) = 512 * e + f

The metric of offset d is::

    m(d) = L(S_re^2 + S_im^2) - 2 * L(S_r)          16-bit signed
    m(d) = -32768                                  when S_re^2 + S_im^2 = 0 or S_r = 0

S_re^2 + S_im^2 is at most 2^43 and fits 44 bits unsigned.

Peak
~~~~

The peak is the offset d from 1 to 2015 with the largest m(d). Among equal metrics the
lowest offset wins.

Interpolation
~~~~~~~~~~~~~

With a = m(d-1), b = m(d) and c = m(d+1) around the peak d::

    num = a - c
    den = a - 2b + c
    q   = min( floor(32 * |num| / |den|), 32 )
    frac = 0               when den >= 0
    frac = -q              when den < 0 and num > 0
    frac = q               when den < 0 and num <= 0
    timing = 64 * d + frac                         17-bit unsigned

Angle
~~~~~

The frequency offset is the angle of (S_re(d), S_im(d)) at the peak d, found by a
16-iteration CORDIC in vectoring mode. All values are signed integers. The angle z is
16 bits wide and wraps modulo 2^16, with 32768 equal to pi. x and y are 26 bits wide.

1. When S_re = 0 and S_im = 0, the angle is 0.
2. Start with x = S_re, y = S_im and z = 0. When x < 0 and y >= 0, set
   (x, y, z) = (y, -x, 16384). When x < 0 and y < 0, set (x, y, z) = (-y, x, -16384).
3. For i = 0 to 15, using the values of the previous step on the right::

       y >= 0:  x = x + (y >> i),  y = y - (x >> i),  z = z + ATAN[i]
       y <  0:  x = x - (y >> i),  y = y + (x >> i),  z = z - ATAN[i]

4. The angle is z.

ATAN[i] = round(atan(2^-i) * 32768 / pi), rounding halves away from zero:

====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
0      1      2      3      4      5      6      7      8      9      10     11     12     13     14     15
====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
8192   4836   2555   1297   651    326    163    81     41     20     10     5      3      1      1      0
====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

Candidates
~~~~~~~~~~

Each hypothesis h gives one candidate: its dispersion, timing, angle and m at the peak.
The run keeps the four best candidates, ordered by metric, highest first. A new
candidate goes behind every kept candidate with an equal or higher metric. The winner is
the first candidate.

Units
-----

============================ ===================================================================
Module                       Function
============================ ===================================================================
``homer_acq``                Top: port registers for resets and phase, clock gates, unit wiring
``acq_capture``              Input register of the sample bus, frame alignment, window writes
``acq_sample_store``         Buffers A (S0, S1) and B (S2, S3), read multiplexer and register
``acq_correlator``           Pass control, sample reads, products, delay lines, ``LANES`` lanes
``acq_lane``                 Sliding sums of one offset sequence, one full-width add a cycle
``acq_metric_store``         Banks M0 to M3, bank schedule, truncation, saturating accumulation
``acq_peak``                 Metric of each final offset, peak tracking with both neighbours
``acq_refine``               Interpolation divider and CORDIC
``acq_sequencer``            Hypotheses, dispersion command, settle timer, captures and passes,
                             best four, result port, interrupt
``acq_axi_regs``             AXI4-Lite slave and registers, on ``axi_clk``
``acq_sram``                 Wrapper of ``fakeram_256x128``
``acq_clock_gate``           Wrapper of the integrated clock gate cell
============================ ===================================================================

Unit connections
~~~~~~~~~~~~~~~~

All signals below are synchronous to ``core_clk``, active high, and driven by flops
unless stated. ``rst_n`` of every core unit is the registered ``core_rst_n``.

Sequencer to capture: ``capture_arm`` (one-cycle pulse) with ``capture_buffer`` (0 for
A, 1 for B). Capture to sequencer: ``capture_done``, a one-cycle pulse in the cycle after
the last beat of the window has been written.

Sequencer to correlator: ``pass_start`` (one-cycle pulse) with ``pass_buffer``,
``pass_first`` (first capture of a hypothesis, written without adding) and ``pass_last``
(fourth capture, whose sums go on to the peak unit). Correlator to sequencer:
``pass_done``, a one-cycle pulse once the last sample read of the pass has been issued.
The buffer is free for a new capture from then on, and the next ``pass_start`` may follow
in the next cycle.

Metric store to peak unit, in the fourth pass only: ``final_valid``, ``final_offset``
(11 bits, the offset of lane 0, a multiple of ``LANES``), ``final_last`` (the group that
holds offset 2047), and for each lane k the saturated sums ``final_s_re[k]`` (22 bits),
``final_s_im[k]`` (22 bits) and ``final_s_r[k]`` (20 bits) of offset
``final_offset + k``. Groups arrive in increasing order, one per cycle while valid.

Refine to sequencer: ``cand_valid`` (one-cycle pulse) with ``cand_timing[16:0]``,
``cand_freq[15:0]`` and ``cand_metric[15:0]`` of the hypothesis just finished.

Clock gates
~~~~~~~~~~~

``acq_clock_gate`` has the ports ``clk``, ``enable``, ``test_enable`` and
``gated_clk``. ``test_enable`` is ``scan_en`` on every gate. The capture, correlator and
sample-store read side, metric store, and peak and refine units each run on a gated
clock. Each of these units has an output ``clock_enable`` that is high whenever it needs
the next edge: a start pulse or valid input arriving from outside, or work in flight. The
top enables the unit's gate with ``clock_enable`` or the registered core reset, so that
every gated flop is clocked while its reset is asserted. The gate that makes ``axi_clk``
is the exception: it is enabled by ``axi_phase`` alone. The sequencer, the reset and
phase registers and the SRAM clock pins stay on ``core_clk``.

Scan ports (``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``) stand in the RTL.
``scan_out`` is tied low there, and the chains are stitched in the flow.
