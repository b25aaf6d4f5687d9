# Bolus-ODC

Bolus-ODC is the wobble, write-strategy and ECC controller chip of an archival DVD+R/+RW drive. It locks a digital PLL to the disc's wobble, decodes ADIP addresses, turns host channel words into laser multi-pulse codes timed against the wobble, and corrects read data with the DVD product code (PI RS(182,172) on rows, PO RS(208,192) on columns with PI failures as erasures) before descrambling, checking the EDC and streaming whole sectors to the host. It is built flat in IHP SG13G2 at 106 MHz, with ten 1024x64 SRAMs as two ping-pong ECC buffers and a 92-pad ring.

**Release 1.5** is commit 43059ef (tag `v1.5`). It keeps the RTL of release 1.4 and changes the layout: the core ring keeps 5 um between its 8 um VDD and VSS lines, as the kit's recommended rule TM2.bR asks beside a TopMetal2 line wider than 5 um (release 1.4 had 3 um), and a diode stands beside every input of an SRAM or pad and beside every cell input that one drives, since the router's antenna check sees neither the wire nor the gates inside an SRAM. Sign-off's DRC runs an own deck for TM2.bR, which the kit's deck misses between two wide lines, and `make signoff` ends with a check of the diodes and a strict reading of the kit's antenna deck (doc/plan.rst, Antennas). Its run (runs/release_1_5.rst) began in an empty build folder on a new machine and went through three commits with make rerunning only what changed, the last after the port clock stage's placement had stopped on a hold buffer that it locked off the site grid; the sign-off of the final layout ended with the verdict

    SIGNOFF OPEN bolus_chip (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

**The design is not signed off.** The only open group is goals: the laser-edge error above 1x, which the slot code cannot meet (see Status), stands in signoff/pending. Every other group passes, the power goal among them, and so do setup and hold in every mode (func, mbist, shift and scan capture) and corner, electrical rules, clocks, DRC (with the own TopMetal2 deck) and LVS of the filled GDS, routing, antennas, IR drop, equivalence and gate-level simulation, and the own checks on the final database, the strict antenna reading among them with one input at a ratio of 214.8 that stands (see Status). The sign-off and own checks took 2 h 33 min; the stages from the empty build folder to the filled GDS took about 2 h 20 min in all (the SRAM clock stage counted once). Release 1.4 (commit 78a195b, tag `v1.4`), release 1.3 (commit 5d24954, tag `v1.3`) and release 1.2 (commit 9be506a) were OPEN on the goals alone; release 1.1 (commit 7b18f9a) was OPEN on setup, electrical rules and the goals; release 1.0 (commit 757ea93) ended in SIGNOFF FAIL on the port skew in shift. Every figure below comes from the release 1.5 run unless its row names another.

![release GDS](runs/layout.png)

The filled GDS of release 1.5, Metal2 to Metal5 (drawn by flow/picture.py): the ten SRAMs in two columns, the spine between them, the north and south bands and the pad ring.

## Targets and measured results

Slack is sign-off's, on its own extraction, the worst of each mode at each corner.

| target | limit | measured | run |
|---|---|---|---|
| setup, clk_core at slow_1p08V_125C | >= 0 in every mode | +0.082 ns in func and mbist (`u_buf0_ram0` `A_DOUT[13]` to `rdata[13]`), +15.52 ns in shift and capture | runs/release_1_5.rst |
| setup at typ and fast | >= 0 | +3.429 ns and +4.150 ns in func and mbist, more in shift and capture | runs/release_1_5.rst |
| hold at slow, typ and fast | >= 0 in every mode | worst +0.081 ns (fast, the same in every mode), +0.147 ns at typ, +0.207 ns at slow | runs/release_1_5.rst |
| recovery and removal | >= 0 | +1.101 ns at slow and +0.480 ns at fast worst (func and mbist; sign-off's path reports) | runs/release_1_5.rst |
| SPI inputs from the falling edge of spi_sck | 40% input budget | `spi_mosi` +4.187 ns, `spi_csn` +3.809 ns (recovery included) at slow; hold +24.7 ns and +25.1 ns at fast | `scripts/port_slack.tcl` on the port clock stage's extraction, runs/release_1_5.rst |
| slew, capacitance, fanout | Liberty and SDC limits | met at every corner (37 of 37 items) | runs/release_1_5.rst |
| clock-pin slew at typical | 150 ps | 102 ps worst | runs/release_1_5.rst |
| skew at port registers | 300 ps to the forwarded-clock register (own script), 500 ps to the mean arrival in func and mbist (sign-off), 1.5 ns in shift and capture | 74 ps; func 387 ps at slow; shift and capture 994 ps at slow | `make port-skew`, runs/release_1_5.rst |
| clock tree at slow | plan: mean 3.7 ns, skew 0.28 ns (1st to 99th percentile) | mean 3.635 ns, skew 0.315 ns after the tree stage, over the plan's budget (typical 0.198 ns) | runs/release_1_5.rst |
| PO sweep, worst-case correctable block | <= 9,568 cycles | 9,568 cycles | bench run workload |
| block latency, last byte in to last user byte out | <= 200,000 cycles | 140,767 cycles | bench run workload |
| wobble sample register to laser-code register | <= 8 cycles | 6 cycles | bench run latency |
| laser edge error | <= T/16 at every speed | up to half a slot, NCO_FREQ/2^29 T: 0.062 T at 1x, 0.148 T at 2.4x, 0.247 T at 4x, 0.494 T at 8x (missed above 1x) | doc/plan.rst, bench run laser |
| die area | <= 11,937,025 um2 | 11,874,916 um2 (3,446 um square) | runs/release_1_5.rst |
| starting utilization | 52% | 52% at the floorplan, 54.7% on the final database | `make utilization` |
| static IR drop at 1.25 times peak power | 2% per rail (1.6% at the workload) | 0.40% on VDD (4.78 mV), 0.33% on VSS at the workload; 0.50% scaled | runs/release_1_5.rst, `make ir-map` |
| supply current density at that power | < 70% of the LEF DC limit | 0 of 1,295,932 shapes over, worst 0.636 of the bar on Metal1 | `make current-density` |
| power, decode window of the workload run at typical | <= 80.0 mW | 74.4 mW (12.9 mW of it in the pad cells); release 1.4: 74.3 mW, release 1.3: 97.2 mW | runs/release_1_5.rst |
| scan chains | 4, balanced within one flop | 2,392, 2,392, 2,392 and 2,391 flops; every chain shifts with 0 mismatches | `make scan-shift` |
| no control output unknown after reset | none | none, on the final netlist | `make four-state` |
| antennas, router violations | none | 0 and 0 | runs/release_1_5.rst |
| a diode beside every macro and pad input, and every cell input that one drives | within 80 um | 3,576 pins, none without | `make check-guard-diodes`, runs/release_1_5.rst |
| strict antenna reading (a diode or driver counts from the metal that joins it) | ratio 220 (Ant.b 200) | one input at 214.8 stands (inside `u_buf1_ram3` under its address pins), none over 220 | `make antenna-strict`, runs/release_1_5.rst |
| DRC and LVS of the filled GDS | pass | pass, the own TopMetal2 deck (TM2.bR) with no marker (the kit's extra DRC rules not run); LVS 25 of 25 | runs/release_1_5.rst |
| MBIST on the final netlist | every SRAM passes | MBIST_PASS 03ff, all ten | `make mbist-final`, runs/release_1_5.rst |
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

Flow targets: `make synth`, `make place`, `make cts`, `make route` (global route with repair in each mode, detailed route, and five ECO passes, each on the extraction of the database before it, the third under the mbist constraints and the fourth repairing hold in capture, also alone as `make eco`, then the SRAM clock stage, which moves the head of an SRAM whose read path is still short up the tree, and the port clock stage, which delays a port group that runs ahead of the others), `make gds`, and `make trial-timing BUILD=<folder>` for judging an RTL change at global placement. `make signoff` rebuilds everything from a clean checkout to the filled GDS, runs `signoff run signoff/bolus_chip.toml --record` and then the own checks on the final database. From a clean checkout it takes about 4 h on this machine (release 1.5: about 2 h 20 min of stages to the filled GDS, then 2 h 33 min of sign-off and own checks, of which the strict antenna reading takes 1 h 40 min after the rest), most of the sign-off in its DRC and LVS decks, which run side by side. While working we run the sign-off in groups with `--only` and an `--out` of their own. The sign-off leaves out the kit's extra DRC rules (`decks.extra_rules = false` in signoff/bolus_chip.toml), as a design of over 10,000 cells does; on the first full pass they ran 3 h 21 min in one thread and found nothing. Sign-off's DRC also runs the project's own deck signoff/decks/topmetal2_wide_space.drc, the kit's recommended rule TM2.bR (5 um beside a TopMetal2 line wider than 5 um), which the kit's deck misses between two wide lines; `make test-own-decks` runs it on two wide lines 3 um and 5 um apart. Own checks: `make scan-shift`, `make four-state`, `make probe-bench`, `make current-density`, `make ir-map`, `make utilization`, `make port-skew`, `make check-guard-diodes` (a diode beside every macro and pad input and every cell input that a macro or pad drives) and `make antenna-strict` (the kit's antenna deck, in a copy made at run time that counts a diode or driver only from the metal that joins it; over half an hour on the die), each with a `test-` target on a bad input, and `make test-eco`, an ECO whose route is cut short. Power: `make power-breakdown` splits the last sign-off run's power by group, unit and bank, and `make stage-power STAGE=3_place` or `STAGE=4_cts` does the same on an unrouted stage, with the activity that sign-off's power run writes for that stage's netlist before it stops at extraction. `make lockstep` runs release 1.3's RTL (commit 5d24954, taken from the repository's history, with the write path's mend for a wobble-path reset applied as tests/lockstep/base_write_enable.patch) beside today's over the twelve bench runs and compares every chip port and every gated bank in every cycle, and `make test-lockstep` plants an erasure flag set one cycle late. Hand-off, from the final database: `make handoff` (GDS, abstract LEF, Liberty models and SPEF at three corners, netlists, the SDC of each mode, each read back), `make pinout` (rewrites doc/pinout.rst), `make mbist-final` (the bench's MBIST run on the final netlist) and their `test-` targets. Make `build/` a link to a cache folder before a long run.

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

Closed: the full-size RTL of every unit at 4 PO lanes, pipelined for 106 MHz, the reference model and top testbench with mutants and coverage in CI, a probe bench for checks inside the chip, the constraints by mode (func, mbist, scan shift and scan capture) with the tester's timing set, planted project faults, and the flow from synthesis to the filled GDS by make, with a constructed and sized clock tree, repair on global routes in every mode, five ECO passes on the routed database and the SRAM and port clock stages. On release 1.5 every sign-off group but the goals passes, the power goal, setup, hold, electrical rules, clocks, DRC and LVS among them, and the own checks pass.

Open on release 1.5:
- **Laser edges.** The laser run's edge error is above T/16 at 2.4x, 4x and 8x (signoff/pending has a row for each). The 16-bit slot code at 26.5 MHz cannot carry the multipulse strategy's edges at these speeds (doc/plan.rst, doc/design_review.rst CR-1), which is a conflict within the requirements.
- **Global route overflow (DR-8).** The global route ends at 30 after its repairs (28 as routed; release 1.4: 25, release 1.3: 3), on Metal3 and Metal5; the detailed route converges to 0 violations regardless. signoff/pending has a row for it.
- **Clock tree skew.** The tree stage's skew at slow is 0.315 ns from the 1st to the 99th percentile, over the plan's 0.28 ns (0.192 ns on release 1.3), and its cause was not analysed. Setup, hold and sign-off's port skew are met after the SRAM and port clock stages, which themselves move three SRAM heads up the tree and delay the laser port group by two buffers.
- **Release run.** The release build folder started empty and went through three commits (5cc51a8 with the ring change, 83e8a4a, 43059ef), with make rerunning only the stages after each change; one uninterrupted `make signoff` of 43059ef from an empty folder has not been made.
- **Mutants.** Nine survivors of the top bench: two are caught by the probe bench, four are equivalent in legal use and three change only what the specification leaves open (doc/plan.rst). One of the four, the guard without its first term, fails the SRAM wrapper's own bench.
- **Antenna, strict reading (known issue).** `make antenna-strict` on the release GDS: `bolus_chip: antenna Ant.b_Metal2 214.8` on the two gates of one input inside `u_buf1_ram3` at (2401.6, 2245.0), under its address pins, 0.9 on Metal1 and 213.9 on Metal2 before the diode and driver join on Metal3; over the kit's Ant.b of 200, at or below this reading's limit of 220. No marker is over 220. The guard diodes stand within 80 um of their pins, not beside them on Metal2, because the macros' 10 um halo and the crowded pin edges keep them away, and the router chooses the layer that joins them (runs/release_1_5.rst).
- **PO decoder above 4 lanes.** The pace at 6 to 12 lanes is measured in the PO unit testbench only; no flow or timing has been run at those lane counts.

Earlier runs and trials, the read registers at the SRAM pins among them, are recorded in runs/ (runs/README.rst has the table).
