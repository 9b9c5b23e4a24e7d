Homer-ACQ verification
======================

Reference model
---------------

The reference model ``model/homer_acq_model.py`` computes every result of Homer-ACQ bit
for bit as given in the specification, section Arithmetic. It needs only Python 3 and its
standard library. You can import it in a test, for example ``run_hypothesis`` for the
candidate of four captured windows, ``run`` for a whole run with its best four, or
``metric_word`` for the 128-bit metric store word of two offsets.

The testbench does not call the model. It reads cases that ``model/gen_cases.py`` writes
to ``tests/cases/``, one folder for each case, and ``tests/cases/README`` names what each
case covers. The cases are committed, so you must regenerate them whenever the model or
the generator changes:

.. code-block:: sh

   make cases          # rewrite tests/cases
   make check-cases    # regenerate into build/model/cases and compare

``make check-cases`` fails on any changed, missing or extra file. The whole set is
generated in about ten seconds.

The generator works in integer arithmetic alone, so every machine and Python build writes
the same files. Noise, phases, tones and decays come from ``model/fixed_math.py``, which
holds a real number as an integer scaled by 2^96 and sums integer series for sine,
cosine, exponential, logarithm and arctangent. A value is rounded to a sample with ties to
even. The random words are taken from Python's Mersenne Twister with ``getrandbits``, in
the same number and order as the floating-point ``random``, ``uniform``, ``gauss``,
``randrange`` and ``sample`` took them before, so the committed cases did not change when
the generator moved to integers. The generator also holds the model's CORDIC table to
round(atan(2^-i) x 32768 / pi), computed in the same integers. With entry 14 set to 0 it
stopped with ``CORDIC table ... differs``.

Case files
~~~~~~~~~~

Both files of a case are read with ``$readmemh``. Every field is masked to its width, with
no sign extension, and each file begins with a ``//`` comment line.

``case.hex`` holds 1,048 words of 32 bits:

============= ===============================================================
Word          Contents
============= ===============================================================
0             Number of windows N. Hypothesis h uses window h mod N.
1             ``HYP_LAST``
2             ``DISP_START``
3             ``DISP_STEP``
4             ``SETTLE``
5             ``ROTATE``, 1 when frames rotate and 0 when every frame repeats
              the window as written
6             Number of valid candidates, min(4, ``HYP_LAST`` + 1)
7             0
8 + 4h        Candidate of hypothesis h (h = 0 to 255), zero for h above
              ``HYP_LAST``
1032 + 4k     Best candidate k (k = 0 to 3), zero beyond the valid count
============= ===============================================================

A candidate is four words: dispersion ``[15:0]``, timing ``[16:0]``, frequency ``[15:0]``
and metric ``[15:0]``.

``windows.hex`` holds N windows of 256 lines. Each line is one beat of ``smp_data[255:0]``
in 64 hex digits, and beat b of window w is data line 256 w + b.

Driving a case
~~~~~~~~~~~~~~

The testbench acts as the equalizer. After the dispersion transfer of hypothesis h, every
frame whose first beat comes after the transfer carries window h mod N. Frames follow
back to back, with a frame marker every 256 valid beats, unless the test inserts gaps.
Beats without ``smp_valid`` carry random data.

With ``ROTATE`` at 1, frame j after the transfer (j from 0) carries the window turned by
j mod 4 quarter turns, each part pair (I, Q) becoming (-Q, I) per turn, and X and Y are
swapped when j is odd. Neither P nor R changes, so the expected results do not depend on
which frames the design captures. The generator checks this for every window of such a
case and refuses a window that contains -128, because -(-128) does not fit in 8 bits.

Testbench
---------

The top-level testbench ``tb/homer_acq_tb.sv`` (module ``homer_acq_tb``) plays the
equalizer, the AXI4-Lite master and the receiver of the result port. It instantiates the
design once, as ``dut``, with its default parameters, and judges it at its ports only.
Expected values come from Homer-ACQ interface, from the cases in ``tests/cases/``
and from a cycle model of the AXI4-Lite slave inside the bench.

You build and run it from the project root:

.. code-block:: sh

   make bench                  # build with Verilator, then run every run
   make bench-one RUN=resets   # build, then run one

Verilator builds the bench in ``build/tb/obj`` from ``rtl/*.sv``, the SRAM model
``sim/fakeram_256x128.v`` and the kit's clock gate model under ``$FLOW_HOME``, so
``FLOW_HOME`` must be set. Each run writes ``build/tb/logs/RUN.log`` and prints one line
with its verdict and run time. A run passes when the last line of the bench is
``BENCH PASS`` and no line reports ``BENCH FAIL``, an error or a failed assertion. You can
also start the binary yourself with ``+test=RUN +period_ns=0.889``. Without
``+period_ns`` the bench fails at once.

Clocks and stimulus
~~~~~~~~~~~~~~~~~~~

``core_clk`` runs at the period given by ``+period_ns``, and ``axi_phase`` toggles in
every cycle from time zero, also in reset. A rising edge that ends a cycle with
``axi_phase`` high is an AXI edge. The bench samples every output just before a rising
edge and changes its inputs a quarter period after it. AXI4-Lite inputs change only after
AXI edges, and the AXI4-Lite outputs are compared with the slave model only at AXI edges.
The reset inputs may change after either kind of edge. Both resets are low for the first
12 cycles, and no output is judged before a reset has acted on it, so a gate-level run may
start from any state.

The equalizer model answers each dispersion command and switches its frames as section
"Driving a case" describes. Outside a run it sends frames of random data, so the sample
bus keeps toggling at idle. A run can set:

- the ready pattern of ``disp_ready``, ``res_ready``, ``s_axi_bready`` and
  ``s_axi_rready``: held high, low in the first cycle of each valid, random, or held low;
- random ``smp_valid`` gaps, and a random ``smp_frame`` on beats without ``smp_valid``;
- a delayed start, in which the frame in flight at a dispersion transfer is dropped and
  frame 0 begins 64 cycles after the settle time ends, with extra frame markers on its
  valid beats 128 and 200. The settle time carries random valid beats with a frame marker
  on every fourth one, the last two beats before it ends, so a capture armed before the
  settle time ends takes a wrong window;
- a number of gap beats before beat 240 of one chosen frame after the transfer.

Checks
~~~~~~

The checks below run in every run, at every edge.

===================== ==================================================================
Port                  Rule
===================== ==================================================================
Dispersion command    ``disp_valid`` and ``disp_value`` hold until ``disp_ready``. One
                      transfer per hypothesis, in order, of ``DISP_START + h *
                      DISP_STEP`` modulo 2^16 from the configuration of the run. None
                      beyond ``HYP_LAST``, none while a result is unread, and a run
                      starts only when the bench has a start request pending.
Result port           ``res_valid`` and the fields hold until ``res_ready``. One
                      transfer per run, after ``HYP_LAST`` + 1 commands, equal to best
                      candidate 0 of the case.
Interrupt             ``irq`` is high in the cycle in which ``res_valid`` rises and rises
                      at no other time. It falls only within four cycles after a write of
                      ``STATUS.DONE`` and must be low five cycles after that write,
                      unless a result was posted within that span.
Core reset            ``disp_valid``, ``res_valid`` and ``irq`` are low after every edge
                      at which the core logic is in reset.
AXI4-Lite clock       No AXI4-Lite output (the three ready outputs, ``s_axi_bvalid``,
                      ``s_axi_bresp``, ``s_axi_rvalid``, ``s_axi_rdata`` and
                      ``s_axi_rresp``) changes across an edge that is not an AXI edge,
                      from the first AXI edge on. This holds in either reset and after it,
                      so ``axi_clk`` must never run at the core rate.
AXI4-Lite             The slave model follows Homer-ACQ interface, section "AXI4-Lite
                      slave", edge by edge. Each ready equals an empty holding register
                      with ``axi_rst_n`` high, writes and reads are performed at the
                      first edge allowed, a read performed with a write returns the
                      old value, and a reset drops what the document says.
                      ``s_axi_*ready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` must
                      equal the model, every response is OKAY,
                      ``s_axi_rdata`` holds until ``s_axi_rready``, and read data equal
                      the model for ``ID``, ``PARAM``, the configuration registers,
                      unmapped addresses and every bit that reads zero. Candidate fields
                      must be sign-extended. No AW, W or AR handshake may take place at
                      an edge at which the AXI4-Lite logic is in reset. The bench holds
                      its own requests until they are accepted.
===================== ==================================================================

After each run the bench reads the four candidates and ``HYP_DONE`` and compares them with
the case. In longer runs it also reads the candidates between two equal reads of
``HYP_DONE`` and compares them with the best of the hypotheses finished so far.

Runs
~~~~

================ ============================== ==============================================
Run              Cases                          Content
================ ============================== ==============================================
``workload``     workload                       Ten hypotheses with frames back to back and
                                                every ready held high, then 4 us of idle
                                                after lock with the sample bus live and
                                                ``STATUS`` read every 24 cycles. Fails when a
                                                hypothesis exceeds 1,152 + 8,192 / LANES
                                                cycles.
``resets``       back_to_back, single, gaps     Core reset in mid-run with a start pending,
                                                core reset with nothing pending, start
                                                written during a core reset, AXI4-Lite reset
                                                among 16 requests with a run in progress,
                                                and requests first presented in the cycle
                                                after each reset ends. Then each reset input
                                                falling and rising on either side of an AXI
                                                edge, requests presented from the first
                                                cycle of an AXI4-Lite reset, and results
                                                posted on and between AXI edges.
``protocol``     single, ties                   AW and W in both orders and together,
                                                back-to-back requests under each ready
                                                pattern, read and write of one register at
                                                one edge, strobes, address bits 1:0,
                                                unmapped and read-only addresses, a write of
                                                ``STATUS.DONE`` on the edge that posts a
                                                result, start while busy and while a result
                                                is unread, configuration written during a
                                                run.
``back_to_back`` back_to_back                   Two hypotheses from power-up with the SRAMs
                                                not preloaded, ``disp_ready`` low in the
                                                first valid cycle.
``overwrite``    overwrite                      All-ones, all-zero and random windows from
                                                power-up.
``degenerate``   zero, fullscale, ramp_low,     Zero fraction and angle, saturated sums,
                 ramp_high                      peaks at d = 1 and d = 2015.
``gaps``         gaps, twice                    20% ``smp_valid`` gaps, markers on gap beats
                                                and inside the first window, random ready
                                                everywhere. Then 3% gaps with ready low in the
                                                first valid cycle.
``pass_gaps``    single, repeated               Capture ends swept across the end of a
                                                correlation pass (below).
``ties``         ties, twice                    Equal metrics keep their order, random
                                                ``disp_ready`` and ``res_ready``.
``single``       single, twice                  One valid candidate, and the candidates
                                                cleared when the second run starts.
``full_count``   full_count                     256 hypotheses, dispersion wrap,
                                                ``HYP_DONE`` of 256.
================ ============================== ==============================================

The reset sequences follow Homer-ACQ interface, section "Clocks and resets". The core
reset aborts the run, drops the outputs and keeps the configuration, and a start that was
pending then runs to a bit-exact result. A run aborted with no start pending is not
restarted, and the candidates and status bits read zero. The AXI4-Lite reset is asserted
while a response waits with its ready low, so at least one response is lost. The bench
then checks that the registers and the pending start return to their reset values, and
that the run in progress completes with its copied configuration.

The reset inputs are then changed in both phases, so that each falls and rises once in a
cycle that ends with an AXI edge and once in a cycle that ends with another edge. These
sequences follow:

- Four AXI4-Lite resets during one run, one for each pairing of the phases of fall and
  rise. Before each, a write and a read wait for their response with the ready held low,
  and a second write and read fill the holding registers, so all four must be lost.
- An AXI4-Lite reset in which an AW, a W and an AR request are first presented in the
  cycle after the first edge that samples ``axi_rst_n`` low. The bench checks that all
  three are taken at the first AXI edge after the reset ends, and that they are served.
- Two core resets timed against a write of ``START``. One is first sampled at the AXI edge
  that performs the write, the other at the next edge, so the first edge at which the
  request could be accepted lies in reset. Each must give exactly one run after the
  reset, after which ``STATUS`` reads zero.
- Two core resets in mid-run with nothing pending, asserted in one phase and released in
  the other. The aborted run must not restart.

Reads of ``ID`` and the configuration run through every core reset, and the AXI4-Lite
clock check above watches every one of these resets.

The run ends with the gaps case at ``SETTLE`` of 100, 101 and up, with the delayed start
on, so that the whole hypothesis moves by one edge each time. It stops when one result has
been posted on an AXI edge and one between AXI edges, and fails after four runs without
both. The three hypotheses write candidate 2 at the edge of the result, so the candidate
registers are read after updates on both kinds of edge. While the result waits with
``res_ready`` low, ``irq`` must be high and ``STATUS`` must read BUSY, DONE and RESULT.
After the transfer the run ends as every run does, with ``STATUS.DONE`` read, cleared and
``irq`` low.

The write of ``STATUS.DONE`` is placed on the edge that posts a result. The bench measures
the latency from the dispersion transfer to the result in a first run. In the next run it
times ``disp_ready`` so that the result falls on an AXI edge and schedules the write for
that edge. It then checks that ``irq`` and ``STATUS.DONE`` stay set. The run fails if two
attempts do not place both on one edge.

Gaps between correlation passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The passes cannot be seen at the ports, so ``pass_gaps`` moves the end of one capture
instead and watches the result latency of the single case. LANES is read from ``PARAM``.
The run adds 2,048 / LANES + 64 gap beats, more than one pass lasts, to frames 1 to 6
after the transfer in turn. A frame that lengthens the latency holds a capture that the
next pass waits for, and the predicted onset is the gap length less the added latency.

Because the later frames move with the gap, the latency well before the onset can differ
from the latency without gaps. For such a frame the run therefore takes a flat level at 16
gap beats before the onset, and then sweeps from 3 beats before to 4 beats after it, one
beat at a time. The latency grows in steps when a pass can start only in one phase of the
bank schedule (four cycles at two lanes). The last gap count at the flat level and the
next three end the capture 0, 1, 2 and 3 cycles after the pass. The run stops at the
first frame whose sweep shows them, and fails when no frame does. A bank conflict is
reported by the assertion in ``acq_metric_store``, which every run enables.

Printed figures
~~~~~~~~~~~~~~~

The ``workload`` run prints these lines for sign-off and for the power windows.

============================== ==========================================================
Line                           Value
============================== ==========================================================
``FIGURE lanes``               ``PARAM[2:0]``
``FIGURE hypothesis_cycles``   Largest count of any hypothesis, from the end of its settle
                               time to the edge at which the next ``disp_valid``, or
                               ``res_valid`` after the last hypothesis, rises. The settle
                               time ends at the edge that samples the first beat capture
                               1 can take, SETTLE + 1 edges after the edge of the
                               dispersion transfer (Homer-ACQ interface, section
                               "Dispersion command").
``FIGURE load_start_ns``       End of the settle time of hypothesis 0
``FIGURE load_end_ns``         Edge at which ``res_valid`` rises
``FIGURE idle_start_ns``       64 cycles after the write of ``STATUS.DONE`` that follows
                               lock
``FIGURE idle_end_ns``         4 us later
============================== ==========================================================

Limits of the bench
~~~~~~~~~~~~~~~~~~~

The bench sees only the ports. It cannot see the passes, the bank schedule, the clock
gates or the reset of gated units, and relies on the assertion in the RTL for bank
conflicts. Homer-ACQ interface gives the edges at which a start request is accepted, at
which ``HYP_DONE`` and the candidates change and at which ``irq`` and ``STATUS.DONE``
fall after a write of ``STATUS.DONE``, but the bench does not hold the design to those
edges. It reads ``STATUS.BUSY``, ``STATUS.RESULT``, the pending start bit and
``HYP_DONE`` only where they have settled, and accepts the fall of ``irq`` anywhere in
the four cycles after the write of ``STATUS.DONE``. Of the two edges at which a posted
result survives that write, only the edge of the write itself is tried (run
``protocol``). ``HYP_DONE`` after a core reset is not checked. The delayed start assumes
that the first capture of a hypothesis is armed within 192 cycles after the settle time
ends, and a capture armed in the last two cycles of the settle time is not seen. The scan
ports are held at zero and ``scan_out`` is not judged.

An ``axi_clk`` edge between AXI edges is seen only when it moves an AXI4-Lite output, so
the reset sequences keep responses waiting and reads running through each reset. A start
accepted just before a core reset and then aborted leaves no trace at the ports, which is
why the start writes of the reset sequences are timed to make acceptance before the reset
impossible.

Unit benches and mutants
------------------------

The unit benches test units at their own ports, where the top-level bench cannot look.
Each is a make target that builds with Verilator (Icarus for the SRAM model), prints its
progress and passes on a last line ``UNIT PASS``.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Target
     - Bench
     - Covers
   * - ``unit-datapath-lanes``
     - ``acq_datapath_tb``, LANES 4 and 2
     - Captures with gaps and stray frame markers, passes, lane sums and the stored sums
       against direct sums, and the final stream, which must carry each offset once, only
       after the fourth pass
   * - ``unit-datapath-sram``
     - ``acq_sram_tb``
     - The project's SRAM model: overwrite, unknown at power-up, unknown output without
       enable
   * - ``unit-datapath-schedule``
     - ``acq_metric_conflict_tb``
     - Gaps of 0, 2 and 3 cycles between passes, and the bank assertion firing on a gap of
       one cycle without the phase rule
   * - ``unit-control-peak``
     - ``acq_peak_tb``, LANES 4 and 2
     - Peak and refine against 28 cases from the model (``tests/unit/acq_peak_cases.py``),
       and a core reset of one cycle during the lane reduction, after which neither a peak
       nor a candidate may appear
   * - ``unit-control-sequencer``
     - ``acq_sequencer_tb``
     - Sequencer and register file with a stub datapath, which fails a pass started while
       the previous one runs. One run makes passes five times as long as captures, as at
       two lanes, so captures end in mid-pass
   * - ``unit-survivors``
     - the three benches above on mutated copies of the RTL
     - Every survivor of the sign-off's mutants (below) is killed

Mutants
~~~~~~~

The sign-off's mutants check draws 30 mutants over all modules and 20 in the control
logic, and runs the eleven bench runs on each. To repeat it:

.. code-block:: sh

   signoff run signoff/homer_acq.toml --only lock,design,bench,coverage,mutants \
     --out build/signoff/mut -j 4

Run mut-1 is this command on commit ``f3b7967`` (the frozen RTL of ``020b8b8``). It caught
29 of 30 (96.7%, three more proved equivalent, two set aside by the tool's rule for RAM
pins) and 18 of 20 in the control logic (90%, five more proved equivalent), against bars
of 85% and 70%. Three mutants survived:

.. list-table::
   :header-rows: 1
   :widths: 8 10 24 26 32

   * - Mutant
     - Draw
     - Unit and line
     - Change
     - Killed by
   * - 16
     - all
     - ``acq_correlator``, line 122
     - ``last`` stuck at 1, so every pass is flagged as the last one
     - ``unit-datapath-lanes``: final sums appear after the first pass (``ERROR final
       sum at d=0``)
   * - 94
     - control
     - ``acq_sequencer``, line 91
     - ``~pass_busy`` stuck at 1 in ``pass_free``, so a pass starts as soon as its capture
       ends, while the previous pass runs
     - ``unit-control-sequencer``, run with passes longer than captures (``pass started
       while busy``)
   * - 105
     - control
     - ``acq_peak``, line 308
     - The reset of ``reducing`` and ``peak_valid`` lost
     - ``unit-control-peak``, reset during the lane reduction (``peak or candidate after a
       reset in the reduction``)

In run clean-7 mutant 8 survived as well: the test enable of the metric store's clock
gate inverted (``acq_clock_gate``, line 10), which keeps that gate open. This mutant is
equivalent, and run mut-1 proved it so. With the gate closed, ``group_valid``,
``data_valid``, ``sum_valid`` and ``write_valid`` are all 0, so at an extra edge every flop
of ``acq_metric_store`` either keeps its value under its own enable or loads the 0 that it
already holds (``final_valid`` and ``final_last`` included), and the SRAMs run on the
ungated clock. The tool's proof of it ends within its time limit in some runs and not in
others, so the counts of run clean-7 and of runs ci-verif and ci-verif-2 (section
Continuous integration) were 28 of 30. In run clean-9 the proof ended and the count was
29 of 30, in run clean-12 it did not, and the count was 28 of 30 again, and in run
clean-14 it ended and the count was 29 of 30; in run dev-17 it did not (28 of 30), in
run clean-18 it ended (29 of 30); in runs dev-19 and clean-19 it did not (28 of 30), and in
the release run release-19 on the clean-19 build it ended (29 of 30).

Mutants 16, 94 and 105 change the state of a unit but never a port of ``homer_acq``, so
no port-level bench can kill them, and the figures of the sign-off stay at 29 of 30 (28
when the proof of mutant 8 does not end) and 18 of 20 while the RTL is frozen:

- Mutant 16 lets peak and refine run on the partial sums of passes 1 to 3. Their
  candidate leaves refine within about 100 cycles after that pass ends, while the next
  pass still runs for at least 1,024 cycles at two lanes. The sequencer takes a candidate
  only in state REFINE, which it enters at the end of the fourth pass, so it drops these.
  The peak search restarts at offset 0 of every pass, so the fourth pass gives the same
  candidate as without the mutant.
- Mutant 94 sends a pass request early, but the correlator holds one request and launches
  it only when the running pass has fed its zeros and the bank phase comes round, as it
  does for a request sent when that pass has read its window. Capture k + 2 is armed only
  then and takes at least 256 cycles, so no second request can arrive while one waits.
  Every pass therefore launches in the same cycle as without the mutant. The sequencer
  enters REFINE one pass early, where it only waits for the candidate, which still comes
  from the fourth pass alone.
- Mutant 105 lets a core reset sampled during the LANES - 1 cycles of the lane reduction
  pass without stopping it, so refine can run once after the reset. The sequencer is reset
  to IDLE by the same reset and reaches REFINE only after four new passes, so it drops
  that candidate too.

``make unit-survivors`` (``tests/unit/survivors.sh``) copies ``rtl/`` to
``build/unit_survivors/NUMBER/rtl``, replaces the line of each survivor after checking
that it still reads as expected, and runs its unit bench at LANES 2 on the copy. Mutant 16
is applied where ``last`` is read (line 150, ``issue.last``), which is its only reader. It passes
only when each bench fails with the message in the table, so a build error does not count
as a kill. With the sequencer and peak benches of commit ``f3b7967``, before their new
runs, mutants 94 and 105 passed their benches and the target ended ``2 of 3 mutants not
killed`` and ``survivors: FAIL``.

Own checks
----------

Eight checks cover what sign-off does not measure. Four run on the RTL or a netlist: the
share of gated flops and of SLVT cells, unknown outputs after reset, the reset of units
behind closed clock gates, and the scan shift. Four run on the layout: clock tree and
utilization, SRAM hold at FF, the IR drop of each rail, and idle against full-load power.
Each is a make target that prints its progress and ends with a line ``NAME: PASS`` or
``NAME: FAIL``. A check also fails, with the reason on the line before, when a tool, a
file or a report line is missing or cannot be read, when a tool crashes, and when it runs
out of time. ``FLOW_HOME`` must be set. The first four work in ``build/checks``, the layout
checks in ``build/layout`` and the power check in ``build/power``. ``make signoff`` runs all
eight on the final netlist and layout.

.. code-block:: sh

   make checks                                  # the four on the RTL and netlists
   make check-gating GATING_NETLIST=build/flow/6_final.v
   make check-scan-shift SCAN_NETLIST=build/flow/6_final.v

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Target
     - Runs
     - Passes when
   * - ``check-gating``
     - OpenSTA on a netlist, by default ``build/flow/1_synth.v``
     - At least 90% of the flops are behind a clock gate, and at most 28% of the standard
       cells are SLVT
   * - ``check-xprop``
     - Icarus Verilog, four-state, on the RTL with ``tests/checks/xprop_tb.sv``
     - No control output is unknown from the sixth cycle of reset to the end of a run
   * - ``check-reset-gates``
     - Verilator, two-state from random values, on the RTL with
       ``tests/checks/reset_gates_tb.sv``, and Yosys on the netlist
     - Every reset flop holds its reset value after each edge in reset with the unit
       enables forced off, the runs complete, and no netlist gate above a reset flop can be
       closed in reset
   * - ``check-scan-shift``
     - Icarus Verilog on the placed netlist with ``tests/checks/scan_shift_tb.sv``
     - Every chain returns its input after as many cycles as it has flops, inverted when
       that number is odd
   * - ``check-clock-tree``
     - OpenROAD on ``build/flow/3_place.odb``, and on ``build/flow/6_final.odb`` with
       ``build/flow/6_final.spef`` at SS and at FF
     - Every port register is clocked within 30 ps of the mean arrival of its clock, at
       both corners
   * - ``check-sram-hold``
     - OpenROAD on ``build/flow/6_final.odb`` with its SPEF at FF, in func and shift mode
     - No input of the eight SRAMs has negative hold slack
   * - ``check-ir``
     - Python on the sign-off report ``build/signoff/homer_acq/report.json``
     - The static drop of VDD and of VSS is at most 12.6 mV
   * - ``check-power``
     - Verilator on ``build/flow/6_final.v`` with the testbench's ``workload`` run, and
       OpenROAD at TT on ``build/flow/6_final.odb`` with ``build/flow/6_final.spef``
     - The workload passes on the netlist, at least 90% of the pins have activity from
       each window, and standard-cell power at idle is at most 15% of that at full load

Clock gating and Vt mix
~~~~~~~~~~~~~~~~~~~~~~~

A flop counts as gated when its clock pin is driven by the output of an ICG cell through
buffers alone. Otherwise the clock must come straight from the ``core_clk`` port, and any
other source (an inverter, logic, a second driver) fails the check. Flops behind the gate
that makes ``axi_clk`` count as gated. The check lists the ungated flops by unit and the
five largest groups behind one gate. The SLVT share is taken over the standard cells by
their name suffix (``_L``, ``_SL``, ``_R``). The SRAMs and the physical cells (tap, filler
and decap) are left out, and a cell with another suffix fails the check.

Unknown outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench starts from the unknown state of a four-state simulator with ``axi_phase``
toggling, holds both resets low for 12 cycles, programs ``SETTLE`` and ``HYP_LAST`` to 0
and writes ``START``. The equalizer side sends random beats with one beat in eight
invalid and a frame marker every 256 valid beats, and ``disp_ready`` and ``res_ready`` are
high in one cycle of four at random. Between the register writes the bench reads
``STATUS``, and after the result it clears ``STATUS.DONE`` and reads the candidate
registers. The run ends 400 cycles after the result transfer.

In the middle of every cycle from cycle 6 on, ``disp_valid``, ``res_valid``, ``irq``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``,
``s_axi_rvalid``, ``s_axi_bresp``, ``s_axi_rresp`` and ``scan_out`` must be 0 or 1, and
so must ``disp_value`` while ``disp_valid`` is high, the result fields while
``res_valid`` is high and ``s_axi_rdata`` while ``s_axi_rvalid`` is high. The check also
fails without a result within 20,000 cycles. The clock gate comes from the kit's cell
model. Icarus notes that it makes ``always_comb`` blocks sensitive to whole vectors and
that it ignores the kit's conditional specify paths, and any other compiler message fails
the check.

Reset behind closed clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This check covers DR-3 of Homer-ACQ design review. The flops that have a reset are found
by Yosys: the registered reset of one domain (``core_rst_q`` or ``axi_rst_q``) is tied to
0, constants are propagated, and every flop whose data input becomes constant is a reset
flop with that constant as its reset value. The list is written to
``build/checks/reset_gates/reset_flops.svh`` and read by the bench, which peeks at each
flop by its hierarchical name.

The bench forces the ``clock_enable`` output of every unit to 0 from power-up, so that a
unit gate can only open through the reset term of its enable. It holds both resets low for
12 cycles, releases the force four cycles after the resets end, and then runs
``tests/cases/single``, whose result must equal best candidate 0 of the case. A core reset
is then asserted 1,500 cycles into a second run, again with the enables forced, and a third
run must give the same result. After every edge that the core or the AXI4-Lite domain
takes in reset, every reset flop of that domain must hold its reset value. After each
reset, ``STATUS``, ``HYP_DONE`` and the four ``CANDn_DISP`` registers must read 0. The
bench is built with ``--x-initial unique`` and ``--x-assign unique`` and runs with
``+verilator+rand+reset+2`` for the seeds 1 to 4.

On the netlist (``build/flow/1_synth.v``, or ``CHECK_NETLIST``), the output of
``core_rst_q_reg`` and then of ``axi_rst_q_reg`` is tied to its reset level, and Yosys
propagates constants through the Liberty functions of the cells. A flop whose input
becomes constant only then has a reset. On the clock path of each such flop, every clock
gate must have a constant 1 on its enable, whatever the values of the other signals. The
gate that makes ``axi_clk`` is exempt, because its enable is ``axi_phase`` alone. The
netlist part is a static proof and does not simulate the netlist.

Scan shift
~~~~~~~~~~

The check takes ``build/flow/3_place.v`` or, when the flow does not write it, a netlist
written by OpenROAD from ``build/flow/3_place.odb``. The chain lengths come from
``build/flow/reports/scan_chains.rpt``, which must list chains 0 to 15 and nothing else,
and their sum must equal the number of scan flops in the netlist, with no flop left
without scan. The kit ships cell models for RVT only, so copies renamed for LVT and SLVT
are made in the build folder.

``core_clk`` runs at 200 MHz (5 ns) with ``scan_en`` at 1 and every other input at 0.
Random bits enter every ``scan_in`` pin for 128 cycles more than the longest chain,
starting from the unknown state. ``scan_out[i]`` must equal the bit sent into
``scan_in[i]`` as many cycles earlier as chain i has flops, inverted when that number is
odd, because each SDFH flop drives only QN. For a failing chain the check reports the
delay and inversion at which the output does follow the input, if any.

Layout checks
~~~~~~~~~~~~~

The three layout checks have a make fragment of their own, ``scripts/layout.mk``. They
work in ``build/layout``, use three threads, and by default read the final database, its
SPEF and the sign-off report. While the routed database does not exist yet, you can point
them at an earlier one and let OpenROAD estimate the parasitics:

.. code-block:: sh

   make layout-checks                              # all three
   make check-clock-tree LAYOUT_ROUTED=build/flow/5_1_global.odb LAYOUT_PARASITICS=global
   make check-sram-hold LAYOUT_ROUTED=build/flow/4_cts.odb LAYOUT_PARASITICS=placement

``LAYOUT_PARASITICS`` names a SPEF file, or ``global`` or ``placement`` for the estimate
from global routes or from placement. A SPEF must annotate every net that has a load,
otherwise the session fails. Each OpenROAD session reads the cells of one corner alone,
because with both corners loaded OpenSTA gives ``axi_clk`` the source latency of one corner
and the network latency of the other. A session passes only when it exits with 0 and its
last line reports a pass, and each has 20 minutes.

Clock tree and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~

``check-clock-tree`` reads the placed database for its utilization alone, because the tree
is not built there, and then the routed database in func mode, once at SS and once at FF.
Utilization is printed as the cells and SRAMs over the core area, and as the cells over
the core area that the SRAM footprints leave free. Taps count as cells, fill and decap
cells are left out.

Latency is the latest rising clock arrival at the clock pin of each scan flop, taken as
``flow/clock.tcl`` takes it, so the figures of the check and of the clock tree reports
agree. For each clock the check prints the smallest, mean and largest latency, their
spread as the skew, and the setup and hold skew of ``report_clock_skew``. Note that
``report_clock_skew`` counts clock gate pins as sinks and includes uncertainty and CRPR,
so its figure is larger than the spread of the flops. Flops on ``axi_clk`` count for that
clock only.

A port register is a flop whose D input is fed from an input port, or whose output drives
an output port, through combinational logic alone. The check fails when a port register
arrives more than 30 ps from the mean arrival of its clock at either corner, and lists
each one with its offset. This covers DR-11 of Homer-ACQ design review.

For each SRAM the check also prints the arrival at its ``clk`` pin and its lead on the
mean arrival of the flops that launch its inputs, and fails when a lead lies outside the
specification's window, 10 to 40 ps at SS and 5 to 25 ps at FF (DR-8,
``doc/specification.rst``).

SRAM hold at FF
~~~~~~~~~~~~~~~

``check-sram-hold`` reads the routed database and its SPEF at FF, once in func mode and
once in shift mode. It takes the hold slack of the 138 address, data and control inputs
of each of the eight ``fakeram_256x128`` instances, and prints the worst slack of each
SRAM with the number of negative ones. It fails on any negative slack and on any input
without a hold check.

The check also counts the hold buffers of the flow, which ``repair_timing`` names
``hold`` followed by a number. DR-8 estimates about 1,104 of them, one for each SRAM
input. The count is reported, not judged.

In shift mode, with the kit's libraries, ``scan_en`` at 1 on the test enable of a clock
gate makes OpenSTA stop the clock there, so no SRAM input would have a hold check. The
check therefore removes the case value from the ``scan_en`` port and sets SE to 1 on
every scan flop instead, which leaves the gates passing the clock as they do in shift.
It also reads the flow's run-time copy of the sequential libraries, whose clock gate arcs
have no ``when`` condition (``doc/implementation.rst``), and the RVT logic libraries,
since the hold repair after routing swaps cells to RVT.

Static IR drop
~~~~~~~~~~~~~~

``check-ir`` reads the ``ir`` check of the sign-off report that ``make signoff`` writes.
It takes the worst drop of each rail from the items ``drop/VDD`` and ``drop/VSS`` and
fails when either exceeds 12.6 mV, which is 2% of the 0.63 V slow supply (DR-10). The
items give the drop as a share of the supply and in mV to three digits, and the check
judges the larger of the mV figure and the share taken at 0.7 V. It also fails when the
report, its ``ir`` check or a rail is missing, when an item cannot be read, and when the
report lists the routed database among its inputs with another checksum than the file
in the build.

Idle and full-load power
~~~~~~~~~~~~~~~~~~~~~~~~

Homer-ACQ runs only at link bring-up and after loss of lock, so its standard cells at idle
must draw at most 15% of their power at full load. ``check-power`` measures both from
the activity of the testbench's ``workload`` run on the final netlist. It works in
``build/power`` with at most three threads.

.. code-block:: sh

   make check-power
   make check-power POWER_ODB=build/flow/5_1_global.odb POWER_SPEF=global \
     POWER_NETLIST=NETLIST_OF_THAT_DATABASE

The check builds the unchanged testbench with Verilator on the netlist and the project's
SRAM model. The kit has cell models for RVT only, so the simulated copy of the netlist
names the RVT model for every LVT and SLVT cell, which has the same logic. A first run
must end with ``BENCH PASS`` and print the ``FIGURE`` lines of the windows:

================= ===================================================================
Window            From and to
================= ===================================================================
Full load         ``load_start_ns`` to ``load_end_ns``, the ten hypotheses of the
                  workload case from the end of the first settle time to the result
Idle              ``idle_start_ns`` to ``idle_end_ns``, 4 us after lock with the sample
                  bus live and ``STATUS`` polled
================= ===================================================================

Two more runs of the same binary then write one VCD each. The module
``tests/checks/power_window.sv`` stands beside the bench as a second top, opens the
trace at the start of its window and ends the run at the end. The trace holds the nets
of ``homer_acq_tb.dut`` and the pins of its cells. Verilator 5.046 records no falling
edge of the bench's clock, so the module writes the same value back at every fall to
make it visible. The check counts the ``core_clk`` edges in each VCD and fails when they
differ from two per period by more than two.

OpenROAD reads the database, ``constraints/func.sdc`` with propagated clocks, the SPEF
(or parasitics estimated from the global routes when ``POWER_SPEF`` is ``global``) and
the typical NLDM libraries of LVT, SLVT and RVT (the hold repair after routing swaps
cells to RVT, and the clock gates are RVT) and the SRAM. Each window
gets its own session, which reads its VCD with the scope ``homer_acq_tb/dut`` and runs
``report_power``. Standard-cell power is the total without the macro group, and the
macro group must equal the sum of the eight SRAMs, which is printed as well. The check
fails when fewer than 90% of the pins are annotated from the VCD, because a wrong scope
leaves every pin at default activity without an error. It also fails when the database
and the netlist differ in their cell count, when the idle window does not follow the
load window, and on any line of the power or annotation report that it cannot read.

In run clean-7 the check ran on the routed netlist with its SPEF (``make signoff``):

============================ =========== ========= ========================
Window                       Standard    SRAMs     Pins annotated
                             cells (mW)  (mW)
============================ =========== ========= ========================
Full load (408 to 43,345 ns) 22.303      25.300    98.6%
Idle (43,489 to 47,501 ns)   2.074       25.238    98.6%
============================ =========== ========= ========================

The idle ratio is 9.30%. In run clean-signoff, with the earlier layout, the check took
31 minutes on three threads, of which Verilator took 9 minutes to build and OpenROAD
11 minutes to read the activity of both windows.
The figures are from a zero-delay simulation, so glitch power is not counted, and the
SRAM figures rest on the typical view of the macro alone.

Hand-off views
~~~~~~~~~~~~~~

``make check-views`` (``scripts/check_views.sh`` and ``scripts/check_views.tcl``) reads
the views in ``build/flow/views``, or in the folder named by ``VIEWS_CHECK_DIR``, back in
fresh OpenROAD sessions. It first reads the routed netlist, each mode's SDC and the SPEF
of SS and FF, stops on any constraint that matches nothing or any loaded net without
parasitics, and reports the worst setup and hold slack of each port group. It then times,
at SS and at FF, a generated top that instantiates the block by its abstract and its late
and early models (read with ``-max`` and ``-min``) behind a three-stage clock tree, with
propagated clocks, the top's 5% derates and the lines that keep them off the block, as
Homer-ACQ integration notes, section Using the models, tell an integrator to. The flat
session times the routed netlist with the SPEF and the func SDC and its derates in the
same conditions at the pins. The check fails when an arc, taken for each edge at the
pin, exists on one side only, is more than 1 ps optimistic
(``VIEWS_CHECK_TOLERANCE_PS``) or more than 15 ps pessimistic
(``VIEWS_CHECK_PESSIMISM_PS``); the earliest change of outputs driven from another
output's net is judged for optimism only. On the models of release 1.2 (run rel-12) it
passes with 0.5 ps at SS and 0.2 ps at FF at most. On the models of release 1.1 it failed
on all 1,836 arcs of each corner, up to 69.0 ps optimistic at SS (``runs/views.rst``).
The check of releases 1.0 and 1.1 judged one model a corner against flat timing without
derates, with 10 ps of tolerance, and failed on the models that clean-7's flow wrote.

The sign-off check ``rebuilt`` holds ``views/homer_acq.lef`` and both models in
``views/`` to the ones in ``build/flow/views``. ``signoff run signoff/homer_acq.toml
--only rebuilt --out build/signoff/rebuilt`` passed on the clean-7 views (3 of 3 items).
With the FF model's setup constraint of ``disp_ready`` moved by 5 ps in ``views/`` it
failed, naming that entry (-39.03414 against -44.03414).

Faults that the layout checks catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each layout check was run once on a damaged input in ``build/layout`` or ``build/power``
and failed on it. ``check-clock-tree`` failed on a database cut short (OpenROAD exits
with 139), on a SPEF with 27 loaded nets of ``u_regs`` removed, and on a missing
``6_final.odb``. ``check-sram-hold`` failed on the database after the tree with the 215
hold buffers ahead of ``u_s0`` removed (57 negative inputs, worst -20.4 ps), where the
unchanged database passes, and when its sessions were given five seconds. ``check-ir``
failed on hand-made reports with a rail over 12.6 mV, with only the share given (1.85%,
12.95 mV), without ``VSS``, with an unreadable item, without the ``ir`` check, with
broken JSON, with a missing file and with another checksum of the database.
``check-power`` failed when the idle window was set to the load window and when the VCD
was read with a wrong scope (0 of 149,480 pins annotated).

Limits of the own checks
~~~~~~~~~~~~~~~~~~~~~~~~

The gating check counts structure, not activity. The unknown-output check judges one
stimulus with a single hypothesis. The reset check peeks only at flops with a public name
in the RTL, and its netlist part relies on constant propagation, which can miss a reset
that only a full proof would find. The scan shift check trusts the chain lengths of the
report, tests shift only, and does not capture.

The clock tree check takes the latest arrival with the late derate, while the SDC's
``at_mean_arrival`` takes the midpoint of early and late latency, so the two means differ
by a few percent of the latency. Its port registers are found in func mode only. The SRAM
hold check in shift mode rests on SE being set on the flops instead of the port. The IR
check trusts the sign-off solver and the workload's power, and judges only the worst
point of each rail, which sign-off feeds over every M9 pin shape rather than from bump
positions. The power check was not tried with a missing tool or file or with a time-out.

Continuous integration
----------------------

CI runs ``make ci`` (``.ci/run``). It runs two lanes side by side, each stopping at its
first failure, prefixes every line with the name of its lane, and ends with a line
``ci: N passed, N failed`` over the lanes. It fails when either lane fails.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Lane
     - Steps, in order
   * - ``ci-function``
     - ``make check-cases``. The unit benches ``unit-datapath``, ``unit-control`` and
       ``unit-survivors`` on three jobs. ``make signoff-ci``, the sign-off's lock, design,
       bench, coverage and mutants checks on six jobs into ``build/signoff/ci``.
       ``make check-xprop``.
   * - ``ci-layout``
     - Synthesis. Then the floorplan and global placement with the repair and the shift
       check, beside ``check-gating`` and ``check-reset-gates`` on ``1_synth.v``. Then
       ``flow-check``, ``flow-early`` (``signoff run --early`` on ``3_place.odb``) and
       ``check-scan-shift`` on the placed netlist, side by side.

You can run other lanes the same way, for example ``make ci CI_LANES="check-cases
no-such-target"``, which was tried once and ended with ``ci: no-such-target failed``,
``ci: 1 passed, 1 failed`` and exit code 2, after the other lane had passed.

``make bench`` is not part of CI, because the sign-off's bench check runs the same eleven
runs. OpenROAD keeps its eight threads in placement, since a different thread count can
change the placed result. The placement stage is the longest step, so the layout lane sets
the time of a CI run.

Runs ci-verif and ci-verif-2 are ``make ci`` through ``.ci/run``, each in a fresh clone
with an empty build folder, of commits ``731acbf`` and ``83ce9a6``. Both passed. Runs of
other worktrees kept four to seven cores busy beside them (load average 7 to 23), so the
times below are upper bounds for a machine that runs CI alone.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Step
     - ci-verif (s)
     - ci-verif-2 (s)
     - Result in both
   * - Synthesis
     - 121
     - 112
     - 38,947 cells
   * - Floorplan
     - 38
     - 48
     - utilization 52.9%
   * - Global placement
     - 651
     - 605
     -
   * - Repair and shift check
     - 180
     - 136
     - 39,498 cells, 53.9% after placement, worst setup slack +123.6 ps (estimated
       parasitics, ideal clocks)
   * - Floorplan check
     - 14
     - 7
     - 9 of 9
   * - Early sign-off, its sdc check
     - 81
     - 64
     - placement, sdc, constrained and exceptions passed
   * - Scan shift
     - beside the two above
     - beside the two above
     - 16 chains of 341 or 342 flops
   * - Function lane
     - about 710
     - 665
     - mutants 28 of 30 and 18 of 20
   * - Whole ``make ci``
     - 1,090
     - 973
     - ``ci: 2 passed, 0 failed``

In both runs mutant 8 survived again, with 16, 94 and 105, so the count was 28 of 30.
Run ci-9, ``.ci/run`` with an empty ``HOME`` in a fresh clone of commit ``118db8d`` on
15 cores, passed both lanes in 623 s (``ci: 2 passed, 0 failed``). On the replaced
machine, runs ci-12 (commit ``e31d0ec``, with the flow of run clean-12 beside it) and
ci-13 (commit ``64db997``, alone) passed in 596 s and 753 s. Run ci-14, ``.ci/run`` with
an empty environment (``env -i``) in a fresh clone of commit ``85a920a``, passed both lanes
in 533 s. Run ci-15, ``.ci/run`` in a fresh clone of commit ``7ea90f2`` with an empty
``HOME`` and only ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` kept, on a slower machine and
beside a layout build, passed both lanes in 904 s. Run ci-16, the same on commit
``5f7d070`` with no other run on the machine, passed both lanes in 720 s.
Run ci-17, the same on commit ``2aa6371`` (the records of run clean-18 and the empty
``signoff/pending``), beside the release run on the clean-18 build, passed both lanes in
901 s. Run ci-18 on commit ``a166b61`` passed both lanes in 801 s, and run ci-19 on commit
``472cb8e`` (the models of release 1.2, their check and the clock breakdown scripts)
passed both lanes in 872 s. Run ci-20 on commit ``027516d`` (the tree of run tree-e, the
own output drivers and their records) passed both lanes in 1,105 s, beside other runs on
the machine. Run ci-21 on commit ``b99056e`` (the hold trim, the setup margin at global
route and the own check of the output drivers) passed both lanes in 725 s, beside the
hold repair's sessions of run dev-19. Run ci-22 on commit ``43e9048`` (the models and
records of run dev-19) passed both lanes in 663 s. Run ci-23 on commit ``ed64c6d`` (clean-19's
``runs/signoff.csv``), beside the release run on the clean-19 build and the end of
clean-19's own checks, passed both lanes in 1,035 s. Run ci-24 on commit ``928f22d`` (the records of
release 1.3) passed both lanes in 635 s with no other run on the machine.
The lock check had no locked copy beside the clones and was not applicable. The placed
timing report of the two runs is the same.
