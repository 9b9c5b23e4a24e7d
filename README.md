# Homer-ACQ

Homer-ACQ is the timing, frequency and dispersion acquisition engine of an 800G coherent
DSP. It captures windows of dual-polarization samples from the bulk dispersion equalizer,
correlates each window against itself 16 samples later over two timing offsets a cycle,
accumulates the correlation over four captures for each of up to 256 dispersion
hypotheses, and reports the best hypothesis with its timing offset (1/64 sample) and
frequency offset. It is one flat ASAP7 block, `homer_acq`, with eight `fakeram_256x128`
SRAMs, a 1.125 GHz core clock and an AXI4-Lite slave on the core clock divided by two.

![Routed design](runs/route.png)

The status and the targets table below are those of the released design, release 1.3,
whose layout is that of run clean-19.

**Status of release 1.3: signed off.** Run clean-19 is one `make signoff SIGNOFF_ARGS=--record` in a
fresh clone of commit `a2ddaa7` (whose flow is that of `41d4742`) with an empty build
folder (03:14 to 08:01, 287 minutes on 15 cores). It built the level from the RTL to GDS and the views and ended
`SIGNOFF PASS homer_acq: 29 passed` in func and shift at SS, TT and FF, and every own check
passed, `check-clock-tree` with the SRAM clock lead of DR-8 and `check-output-drivers`
included (`runs/signoff.rst`, `runs/clock.rst`). Setup +20.4 ps at SS; hold +10.1 ps at FF,
+17.8 ps at TT, +26.7 ps at SS; 0 router and DRC markers judged, LVS pass; IR 7.49 mV;
power 79.315 mW, of which 5.165 mW in the clock network; mean `core_clk` insertion 356.8 ps
at SS; 1,563 hold cells; SLVT 7.77%; idle 7.65% of full load; all eight SRAM leads inside
both windows with 6.5 ps or more to spare; every output port driven on its own net.
`signoff/pending` is empty. Release 1.3 is the build of clean-19: the release run,
`signoff run signoff/homer_acq.toml --release` in a fresh clone of commit `ed64c6d` (which
commits clean-19's `runs/signoff.csv`) on the clean-19 build, ended `SIGNOFF PASS homer_acq: 30 passed; not applicable: frozen, antenna, levels, faults` with
the `record` check passing (`runs/signoff.rst`, `doc/release_notes.rst`).
Release 1.2 (the layout of run clean-18 with the timing models of run rel-12) builds from
commit `ae32d55`, release 1.1 from `a166b61`, and release 1.0 was the build of run clean-12
(commit `64db997`).

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps | setup met at SS, TT and FF in both modes after routing (sign-off, extracted): +20.4 ps in func at SS, +155.1 ps at TT, +212.4 ps at FF; shift +2,521.4 ps at SS | clean-19, `runs/signoff.rst` |
| Hold | no violation | met at every corner in both modes: +10.1 ps at FF, +17.8 ps at TT, +26.7 ps at SS | clean-19 |
| Throughput | at most 1,152 + 8,192 / LANES cycles a hypothesis (5,248 at 2 lanes) | 4,562 cycles at 2 lanes | bench run `test=workload`, clean-19 |
| Size | about 50,000 placed cells | 42,536 cells after routing without taps and fill | clean-19 |
| Starting utilization | 53% | 52.9% at the floorplan, 53.9% after placement, 55.3% after routing | `make check-clock-tree`, clean-19 |
| Outline | at most 32,721 um2, 1.39 to 1.41 high to 1 wide | die 152.82 x 214.11 um, 32,720 um2, 1.401 | sign-off `goals`, clean-19 |
| Scan | 16 chains, full scan | 5,457 flops on 16 chains of 341 or 342, shift simulated at 200 MHz on the routed netlist (`make check-scan-shift`) | clean-19 |
| Control outputs after reset | never unknown | no unknown control output over 5,206 cycles of a four-state run from unknown power-up (`make check-xprop`) | clean-19 |
| Reset through closed clock gates (DR-3) | every reset flop at its reset value, then a run completes | seeds 1 to 4 pass on the RTL with every gate enable forced to 0; on `1_synth.v`, every clock gate in front of a reset flop is held open by the registered reset, the gate that makes `axi_clk` exempt (`make check-reset-gates`) | clean-19 |
| SLVT share | at most 28% of cells | 7.77% of the routed netlist (3,303 of 42,536) | `make check-gating`, clean-19 |
| Clock gating | at least 90% of flops behind gates | 99.08% (5,407 of 5,457) on the routed netlist | `make check-gating`, clean-19 |
| Port register skew | within 30 ps of the mean arrival (DR-11) | sign-off: 14.8 ps on `core_clk` against its 44.5 ps, 11.5 ps on `axi_clk`; own check: every port register within 13.2 ps at SS and 13.0 ps at FF | clean-19 |
| Clock insertion | release 1.3 aim: mean at most 380 ps at SS | `core_clk` 321.9 to 376.5 ps at SS (mean 356.8), 192.9 to 227.9 ps at FF (mean 214.0); `axi_clk` 340.9 to 367.2 ps at SS; clock pin slew 50.6 ps at TT against 60 ps | `make check-clock-tree`, clean-19 |
| Clock network power | release 1.3 aim: at most 6.3 mW at full load | 5.165 mW at TT on the workload (sign-off `power`), 7.437 mW in release 1.1 | clean-19, `runs/clock.rst` |
| Slew | 0.32 ns | no pin over, worst 0.3117 ns at SS (`u_capture.beat_data[210]_reg/SI`) and 0.3064 ns at FF | sign-off `electrical`, clean-19 |
| SRAM hold at FF (DR-8), estimate | no violation, clock 10 to 40 ps ahead at SS and 5 to 25 ps at FF | no SRAM input negative at FF (worst +14.5 ps, `u_s3` `addr_in[0]`); lead +19.5 to +28.7 ps at SS and +11.5 to +18.4 ps at FF, all eight inside both windows with 6.5 ps or more to spare | `make check-sram-hold`, `make check-clock-tree`, clean-19 |
| Hold cells | release 1.3 aim: at most 1,600 | 1,563: 14 SRAM, 358 input port, 36 scan, 1,155 data (1,529 `HB4xp67` from the tree stage, 34 `BUFx2` from the repair after routing); 3,142 in release 1.1 | `scripts/hold_buffer_classes.tcl`, clean-19 |
| Output drivers | no output pin's net feeds another output port | every output port has a driver of its own | `make check-output-drivers`, clean-19 |
| Static IR drop (DR-10) | 12.6 mV per rail | VDD 7.49 mV, VSS 4.72 mV (1.07% and 0.67%), fed over every M9 pin shape, not from bump positions | sign-off `ir`, `make check-ir`, clean-19 |
| Idle power | at most 15% of full load | 7.65%: standard cells 1.670 mW idle, 21.851 mW at full load at TT with the routed parasitics; with the SRAMs (estimates) 26.91 mW idle and 47.15 mW at full load | `make check-power`, clean-19 |
| DRC, LVS, antennas | clean | DRC: 0 markers in the judged rules (71 of 352 windows); LVS: pass; 0 router markers; the kit has no antenna rules | clean-19 |
| Function | bit-exact against the reference model | 11 of 11 bench runs pass on the RTL and on the synthesized and routed netlists; coverage 99.7% of lines, 99.0% of branches; mutants 28 of 30 (29 of 30 in the release run) and 18 of 20 control (the proof of the equivalent mutant 8 does not always end within its time limit, and the count is then 28 of 30), each survivor killed by a unit bench or shown equivalent (`doc/verification.rst`) | clean-19 |

Figures through SRAM pins rest on the typical-only SRAM model and are estimates: setup
and hold of paths that start or end at an SRAM, the SRAM hold at FF and its clock lead,
and the SRAM part of the power. The RTL is that of commit `020b8b8`. The layout figures
come from run clean-19 (`runs/signoff.rst`, `runs/clock.rst`); the hold repair's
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
every corner, the port register window, the slew of the `scan_en` nets, the SRAM clock lead
of DR-8, the timing models of release 1.2, and the clock network of release 1.3: each of
its six aims is met on run clean-19 (mean insertion 356.8 ps at SS against at most 380,
clock network 5.165 mW against at most 6.3, 1,563 hold cells against at most 1,600, hold
+10.1 ps at FF against at least +8, setup +20.4 ps at SS against at least +20, standard
cells 21.85 mW against below 24.66; `runs/clock.rst`), and every output port has a driver
of its own. In the whole sign-off of run clean-19, 29 checks pass: lock, rebuilt, size,
structure, design, parasitics, electrical, slack, corners, grid, crossings, equiv,
placement, lvs, macros, routing, coverage, bench, power, exceptions, constrained, clocks,
sdc, rtl, gatesim, ir, drc, mutants and goals; `record` is not applicable in a run with
`--record`.

Open: nothing in `signoff/pending`, which is empty. `signoff` has shown no fault of its
own, so no item is open for the tool. Weaknesses that pass but stand listed: setup at SS
is +20.4 ps, 0.4 ps over the release 1.3 aim; the worst slew is 0.3117 ns at SS, 8.3 ps
under the limit; the tree buffers below the last gate draw half of the clock network's
power (2.546 mW), the next place for a saving; the SRAM model is typical-only, so SRAM path
figures are estimates; the IR drop is fed over every M9 pin shape (a lower bound); DRC is
judged on 71 of 352 windows; the proof of the equivalent mutant 8 does not always end
within its time limit (`doc/integration.rst`, What is not signed off). The testbench does
not hold the design to the exact edges that the interface gives for the acceptance of a
start, the change of `HYP_DONE` and the candidates, and the fall of `irq` after a write of
`STATUS.DONE`, and of the two edges at which a posted result survives that write it tries
only one (`doc/verification.rst`, Limits of the bench).

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, and the tools
it drives: OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the
OpenROAD flow's ASAP7 platform in `$FLOW_HOME`. Python 3 runs the reference model.

| Command | What it does |
|---|---|
| `make ci` | the test command: everything CI runs, in two lanes side by side (9 to 19 minutes on 15 cores, runs ci-12 to ci-24) |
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
- `doc/release_notes.rst`: releases 1.3, 1.2, 1.1 and 1.0, their figures, views and known limitations
- `views/`: the abstract and the early and late timing models at SS and FF of release 1.3
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/pending`: what is not met yet, with its figure
