# Bolus-ODC

Bolus-ODC is the wobble, write-strategy and ECC controller chip of an archival DVD+R/+RW drive. It locks a digital PLL to the disc's wobble, decodes ADIP addresses, turns host channel words into laser multi-pulse codes timed against the wobble, and corrects read data with the DVD product code (PI RS(182,172) on rows, PO RS(208,192) on columns with PI failures as erasures) before descrambling, checking the EDC and streaming whole sectors to the host. It is built flat in IHP SG13G2 at 106 MHz, with ten 1024x64 SRAMs as two ping-pong ECC buffers and a 92-pad ring.

The design is **not signed off**. The RTL is frozen at commit a776126. The whole flow has run to a filled GDS with seal ring, and the sign-off command has judged it in every mode and corner (runs/first_full_pass.rst). Timing, the clock tree, antennas, the router's shorts, current density and the decks are still open (see Status).

![routed layout of the first full pass](runs/layout.png)

The filled GDS of runs/first_full_pass.rst, Metal2 to Metal5 (drawn by flow/picture.py): the ten SRAMs in two columns, the spine between them, the north and south bands and the pad ring.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| clk_core at slow_1p08V_125C, placed | WNS no worse than -0.47 ns at placement | WNS -0.136 ns, TNS -0.176 ns | runs/port_registers.rst |
| clk_core after the clock tree | WNS >= 0 | WNS -0.187 ns, TNS -0.280 ns (placement parasitics) | runs/port_registers.rst |
| clk_core at slow_1p08V_125C, signed off | WNS >= 0 after routing, every mode | -10.2 ns setup, -1.97 ns hold on the first tree's routed database (missed) | runs/first_full_pass.rst |
| hold at fast_1p32V_m40C | >= 0 | +0.070 ns after the tree (placement parasitics); -1.19 ns signed off on the first tree | runs/port_registers.rst, runs/first_full_pass.rst |
| skew at port registers | 300 ps to the forwarded-clock register (own script), 500 ps to the mean arrival of the clock's registers (sign-off) | 293 ps after the tree (`make port-skew`); on the first tree's routed database 457 ps by the script and 1.78 ns by sign-off (missed) | runs/port_registers.rst, runs/first_full_pass.rst |
| PO sweep, worst-case correctable block | <= 4,784 cycles | 4,784 cycles | bench run workload |
| block latency, last byte in to last user byte out | <= 200,000 cycles | 136,059 cycles | bench run workload |
| wobble sample register to laser-code register | <= 8 cycles | 6 cycles | bench run latency |
| starting utilization | 52% | 53% placed, 55.2% on the first full pass's final database (cells and macros over the core, fill left out) | runs/placement_rework.rst, `make utilization` |
| static IR drop at 1.25 times peak power | 2% per rail (1.6% at the workload) | 0.78% (9.4 mV) in the decode phase | runs/first_full_pass.rst |
| supply current density at that power | < 70% of the LEF DC limit | 12 of 1,478,626 shapes over, all Metal1 at 0.16 um inside cells, worst 1.20 (missed) | `make current-density`, runs/first_full_pass.rst |
| power | reported | 138.3 mW in the decode phase, 53.3 mW over the 40,000-cycle window, 50.7 mW in MBIST | runs/first_full_pass.rst |
| scan chains | 4, balanced within one flop | 4 chains of 2,677 flops; a pattern with 0 and 1 through all 30 synchronizer stages passes every chain of the first full pass's final netlist (256 s) | `make scan-shift`, runs/first_full_pass.rst |
| no control output unknown after reset | none | none after reset, on the synthesized netlist and on the first full pass's final netlist | `make four-state` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | CI |
| coverage | 90% lines and branches | 97.9% lines, 96.6% branches | CI |
| project faults | each caught | 5 of 5 caught | `signoff run --only faults` |

## RTL freeze

The RTL is frozen at commit a776126. Its synthesized scan netlist has 86,550 logic cells and 10,708 flip-flops. At the 52% starting utilization that gives a core of 2,805 um and a die of 3,506 um by 3,506 um, 12,292,036 um2, which is larger than the pad ring's 3,240 um. Later RTL changes need a reason from a report, a review or a failing test. None has been made since. The synthesis script now keeps the three forwarded-clock registers apart, which the port-skew report called for; that netlist has 86,478 logic cells and 10,710 flip-flops, and the outline is unchanged.

## Tools

The project needs the installed tools and nothing it fetches: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, the IHP SG13G2 PDK under `$PDK_ROOT` with the flow platform under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. `scripts/install.sh` checks for them.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/bolus_chip.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its constraint and supply checks, `signoff run --early` on the placed database, the floorplan and scan target check, the four-state reset check on the synthesized netlist, and each own check once on a bad input that it must reject.

Flow targets: `make synth`, `make place`, `make cts`, `make route`, `make gds`, and `make trial-timing BUILD=<folder>` for judging an RTL change at global placement. `make signoff` rebuilds everything from a clean checkout to the filled GDS, runs `signoff run signoff/bolus_chip.toml --record` and then the own checks on the final database. At this die size the DRC decks alone take over two and a half hours, so while working we run the sign-off in groups with `--only` and an `--out` of their own. Own checks: `make scan-shift`, `make four-state`, `make current-density`, `make utilization`, `make port-skew`, each with a `test-` target on a bad input. Make `build/` a link to a cache folder before a long run.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `bolus_chip` is the chip with its pads, `bolus_core` the logic inside |
| tb/ | the self-checking top testbench (eleven runs) |
| model/ | the Python reference model, and the generator of tests/cases/ and of rtl/bolus_gf_pkg.sv |
| tests/ | test inputs written by the project (cases/), unit testbenches (unit/), the scan shift and four-state benches |
| constraints/ | the SDC, one file with a mode variable (func, shift, mbist) |
| flow/ | Yosys, OpenROAD and KLayout scripts, one per stage |
| scripts/ | CI, the own checks, trial timing |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the specification (plan.rst), interfaces and registers (interface.rst), the review table, integration notes |
| runs/ | the run table, run records and the layout picture |

## Status

Closed: the full-size RTL of every unit, pipelined for 106 MHz, the reference model and top testbench with mutants and coverage in CI, the constraints by mode, five planted project faults, and the flow from synthesis through placement, the clock tree, global and detailed routing, antenna repair, fill cells, GDS with seal ring and metal fill, and `make signoff`. On the first routed database, sign-off passes gatesim, equiv, size, structure, crossings, placement, macros, grid, power, ir, corners, parasitics and exceptions.

Open (signoff/pending has a row, with its figure and cause, for each sign-off check among them):
- **Timing after routing.** Long routes around the macro rows load weak cells (a `nand4_1` at 6.4 ns after global route, -10.2 ns setup signed off), and hold misses at the SRAM data inputs (-0.76 ns at slow), at `ld_code` (fixed in the SDC since) and in shift between gated branches (-1.21 ns). No ECO on the routed database has been run yet (runs/first_full_pass.rst).
- **Clock tree.** The gated branches are not balanced against each other (3.37 ns on clk_core, runs/port_registers.rst). Sign-off holds the port registers to the mean arrival of all the clock's registers, which the PO corrector's 5,406 sinks at 5.3 ns pull to 4.27 ns, so the port registers at 2.3 to 3.4 ns miss its 0.5 ns by up to 1.78 ns. 24 clock pins are over 150 ps of slew after routing.
- **Electrical.** Slew and capacitance misses on long routes. The flow now splits tie cells and clock loads over eight and adds a 20% margin before the global route; this has not been signed off yet.
- **Routing.** The global route still overflows (2,019) in the spine at the height of the middle channels (runs/global_route.rst, DR-8). The detailed router leaves shorts on Metal5 where signal nets jog across the macro grid's straps (15 on the first database), which is also the one LVS failure.
- **Antennas.** One round of repair leaves 30 nets.
- **Decks.** LVS of the first database passes every item but the Metal5 short (98 minutes). DRC had not finished when this was written: the density deck's fill rules take about 12 minutes each at this die size.
- **rtl.** The final netlist differs from the RTL in 1,493 of 10,848 registers by sign-off's comparison, while equiv against the synthesized netlist passes. The cause is not found yet.
- **Current density.** 12 Metal1 shapes of 0.16 um inside small cells are over the bar (see the targets).
- **Scan.** No lockup latches yet where a chain crosses clock branches, so shift-mode hold between gated branches rests on hold repair, which the first full pass did not have.
- **Hand-off views.** The flow writes the GDS, an abstract LEF, the netlist and the SDC, but no Liberty or SPEF yet.
- The synthesized design has 86,478 logic cells against the planned 32,000, mostly in the PO decoder (runs/sizing.rst).
- A read-path soft reset can let one sector-stream byte that was launched before it transfer at the next clkout_host edge. The write path sequences its reset to avoid this, the read path does not yet (found by reading the RTL, not by a test).
- At 8x the fixed ld_code slots cannot place mark edges finer than one slot (see doc/design_review.rst); this limitation of the pin format is still open.
- `signoff`'s routing check counts the bond-pad pins of the chip ports on TopMetal2 as nets above Metal5. This stands as a `tool:` row in signoff/pending. No own check replaces it, because the router's layer range (Metal2 to Metal5) is set in flow/settings.tcl and held by the floorplan check.
