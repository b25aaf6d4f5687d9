# Bolus-ODC

Bolus-ODC is the wobble, write-strategy and ECC controller chip of an archival DVD+R/+RW drive. It locks a digital PLL to the disc's wobble, decodes ADIP addresses, turns host channel words into laser multi-pulse codes timed against the wobble, and corrects read data with the DVD product code (PI RS(182,172) on rows, PO RS(208,192) on columns with PI failures as erasures) before descrambling, checking the EDC and streaming whole sectors to the host. It is built flat in IHP SG13G2 at 106 MHz, with ten 1024x64 SRAMs as two ping-pong ECC buffers and a 92-pad ring.

**Release 1.0** is commit 757ea93 (tag `v1.0`). Its `make signoff`, run once from a clean clone with an empty HOME and an empty build folder, took 3 h 14 min and ended with the verdict

    SIGNOFF FAIL bolus_chip (not signed off): 26 passed; failed: clocks; open: slack, electrical, goals; not applicable: frozen, rebuilt, levels, record

**The design is not signed off.** DRC and LVS of the filled GDS pass, as do routing, antennas, power, IR drop, equivalence, gate-level simulation and every bench run. What is open is listed under Status, each with its row in signoff/pending. The run record is runs/release_1_0.rst; every figure below comes from that run unless its row names another.

![release GDS](runs/layout.png)

The filled GDS of release 1.0, Metal2 to Metal5 (drawn by flow/picture.py): the ten SRAMs in two columns, the spine between them, the north and south bands and the pad ring.

## Targets and measured results

Slack is sign-off's, on its own extraction, the worst of each mode at each corner.

| target | limit | measured | run |
|---|---|---|---|
| setup, clk_core at slow_1p08V_125C | >= 0 in every mode | -0.236 ns in func and mbist (SRAM read path, 9 endpoints), +15.46 ns in shift (missed) | runs/release_1_0.rst |
| setup at typ and fast | >= 0 | +3.397 ns and +4.099 ns in func and mbist, more in shift | runs/release_1_0.rst |
| hold at slow, typ and fast | >= 0 in every mode | worst +0.066 ns (mbist and shift, fast); func +0.075 ns at fast | runs/release_1_0.rst |
| recovery and removal | >= 0 | +1.159 ns and +0.339 ns worst | runs/release_1_0.rst |
| slew, capacitance, fanout | Liberty and SDC limits | 19 slew and 11 capacitance pins over at slow, fanout met (missed) | runs/release_1_0.rst |
| clock-pin slew at typical | 150 ps | 37 ps worst | runs/release_1_0.rst |
| skew at port registers | 300 ps to the forwarded-clock register (own script), 500 ps to the mean arrival in func (sign-off), 1.5 ns in shift | 86 ps; func 256 ps at slow; shift 1.967 ns at the rc_capture registers (missed) | `make port-skew`, runs/release_1_0.rst |
| clock tree at slow | plan: mean 3.7 ns, skew 0.28 ns (1st to 99th percentile) | mean 3.251 ns, skew 0.191 ns, after the tree stage | runs/release_1_0.rst |
| PO sweep, worst-case correctable block | <= 9,568 cycles | 9,568 cycles | bench run workload |
| block latency, last byte in to last user byte out | <= 200,000 cycles | 140,767 cycles | bench run workload |
| wobble sample register to laser-code register | <= 8 cycles | 6 cycles | bench run latency |
| laser edge error | <= T/16 at every speed | 0.062 T at 1x, 0.148 T at 2.4x, 0.246 T at 4x, 0.487 T at 8x (missed above 1x) | bench run laser |
| die area | <= 12,292,036 um2 | 11,937,025 um2 (3,455 um square) | runs/release_1_0.rst |
| starting utilization | 52% | 52% at the floorplan, 54.8% on the final database | `make utilization` |
| static IR drop at 1.25 times peak power | 2% per rail (1.6% at the workload) | 0.49% on VDD (5.87 mV), 0.47% on VSS at the workload; 0.61% scaled | runs/release_1_0.rst |
| supply current density at that power | < 70% of the LEF DC limit | 0 of 1,344,842 shapes over, worst 0.625 of the bar on Metal1 | `make current-density` |
| power | reported | 97.3 mW in the decode phase (12.8 mW of it in the pad cells) | runs/release_1_0.rst |
| scan chains | 4, balanced within one flop | 2,392, 2,392, 2,392 and 2,391 flops with 6 lockup latches; every chain shifts with 0 mismatches | `make scan-shift` |
| no control output unknown after reset | none | none, on the final netlist | `make four-state` |
| antennas, router violations | none | 0 and 0 | runs/release_1_0.rst |
| DRC and LVS of the filled GDS | pass | pass (the kit's extra DRC rules not run); LVS 25 of 25 | runs/release_1_0.rst |
| MBIST on the final netlist | every SRAM passes | MBIST_PASS 03ff, all ten | `make mbist-final`, runs/handoff.rst |
| mutants | 26 of 30, 14 of 20 in control | pass | sign-off mutants, CI |
| coverage | 90% lines and branches | passes | sign-off coverage, CI |

## RTL freeze

The RTL is frozen at commit 966f829. Its synthesized scan netlist has 78,795 logic cells and 9,567 flip-flops at 4 PO lanes. At the 52% starting utilization that gives a core of 2,755 um and a die of 3,455 um by 3,455 um, 11,937,025 um2, within the specification's goal and larger than the pad ring's 3,240 um. The planned size is corrected per unit in doc/plan.rst and runs/sizing.rst.

## Tools

The project needs the installed tools and nothing it fetches: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, the IHP SG13G2 PDK under `$PDK_ROOT` with the flow platform under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. `scripts/install.sh` checks for them.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/bolus_chip.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its constraint and supply checks, `signoff run --early` on the placed database, the floorplan and scan target check (which also fails a chain crossing between clock trees without a lockup latch), the constraint check on an SDC that stops part way, the four-state reset check on the synthesized netlist, the probe bench, and each own check once on a bad input that it must reject.

Flow targets: `make synth`, `make place`, `make cts`, `make route` (global route with repair in each mode, detailed route, and the ECO on the extracted routed database, also alone as `make eco`), `make gds`, and `make trial-timing BUILD=<folder>` for judging an RTL change at global placement. `make signoff` rebuilds everything from a clean checkout to the filled GDS, runs `signoff run signoff/bolus_chip.toml --record` and then the own checks on the final database. From a clean checkout it takes about 3 h 15 min on this machine: about two hours of flow, then an hour of sign-off, whose DRC and LVS decks take about an hour each side by side. While working we run the sign-off in groups with `--only` and an `--out` of their own. The sign-off leaves out the kit's extra DRC rules (`decks.extra_rules = false` in signoff/bolus_chip.toml), as a design of over 10,000 cells does; on the first full pass they ran 3 h 21 min in one thread and found nothing. Own checks: `make scan-shift`, `make four-state`, `make probe-bench`, `make current-density`, `make ir-map`, `make utilization`, `make port-skew`, each with a `test-` target on a bad input, and `make test-eco`, an ECO whose route is cut short. Hand-off, from the final database: `make handoff` (GDS, abstract LEF, Liberty models and SPEF at three corners, netlists, the SDC of each mode, each read back), `make pinout` (rewrites doc/pinout.rst), `make mbist-final` (the bench's MBIST run on the final netlist) and their `test-` targets. Make `build/` a link to a cache folder before a long run.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `bolus_chip` is the chip with its pads, `bolus_core` the logic inside |
| tb/ | the self-checking top testbench (twelve runs) |
| model/ | the Python reference model, and the generator of tests/cases/ and of rtl/bolus_gf_pkg.sv |
| tests/ | test inputs written by the project (cases/), unit testbenches (unit/), the scan shift and four-state benches, and the probe bench (probe/), which wraps the top testbench with checks inside the chip |
| constraints/ | the SDC, one file with a mode variable (func, shift, mbist) |
| flow/ | Yosys, OpenROAD and KLayout scripts, one per stage |
| scripts/ | CI, the own checks, trial timing |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the specification (plan.rst), interfaces and registers (interface.rst), the review table, integration notes |
| runs/ | the run table, run records, the release's layout and IR drop pictures and its recorded sign-off figures (signoff.csv) |

## Status

Closed: the full-size RTL of every unit at 4 PO lanes, pipelined for 106 MHz, the reference model and top testbench with mutants and coverage in CI, a probe bench for checks inside the chip, the constraints by mode with the tester's shift timing, planted project faults, and the flow from synthesis to the filled GDS by make, with a constructed clock tree, repair on global routes in every mode and an ECO on the routed database. On release 1.0 sign-off passes 26 groups, DRC and LVS among them, with no antenna, no router violation and hold met in every mode and corner; the own checks pass; the hand-off views, the pinout and the final-netlist MBIST run were made from the release database (runs/handoff.rst).

Open on release 1.0 (signoff/pending has a row for each, with its figure and cause):
- **Setup, SRAM read path.** -0.236 ns at slow in func and mbist from `u_buf0_ram3`'s `A_DOUT[5]` to its `rdata` register: the access takes 7.75 ns of the 9.434 ns period, the macro's clock pin is among the latest in the tree and the capture register lies far from the macro.
- **Electrical rules.** 19 slew misses at slow (12 at typical, 11 at fast) on the nets from the SRAM select registers to `A_BIST_EN` and the BIST port logic, which case analysis hid from the flow's electrical repair; 11 capacitance misses at slow, the worst `lane_byte[1]` of the PO syndrome at 360 fF against 300 fF.
- **Port skew in shift.** 1.967 ns against 1.5 ns at the `rc_capture` registers, because the `rc_clk` test clock multiplexer drives the wire to its small tree itself. This check failed on the release run with no pending row; the row was added after it.
- **Laser edges.** The laser run's edge error is above T/16 at 2.4x, 4x and 8x. The 16-bit slot code at 26.5 MHz cannot carry the multipulse strategy's edges at these speeds (doc/plan.rst, doc/design_review.rst CR-1), which is a conflict within the requirements.
- **Mutants.** Nine survivors of the top bench: two are caught by the probe bench, four are equivalent in legal use and three change only what the specification leaves open (doc/plan.rst).

After the release, the flow moves each SRAM clock pin one level up the tree, repairs electrical rules with the select registers free and buffers each test clock multiplexer's output. Each was tried on a full build and judged by sign-off's parasitics, electrical, slack and clocks groups only (runs/closure_trial.rst): with all three the clocks group passes (shift port skew 0.541 ns), every slew miss is gone, setup is -0.040 ns on the same SRAM read path and four `A_DOUT` pins are up to 4.6 fF over 64 fF. No `make signoff` has run with them, so the figures above remain those of release 1.0.
