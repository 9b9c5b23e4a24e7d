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
