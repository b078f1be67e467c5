# Fibrolite-NCE

Fibrolite-NCE is the nucleotide context-mixing compression engine of a sequencer ASIC. It takes 2-bit base codes on a 32-bit AXI4-Stream, predicts each base as two binary decisions from five context models (orders 4, 8, 12, 16 and 20 in eight SRAM macros), mixes their predictions in a logistic mixer that learns online, and codes the decisions with two binary arithmetic coders whose bytes leave on a 64-bit AXI4-Stream. It is a flat hardened block `nce` on ASAP7, at 800 MHz, one base every two cycles.

<img src="runs/r08_routed.png" width="420" alt="routed layout of run r08">

**Status: release 1.0, SIGNOFF PASS, with one project rule open.** Release 1.0 is the design of commit 553ba82, built and judged in run r08 (`runs/r08_signoff.rst`). In that run `signoff run signoff/nce.toml` gave SIGNOFF PASS and `signoff run signoff/nce.toml --release` passed the release bars. The project's rule check counts 0 padding and 0 reserved-track violations and 21 clock wires on M2 to M4 against the M5-to-M7 rule for clock nets above the leaf level. That rule is not met, so `make signoff` ends with an error, and the block is not signed off against that rule. The miss stands in `signoff/pending` with its figure, cause and three attempts. The hold miss of run r07 is fixed in r08, where the ECO repairs hold on an extraction of the final clock wires.

**Toward release 1.1 (not released).** Since commit e820ddb the flow routes the clock nets above the leaf level first and alone, right after global routing, with M2 to M4 closed to them outside their pins, and holds their wires through the flow's detailed route (`doc/specification.rst`, section Clock structure; `runs/r09_signoff.rst`). In run r09 (sources of e820ddb, base stages only) the rule check counts 0 clock wires on M2 to M4 on the base database, against 21 in r08, and the detailed route ended with 0 markers. Run r09 was stopped in the ECO, before sign-off, so release 1.1 is not declared, the clock-layer row stays in `signoff/pending`, and the figures below stay those of r08.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns, 40 ps setup uncertainty, 5% OCV | setup WNS +84.6 ps; both modes and every corner pass (`slack`) | r08 |
| Hold at FF | 8 ps uncertainty | +5.1 ps at FF in both modes (+13.0 ps at TT, +13.2 ps at SS), after a hold ECO of 5 buffers | r08 |
| Configuration clock | clk / 2, synchronous | generated clock; mean register arrivals of cfg_clk and clk differ by 0.2 ps at SS (cfg_clk late) and 0.4 ps at FF (cfg_clk early), at most 15 (`scripts/measure_clock.tcl`) | r08 |
| Clock skew | at most 80 ps | 59.3 ps at SS, 54.7 ps at FF | r08 |
| Scan | 16 chains balanced within 10 flops, 100 MHz shift | 16 chains of 557 to 558 flops, shift simulation passes, crossings pass | r08 |
| Throughput | at most 2,000 cycles per 1,000 bases | 1,999 (`FIGURE cycles_per_kbase`) | r08 sign-off bench |
| Port budgets | s_axis 0.5 ns, m_axis 0.55 ns, AXI4-Lite 1.0 / 1.1 ns | constrained at the mean clock arrival; included in the passing setup check | r08 |
| Slew, capacitance, fanout | Liberty and SDC limits | pass (`electrical`); 0.3695 ns on scan-enable pins in r06, fixed in r07 | r08 |
| SLVT share | at most 28% of cells | 18.36% | r08 |
| Outline | rectangle 1.4:1, 56% utilization, fixed at RTL freeze | die 221.508 x 158.220 um (35,047 um2), core 218.484 x 156.060 um, 56.1% at the floorplan, 59.01% routed | r08 |
| Pin edges | stream and AXI4-Lite west, compressed stream east | west 141, east 76, south 33 (scan); clk and cfg_clk on M6 | r08 |
| Size | estimated at about 50,000 standard cells, corrected by trial synthesis to about 70,000 at MODELS = 5 | 70,506 routed at MODELS = 5 | r08 |
| Signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7 | r08 |
| Static IR drop | 3% per rail | 2.08% worst rail (VSS) at 72.4 mW (sign-off `ir`, bumps every 50 um, 16 um pads) | r08 |
| Clock routing above leaf level | M5 to M7 | 21 wires on M2 to M4 (`scripts/rule_check.tcl`), 10 in r06 and 77 in r05; open | r08 |
| Padding | one site each side of flops and cells with five or more signal pins | 0 violations | r08 |
| Reserved M7 tracks | every fourth track free | 0 violations over 866 tracks | r08 |
| DRC | kit deck clean | 0 markers of the kit deck | r08 |

Every figure comes from run r08 on the sources of commit 553ba82 (`runs/r08_signoff.rst`, `runs/runs.rst`, `runs/signoff.csv`). Macro figures rest on the typical-only macro views and are estimates.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds the project's own models of the two SRAM macros |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model (encoder and decoder), its test, and the generator of `tests/cases/` |
| `flow/` | ORFS configuration, constraints by mode, the floorplan, power-grid, padding, scan and clock hooks, the stage that routes the upper clock nets first and the route hooks that hold their wires, the hold ECO and the view scripts |
| `scripts/` | the project's own checks: floorplan, rule check, clock, cell and pin measurements, abstract check, scan shift simulation, four-state reset check, bump source points, and the listing of what surrounds each wire that the clock-layer rule counts |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface and integration notes, design review, verification |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command (the sign-off of record), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog and Python 3.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: the model test, `signoff run --only lock,design,bench,coverage,mutants` and the four-state reset check with its self-test, beside the flow through global placement with its log checks, after which `signoff run --early`, the floorplan check with its wrong input and the scan shift simulation with its self-test run together on the placed database |
| `make place`, `make cts`, `make route`, `make final` | the flow by stage, in `build/flow` |
| `make eco` | the ECO on the routed database, as the `eco` flow variant: the cfg_clk chain balanced on extracted clocks and its nets routed again, a new extraction, hold repair that leaves every clock net's wires as they are and keeps a free site beside each added cell, the clock-wire check run on a wire moved by one track, then its report and GDS |
| `make views` | the hand-off views in `build/views`: GDS, netlist, SPEF, SDC of both modes, abstract LEF with the reserved M7 tracks open, Liberty for SS, TT and FF each compared with STA on the routed database, and the rule-check report |
| `make signoff` | the flow from synthesis to the ECO's GDS, then the sign-off command, the rule check, the clock, cell and pin measurements, the scan shift simulation and the four-state reset check |
| `python3 model/gen_cases.py` | regenerates the testbench cases |

## Open items

Each open item stands in `signoff/pending` with its figure and cause. The clock-layer rule fell from 77 (r05) to 10 (r06) over three attempts and reads 21 in r07 and r08, whose placement differs from r06's (`runs/r05b_eco.rst`, `runs/r06_signoff.rst`, `runs/r08_signoff.rst`). The causes of r08's 21 and a fourth method, which reads 0 on r08's placement before the ECO, are in `runs/r09_signoff.rst`. The cfg_clk phase window is modelled as inter-clock uncertainty, because sign-off rejects a source latency on a generated clock. The ECO's detailed route of r08 left one router marker next to a hold buffer, which sign-off's DRC and LVS do not find; the ECO now keeps a free site beside every cell that it adds, which has not yet been through an ECO run. The ECO's clock-wire check now compares wire geometry and fails on a wire moved by one track (`doc/verification.rst`); its old form compared the text of a pointer and named every clock net.
