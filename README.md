# Fibrolite-NCE

Fibrolite-NCE is the nucleotide context-mixing compression engine of a sequencer ASIC. It takes 2-bit base codes on a 32-bit AXI4-Stream, predicts each base as two binary decisions from five context models (orders 4, 8, 12, 16 and 20 in eight SRAM macros), mixes their predictions in a logistic mixer that learns online, and codes the decisions with two binary arithmetic coders whose bytes leave on a 64-bit AXI4-Stream. It is a flat hardened block `nce` on ASAP7, at 800 MHz, one base every two cycles.

<img src="runs/r02_placed.png" width="420" alt="placed layout, units coloured">

**Status: not signed off.** The design has been carried once through clock tree, routing and GDS (run r04), and the sign-off command has been run on that layout by group. Hold at FF, static IR drop, the clock-layer rule and one DRC rule still miss (see `signoff/pending`). The whole `signoff run` in one pass and `make signoff` from a clean checkout have not been run, and RTL freeze has not been declared.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns, 40 ps setup uncertainty, 5% OCV | setup WNS +56.0 ps, TNS 0, extracted, both modes and corners pass in sign-off | r04 |
| Hold at FF | 8 ps uncertainty | -22.1 ps on 33 clk to cfg_clk endpoints (sign-off `slack`); all other hold met | r04 |
| Configuration clock | clk / 2, synchronous | generated clock; cfg_clk tree mean 405 ps against clk 353 ps at SS | r04 |
| Clock skew | at most 80 ps | 72.8 ps at SS, 69.3 ps at FF (`scripts/measure_clock.tcl`) | r04 |
| Scan | 16 chains balanced within 10 flops, 100 MHz shift | 16 chains of 557 to 558 flops, shift simulation passes on the routed netlist | r04 |
| Throughput | at most 2,000 cycles per 1,000 bases | 1,999 (`FIGURE cycles_per_kbase`) | bench, workload run |
| Port budgets | s_axis 0.5 ns, m_axis 0.55 ns, AXI4-Lite 1.0 / 1.1 ns | constrained at the mean clock arrival; included in the passing setup check | r04 |
| SLVT share | at most 28% of cells | 19.6% | r04 |
| Outline | rectangle 1.4:1, 56% utilization | core 218.862 x 156.330 um, 56.03% at the floorplan, 58.55% routed | r03, r04 |
| Pin edges | stream and AXI4-Lite west, compressed stream east | west 141, east 76, south 33 (scan), `scripts/measure_pins.tcl` passes | r04 |
| Size | about 50,000 standard cells | 69,819 routed at MODELS = 5 | r04 |
| Signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7 | r04 |
| Static IR drop | 3% per rail | VDD 5.61%, VSS 6.92% at 71.6 mW (sign-off `ir`, bumps every 50 um) | r04 |
| Clock routing above leaf level | M5 to M7 | 139 wires on M2 to M4 (`scripts/rule_check.tcl`) | r04 |
| Padding | one site each side of flops and cells with five or more signal pins | 0 violations | r04 |
| Reserved M7 tracks | every fourth track free | 0 violations over 867 tracks | r04 |
| DRC | kit deck clean | 136 markers of M6.W.2 at supply via stacks | r04 |

Figures come from the layout of commit `ec67d13` (runs r03 and r04, see `runs/runs.rst`); the bench figures from the current commit.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds the project's own models of the two SRAM macros |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model (encoder and decoder), its test, and the generator of `tests/cases/` |
| `flow/` | ORFS configuration, constraints by mode, and the floorplan, power-grid, padding, scan and clock hooks |
| `scripts/` | the project's own checks: floorplan, rule check, clock, cell and pin measurements, four-state reset check |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface and integration notes, design review, verification |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command (the sign-off of record), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog and Python 3.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model test, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check with its self-test, and the flow through global placement with its log checks, `signoff run --early` and the floorplan check |
| `make place`, `make cts`, `make route`, `make final` | the flow by stage, in `build/flow` |
| `make signoff` | the full sign-off run on the final database |
| `python3 model/gen_cases.py` | regenerates the testbench cases |

## Open items

Hold at FF on the clk to cfg_clk paths, the clock-layer rule and the M6 width rule miss on the first routed layout, with their causes in `runs/r04_route.rst`. The static drop is twice the limit. Equivalence, LVS, routing, structure and crossings passed on that layout, but gate-level simulation, the RTL-to-netlist check, the hand-off views and a whole sign-off run from a clean checkout have not been run. The cell count is above the planned 50,000 even at MODELS = 5 (see `runs/r01_synth_models6.rst`). The cfg_clk phase window is modelled as inter-clock uncertainty, because sign-off rejects a source latency on a generated clock.
