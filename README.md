# Bolus-ODC

Bolus-ODC is the wobble, write-strategy and ECC controller chip of an archival DVD+R/+RW drive. It locks a digital PLL to the disc's wobble, decodes ADIP addresses, turns host channel words into laser multi-pulse codes timed against the wobble, and corrects read data with the DVD product code (PI RS(182,172) on rows, PO RS(208,192) on columns with PI failures as erasures) before descrambling, checking the EDC and streaming whole sectors to the host. It is built flat in IHP SG13G2 at 106 MHz, with ten 1024x64 SRAMs as two ping-pong ECC buffers and a 92-pad ring.

**Release 1.4** is commit 78a195b (tag `v1.4`). It brings the decode-window power to 74.3 mW against the goal of 80 mW (97.2 mW on release 1.3) with bank clock gates in the PO corrector and the buffer control and a clock tree sized to its loads, holds the write path off during a wobble-path reset so that `ld_code` is erase while the NCO is stopped, and lets the PO decoder keep its sweep at every accepted lane count. Its run was made in one clean clone with an empty HOME and build folder, in three parts (runs/release_1_4.rst). The `make signoff` of commit ca99424 showed after the fifth ECO pass that one SRAM read path was 0.270 ns short, so an SRAM clock stage was added (78b0df0). The sign-off of that layout then missed the port skew in func and mbist by 10 ps, so a port clock stage was added (78a195b). At each new commit, make synthesized the same netlist byte for byte and reran only the stages after the change, and the sign-off of the final layout ended with the verdict

    SIGNOFF OPEN bolus_chip (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, record

**The design is not signed off.** The only open group is goals: the laser-edge error above 1x, which the slot code cannot meet (see Status), stands in signoff/pending. Every other group passes, the power goal among them, and so do setup and hold in every mode (func, mbist, shift and scan capture) and corner, electrical rules, clocks, DRC and LVS of the filled GDS, routing, antennas, IR drop, equivalence and gate-level simulation, and the own checks on the final database. The sign-off and own checks took 57 min 42 s; the flow from the empty build folder to the first filled GDS took 2 h 17 min, and each of the two added stages about 20 min to a new filled GDS. Release 1.3 (commit 5d24954, tag `v1.3`) and release 1.2 (commit 9be506a) were OPEN on the goals alone; release 1.1 (commit 7b18f9a) was OPEN on setup, electrical rules and the goals; release 1.0 (commit 757ea93) ended in SIGNOFF FAIL on the port skew in shift. Every figure below comes from the release 1.4 run unless its row names another.

![release GDS](runs/layout.png)

The filled GDS of release 1.4, Metal2 to Metal5 (drawn by flow/picture.py): the ten SRAMs in two columns, the spine between them, the north and south bands and the pad ring.

## Targets and measured results

Slack is sign-off's, on its own extraction, the worst of each mode at each corner.

| target | limit | measured | run |
|---|---|---|---|
| setup, clk_core at slow_1p08V_125C | >= 0 in every mode | +0.090 ns in func and mbist (`u_buf0_ram1` `A_DOUT` to `rdata[15]`), +15.53 ns in shift and capture | runs/release_1_4.rst |
| setup at typ and fast | >= 0 | +3.450 ns and +4.158 ns in func and mbist, more in shift and capture | runs/release_1_4.rst |
| hold at slow, typ and fast | >= 0 in every mode | worst +0.081 ns (fast, the same in every mode), +0.143 ns at typ, +0.156 ns at slow | runs/release_1_4.rst |
| recovery and removal | >= 0 | +1.015 ns at slow and +0.485 ns at fast worst (func and mbist; sign-off's path reports) | runs/release_1_4.rst |
| SPI inputs from the falling edge of spi_sck | 40% input budget | `spi_mosi` +4.214 ns, `spi_csn` +3.789 ns (recovery included) at slow; hold +24.7 ns and +25.1 ns at fast | `scripts/port_slack.tcl` on the port clock stage's extraction, runs/release_1_4.rst |
| slew, capacitance, fanout | Liberty and SDC limits | met at every corner (37 of 37 items) | runs/release_1_4.rst |
| clock-pin slew at typical | 150 ps | 102 ps worst | runs/release_1_4.rst |
| skew at port registers | 300 ps to the forwarded-clock register (own script), 500 ps to the mean arrival in func and mbist (sign-off), 1.5 ns in shift and capture | 69 ps; func 379 ps at slow (510 ps before the port clock stage); shift and capture 967 ps at slow | `make port-skew`, runs/release_1_4.rst |
| clock tree at slow | plan: mean 3.7 ns, skew 0.28 ns (1st to 99th percentile) | mean 3.635 ns, skew 0.315 ns after the tree stage, over the plan's budget (typical 0.198 ns) | runs/release_1_4.rst |
| PO sweep, worst-case correctable block | <= 9,568 cycles | 9,568 cycles | bench run workload |
| block latency, last byte in to last user byte out | <= 200,000 cycles | 140,767 cycles | bench run workload |
| wobble sample register to laser-code register | <= 8 cycles | 6 cycles | bench run latency |
| laser edge error | <= T/16 at every speed | up to half a slot, NCO_FREQ/2^29 T: 0.062 T at 1x, 0.148 T at 2.4x, 0.247 T at 4x, 0.494 T at 8x (missed above 1x) | doc/plan.rst, bench run laser |
| die area | <= 11,937,025 um2 | 11,874,916 um2 (3,446 um square) | runs/release_1_4.rst |
| starting utilization | 52% | 52% at the floorplan, 54.4% on the final database | `make utilization` |
| static IR drop at 1.25 times peak power | 2% per rail (1.6% at the workload) | 0.39% on VDD (4.69 mV), 0.33% on VSS at the workload; 0.49% scaled | runs/release_1_4.rst, `make ir-map` |
| supply current density at that power | < 70% of the LEF DC limit | 0 of 1,294,395 shapes over, worst 0.720 of the bar on Metal1 | `make current-density` |
| power, decode window of the workload run at typical | <= 80.0 mW | 74.3 mW (12.9 mW of it in the pad cells); release 1.3: 97.2 mW | runs/release_1_4.rst |
| scan chains | 4, balanced within one flop | 2,392, 2,392, 2,392 and 2,391 flops; every chain shifts with 0 mismatches | `make scan-shift` |
| no control output unknown after reset | none | none, on the final netlist | `make four-state` |
| antennas, router violations | none | 0 and 0 | runs/release_1_4.rst |
| DRC and LVS of the filled GDS | pass | pass (the kit's extra DRC rules not run); LVS 25 of 25 | runs/release_1_4.rst |
| MBIST on the final netlist | every SRAM passes | MBIST_PASS 03ff, all ten | `make mbist-final`, runs/handoff.rst |
| mutants | 26 of 30, 14 of 20 in control | pass (86.7%, control 75%) | sign-off mutants, CI |
| coverage | 90% lines and branches | 98.0% and 96.9% | sign-off coverage, CI |

## RTL freeze

The chip's RTL is that of commit ca99424: the freeze of commit dd732ee, which adds the bank clock gates of the power recovery to the freeze of commit 966f829 (doc/plan.rst, Power recovery), with the write path held off during a wobble-path reset. Its synthesized scan netlist has 74,814 logic cells and 9,567 flip-flops at 4 PO lanes (78,795 cells at 966f829, before the gated banks lost their hold multiplexers). Commits 6b9a554 and 8d9aae3 change the PO decoder only above 4 lanes (doc/plan.rst, Throughput and latency); at the chip's 4 lanes `make synth` gives the netlist of ca99424 byte for byte. The floorplan script sizes the core from the synthesized cells at the 52% starting utilization: a core of 2,745.6 um and a die of 3,446 um by 3,446 um, 11,874,916 um2 (release 1.3: 3,455 um), within the specification's goal and larger than the pad ring's 3,240 um. The planned size is corrected per unit in doc/plan.rst and runs/sizing.rst.

## Tools

The project needs the installed tools and nothing it fetches: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, the IHP SG13G2 PDK under `$PDK_ROOT` with the flow platform under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. `scripts/install.sh` checks for them.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/bolus_chip.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its constraint and supply checks, `signoff run --early` on the placed database, the floorplan and scan target check (which also fails a chain crossing between clock trees without a lockup latch), the constraint check on an SDC that stops part way, the four-state reset check on the synthesized netlist, the probe bench, the SRAM wrapper's guard bench (`make sram-guard`), the PO unit testbench at 4, 6, 8 and 12 lanes (`make po-unit`), and each own check once on a bad input that it must reject.

Flow targets: `make synth`, `make place`, `make cts`, `make route` (global route with repair in each mode, detailed route, and five ECO passes, each on the extraction of the database before it, the third under the mbist constraints and the fourth repairing hold in capture, also alone as `make eco`, then the SRAM clock stage, which moves the head of an SRAM whose read path is still short up the tree, and the port clock stage, which delays a port group that runs ahead of the others), `make gds`, and `make trial-timing BUILD=<folder>` for judging an RTL change at global placement. `make signoff` rebuilds everything from a clean checkout to the filled GDS, runs `signoff run signoff/bolus_chip.toml --record` and then the own checks on the final database. From a clean checkout it takes about 3 h 30 min on this machine (release 1.4: 2 h 17 min to the first filled GDS, 58 min of sign-off and own checks), most of the sign-off in its DRC and LVS decks, which run side by side. While working we run the sign-off in groups with `--only` and an `--out` of their own. The sign-off leaves out the kit's extra DRC rules (`decks.extra_rules = false` in signoff/bolus_chip.toml), as a design of over 10,000 cells does; on the first full pass they ran 3 h 21 min in one thread and found nothing. Own checks: `make scan-shift`, `make four-state`, `make probe-bench`, `make current-density`, `make ir-map`, `make utilization`, `make port-skew`, each with a `test-` target on a bad input, and `make test-eco`, an ECO whose route is cut short. Power: `make power-breakdown` splits the last sign-off run's power by group, unit and bank, and `make stage-power STAGE=3_place` or `STAGE=4_cts` does the same on an unrouted stage, with the activity that sign-off's power run writes for that stage's netlist before it stops at extraction. `make lockstep` runs release 1.3's RTL (commit 5d24954, taken from the repository's history, with the write path's mend for a wobble-path reset applied as tests/lockstep/base_write_enable.patch) beside today's over the twelve bench runs and compares every chip port and every gated bank in every cycle, and `make test-lockstep` plants an erasure flag set one cycle late. Hand-off, from the final database: `make handoff` (GDS, abstract LEF, Liberty models and SPEF at three corners, netlists, the SDC of each mode, each read back), `make pinout` (rewrites doc/pinout.rst), `make mbist-final` (the bench's MBIST run on the final netlist) and their `test-` targets. Make `build/` a link to a cache folder before a long run.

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

Closed: the full-size RTL of every unit at 4 PO lanes, pipelined for 106 MHz, the reference model and top testbench with mutants and coverage in CI, a probe bench for checks inside the chip, the constraints by mode (func, mbist, scan shift and scan capture) with the tester's timing set, planted project faults, and the flow from synthesis to the filled GDS by make, with a constructed and sized clock tree, repair on global routes in every mode, five ECO passes on the routed database and the SRAM and port clock stages. On release 1.4 every sign-off group but the goals passes, the power goal, setup, hold, electrical rules, clocks, DRC and LVS among them, and the own checks pass.

Open on release 1.4:
- **Laser edges.** The laser run's edge error is above T/16 at 2.4x, 4x and 8x (signoff/pending has a row for each). The 16-bit slot code at 26.5 MHz cannot carry the multipulse strategy's edges at these speeds (doc/plan.rst, doc/design_review.rst CR-1), which is a conflict within the requirements.
- **Global route overflow (DR-8).** The global route ends at 25 after its repairs (22 as routed; release 1.3: 3), on Metal3 and Metal5; the detailed route converges to 0 violations regardless. signoff/pending has a row for it.
- **Clock tree skew.** The tree stage's skew at slow is 0.315 ns from the 1st to the 99th percentile, over the plan's 0.28 ns (0.192 ns on release 1.3), and its cause was not analysed. Setup, hold and sign-off's port skew are met after the SRAM and port clock stages, which themselves move two SRAM heads up the tree and delay the laser port group by two buffers.
- **Release run.** The release build folder went through three commits (ca99424, 78b0df0, 78a195b), with make rerunning only the stages after each change; one uninterrupted `make signoff` of 78a195b from an empty folder has not been made.
- **Mutants.** Nine survivors of the top bench: two are caught by the probe bench, four are equivalent in legal use and three change only what the specification leaves open (doc/plan.rst). One of the four, the guard without its first term, fails the SRAM wrapper's own bench.
- **Antennas under a stricter reading.** A stricter copy of the kit's antenna deck found two gates over Ant.b (200.6 and 247.4, the second an SRAM address input) on the GDS of an earlier run; sign-off's antenna check and the kit's deck pass them (runs/closure_trial.rst). The release 1.4 GDS was not read this way, and no diode stands beside the SRAM inputs.
- **PO decoder above 4 lanes.** The pace at 6 to 12 lanes is measured in the PO unit testbench only; no flow or timing has been run at those lane counts.

Earlier runs and trials, the read registers at the SRAM pins among them, are recorded in runs/ (runs/README.rst has the table).
