# Homer-ACQ

Homer-ACQ is the timing, frequency and dispersion acquisition engine of an 800G coherent
DSP. It captures windows of dual-polarization samples from the bulk dispersion equalizer,
correlates each window against itself 16 samples later over two timing offsets a cycle,
accumulates the correlation over four captures for each of up to 256 dispersion
hypotheses, and reports the best hypothesis with its timing offset (1/64 sample) and
frequency offset. It is one flat ASAP7 block, `homer_acq`, with eight `fakeram_256x128`
SRAMs, a 1.125 GHz core clock and an AXI4-Lite slave on the core clock divided by two.

![Routed design](runs/route.png)

The status and the targets table below are those of the released design, release 1.2,
whose layout is that of run clean-18. The flow of this commit builds a new layout, that of
run dev-19, which is not signed off yet (Closed and open, below).

**Status of release 1.2: signed off.** Run clean-18 is one `make signoff SIGNOFF_ARGS=--record` in a
fresh clone of commit `f422491` (whose flow is that of `7ea90f2`) with an empty build
folder (296 minutes on 15 cores). It built the level from the RTL to GDS and the views and
ended `SIGNOFF PASS homer_acq: 29 passed` in func and shift at SS, TT and FF, and every own
check passed, `check-clock-tree` with the SRAM clock lead of DR-8 included
(`runs/signoff.rst`, `runs/clock.rst`). Setup +21.2 ps at SS; hold +4.4 ps at FF, +12.8
ps at TT, +11.9 ps at SS; 0 router and DRC markers judged, LVS pass; IR 9.23 mV; power
82.126 mW; SLVT 7.96%; idle 10.53% of full load; all eight SRAM leads inside both windows
(`u_s2` +13.6 ps at SS and +23.3 ps at FF, 1.7 ps inside); mutants 29 of 30 and 18 of 20.
`signoff/pending` is empty. Clean-18 equals development run dev-17 byte for byte in the
routed layout, and the timing models then in `views/` (committed from dev-17) equal the
ones clean-18 built. Release 1.1 is the build of clean-18: the release run
(`signoff run signoff/homer_acq.toml --release`) on that build, with the clone at commit
`2aa6371`, ended `SIGNOFF PASS homer_acq: 30 passed` with the `record` check passing.
Release 1.0 was the build of run clean-12 (commit `64db997`).

**Release 1.2** is the current release: the layout of clean-18 with new timing models.
Run rel-12 built an early and a late model a corner (`views/homer_acq_ss.lib`,
`homer_acq_ss_early.lib`, and the same at FF) from clean-18's final database, whose
`6_final.def` and `6_final.gds` it used byte for byte, and `make check-views` found every
judged arc within 0.5 ps of flat timing with the block's derates on the optimistic side
(`runs/views.rst`). In a fresh clone of commit `e921614` on that build, `make signoff
SIGNOFF_ARGS=--release` ended `SIGNOFF PASS homer_acq: 30 passed` with `record` passing
and every own check passing (`runs/signoff.rst`, run release-12, `doc/release_notes.rst`).

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps | setup met at SS, TT and FF in both modes after routing (sign-off, extracted): +21.2 ps in func at SS, +145.5 ps at TT, +210.2 ps at FF; shift +2,526.7 ps at SS | clean-18, `runs/signoff.rst` |
| Hold | no violation | met at every corner in both modes: +4.4 ps at FF, +12.8 ps at TT, +11.9 ps at SS | clean-18 |
| Throughput | at most 1,152 + 8,192 / LANES cycles a hypothesis (5,248 at 2 lanes) | 4,562 cycles at 2 lanes | bench run `test=workload`, clean-18 |
| Size | about 50,000 placed cells | 44,688 cells after routing without taps and fill | clean-18 |
| Starting utilization | 53% | 52.9% at the floorplan, 53.9% after placement, 55.9% after routing | `make check-clock-tree`, clean-18 |
| Outline | at most 32,721 um2, 1.39 to 1.41 high to 1 wide | die 152.82 x 214.11 um, 32,720 um2, 1.401 | sign-off `goals`, clean-18 |
| Scan | 16 chains, full scan | 5,457 flops on 16 chains of 341 or 342, shift simulated at 200 MHz on the routed netlist (`make check-scan-shift`) | clean-18 |
| Control outputs after reset | never unknown | no unknown control output over 5,206 cycles of a four-state run from unknown power-up (`make check-xprop`) | clean-18 |
| Reset through closed clock gates (DR-3) | every reset flop at its reset value, then a run completes | seeds 1 to 4 pass on the RTL with every gate enable forced to 0; on `1_synth.v`, every clock gate in front of a reset flop is held open by the registered reset, the gate that makes `axi_clk` exempt (`make check-reset-gates`) | clean-18 |
| SLVT share | at most 28% of cells | 7.96% of the routed netlist (3,558 of 44,688) | `make check-gating`, clean-18 |
| Clock gating | at least 90% of flops behind gates | 99.08% (5,407 of 5,457) on the routed netlist | `make check-gating`, clean-18 |
| Port register skew | within 30 ps of the mean arrival (DR-11) | sign-off: 19.8 ps on `core_clk` against its 44.5 ps, 12.3 ps on `axi_clk`; own check: every port register within 19.4 ps at SS and 18.8 ps at FF | clean-18 |
| Clock insertion | | `core_clk` 410.4 to 479.5 ps at SS (mean 458.0), 254.0 to 293.9 ps at FF (mean 275.1); `axi_clk` 443.7 to 466.0 ps at SS; clock pin slew 51.8 ps at TT against 60 ps | `make check-clock-tree`, clean-18 |
| Slew | 0.32 ns | no pin over, worst 0.2612 ns at SS and 0.2419 ns at FF (clean-9: 2 `scan_en` pins at 0.3242 ns at FF) | sign-off `electrical`, clean-18 |
| SRAM hold at FF (DR-8), estimate | no violation, clock 10 to 40 ps ahead at SS and 5 to 25 ps at FF | no SRAM input negative at FF (worst +5.2 ps, `u_s0` `wd_in[126]`); lead +13.6 to +27.7 ps at SS and +15.0 to +23.3 ps at FF, all eight inside both windows (`u_s2` 1.7 ps inside at FF) | `make check-sram-hold`, `make check-clock-tree`, clean-18 |
| Hold buffers | about 1,104 planned for the SRAM inputs | 3,134 in the routed database, 8 of them added by the repair after routing (5,975 in clean-7) | `make check-sram-hold`, clean-18 |
| Static IR drop (DR-10) | 12.6 mV per rail | VDD 9.23 mV, VSS 5.37 mV (1.32% and 0.77%), fed over every M9 pin shape, not from bump positions | sign-off `ir`, `make check-ir`, clean-18 |
| Idle power | at most 15% of full load | 10.53%: standard cells 2.596 mW idle, 24.660 mW at full load at TT with the routed parasitics; with the SRAMs (estimates) 27.83 mW idle and 49.96 mW at full load | `make check-power`, clean-18 |
| DRC, LVS, antennas | clean | DRC: 0 markers in the judged rules (71 of 352 windows); LVS: pass; 0 router markers; the kit has no antenna rules | clean-18 |
| Function | bit-exact against the reference model | 11 of 11 bench runs pass on the RTL and on the synthesized and routed netlists; coverage 99.7% of lines, 99.0% of branches; mutants 29 of 30 and 18 of 20 control (28 of 30 in clean-12 and dev-17, where the proof of the equivalent mutant 8 did not end), each survivor killed by a unit bench or shown equivalent (`doc/verification.rst`) | clean-18 |

Figures through SRAM pins rest on the typical-only SRAM model and are estimates: setup
and hold of paths that start or end at an SRAM, the SRAM hold at FF and its clock lead,
and the SRAM part of the power. The RTL is that of commit `020b8b8`. The layout figures
come from run clean-18 (`runs/signoff.rst`, `runs/clock.rst`); the hold repair's
derivation is in `runs/eco.rst`.

## RTL freeze

The RTL (`rtl/` and the SRAM model `sim/fakeram_256x128.v`) is frozen at commit
`020b8b8`. No sign-off since called for an RTL change: the bench, the gate-level
simulation of the routed netlist, equivalence, structure, crossings and coverage pass, and
no open item remains. A later RTL change needs a reason from a report, a
review finding or a failing test.

## Closed and open

Closed: the specification and interface, the reference model and its cases, the RTL at
full size with `LANES = 2`, the testbench with every run passing, coverage, mutants, the
constraints of both modes, the flow from RTL to GDS and the views, hold after routing at
every corner, the port register window, the slew of the `scan_en` nets, the clock
structure (a tree balanced through copies of each clock gate, 3,134 hold buffers against
5,975) and the SRAM clock lead of DR-8 (the sixth attempt, the pin-stage move of commit
`7ea90f2`). In the whole sign-off of run clean-18, 29 checks pass: lock, rebuilt, size,
structure, design, parasitics, electrical, slack, corners, grid, crossings, equiv,
placement, lvs, macros, routing, coverage, bench, power, exceptions, constrained, clocks,
sdc, rtl, gatesim, ir, drc, mutants and goals; `record` is not applicable in a run with
`--record`.

Open: nothing in `signoff/pending`, which is empty. `signoff` has shown no fault of its
own, so no item is open for the tool. Weaknesses that pass but stand listed: hold at FF is
+4.4 ps against the repair's +8 ps aim; the `u_s2` lead lies 1.7 ps inside its FF window;
the SRAM model is typical-only, so SRAM path figures are estimates; the models' arcs of
`s_axi_rdata[18]` to `[30]` (but `[22]`) hold only up to 5 fF on `s_axi_rdata[17]` and
`[22]`, and their earliest change is drawn up to 31.6 ps early; the IR drop is fed over every M9 pin shape (a lower bound); DRC is
judged on 71 of 352 windows; the proof of the equivalent mutant 8 does not always end
within its time limit (`doc/integration.rst`, What is not signed off).

Open work after release 1.2: a clock network with less insertion and power (release 1.3).
The flow of this commit is that of run dev-19 (`runs/clock.rst`, Run dev-19): the tree of
run tree-e (a unit gate copy beside each enable gate copy with no tree below it, LVT clock
gates, `BUFx4` padding with no dummy loads, delay cells for the hold repair, an own driver
for each output port), setup repaired to +25 ps at global route, the hold repair after
routing aimed at +12 ps at FF, and a hold trim by swaps alone on the repaired route
(`make flow-hold`). Dev-19 is a development build from the RTL with an empty build folder,
not a clean-checkout run. On it, `make signoff` (without `--record`) ended `SIGNOFF FAIL
homer_acq (not signed off): 29 passed; failed: record`: `record` compares with
`runs/signoff.csv` of clean-18 and found cell area (5,816.3 against 6,014.6 um2) and power
(79.315 against 82.126 mW) beyond their bounds, because the block changed; every other
check passed, `rebuilt` with the models of dev-19, which `views/` now holds. Its figures
against clean-18: mean `core_clk` insertion 356.8 ps at SS (458.0) and 214.0 ps at FF
(275.1); clock network 5.165 mW (7.437) and standard cells 21.85 mW (24.66) at full
load; 1,563 hold cells (3,142); hold +10.1 ps at FF in
both modes (+4.4); setup +20.4 ps at SS (+21.2); every SRAM lead inside both windows with
6.6 ps or more to spare; every own check of `make signoff` passed, the new `make
check-output-drivers` among them (`runs/signoff.rst`). Each of the six aims of release 1.3
is met on dev-19. Release 1.3 is not made: it needs one `make
signoff SIGNOFF_ARGS=--record` from a clean checkout of this flow, which renews
`runs/signoff.csv`, and a release run. Release 1.2 stays the released design and builds
from commit `ae32d55`; a `make signoff` from this commit builds the dev-19 layout, not
that of release 1.2.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, and the tools
it drives: OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the
OpenROAD flow's ASAP7 platform in `$FLOW_HOME`. Python 3 runs the reference model.

| Command | What it does |
|---|---|
| `make ci` | the test command: everything CI runs, in two lanes side by side (9 to 19 minutes on 15 cores, runs ci-12 to ci-22) |
| `make check-cases` | regenerates the test cases from the reference model and compares them |
| `make bench` | builds the testbench with Verilator and runs its eleven runs |
| `make unit-datapath unit-control` | unit benches |
| `make flow-place` | synthesis, floorplan, power grid, scan and global placement into `build/flow/` |
| `make flow-check` | holds the placed design to the floorplan and scan targets |
| `make flow-early` | `signoff run --early` on the placed database |
| `make flow-final` | the clock tree, routing, the hold repair after routing with the SRAM pin-stage move, the SRAM clock lead trim, the final database and the GDS |
| `make views` | the hand-off views from the final database into `build/flow/views/` (`doc/integration.rst`); `make views-commit` copies the abstract and models into `views/` |
| `make check-views` | times the models in a small top with its own tree and derates, as the integration notes say, and judges every port arc against flat timing (`runs/views.rst`) |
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
- `doc/integration.rst`: the hand-off views and how to integrate the block
- `doc/release_notes.rst`: releases 1.2, 1.1 and 1.0, their figures, views and known limitations
- `views/`: the abstract and the early and late timing models at SS and FF of release 1.2
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/pending`: what is not met yet, with its figure
