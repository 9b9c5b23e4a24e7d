# Homer-ACQ

Homer-ACQ is the timing, frequency and dispersion acquisition engine of an 800G coherent
DSP. It captures windows of dual-polarization samples from the bulk dispersion equalizer,
correlates each window against itself 16 samples later over two timing offsets a cycle,
accumulates the correlation over four captures for each of up to 256 dispersion
hypotheses, and reports the best hypothesis with its timing offset (1/64 sample) and
frequency offset. It is one flat ASAP7 block, `homer_acq`, with eight `fakeram_256x128`
SRAMs, a 1.125 GHz core clock and an AXI4-Lite slave on the core clock divided by two.

![Routed design](runs/route.png)

**Status: not signed off.** The level has been built once from a clean checkout to GDS
and the views (runs clean-1 to clean-4), and the whole sign-off has run on it in both
modes (run clean-signoff, `runs/signoff.rst`). Setup is met at every corner. Open are
59 router markers on M3 against the supply via pads, with two shorts that LVS also
reports, hold misses at FF after routing (23 SRAM inputs) and on ports in shift mode,
the skew of 14 port registers, one clock pin's slew, 11 to 30 data pins over the slew
limit, 21 unbuffered input ports and 29,505 DRC markers in the grid's via arrays above
M6. Each stands in `signoff/pending` with its figure.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps | setup met at SS, TT and FF in both modes after routing (sign-off, extracted); flow SS WNS +29.6 ps | clean-signoff, `runs/signoff.rst` |
| Hold | no violation | func: 25 endpoints at FF (worst -13.8 ps, SRAM `wd_in`), 1 at TT (-4.5 ps); shift: 51 to 77 port endpoints (worst -62.1 ps at SS) | clean-signoff |
| Throughput | at most 1,152 + 8,192 / LANES cycles a hypothesis (5,248 at 2 lanes) | 4,562 cycles at 2 lanes | bench run `test=workload` |
| Size | about 50,000 placed cells | 46,503 cells after routing without 6,121 taps and 360,201 fill cells (39,229 after placement) | clean-3, `runs/place.rst` |
| Starting utilization | 53% | 52.9% at the floorplan, 53.9% after placement, 56.0% after routing | `make check-clock-tree`, clean-signoff |
| Outline | 1.4 high to 1 wide | die 152.8 x 214.1 um, 1.401 | `runs/place.rst` |
| Scan | 16 chains, full scan | 5,457 flops on 16 chains of 341 or 342, shift simulated at 200 MHz on the routed netlist (`make check-scan-shift`) | clean-signoff |
| SLVT share | at most 28% of cells | 7.5% of the routed netlist | `make check-gating`, clean-signoff |
| Clock gating | at least 90% of flops behind gates | 99.1% (5,407 of 5,457) on the routed netlist | `make check-gating`, clean-signoff |
| Port register skew | within 30 ps of the mean arrival (DR-11) | 14 `core_clk` port registers up to +55.1 ps at SS and +33.6 ps at FF; `axi_clk` within +27.8 ps | `make check-clock-tree`, clean-signoff |
| Clock insertion and skew | | `core_clk` 376 to 484 ps at SS (mean 429), 229 to 291 ps at FF; `axi_clk` 471 to 523 ps at SS | `make check-clock-tree`, clean-signoff |
| SRAM hold at FF (DR-8) | no violation, clock about 25 ps ahead | 23 of 1,104 inputs miss (worst -13.8 ps); lead -10.8 to +38.4 ps at SS; 6,077 hold buffers against about 1,104 planned | `make check-sram-hold`, clean-signoff |
| Static IR drop (DR-10) | 12.6 mV per rail | VDD 4.67 mV, VSS 5.22 mV (0.67% and 0.75%), fed over every M9 pin shape, not from bump positions | sign-off `ir`, `make check-ir`, clean-signoff |
| Idle power | at most 15% of full load | 9.2%: standard cells 2.07 mW idle, 22.40 mW at full load at TT with the routed parasitics (SRAMs 25.2 and 25.3 mW beside) | `make check-power`, clean-signoff |
| DRC, LVS, antennas | clean | DRC: 29,505 markers in the grid's M7 to M9 via arrays (M7.W.2, M8.S.1, V8.S.1-2); LVS: 2 shorts to the supply; 59 router markers; the kit has no antenna rules | clean-signoff |
| Function | bit-exact against the reference model | 11 of 11 bench runs pass on the RTL and the routed netlist; coverage 99.7% of lines, 99.0% of branches; mutants 29 of 30 and 18 of 20 control | clean-signoff |

The RTL is that of commit `020b8b8`. The layout figures come from the flow of commit
`7cc9df5`, built in a clean checkout (`runs/backend.rst`).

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
constraints of both modes, and the flow from RTL to GDS and the timing models.
`signoff run --early` passes on the placed database. In the whole sign-off run these
pass: lock, design, bench, coverage, gatesim (routed netlist), equiv, rtl, structure,
crossings, size, placement, macros, grid, antenna, power, ir, corners, parasitics, sdc,
constrained, exceptions, mutants, goals and record, apart from the rows of `signoff/pending` that named them and
had to be removed (`runs/signoff.rst`).

Open, each in `signoff/pending`: routing and LVS (the M3 markers against the supply via
pads), hold after routing, port register skew and one clock pin's slew, data pin slew
and unbuffered input ports, SRAM hold at FF, and DRC in the grid's via arrays above M6. `signoff` has shown no fault of
its own, so no item is open for the tool.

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
| `make views` | the clock tree, routing, fill, the final database, GDS and timing models |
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
