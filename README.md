# Enkhuizen-LCE

Enkhuizen-LCE is the replicated-log append and commit engine of one 400G port of a storage RDMA NIC. For each append it reserves log space at replica 0 with a remote fetch-and-add, stages the payload with a CRC-32C trailer, writes the record to each of the log's one to three replicas, and writes a commit marker to each replica once all of them have acknowledged the record and every record before it. It serves 64 logs over three replica connections. The block is one flat level (`lce`) in the ASAP7 PDK at 850 MHz, with 16 SRAM macros in an L-shaped outline.

![routed layout, run R14](runs/r14_routed.png)

The design is **not signed off**. The whole sign-off run R14, on the routed database of the frozen RTL built by the flow of commit 9449df1, ended in SIGNOFF OPEN with 25 checks passed. `signoff/pending` lists the three open items with their figures: setup -4.5 ps at one endpoint, hold -5.4 ps at a macro write input, 10 pins up to 345 ps against the 320 ps slew limit, and one V1 enclosure marker. The sign-off is the machine's `signoff` command; only its SIGNOFF PASS signs the design off.

## RTL freeze

The RTL is frozen at commit 3ad9918. A later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

## Targets and results

| target | required | measured | run and commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.176 ns (850 MHz) | setup WNS -4.5 ps, 1 endpoint (sign-off, extracted) | R14, 9449df1 |
| hold, every mode and corner | met | -5.4 ps at FF on a macro write input, -0.3 ps from `scan_in[1]` | R14, 9449df1 |
| management clock | 10 ns | met | R08, b096864 |
| port budgets | transport 420 ps, DMA 590 ps, host 530 ps, register port 4 ns | in the SDC of every mode; `sdc` and `constrained` pass | R08, b096864 |
| port register skew | 5% of the period (58.8 ps) | met | R14, 9449df1 |
| clock-pin slew (TT) | 60 ps | 39.3 ps worst | R08, b096864 |
| slew, capacitance, fanout | Liberty and SDC limits | 10 pins over the 320 ps slew limit at SS, worst 345 ps | R14, 9449df1 |
| throughput, 256-byte records at three replicas | at most 15 cycles a record | 12.01 cycles (`test=workload`) | R08, b096864 |
| testbench | every run passes | 12 of 12 | R14, 9449df1 |
| coverage | 90% of lines and branches | 99.70% and 99.42% | R14, 9449df1 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | R14, 9449df1 |
| equivalence, RTL against layout | proved | `equiv` and `rtl` pass | R08, b096864 |
| clock-domain crossings | listed and checked | 9 of 9 | R08, b096864 |
| SLVT share | at most 35% of cells | 8.8% | R08, b096864 |
| utilization outside macros, halos and notch | 50% | 54.8% after routing, 57% of rows at placement | R08, b096864 |
| spare cells within 25 µm (Manhattan) | 4 each of NAND2, NOR2, INV, MUX2, XOR2, 2 scan flops, at most 3% of cell area | 67 clusters, 23.9 µm farthest, 2.03% | R08, b096864 |
| routing layers | signals to M7, grid on M8 and M9 | signals M2 to M7; M8 and M9 straps across the outline | R14, 9449df1 |
| routing | no marker | 0 markers | R14, 9449df1 |
| DRC | no class beyond a stock block's | 1 V1 enclosure marker | R14, 9449df1 |
| LVS | clean | passes | R08, b096864 |
| power | from the workload | 94.5 mW at TT | R14, 9449df1 |
| static IR drop | 3% per rail | within 3% on both rails | R14, 9449df1 |
| instances | about 48,000 | 63,356 at synthesis, 72,414 placed with scan, tree and repair | R08, b096864 |

## Using the repository

The tools are those of the machine: Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, and the `signoff` command, which is the project's sign-off and is not part of this repository. `make model` needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: the function checks of `signoff` (lock, design, bench, coverage, mutants), the flow through placement, `signoff --early` on the placed database, and the floorplan and scan check |
| `make place` | synthesis, floorplan, power grid, scan, placement and spares, each stage saving a database under `build/flow/` |
| `make final` | the clock tree, global and detailed routing, the grid repair beside the M8 straps, fill, the DEF and the GDS |
| `make signoff` | every stage to GDS, then `signoff run signoff/lce.toml` and the project's own checks; it fails if any of them fails |
| `make flow-check` | holds the placed design to the floorplan and scan targets (`make flow-check-fails` shows it failing on spoiled copies) |
| `make layout-check` | holds the routed database to the SLVT share, utilization, spare clusters, notch and pin edges, and reports clock latency and skew (`make layout-check-fails`) |
| `make scan-sim`, `make reset-sim` | the scan shift simulation through all 16 chains and the four-state reset simulation, on the final database (`-fails` targets show each failing) |
| `make clock-report` | clock latency, skew and clock-pin slew at TT of `CLOCK_REPORT_DB` |
| `make power-sources` | writes `signoff/lce.power.toml`, the bump feed points of the IR analysis, from the power grid |
| `make model` | the Murphi models of the messages and of the commit pipeline |
| `make lint` | Verilator lint of the RTL |

`build/` may be a link to a cache folder; every stage is redone when the content of its inputs changes. Detailed routing takes up to 25 GB on eight threads.

## Documents

- `doc/spec.rst`: the design specification (units, memories, commit pipeline, CRC method, sizes, floorplan, power grid, clocking, A1).
- `doc/interface.rst`: ports, formats, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the plan review findings with their fixes and covering runs.
- `doc/model.rst`: the Murphi models, what they check and leave out.
- `runs/`: the run table and a record of each run that decided something.

This is a flat level, so flat timing across a hierarchy does not apply.

The figures rest on the fakeram macros' typical-only timing views, derated by 10%, and are estimates for the macro paths.

## Checks of the project's own

- `make flow-check` holds the placed design to the floorplan and scan targets: the L outline and the empty notch, macro orientation and grid, halos and keep-outs, utilization, pin sides, routing and grid layers, the 16 chains with one clock each, and the spare-cell reach and area. `make flow-check-fails` shows it failing on six spoiled copies.
- `make layout-check` holds the routed database to the SLVT share (35%), utilization, the spare clusters (contents, 25 µm Manhattan reach outside macros and halos, 3% of cell area, flops clocked and chained), the notch (no cell, wire or via) and the pin edges, and reports clock latency and skew per clock, for which no bar is set. `make layout-check-fails` spoils each in turn.
- `make scan-sim` traces the 16 chains in the database's netlist and shifts a pattern through each in Icarus; `make reset-sim` starts the netlist from unknown state, applies both resets at their minimum length and checks that no control output is unknown. Their `-fails` targets run each on spoiled netlists.

On R08's routed database `make layout-check`, `make scan-sim` and `make reset-sim` pass (runs/r08_first_signoff.rst). The `-fails` targets were run on earlier databases of this flow, the scan and reset ones on the placed database and the layout one on the global-routed database, and each spoiled copy failed as required; they were not repeated on R08's database.
