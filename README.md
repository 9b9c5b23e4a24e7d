# Homer-ACQ

Homer-ACQ is the timing, frequency and dispersion acquisition engine of an 800G coherent
DSP. It captures windows of dual-polarization samples from the bulk dispersion equalizer,
correlates each window against itself 16 samples later over two timing offsets a cycle,
accumulates the correlation over four captures for each of up to 256 dispersion
hypotheses, and reports the best hypothesis with its timing offset (1/64 sample) and
frequency offset. It is one flat ASAP7 block, `homer_acq`, with eight `fakeram_256x128`
SRAMs, a 1.125 GHz core clock and an AXI4-Lite slave on the core clock divided by two.

![Routed design](runs/route.png)

**Status: not signed off.** Run clean-7 built the level from a clean checkout with an
empty build folder to GDS and the views in one `make signoff SIGNOFF_ARGS=--record`, at
commit `36b2b72`, and ran the whole sign-off on it in both modes (`runs/signoff.rst`).
It ended `SIGNOFF OPEN`: 27 checks pass, and the one open item is hold on a few scan and
comparison inputs fed by `cand_metric` flops, worst -6.1 ps at FF (5 endpoints), -4.0 ps
at TT and -2.4 ps at SS, in both modes. Setup is met at every corner. Routing, DRC and LVS
are clean. The own port skew check, stricter than the sign-off's, reads two port
registers up to 0.5 ps beyond its 30 ps at SS. Both stand in `signoff/pending`.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps | setup met at SS, TT and FF in both modes after routing (sign-off, extracted), worst +34.1 ps in func at SS | clean-7, `runs/signoff.rst` |
| Hold | no violation | 5 endpoints at FF (worst -6.1 ps), 2 at TT (-4.0 ps), 1 at SS (-2.4 ps), the same in func and shift, all fed by `cand_metric` | clean-7 |
| Throughput | at most 1,152 + 8,192 / LANES cycles a hypothesis (5,248 at 2 lanes) | 4,562 cycles at 2 lanes | bench run `test=workload`, clean-7 |
| Size | about 50,000 placed cells | 46,674 cells after routing without 6,121 taps and 360,378 fill cells | clean-7 |
| Starting utilization | 53% | 52.9% at the floorplan, 53.9% after placement, 56.0% after routing | `make check-clock-tree`, clean-7 |
| Outline | 1.4 high to 1 wide | die 152.8 x 214.1 um, 1.401 | `runs/place.rst` |
| Scan | 16 chains, full scan | 5,457 flops on 16 chains of 341 or 342, shift simulated at 200 MHz on the routed netlist (`make check-scan-shift`) | clean-7 |
| Control outputs after reset | never unknown | no unknown control output over 5,206 cycles of a four-state run from unknown power-up (`make check-xprop`) | clean-7 |
| Reset through closed clock gates (DR-3) | every reset flop at its reset value, then a run completes | seeds 1 to 4 pass on the RTL with every gate enable forced to 0 (25 core and 6 AXI reset checks each); on `1_synth.v`, constant propagation shows every clock gate in front of the 106 core and 63 AXI reset flops held open by the registered reset, the gate that makes `axi_clk` exempt (`make check-reset-gates`) | clean-7 |
| SLVT share | at most 28% of cells | 7.5% of the routed netlist | `make check-gating`, clean-7 |
| Clock gating | at least 90% of flops behind gates | 99.1% (5,407 of 5,457) on the routed netlist | `make check-gating`, clean-7 |
| Port register skew | within 30 ps of the mean arrival (DR-11) | sign-off: 33.9 ps on `core_clk` against its 44.5 ps, 26.3 ps on `axi_clk`; own check: 2 `core_clk` registers at +30.5 ps at SS, all within +18.5 ps at FF | clean-7 |
| Clock insertion and skew | | `core_clk` 401 to 464 ps at SS (mean 431), 232 to 281 ps at FF; `axi_clk` 475 to 528 ps at SS; clock pin slew 49.9 ps at TT against 60 ps | `make check-clock-tree`, clean-7 |
| SRAM hold at FF (DR-8) | no violation, clock about 25 ps ahead | no SRAM input negative (worst +2.9 ps); lead -9.3 to +40.3 ps at SS, lowest at `u_s3`; 5,975 hold buffers against about 1,104 planned | `make check-sram-hold`, clean-7 |
| Static IR drop (DR-10) | 12.6 mV per rail | VDD 8.20 mV, VSS 4.52 mV (1.17% and 0.65%), fed over every M9 pin shape, not from bump positions | sign-off `ir`, `make check-ir`, clean-7 |
| Idle power | at most 15% of full load | 9.3%: standard cells 2.07 mW idle, 22.30 mW at full load at TT with the routed parasitics (SRAMs 25.2 and 25.3 mW beside) | `make check-power`, clean-7 |
| DRC, LVS, antennas | clean | DRC: 0 markers in the judged rules (71 of 352 windows); LVS: pass; 0 router markers; the kit has no antenna rules | clean-7 |
| Function | bit-exact against the reference model | 11 of 11 bench runs pass on the RTL and on the synthesized and routed netlists; coverage 99.7% of lines, 99.0% of branches; mutants 28 of 30 and 18 of 20 control | clean-7 |

The RTL is that of commit `020b8b8`. The layout figures come from run clean-7, the flow of
commit `36b2b72` built from a clean checkout in one `make signoff` (`runs/backend.rst`,
`runs/signoff.rst`). Later commits change documents, run records and `signoff/pending`
only.

## RTL freeze

The RTL (`rtl/` and the SRAM model `sim/fakeram_256x128.v`) is frozen at commit
`020b8b8`. The first whole sign-off on the routed layout called for no RTL change: the
bench, the gate-level simulation of the routed netlist, equivalence, structure,
crossings and coverage pass, and every open item is in the layout. A later RTL change
needs a reason from a report, a review finding or a failing test. Coverage is part of CI
(`make signoff-ci`).

## Closed and open

Closed: the specification and interface, the reference model and its cases, the RTL at
full size with `LANES = 2`, the testbench with every run passing, coverage, mutants, the
constraints of both modes, and the flow from RTL to GDS and the timing models, built from
a clean checkout in one `make signoff`. `signoff run --early` passes on the placed
database. In the whole sign-off of run clean-7, 27 checks pass: lock, design, bench,
coverage, mutants, goals, gatesim, equiv, rtl, structure, crossings, size, placement,
macros, grid, routing, drc, lvs, corners, parasitics, clocks, electrical, sdc,
constrained, exceptions, power and ir.

Open, each in `signoff/pending`: hold on the scan and comparison inputs fed by
`cand_metric` (worst -6.1 ps at FF), which the hold repair after routing could not mend
without new buffers, and two port registers 0.5 ps outside the own check's 30 ps window at
SS. `signoff` has shown no fault of its own, so no item is open for the tool.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, and the tools
it drives: OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the
OpenROAD flow's ASAP7 platform in `$FLOW_HOME`. Python 3 runs the reference model.

| Command | What it does |
|---|---|
| `make ci` | the test command: everything CI runs |
| `make check-cases` | regenerates the test cases from the reference model and compares them |
| `make bench` | builds the testbench with Verilator and runs its eleven runs |
| `make unit-datapath unit-control` | unit benches |
| `make flow-place` | synthesis, floorplan, power grid, scan and global placement into `build/flow/` |
| `make flow-check` | holds the placed design to the floorplan and scan targets |
| `make flow-early` | `signoff run --early` on the placed database |
| `make views` | the clock tree, routing, fill, the hold repair after routing, the final database, GDS and timing models |
| `make signoff` | builds the level to GDS where inputs have changed, runs `signoff run` with the own checks beside it, and prints what passed and what failed; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make checks`, `make layout-checks`, `make check-power` | the project's own checks (`doc/verification.rst`) |

Make `build/` a link to a folder outside the checkout before you start, for example
`ln -s /var/cache/homer_acq/build build`. A stage is rebuilt when the content of its
inputs changes.

## Documents

- `doc/specification.rst`: the design, its arithmetic, floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and the outcome of concurrent requests
- `doc/verification.rst`: the reference model, the test cases and the testbench
- `doc/implementation.rst`: constraints and flow
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/pending`: what is not met yet, with its figure
