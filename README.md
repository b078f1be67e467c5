# Fibrolite-NCE

Fibrolite-NCE is the nucleotide context-mixing compression engine of a sequencer ASIC. It takes 2-bit base codes on a 32-bit AXI4-Stream, predicts each base as two binary decisions from five context models (orders 4, 8, 12, 16 and 20 in eight SRAM macros), mixes their predictions in a logistic mixer that learns online, and codes the decisions with two binary arithmetic coders whose bytes leave on a 64-bit AXI4-Stream. It is a flat hardened block `nce` on ASAP7, at 800 MHz, one base every two cycles.

<img src="runs/r02_placed.png" width="420" alt="placed layout, units coloured">

**Status: not signed off.** The design has been carried through global placement (run r02). Clock tree, routing, GDS and the full `signoff run` have not been run to completion yet, and RTL freeze has not been declared.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns, 40 ps setup uncertainty, 5% OCV | WNS +109.5 ps, TNS 0, placement parasitics, ideal clocks | r02 |
| Hold at FF | 8 ps uncertainty | not measured (no clock tree yet) | |
| Configuration clock | clk / 2, synchronous | generated clock in `flow/constraints/func.sdc` | |
| Scan | 16 chains balanced within 10 flops, 100 MHz shift | 16 chains of 557 to 558 flops; shift simulation not run yet | r02 |
| Throughput | at most 2,000 cycles per 1,000 bases | 1,999 (`FIGURE cycles_per_kbase`) | bench, workload run |
| Port budgets | s_axis 0.5 ns, m_axis 0.55 ns, AXI4-Lite 1.0 / 1.1 ns | constrained; slack not signed off | |
| SLVT share | at most 28% of cells | 18.1% | r02 |
| Outline | rectangle 1.4:1, 56% utilization | core 218.484 x 156.060 um, 56.02% at the floorplan, 57.25% placed | r02 |
| Pin edges | stream and AXI4-Lite west, compressed stream east | west 141, east 76, south 33 (scan), `scripts/measure_pins.tcl` passes | r02 |
| Size | about 50,000 standard cells | 65,790 placed at MODELS = 5 | r02 |
| Signal layers | M1 to M7, M8 and M9 for power | MAX_ROUTING_LAYER M7; not routed yet | |
| Static IR drop | 3% per rail | not analyzed yet | |
| Clock routing above leaf level | M5 to M7 | not routed yet | |
| Padding | one site each side of flops and cells with five or more signal pins | applied in placement; rule count needs a routed database | |
| Reserved M7 tracks | every fourth track free | 866 routing obstructions; 0 violations on the power grid | r02 |

Figures come from commit `9683c84` and later (see `runs/runs.rst`).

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

Clock tree, routing, GDS, hand-off views, the full sign-off run in both modes, the scan shift simulation, IR drop and the three rule counts on a routed database are not done yet. The cell count is above the planned 50,000 even at MODELS = 5 (see `runs/r01_synth_models6.rst`). The cfg_clk phase window is modelled as inter-clock uncertainty, because sign-off rejects a source latency on a generated clock.
