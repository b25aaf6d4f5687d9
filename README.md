# Bolus-ODC

Bolus-ODC is the wobble, write-strategy and ECC controller chip of an archival DVD+R/+RW drive. It locks a digital PLL to the disc's wobble, decodes ADIP addresses, turns host channel words into laser multi-pulse codes timed against the wobble, and corrects read data with the DVD product code (PI RS(182,172) on rows, PO RS(208,192) on columns with PI failures as erasures) before descrambling, checking the EDC and streaming whole sectors to the host. It is built flat in IHP SG13G2 at 106 MHz, with ten 1024x64 SRAMs as two ping-pong ECC buffers and a 92-pad ring.

**Release 1.3** is commit 5d24954 (tag `v1.3`). Its `make signoff`, run once from a clean clone with an empty HOME and an empty build folder, took 4 h 54 min and ended with the verdict

    SIGNOFF OPEN bolus_chip (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, record

**The design is not signed off.** The only open group is goals: the laser-edge error above 1x, which the slot code cannot meet (see Status), stands in signoff/pending. Every other group passes, setup and hold in every mode (func, mbist, shift and scan capture) and corner, electrical rules, clocks, DRC and LVS of the filled GDS, routing, antennas, power, IR drop, equivalence and gate-level simulation among them, and so do the own checks on the final database. Release 1.3 adds the scan capture mode, times the SPI inputs from the falling edge that a mode-0 master launches them on, and places each supply pad on the side its name gives. Release 1.2 (commit 9be506a, tag `v1.2`) was also OPEN on the goals alone; release 1.1 (commit 7b18f9a) was OPEN on setup, electrical rules and the goals; release 1.0 (commit 757ea93) ended in SIGNOFF FAIL on the port skew in shift. The run record is runs/release_1_3.rst; every figure below comes from that run, commit 5d24954, unless its row names another.

**Release 1.4 is in progress**: power recovery to the new goal of 80 mW in the decode window (97.2 mW on release 1.3), with the RTL frozen anew at commit dd732ee. Fourteen bank clock gates in the PO corrector and the buffer control hold about 2,230 registers off in an average decode cycle, and the tree below each head is sized to its load. Judged after the tree stage on placement parasitics, the decode window draws 71.1 mW against 95.5 mW for release 1.3 judged the same way (runs/power_recovery.rst, from the breakdown in runs/power_breakdown.rst). A routed trial of an earlier tree read 73.3 mW at sign-off's power check, with electrical rules and clocks passing, and missed setup by 0.017 ns on one SRAM read path, which the tree stage has been changed for since (runs/power_route_trial.rst). No release run of 1.4 has been made yet, so every figure in the table below is still release 1.3's, and the 1.3 figures now leave the power goal open.

![release GDS](runs/layout.png)

The filled GDS of release 1.3, Metal2 to Metal5 (drawn by flow/picture.py): the ten SRAMs in two columns, the spine between them, the north and south bands and the pad ring.

## Targets and measured results

Slack is sign-off's, on its own extraction, the worst of each mode at each corner.

| target | limit | measured | run |
|---|---|---|---|
| setup, clk_core at slow_1p08V_125C | >= 0 in every mode | +0.021 ns in func and mbist (`u_spi_registers` `strategy[129]` to `ld_code[10]`), +15.26 ns in shift and capture | runs/release_1_3.rst |
| setup at typ and fast | >= 0 | +3.308 ns and +4.070 ns in func and mbist, more in shift and capture | runs/release_1_3.rst |
| hold at slow, typ and fast | >= 0 in every mode | worst +0.083 ns (fast, the same in every mode), +0.157 ns at typ, +0.250 ns at slow | runs/release_1_3.rst |
| recovery and removal | >= 0 | +0.851 ns and +0.534 ns worst (func and mbist; sign-off's path reports) | runs/release_1_3.rst |
| SPI inputs from the falling edge of spi_sck | 40% input budget | `spi_mosi` +4.278 ns, `spi_csn` +3.911 ns (recovery included) at slow; hold +24.7 ns and +25.0 ns at fast | `scripts/port_slack.tcl`, runs/release_1_3.rst |
| slew, capacitance, fanout | Liberty and SDC limits | met at every corner (37 of 37 items) | runs/release_1_3.rst |
| clock-pin slew at typical | 150 ps | 38 ps worst | runs/release_1_3.rst |
| skew at port registers | 300 ps to the forwarded-clock register (own script), 500 ps to the mean arrival in func and mbist (sign-off), 1.5 ns in shift and capture | 86 ps; func 278 ps at slow; shift and capture 531 ps at slow | `make port-skew`, runs/release_1_3.rst |
| clock tree at slow | plan: mean 3.7 ns, skew 0.28 ns (1st to 99th percentile) | mean 3.251 ns, skew 0.192 ns, after the tree stage | runs/release_1_3.rst |
| PO sweep, worst-case correctable block | <= 9,568 cycles | 9,568 cycles | bench run workload |
| block latency, last byte in to last user byte out | <= 200,000 cycles | 140,767 cycles | bench run workload |
| wobble sample register to laser-code register | <= 8 cycles | 6 cycles | bench run latency |
| laser edge error | <= T/16 at every speed | up to half a slot, NCO_FREQ/2^29 T: 0.062 T at 1x, 0.148 T at 2.4x, 0.247 T at 4x, 0.494 T at 8x (missed above 1x) | doc/plan.rst, bench run laser |
| die area | <= 11,937,025 um2 | 11,937,025 um2 (3,455 um square) | runs/release_1_3.rst |
| starting utilization | 52% | 52% at the floorplan, 54.8% on the final database | `make utilization` |
| static IR drop at 1.25 times peak power | 2% per rail (1.6% at the workload) | 0.49% on VDD (5.91 mV), 0.46% on VSS at the workload; 0.62% scaled | runs/release_1_3.rst |
| supply current density at that power | < 70% of the LEF DC limit | 0 of 1,341,895 shapes over, worst 0.606 of the bar on Metal1 | `make current-density` |
| power, decode window of the workload run at typical | <= 80.0 mW | 97.2 mW on release 1.3 (12.8 mW of it in the pad cells), missed; 1.4 not yet released: 71.1 mW after its tree stage on placement parasitics, 73.3 mW at sign-off on a routed trial of an earlier tree | runs/release_1_3.rst, runs/power_recovery.rst, runs/power_route_trial.rst |
| scan chains | 4, balanced within one flop | 2,392, 2,392, 2,392 and 2,391 flops with 6 lockup latches; every chain shifts with 0 mismatches | `make scan-shift` |
| no control output unknown after reset | none | none, on the final netlist | `make four-state` |
| antennas, router violations | none | 0 and 0 | runs/release_1_3.rst |
| DRC and LVS of the filled GDS | pass | pass (the kit's extra DRC rules not run); LVS 25 of 25 | runs/release_1_3.rst |
| MBIST on the final netlist | every SRAM passes | MBIST_PASS 03ff, all ten | `make mbist-final`, runs/handoff.rst |
| mutants | 26 of 30, 14 of 20 in control | pass (86.7%, control 75%) | sign-off mutants, CI |
| coverage | 90% lines and branches | 98.0% and 96.9% | sign-off coverage, CI |

## RTL freeze

The RTL is frozen at commit dd732ee, which adds the bank clock gates of the power recovery to the freeze of commit 966f829 (doc/plan.rst, Power recovery). Its synthesized scan netlist has 74,838 logic cells and 9,567 flip-flops at 4 PO lanes; the gated banks lost their hold multiplexers (78,795 cells at 966f829). The outline is that of the first freeze: at its 52% starting utilization a core of 2,755 um and a die of 3,455 um by 3,455 um, 11,937,025 um2, lie within the specification's goal and larger than the pad ring's 3,240 um. The planned size is corrected per unit in doc/plan.rst and runs/sizing.rst.

## Tools

The project needs the installed tools and nothing it fetches: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, the IHP SG13G2 PDK under `$PDK_ROOT` with the flow platform under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. `scripts/install.sh` checks for them.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/bolus_chip.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its constraint and supply checks, `signoff run --early` on the placed database, the floorplan and scan target check (which also fails a chain crossing between clock trees without a lockup latch), the constraint check on an SDC that stops part way, the four-state reset check on the synthesized netlist, the probe bench, the SRAM wrapper's guard bench (`make sram-guard`), the PO unit testbench at 4, 6, 8 and 12 lanes (`make po-unit`), and each own check once on a bad input that it must reject.

Flow targets: `make synth`, `make place`, `make cts`, `make route` (global route with repair in each mode, detailed route, and five ECO passes, each on the extraction of the database before it, the third under the mbist constraints and the fourth repairing hold in capture, also alone as `make eco`, then the SRAM clock stage, which moves the head of an SRAM whose read path is still short up the tree, and the port clock stage, which delays a port group that runs ahead of the others), `make gds`, and `make trial-timing BUILD=<folder>` for judging an RTL change at global placement. `make signoff` rebuilds everything from a clean checkout to the filled GDS, runs `signoff run signoff/bolus_chip.toml --record` and then the own checks on the final database. From a clean checkout it takes about 4 h 30 min on this machine (4 h 54 min for release 1.3): about three hours of flow, then an hour and a quarter of sign-off, whose DRC and LVS decks take about an hour each side by side. While working we run the sign-off in groups with `--only` and an `--out` of their own. The sign-off leaves out the kit's extra DRC rules (`decks.extra_rules = false` in signoff/bolus_chip.toml), as a design of over 10,000 cells does; on the first full pass they ran 3 h 21 min in one thread and found nothing. Own checks: `make scan-shift`, `make four-state`, `make probe-bench`, `make current-density`, `make ir-map`, `make utilization`, `make port-skew`, each with a `test-` target on a bad input, and `make test-eco`, an ECO whose route is cut short. Power: `make power-breakdown` splits the last sign-off run's power by group, unit and bank, and `make stage-power STAGE=3_place` or `STAGE=4_cts` does the same on an unrouted stage, with the activity that sign-off's power run writes for that stage's netlist before it stops at extraction. `make lockstep` runs release 1.3's RTL (commit 5d24954, taken from the repository's history, with the write path's mend for a wobble-path reset applied as tests/lockstep/base_write_enable.patch) beside today's over the twelve bench runs and compares every chip port and every gated bank in every cycle, and `make test-lockstep` plants an erasure flag set one cycle late. Hand-off, from the final database: `make handoff` (GDS, abstract LEF, Liberty models and SPEF at three corners, netlists, the SDC of each mode, each read back), `make pinout` (rewrites doc/pinout.rst), `make mbist-final` (the bench's MBIST run on the final netlist) and their `test-` targets. Make `build/` a link to a cache folder before a long run.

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

Closed: the full-size RTL of every unit at 4 PO lanes, pipelined for 106 MHz, the reference model and top testbench with mutants and coverage in CI, a probe bench for checks inside the chip, the constraints by mode (func, mbist, scan shift and scan capture) with the tester's timing set, planted project faults, and the flow from synthesis to the filled GDS by make, with a constructed clock tree, repair on global routes in every mode and five ECO passes on the routed database. On release 1.3 every sign-off group but the goals passes, setup, hold, electrical rules, clocks, DRC and LVS among them, and the own checks pass.

Open on release 1.3:
- **Power.** 97.2 mW in the decode window against the goal of 80 mW. Release 1.4 holds the change (see above); its release run is still to be made.
- **Laser edges.** The laser run's edge error is above T/16 at 2.4x, 4x and 8x (signoff/pending has a row for each). The 16-bit slot code at 26.5 MHz cannot carry the multipulse strategy's edges at these speeds (doc/plan.rst, doc/design_review.rst CR-1), which is a conflict within the requirements.
- **Global route overflow (DR-8).** The global route routes with no overflow and ends at 3 after its repairs (56 on release 1.2), at the east column's middle channel mouth; the detailed route converges to 0 violations regardless. signoff/pending has a row for it.
- **Mutants.** Nine survivors of the top bench: two are caught by the probe bench, four are equivalent in legal use and three change only what the specification leaves open (doc/plan.rst). One of the four, the guard without its first term, fails the SRAM wrapper's own bench.
- **Antennas under a stricter reading.** A stricter copy of the kit's antenna deck found two gates over Ant.b (200.6 and 247.4, the second an SRAM address input) on the GDS of an earlier run; sign-off's antenna check and the kit's deck pass them (runs/closure_trial.rst). The release 1.3 GDS was not read this way, and no diode stands beside the SRAM inputs.

Release 1.3 runs the flow of commit 9b22404 (all of Metal5 and 0.4 of Metal3 for the global router, and a buffer beside a logic cell that drives more than 100 fF of wire on every path under 0.1 ns of slack), whose earlier clean run was not a release because its sign-off was killed by the out-of-memory killer while a second sign-off shared the machine (runs/run_9b22404.rst). Release 1.3 ran uninterrupted, with no other flow or sign-off beside it; the CI script ran on a second clone during its ECO stage and the first hour of its sign-off. Earlier runs and trials, the read registers at the SRAM pins among them, are recorded in runs/ (runs/README.rst has the table).
