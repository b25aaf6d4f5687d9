# Bolus-ODC

Bolus-ODC is the wobble, write-strategy and ECC controller chip of an archival DVD+R/+RW drive. It locks a digital PLL to the disc's wobble, decodes ADIP addresses, turns host channel words into laser multi-pulse codes timed against the wobble, and corrects read data with the DVD product code (PI RS(182,172) on rows, PO RS(208,192) on columns with PI failures as erasures) before descrambling, checking the EDC and streaming whole sectors to the host. It is built flat in IHP SG13G2 at 106 MHz, with ten 1024x64 SRAMs as two ping-pong ECC buffers and a 92-pad ring.

The design is **not signed off**. The RTL, testbench, constraints and the flow through global placement stand; clock tree, routing, GDS and the full sign-off run are still to come (see Status).

No layout picture is committed yet; runs/first_placement.rst records the placed floorplan in figures.

## Targets and measured results

Figures come from the runs named in the last column, at commit given in runs/README.rst.

| target | limit | measured | run |
|---|---|---|---|
| clk_core at slow_1p08V_125C | 9.434 ns, WNS >= 0 | WNS -16.0 ns, TNS -20,109 ns after placement, before any repair (missed) | runs/first_placement.rst |
| PO sweep, worst-case correctable block | <= 4,784 cycles | 5,320 cycles (missed) | bench run workload |
| block latency, last byte in to last user byte out | <= 200,000 cycles | 136,610 cycles | bench run workload |
| wobble sample register to laser-code register | <= 8 cycles | 6 cycles | bench run latency |
| starting utilization | 52% | 53% (cells and macros over the core) | runs/first_placement.rst |
| static IR drop at 1.25 times peak power | 2% per rail (1.6% at the workload) | not run | full sign-off |
| supply current density at that power | < 70% of the LEF DC limit | not run | own script, not written yet |
| scan chains | 4, balanced within one flop | 4 x 2,351 flops | runs/first_placement.rst |

## Tools

The project needs the installed tools and nothing it fetches: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, the IHP SG13G2 PDK under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. `scripts/install.sh` checks for them.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/bolus_chip.toml --only lock,design,bench,mutants`, the flow through global placement with its constraint and supply checks, `signoff run --early` on the placed database, and the floorplan and scan target check, which is also run once on a bad input that it must reject.

Other targets: `make synth`, `make floorplan`, `make place`, `make early`. Make `build/` a link to a cache folder before a long run.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `bolus_chip` is the chip with its pads, `bolus_core` the logic inside |
| tb/ | the self-checking top testbench (ten runs) |
| model/ | the Python reference model, and the generator of tests/cases/ and of rtl/bolus_gf_pkg.sv |
| tests/ | test inputs written by the project (cases/) and unit testbenches of single units (unit/) |
| constraints/ | the SDC, one file with a mode variable (func, shift, mbist) |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the specification (plan.rst), interfaces and registers (interface.rst), the review table, integration notes |
| runs/ | the run table, run records and the layout picture |

## Status

Closed: the full-size RTL of every unit, the reference model and top testbench, the constraints by mode, and the flow through global placement with scan stitching.

Open, each with a row in signoff/pending:
- The PO sweep takes 5,320 cycles on the worst-case block, against 4,784.
- The mutant score is below the bar.
- The synthesized design has 77,833 logic cells against the planned 32,000, mostly in the PO decoder (runs/sizing.rst).
- Placed timing misses by 16 ns before any repair; the placement is wire-length driven because timing-driven placement aborts inside OpenSTA with our SDC (runs/timing_driven_placement.rst).
- Clock tree, routing, fill, seal ring, GDS, and every check that needs them.
- A read-path soft reset can let one sector-stream byte that was launched before it transfer at the next clkout_host edge; the write path sequences its reset to avoid this, the read path does not yet (found by reading the RTL, not by a test).
- At 8x the fixed ld_code slots cannot place mark edges finer than one slot (see doc/design_review.rst); this is a known limitation of the pin format that is still open.
