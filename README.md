# Bolus-ODC

Bolus-ODC is the wobble, write-strategy and ECC controller chip of an archival DVD+R/+RW drive. It locks a digital PLL to the disc's wobble, decodes ADIP addresses, turns host channel words into laser multi-pulse codes timed against the wobble, and corrects read data with the DVD product code (PI RS(182,172) on rows, PO RS(208,192) on columns with PI failures as erasures) before descrambling, checking the EDC and streaming whole sectors to the host. It is built flat in IHP SG13G2 at 106 MHz, with ten 1024x64 SRAMs as two ping-pong ECC buffers and a 92-pad ring.

**Release 1.1** is commit 7b18f9a (tag `v1.1`). Its `make signoff`, run once from a clean clone with an empty HOME and an empty build folder, took 2 h 59 min and ended with the verdict

    SIGNOFF OPEN bolus_chip (not signed off): 27 passed; open: slack, electrical, goals; not applicable: frozen, rebuilt, levels, record

**The design is not signed off.** Every check that failed was on the release's pending list (signoff/pending at 7b18f9a): one setup path, six electrical pins and the laser-edge goals. The current pending list keeps only the laser-edge goals, since the clean run of 8ab7020 passed slack and electrical (see the end of this page). DRC and LVS of the filled GDS pass, as do clocks, routing, antennas, power, IR drop, equivalence, gate-level simulation and every bench run. Release 1.0 (commit 757ea93, tag `v1.0`) ended in SIGNOFF FAIL on the port skew in shift, which 1.1 fixes. The run record is runs/release_1_1.rst; every figure below comes from that run unless its row names another.

![release GDS](runs/layout.png)

The filled GDS of release 1.1, Metal2 to Metal5 (drawn by flow/picture.py): the ten SRAMs in two columns, the spine between them, the north and south bands and the pad ring.

## Targets and measured results

Slack is sign-off's, on its own extraction, the worst of each mode at each corner.

| target | limit | measured | run |
|---|---|---|---|
| setup, clk_core at slow_1p08V_125C | >= 0 in every mode | -0.445 ns in func and mbist (`u_po_syndrome`, 40 endpoints), +15.41 ns in shift (missed) | runs/release_1_1.rst |
| setup at typ and fast | >= 0 | +3.397 ns and +4.099 ns in func and mbist, more in shift | runs/release_1_1.rst |
| hold at slow, typ and fast | >= 0 in every mode | worst +0.041 ns (every mode, fast) | runs/release_1_1.rst |
| recovery and removal | >= 0 | +1.346 ns and +0.345 ns worst (func and mbist; sign-off's path reports) | runs/release_1_1.rst |
| slew, capacitance, fanout | Liberty and SDC limits | 2 slew pins (one net) and 4 `A_DOUT` capacitance pins over at slow, nothing at typical or fast, fanout met (missed) | runs/release_1_1.rst |
| clock-pin slew at typical | 150 ps | 38 ps worst | runs/release_1_1.rst |
| skew at port registers | 300 ps to the forwarded-clock register (own script), 500 ps to the mean arrival in func (sign-off), 1.5 ns in shift | 86 ps; func 264 ps at slow; shift 577 ps at slow | `make port-skew`, runs/release_1_1.rst |
| clock tree at slow | plan: mean 3.7 ns, skew 0.28 ns (1st to 99th percentile) | mean 3.251 ns, skew 0.192 ns, after the tree stage | runs/release_1_1.rst |
| PO sweep, worst-case correctable block | <= 9,568 cycles | 9,568 cycles | bench run workload |
| block latency, last byte in to last user byte out | <= 200,000 cycles | 140,767 cycles | bench run workload |
| wobble sample register to laser-code register | <= 8 cycles | 6 cycles | bench run latency |
| laser edge error | <= T/16 at every speed | 0.062 T at 1x, 0.148 T at 2.4x, 0.246 T at 4x, 0.487 T at 8x (missed above 1x) | bench run laser |
| die area | <= 12,292,036 um2 | 11,937,025 um2 (3,455 um square) | runs/release_1_1.rst |
| starting utilization | 52% | 52% at the floorplan, 54.8% on the final database | `make utilization` |
| static IR drop at 1.25 times peak power | 2% per rail (1.6% at the workload) | 0.50% on VDD (6.04 mV), 0.46% on VSS at the workload; 0.63% scaled | runs/release_1_1.rst |
| supply current density at that power | < 70% of the LEF DC limit | 0 of 1,345,088 shapes over, worst 0.607 of the bar on Metal1 | `make current-density` |
| power | reported | 97.3 mW in the decode phase (12.8 mW of it in the pad cells) | runs/release_1_1.rst |
| scan chains | 4, balanced within one flop | 2,392, 2,392, 2,392 and 2,391 flops with 6 lockup latches; every chain shifts with 0 mismatches | `make scan-shift` |
| no control output unknown after reset | none | none, on the final netlist | `make four-state` |
| antennas, router violations | none | 0 and 0 | runs/release_1_1.rst |
| DRC and LVS of the filled GDS | pass | pass (the kit's extra DRC rules not run); LVS 25 of 25 | runs/release_1_1.rst |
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

Flow targets: `make synth`, `make place`, `make cts`, `make route` (global route with repair in each mode, detailed route, and three ECO passes, each on the extraction of the database before it, also alone as `make eco`), `make gds`, and `make trial-timing BUILD=<folder>` for judging an RTL change at global placement. `make signoff` rebuilds everything from a clean checkout to the filled GDS, runs `signoff run signoff/bolus_chip.toml --record` and then the own checks on the final database. From a clean checkout it takes about 3 h on this machine (2 h 59 min for release 1.1): about two hours of flow, then an hour of sign-off, whose DRC and LVS decks take about an hour each side by side. While working we run the sign-off in groups with `--only` and an `--out` of their own. The sign-off leaves out the kit's extra DRC rules (`decks.extra_rules = false` in signoff/bolus_chip.toml), as a design of over 10,000 cells does; on the first full pass they ran 3 h 21 min in one thread and found nothing. Own checks: `make scan-shift`, `make four-state`, `make probe-bench`, `make current-density`, `make ir-map`, `make utilization`, `make port-skew`, each with a `test-` target on a bad input, and `make test-eco`, an ECO whose route is cut short. Hand-off, from the final database: `make handoff` (GDS, abstract LEF, Liberty models and SPEF at three corners, netlists, the SDC of each mode, each read back), `make pinout` (rewrites doc/pinout.rst), `make mbist-final` (the bench's MBIST run on the final netlist) and their `test-` targets. Make `build/` a link to a cache folder before a long run.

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

Closed: the full-size RTL of every unit at 4 PO lanes, pipelined for 106 MHz, the reference model and top testbench with mutants and coverage in CI, a probe bench for checks inside the chip, the constraints by mode with the tester's shift timing, planted project faults, and the flow from synthesis to the filled GDS by make, with a constructed clock tree, repair on global routes in every mode and an ECO on the routed database. On release 1.1 sign-off passes 27 groups, DRC, LVS and clocks among them, with no antenna, no router violation and hold met in every mode and corner, and the own checks pass.

Open on release 1.1 (its pending list had a row for each, with its figure and cause):
- **Setup.** -0.445 ns at slow in func and mbist in the PO syndrome (`lane_last[0]` to `hold[473]`), through two fanout buffers that the ECO added and that came out on about 225 fF each once routed: the ECO judged them on global routes. A second ECO pass on a copy of this database brings it to -0.027 ns at sign-off, on the SRAM read path from `u_buf0_ram3`'s `A_DOUT[4]`, whose access alone is 7.75 ns of the 9.434 ns period.
- **Electrical rules.** 4 `A_DOUT` pins up to 5.7 fF over the kit's 64 fF and one `xnor2_1` net 22 ps over its 2.507 ns slew limit, at slow only. The ECO's electrical repair plans on placement Steiner trees, by which these are within limits.
- **Laser edges.** The laser run's edge error is above T/16 at 2.4x, 4x and 8x. The 16-bit slot code at 26.5 MHz cannot carry the multipulse strategy's edges at these speeds (doc/plan.rst, doc/design_review.rst CR-1), which is a conflict within the requirements.
- **Mutants.** Nine survivors of the top bench: two are caught by the probe bench, four are equivalent in legal use and three change only what the specification leaves open (doc/plan.rst).

After release 1.1 the ECO runs three times, each pass on the extraction of the one before, and each pass ends by buffering every net whose routed wire misses slew or capacitance and every logic cell that drives more than 100 fF of wire on a path that still misses setup. The clean `make signoff` of commit 8ab7020, which has these changes, took 3 h 18 min and met setup at +0.033 ns (the `u_buf0_ram3` read path) and hold at +0.047 ns in every mode and corner, passed every electrical and clocks item, DRC and LVS, and left only the laser goals open among the groups that judge the layout. It still ended in SIGNOFF FAIL: the ECO had named its new cells after the stage (`5_3_eco_electrical_1`), which is not a Verilog identifier, so the rtl, structure, crossings, equiv, gatesim, power and ir groups, scan shift and the four-state check could not read `final.v`. The flow now names them with a leading letter and stops on a name that is not an identifier (commit ee4daba); on a copy of that run's database with the 7 cells and 7 nets renamed, those groups and checks were run again (runs/run_8ab7020.rst). No clean run of the current commit has been made, so release 1.1 stays the latest release and the figures above remain its own. A second clean run (commit 3ec4255) gave the global router all of Metal5 and 0.4 of Metal3, which took the overflow from 56 to 4 and still routed clean through DRC and LVS, but it missed setup after its ECO (func -0.085 ns, mbist -0.243 ns, the ECO repairing under func alone), so those settings were not kept (runs/closure_trial.rst). Earlier trials, the read registers at the SRAM pins among them, are in the same record.
