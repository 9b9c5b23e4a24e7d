# Homer-ACQ

Homer-ACQ is the timing, frequency and dispersion acquisition engine of an 800G coherent
DSP. It captures windows of dual-polarization samples from the bulk dispersion equalizer,
correlates each window against itself 16 samples later over two timing offsets a cycle,
accumulates the correlation over four captures for each of up to 256 dispersion
hypotheses, and reports the best hypothesis with its timing offset (1/64 sample) and
frequency offset. It is one flat ASAP7 block, `homer_acq`, with eight `fakeram_256x128`
SRAMs, a 1.125 GHz core clock and an AXI4-Lite slave on the core clock divided by two.

![Placed design](runs/place.png)

**Status: not signed off.** The design meets timing at global placement and has been
taken through the clock tree, hold repair and global routing once. Detailed routing has
not been finished, so there is no GDS, and every sign-off item that needs the routed
layout is open. The figures below name the run that made them.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps | placed WNS +114.6 ps, TNS 0 (5% OCV, 27 ps uncertainty, ideal clocks, estimated wires) | `runs/place.rst` |
| Throughput | at most 1,152 + 8,192 / LANES cycles a hypothesis (5,248 at 2 lanes) | 4,562 cycles at 2 lanes | bench run `test=workload` |
| Size | about 50,000 placed cells | 39,229 placed cells at 2 lanes, without 6,121 taps (77,538 synthesized at 4 lanes) | `runs/lanes.rst`, `runs/place.rst` |
| Starting utilization | 53% | 52.9% at the floorplan, 53.9% after placement | `runs/place.rst` |
| Outline | 1.4 high to 1 wide | die 152.8 x 214.1 um, 1.401 | `runs/place.rst` |
| Scan | 16 chains, full scan | 5,457 flops on 16 chains of 341 or 342, shift simulated at 200 MHz (`make check-scan-shift`) | `runs/place.rst` |
| SLVT share | at most 28% of cells | 11.5% at synthesis, 8.4% after placement | `runs/place.rst` |
| Clock gating | at least 90% of flops behind gates | 99.1% (5,407 of 5,457) | `make check-gating`, `runs/place.rst` |
| Hold at FF | no violation | +3.9 ps after the tree, with 6,077 hold buffers; not measured after routing | `runs/backend.rst` |
| Static IR drop | 2% per rail (12.6 mV) | not run (needs routing); the grid is estimated at 3 mV | `doc/implementation.rst` |
| Idle power | at most 15% of full load | not run (needs the final netlist) | |
| DRC, LVS, antennas | clean | not run; detailed routing stopped at 2,849 router markers | `runs/backend.rst` |

| Function | bit-exact against the reference model | 11 of 11 bench runs pass; coverage 99.7% of lines, 99.0% of branches; mutants 28 of 30 and 18 of 20 control | `signoff --only lock,design,bench,coverage,mutants` |

The figures come from the RTL of commit `020b8b8` and the flow of commit `f0a2767`.

## Closed and open

Closed: the specification and interface, the reference model and its cases, the RTL at
full size with `LANES = 2`, the testbench with every run passing, coverage, mutants, the
constraints of both modes, and the flow through global placement with timing met at SS
(ideal clocks). `signoff run --early` passes on the placed database.

Open: detailed routing, GDS, the hand-off views, hold and setup with extracted
parasitics, port skew (14 core and 18 AXI port registers lie beyond 30 ps of the mean
after the tree), power and the idle ratio, IR drop, DRC, LVS and a whole sign-off run on a
routed layout. Each open item stands in `signoff/pending`. A whole `signoff run signoff/homer_acq.toml`
on the commit that added the back end ended SIGNOFF OPEN: lock, design, bench, coverage,
mutants, size and goals passed, gatesim passed on the synthesized netlist, and every
check that needs the routed layout was open for lack of it.
`signoff` has shown no fault of its own so far, so no item is open for the tool.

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
