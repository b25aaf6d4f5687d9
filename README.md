# Bolus-ODC

Bolus-ODC is the wobble, write-strategy and ECC controller chip of an archival DVD+R/+RW drive. It locks a digital PLL to the disc's wobble, decodes ADIP addresses, turns host channel words into laser multi-pulse codes timed against the wobble, and corrects read data with the DVD product code (PI RS(182,172) on rows, PO RS(208,192) on columns with PI failures as erasures) before descrambling, checking the EDC and streaming whole sectors to the host. It is built flat in IHP SG13G2 at 106 MHz, with ten 1024x64 SRAMs as two ping-pong ECC buffers and a 92-pad ring.

**Release 1.2** is commit 9be506a (tag `v1.2`). Its `make signoff`, run once from a clean clone with an empty HOME and an empty build folder, took 3 h 18 min and ended with the verdict

    SIGNOFF OPEN bolus_chip (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

**The design is not signed off.** The only open group is goals: the laser-edge error above 1x, which the slot code cannot meet (see Status), stands in signoff/pending. Every other group passes, setup and hold in every mode and corner, electrical rules, clocks, DRC and LVS of the filled GDS, routing, antennas, power, IR drop, equivalence and gate-level simulation among them, and so do the own checks on the final database. Release 1.1 (commit 7b18f9a, tag `v1.1`) was OPEN on setup, electrical rules and the goals; release 1.0 (commit 757ea93, tag `v1.0`) ended in SIGNOFF FAIL on the port skew in shift. The run record is runs/release_1_2.rst; every figure below comes from that run unless its row names another.

![release GDS](runs/layout.png)

The filled GDS of release 1.2, Metal2 to Metal5 (drawn by flow/picture.py): the ten SRAMs in two columns, the spine between them, the north and south bands and the pad ring.

## Targets and measured results

Slack is sign-off's, on its own extraction, the worst of each mode at each corner.

| target | limit | measured | run |
|---|---|---|---|
| setup, clk_core at slow_1p08V_125C | >= 0 in every mode | +0.033 ns in func and mbist (`u_buf0_ram3` `A_DOUT[7]` to `rdata[7]`), +15.41 ns in shift | runs/release_1_2.rst |
| setup at typ and fast | >= 0 | +3.397 ns and +4.099 ns in func and mbist, more in shift | runs/release_1_2.rst |
| hold at slow, typ and fast | >= 0 in every mode | worst +0.047 ns (shift and mbist, fast) | runs/release_1_2.rst |
| recovery and removal | >= 0 | +1.351 ns and +0.345 ns worst (func and mbist; sign-off's path reports) | runs/release_1_2.rst |
| slew, capacitance, fanout | Liberty and SDC limits | met at every corner (28 of 28 items) | runs/release_1_2.rst |
| clock-pin slew at typical | 150 ps | 38 ps worst | runs/release_1_2.rst |
| skew at port registers | 300 ps to the forwarded-clock register (own script), 500 ps to the mean arrival in func (sign-off), 1.5 ns in shift | 86 ps; func 263 ps at slow; shift 577 ps at slow | `make port-skew`, runs/release_1_2.rst |
| clock tree at slow | plan: mean 3.7 ns, skew 0.28 ns (1st to 99th percentile) | mean 3.251 ns, skew 0.192 ns, after the tree stage | runs/release_1_2.rst |
| PO sweep, worst-case correctable block | <= 9,568 cycles | 9,568 cycles | bench run workload |
| block latency, last byte in to last user byte out | <= 200,000 cycles | 140,767 cycles | bench run workload |
| wobble sample register to laser-code register | <= 8 cycles | 6 cycles | bench run latency |
| laser edge error | <= T/16 at every speed | 0.062 T at 1x, 0.148 T at 2.4x, 0.246 T at 4x, 0.487 T at 8x (missed above 1x) | bench run laser |
| die area | <= 12,292,036 um2 | 11,937,025 um2 (3,455 um square) | runs/release_1_2.rst |
| starting utilization | 52% | 52% at the floorplan, 54.8% on the final database | `make utilization` |
| static IR drop at 1.25 times peak power | 2% per rail (1.6% at the workload) | 0.50% on VDD (6.04 mV), 0.46% on VSS at the workload; 0.63% scaled | runs/release_1_2.rst |
| supply current density at that power | < 70% of the LEF DC limit | 0 of 1,345,088 shapes over, worst 0.607 of the bar on Metal1 | `make current-density` |
| power | reported | 97.3 mW in the decode phase (12.8 mW of it in the pad cells) | runs/release_1_2.rst |
| scan chains | 4, balanced within one flop | 2,392, 2,392, 2,392 and 2,391 flops with 6 lockup latches; every chain shifts with 0 mismatches | `make scan-shift` |
| no control output unknown after reset | none | none, on the final netlist | `make four-state` |
| antennas, router violations | none | 0 and 0 | runs/release_1_2.rst |
| DRC and LVS of the filled GDS | pass | pass (the kit's extra DRC rules not run); LVS 25 of 25 | runs/release_1_2.rst |
| MBIST on the final netlist | every SRAM passes | MBIST_PASS 03ff, all ten | `make mbist-final`, runs/handoff.rst |
| mutants | 26 of 30, 14 of 20 in control | pass (86.7%, control 75%) | sign-off mutants, CI |
| coverage | 90% lines and branches | 98.0% and 96.9% | sign-off coverage, CI |

## RTL freeze

The RTL is frozen at commit 966f829. Its synthesized scan netlist has 78,795 logic cells and 9,567 flip-flops at 4 PO lanes. At the 52% starting utilization that gives a core of 2,755 um and a die of 3,455 um by 3,455 um, 11,937,025 um2, within the specification's goal and larger than the pad ring's 3,240 um. The planned size is corrected per unit in doc/plan.rst and runs/sizing.rst.

## Tools

The project needs the installed tools and nothing it fetches: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, the IHP SG13G2 PDK under `$PDK_ROOT` with the flow platform under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. `scripts/install.sh` checks for them.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/bolus_chip.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its constraint and supply checks, `signoff run --early` on the placed database, the floorplan and scan target check (which also fails a chain crossing between clock trees without a lockup latch), the constraint check on an SDC that stops part way, the four-state reset check on the synthesized netlist, the probe bench, the SRAM wrapper's guard bench (`make sram-guard`), and each own check once on a bad input that it must reject.

Flow targets: `make synth`, `make place`, `make cts`, `make route` (global route with repair in each mode, detailed route, and four ECO passes, each on the extraction of the database before it and the third under the mbist constraints, also alone as `make eco`), `make gds`, and `make trial-timing BUILD=<folder>` for judging an RTL change at global placement. `make signoff` rebuilds everything from a clean checkout to the filled GDS, runs `signoff run signoff/bolus_chip.toml --record` and then the own checks on the final database. From a clean checkout it takes about 3 h on this machine (3 h 18 min for release 1.2): about two hours of flow, then an hour of sign-off, whose DRC and LVS decks take about an hour each side by side. While working we run the sign-off in groups with `--only` and an `--out` of their own. The sign-off leaves out the kit's extra DRC rules (`decks.extra_rules = false` in signoff/bolus_chip.toml), as a design of over 10,000 cells does; on the first full pass they ran 3 h 21 min in one thread and found nothing. Own checks: `make scan-shift`, `make four-state`, `make probe-bench`, `make current-density`, `make ir-map`, `make utilization`, `make port-skew`, each with a `test-` target on a bad input, and `make test-eco`, an ECO whose route is cut short. Hand-off, from the final database: `make handoff` (GDS, abstract LEF, Liberty models and SPEF at three corners, netlists, the SDC of each mode, each read back), `make pinout` (rewrites doc/pinout.rst), `make mbist-final` (the bench's MBIST run on the final netlist) and their `test-` targets. Make `build/` a link to a cache folder before a long run.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `bolus_chip` is the chip with its pads, `bolus_core` the logic inside |
| tb/ | the self-checking top testbench (twelve runs) |
| model/ | the Python reference model, and the generator of tests/cases/ and of rtl/bolus_gf_pkg.sv |
| tests/ | test inputs written by the project (cases/), unit testbenches (unit/), the scan shift and four-state benches, and the probe bench (probe/), which wraps the top testbench with checks inside the chip |
| constraints/ | the SDC, one file with a mode variable (func, mbist, shift, capture) |
| flow/ | Yosys, OpenROAD and KLayout scripts, one per stage |
| scripts/ | CI, the own checks, trial timing |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the specification (plan.rst), interfaces and registers (interface.rst), the review table, integration notes |
| runs/ | the run table, run records, the release's layout and IR drop pictures and its recorded sign-off figures (signoff.csv) |

## Status

Closed: the full-size RTL of every unit at 4 PO lanes, pipelined for 106 MHz, the reference model and top testbench with mutants and coverage in CI, a probe bench for checks inside the chip, the constraints by mode with the tester's shift timing, planted project faults, and the flow from synthesis to the filled GDS by make, with a constructed clock tree, repair on global routes in every mode and ECO passes on the routed database (three on release 1.2, four in the current flow). On release 1.2 every sign-off group but the goals passes, setup, hold, electrical rules, clocks, DRC and LVS among them, and the own checks pass.

Open on release 1.2:
- **Laser edges.** The laser run's edge error is above T/16 at 2.4x, 4x and 8x (signoff/pending has a row for each). The 16-bit slot code at 26.5 MHz cannot carry the multipulse strategy's edges at these speeds (doc/plan.rst, doc/design_review.rst CR-1), which is a conflict within the requirements.
- **Global route overflow (DR-8).** The global route ends at an overflow of 56 after its repairs, at the mouths of the middle channels; the detailed route converges to 0 violations regardless. The current flow leaves 4 (below), and signoff/pending has a row for it.
- **Mutants.** Nine survivors of the top bench: two are caught by the probe bench, four are equivalent in legal use and three change only what the specification leaves open (doc/plan.rst). One of the four, the guard without its first term, fails the SRAM wrapper's own bench.
- **Antennas under a stricter reading.** A stricter copy of the kit's antenna deck finds two gates over Ant.b (200.6 and 247.4, the second an SRAM address input) on the GDS of a run with the same routes; sign-off's antenna check and the kit's deck pass them (runs/closure_trial.rst).

Since release 1.2 the flow gives the global router all of Metal5 and 0.4 of Metal3, runs the ECO four times with the third pass under the mbist constraints, and buffers a logic cell that drives more than 100 fF of wire on every path under 0.1 ns of slack (commit 9b22404). Its clean run routed with no overflow as routed and 4 after the repairs, against 63 and 56, met setup at +0.050 ns and hold at +0.039 ns, and also ended SIGNOFF OPEN with only the goals open, with every own check passing (runs/run_9b22404.rst). That run is not a release: its sign-off was killed by the kernel's out-of-memory killer while the release run's sign-off shared the machine, and ran to its end in a second `make signoff` in the same checkout, which rebuilt nothing. A release of this flow needs one uninterrupted run. Earlier runs and trials, the read registers at the SRAM pins among them, are recorded in runs/ (runs/README.rst has the table).
