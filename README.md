# Fibrolite-NCE

Fibrolite-NCE is the nucleotide context-mixing compression engine of a sequencer ASIC. It takes 2-bit base codes on a 32-bit AXI4-Stream, predicts each base as two binary decisions from five context models (orders 4, 8, 12, 16 and 20 in eight SRAM macros), mixes their predictions in a logistic mixer that learns online, and codes the decisions with two binary arithmetic coders whose bytes leave on a 64-bit AXI4-Stream. It is a flat hardened block `nce` on ASAP7, at 800 MHz, one base every two cycles.

<img src="runs/r17_routed.png" width="420" alt="routed layout of run r17">

**Status: release 1.2, SIGNOFF PASS, every project rule met.** Release 1.2 is the design of commit d6a930c, built and judged by one `make signoff` from a clean checkout in run r17 (`runs/r17_signoff.rst`), which exited with status 0. In that run `signoff run signoff/nce.toml` gave SIGNOFF PASS with 28 checks passed, `make views` built the hand-off views from its database, and `signoff run signoff/nce.toml --release` passed the release bars. The rule check counts 0 padding, 0 reserved-track and 0 clock-layer violations on the final database after the ECO.

Release 1.2 differs from release 1.1 (commit 97e7bd6, run r12) in the RTL and in the flow. In the RTL, a block starts during a drain only when the input unit holds the bases that carry the drain out (Fibrolite-NCE Specification, section Base steps and the advance enable), which repairs a block ended by BLOCK_SIZE that did not drain without further input. In the flow, the clock tree is built without dummy loads, a register hung on a far leaf buffer is moved to a near one, and the ECO's hold stage routes in a process of its own and routes again only the small nets of a marker (Fibrolite-NCE Specification, section Clock structure).

Release 1.1 remains the design of commit 97e7bd6 (`runs/r12_signoff.rst`), and release 1.0 that of commit 553ba82, built and judged in run r08 (`runs/r08_signoff.rst`), with 21 clock wires on M2 to M4.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns, 40 ps setup uncertainty, 5% OCV | setup WNS +60.6 ps; both modes and every corner pass (`slack`) | r17 |
| Hold at FF | 8 ps uncertainty | +5.9 ps at FF, after a hold ECO of 6 buffers | r17 |
| Configuration clock | clk / 2, synchronous | generated clock; mean register arrivals of cfg_clk and clk differ by 4.2 ps at SS and 2.8 ps at FF (cfg_clk late at both), at most 15 (`scripts/measure_clock.tcl`) | r17 |
| Clock skew | at most 80 ps | 47.2 ps at SS, 37.0 ps at FF | r17 |
| Scan | 16 chains balanced within 10 flops, 100 MHz shift | 16 chains of 557 to 558 flops, shift simulation passes, crossings pass | r17 |
| Throughput | at most 2,000 cycles per 1,000 bases | 1,999 (`FIGURE cycles_per_kbase`) | r17 sign-off bench |
| Port budgets | s_axis 0.5 ns, m_axis 0.55 ns, AXI4-Lite 1.0 / 1.1 ns | constrained at the mean clock arrival; included in the passing setup check | r17 |
| Slew, capacitance, fanout | Liberty and SDC limits | pass (`electrical`); 0.3695 ns on scan-enable pins in r06, fixed in r07 | r17 |
| SLVT share | at most 28% of cells | 19.00% | r17 |
| Outline | rectangle 1.4:1, 56% utilization, fixed at RTL freeze | die 221.508 x 158.220 um (35,047 um2), core 218.484 x 156.060 um, 56.1% at the floorplan, 58.67% routed | r17 |
| Pin edges | stream and AXI4-Lite west, compressed stream east | west 141, east 76, south 33 (scan); clk and cfg_clk on M6 | r17 |
| Size | estimated at about 50,000 standard cells, corrected by trial synthesis to about 70,000 at MODELS = 5 | 69,489 routed at MODELS = 5 | r17 |
| Signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7, 107 um of it on M7 and none on M1, M8 or M9 (sign-off wire length by layer) | r17 |
| Static IR drop | 3% per rail | 1.87% on VSS and 1.20% on VDD at 71.3 mW (sign-off `ir`; bumps every 50 um, 16 um pads) | r17 |
| Clock routing above leaf level | M5 to M7 | 0 wires on M2 to M4 (`scripts/rule_check.tcl`); 21 in r08 | r17 |
| Padding | one site each side of flops and cells with five or more signal pins | 0 violations | r17 |
| Reserved M7 tracks | every fourth track free | 0 violations over 866 tracks | r17 |
| DRC | kit deck clean | 0 markers of the kit deck (sign-off `drc`) | r17 |

Figures come from run r17 on the sources of commit d6a930c (`runs/r17_signoff.rst`, `runs/signoff.csv`), except the history given beside them. Macro figures rest on the typical-only macro views and are estimates.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds the project's own models of the two SRAM macros |
| `tb/` | self-checking top-level testbench |
| `tests/` | the testbench cases, and the inputs and faults of the project's own checks |
| `model/` | Python reference model (encoder and decoder), its test, and the generator of `tests/cases/` |
| `flow/` | ORFS configuration, constraints by mode, the floorplan, power-grid, padding, scan and clock hooks, the stage that routes the upper clock nets first and the route hooks that hold their wires, the hold ECO and the view scripts |
| `scripts/` | the project's own checks: floorplan, rule check, clock, cell and pin measurements, abstract check, scan shift simulation, four-state reset check, the testbench runs at MODELS = 6 and 7, bump source points, the listing of what surrounds each wire that the clock-layer rule counts, and the bad input of the ECO's marker recount |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface and integration notes, design review, verification |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command (the sign-off of record), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog and Python 3.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: the model test, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check with its self-test and the testbench runs at MODELS = 6 and 7 with their self-test, beside the flow through global placement with its log checks, after which `signoff run --early`, the floorplan check with its wrong input and the scan shift simulation with its self-test run together on the placed database |
| `make variants` | every testbench run against the RTL built with MODELS = 6 and with MODELS = 7, with cases that `model/gen_cases.py` makes for that value in `build/variants`; then the MODELS = 7 build of a copy with `tests/variants/confidence_down.patch`, which passes only if the workload run fails on an output word (`scripts/variants/run.sh`) |
| `make variants-probe` | by hand: the one-line faults of `tests/variants/probe` in the flop tables and their contexts, each built at MODELS = 7 and run through every testbench run, with the number of runs that fail on each (`scripts/variants/probe.sh`) |
| `make place`, `make cts`, `make route`, `make final` | the flow by stage, in `build/flow` |
| `make eco` | the ECO on the routed database, as the `eco` flow variant: the cfg_clk chain balanced on extracted clocks and its nets routed again, a new extraction, hold repair that leaves every clock net's wires as they are and keeps a free site beside each added cell, its detailed route in a process of its own, the clock-wire check run on a wire moved by one track, then its report and GDS |
| `make views` | the hand-off views in `build/views`: GDS, netlist, SPEF, SDC of both modes, abstract LEF with the reserved M7 tracks open, Liberty for SS, TT and FF each compared with STA on the routed database, and the rule-check report |
| `make signoff` | the flow from synthesis to the ECO's GDS, then the sign-off command, the rule check and its planted faults (`tests/rules/run.sh`), the clock, cell and pin measurements, the scan shift simulation and the four-state reset check; writes the worst setup and hold paths of each mode to `build/worst_paths.rst` (`scripts/worst_paths.py`) |
| `make marker-self-test` | by hand on a final database: makes one M2 short between two signal nets and passes only if the ECO's marker recount (the hold stage's third route round) counts it (`scripts/marker_recount_self_test.tcl`; about 24 GB and ten minutes) |
| `python3 model/gen_cases.py` | regenerates the testbench cases |

## Open items

`signoff/pending` is empty. The cfg_clk phase window is modelled as inter-clock uncertainty, because sign-off rejects a source latency on a generated clock.

The ECO's router marker count is 3 in release 1.2, not zero. The three are two M2 shorts and a V3 cut spacing beside the hold buffers at the macro pins of table T12, which sign-off's routing check, LVS and DRC do not find. The hold stage's third round counts them over the written wires without destroying any (Fibrolite-NCE Verification, section ECO marker recount). On r13's final database a router pass in a process of its own counted none of the markers that its hold stage had counted (trial T15), so the count is judged by sign-off's checks of the layout. The record of each attempt is in `runs/r12_signoff.rst` to `runs/r17_signoff.rst`. The base route holds the clock wires as obstructions, against which the router applies no end-of-line rule, so end-of-line markers beside clock pins first appear in the ECO's route, which routes the signal nets in them again.
