# Enkhuizen-LCE

Enkhuizen-LCE is the replicated-log append and commit engine of one 400G port of a storage RDMA NIC. For each append it reserves log space at replica 0 with a remote fetch-and-add, stages the payload with a CRC-32C trailer, writes the record to each of the log's one to three replicas, and writes a commit marker to each replica once all of them have acknowledged the record and every record before it. It serves 64 logs over three replica connections. The block is one flat level (`lce`) in the ASAP7 PDK at 850 MHz, with 16 SRAM macros in an L-shaped outline of 220 by 236 µm. A0 is the first tape-out. A1 is a metal-only respin of the routed A0 database in spare cells, described by an RTL and bench patch in `eco/a1`.

![routed layout of A0: the picture of R23, which the released database of R36 and R39 draws byte for byte](runs/r23_routed.png)

Both levels are signed off by the command. R39 is one uninterrupted `make signoff` and then `make release`, in a fresh clone of the release commit a931968 with an empty `build/` and eight pinned threads. It rebuilt A0 and the A1 respin to GDS, ran `signoff run --record` on each, ran every check of the project's own and the Murphi models, and built the views of both levels, and the release runs ended in **SIGNOFF PASS lce** (29 passed) and **SIGNOFF PASS lce_a1** (30 passed), the record among them: setup and hold in every mode at SS, TT and FF, slew, DRC, LVS, routing, IR, equivalence, gate-level simulation, the bench, coverage and mutants, and for A1 the frozen layers through M1 of the A0 database. A1 is the routed A0 database rewired in 22 spare cells, with only its 51 changed nets routed again. `signoff/pending` is empty. The sign-off is the machine's `signoff` command; only its SIGNOFF PASS signs a level off.

## RTL freeze

The RTL of A0 is frozen at commit 9185f03. A later RTL change needs a reason from a report, a review or a failing test, named in its commit message. The freeze was first at 3ad9918, and 9185f03 refuses a log's configuration while its appends are in flight and treats a log with mask 0 as disabled (bench runs `config_mask`, `config_base` and `config_unset`); the A0 layout and the A1 respin were built again from it. A1 is the patch `eco/a1/rtl.patch` on that RTL, applied to a copy under `build/a1` by `make a1-rtl`.

## Targets and results

Every figure is from R39 (commit a931968, from an empty `build/`): the recording and release runs of each level and the project's own checks in the same `make signoff`. R36, the release run of the earlier commit 4c4b98e, gave the same figures, and its routed DEF files of both levels are byte-identical to R39's. Where a row names another run, that measure is not part of `make signoff` and the database it read is the same.

| target | required | A0 (R39) | A1 (R39) |
|---|---|---|---|
| core clock, SS | 1.176 ns (850 MHz) | setup +11.6 ps (sign-off, extracted) | +11.6 ps |
| hold, every mode at SS, TT and FF | met | +5.3 ps at FF, +9.0 ps at TT, +16.3 ps at SS | +5.3 ps at FF, +9.0 ps at TT, +16.3 ps at SS |
| management clock | 10 ns | met | met |
| port budgets | transport 420 ps, DMA 590 ps, host 530 ps, register port 4 ns | in the SDC of every mode; `sdc` and `constrained` pass | as A0 |
| port register skew | 5% of the period (58.8 ps) | 28.7 ps | 29.0 ps |
| clock skew and insertion delay (TT) | `clk` 86 ps, macros 172 ps, at most 430 ps | 59.1 ps, 101.9 ps, 253.8 to 348.9 ps (`make layout-check`) | clock tree unchanged (`frozen`) |
| clock-pin slew (TT) | 60 ps | 33.4 ps worst | 33.4 ps |
| slew, capacitance, fanout | Liberty and SDC limits | met | met (the reject pulse repeated by two spare inverters) |
| throughput, 256-byte records at three replicas | at most 15 cycles a record | 12.01 cycles (`test=workload`) | 12.01 cycles |
| testbench | every run passes | 12 of 12, and on the netlist | 12 of 12 on the A1 RTL and netlist |
| coverage | 90% of lines and branches | 99.70% and 99.42% | 99.70% and 99.42% |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 100%, 100% in control |
| equivalence | layout against netlist and RTL | `equiv` and `rtl` pass | pass (netlist: the A0 netlist patched by the same query) |
| clock-domain crossings | listed and checked | 9 of 9 | 9 of 9 |
| SLVT share | at most 35% of cells | 9.0% | 9.0% (no cell changed) |
| utilization outside macros, halos and notch | 50% | 49.6% at placement, 55.6% after routing | as A0 |
| outline | at most 52,000 µm² | 51,920 µm² (220 by 236 µm, L) | as A0 |
| size | about 64,000 cells (corrected plan) | 63,892 at synthesis, 73,457 placed with scan, tree and repair | 63,914 in its netlist, 73,457 placed, no cell added |
| spare cells per change | fewer than 30 | 67 complete clusters placed (`make layout-check`) | credit 8, overrun 14 (`make a1-spare-check`) |
| layers through M1 | as A0 | start database | unchanged (`frozen` and `make a1-spare-check`) |
| routing layers | signals to M7, grid on M8 and M9 | signals M2 to M7; M8 and M9 straps across the outline | as A0 |
| routing | no marker | 0 markers, 715,758 µm of wire | 0 markers, 716,436 µm of wire |
| DRC | no class beyond a stock block's | passes (no marker in the deck's 106 windows; none in 19 further draws, which with it cover 347 of the 465 windows outside the notch, R37) | passes (no marker in the deck's 106 windows; none in 19 further draws, which cover 36 of the 41 windows whose wiring the respin changed, R40) |
| LVS | clean | passes | passes |
| power | from the workload | 94.6 mW at TT | 94.6 mW |
| static IR drop | 3% per rail | 2.91% worst rail | 2.91% |
| A1 function | bench on the A1 RTL, model under the A1 rule | not applicable | 12 of 12 runs, coverage and mutants pass (bench and coverage in CI since R17, mutants since R41); model: no error |

## Release 1.0

The release commit is a931968, and its release run is R39 (runs/r39_release.rst): in a fresh clone of that commit with an empty `build/`, `make signoff NUM_CORES=8 SIGNOFF_JOBS=7` passed in 11,419 s and `make release` passed after it, with **SIGNOFF PASS lce** and **SIGNOFF PASS lce_a1** and `signoff/pending` empty. The recording runs left `runs/signoff.csv` unchanged. The views of both levels are built by `make signoff` (`make views`, `make a1-views`) and are not committed. The first release run, R36 on commit 4c4b98e, passed in the same way and gave the same databases. Commit a931968 adds the A1 checks of CI, the corner check of the views and the models to `make signoff`, and changes three flow scripts without changing their output. The commits after it add records and documents, and the `--changed` count of `flow/drc_windows.py`, which reads built layouts; none of them changes an input of the build or of the sign-off. The test command (`.ci/run`, which runs `make ci`) passed from a fresh clone of a931968 with an empty HOME in 1,180 s beside the detailed route of R39 (R41), and from a fresh clone of 3d2d1ec in 944 s on an otherwise idle machine (R42).

## Using the repository

The tools are those of the machine: Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, and the `signoff` command, which is the project's sign-off and is not part of this repository. `make model` needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: the function checks of `signoff` for A0 (lock, design, bench, coverage, mutants), the flow through placement, the size of the synthesized netlist, `signoff --early` on the placed database, the floorplan and scan check and its spoiled copies, the floorplan's stop on a missing macro, and for A1 the function checks on the patched RTL (lock, design, bench, coverage, mutants), the size of its netlist and `signoff --early` on that netlist |
| `make place` | synthesis, floorplan, power grid, scan, placement and spares, each stage saving a database under `build/flow/` |
| `make final` | the clock tree, global and detailed routing, the repair route of the nets at the router's last markers, the grid repair beside the M8 straps, the threshold-voltage swap stage on extracted parasitics, fill, the DEF and the GDS |
| `make signoff` | every stage of A0 and of the A1 respin to GDS, `signoff run --record` on both levels, the project's own checks, the views of both levels and the Murphi models; it fails if any of them fails |
| `make release` | `signoff run --release` on both levels, on the databases and record of the last `make signoff` |
| `make views` | the hand-off views of a database under `build/views/NAME/` (`make views-check`, `make views-check-fails`) |
| `make integration-figures` | the pin table and the clock latency over every clock pin at SS, TT and FF of a level's database, with the parasitics of its last sign-off run, for the integration notes (`make a1-integration-figures` for A1) |
| `make flow-check` | holds the placed design to the floorplan and scan targets (`make flow-check-fails`) |
| `make floorplan-fails` | shows the floorplan stopping on a netlist without one descriptor FIFO macro |
| `make layout-check` | holds the routed database to the SLVT share, utilization, spare clusters, notch, pin edges and the clock skew and insertion-delay targets (`make layout-check-fails`) |
| `make scan-sim`, `make reset-sim` | the scan shift simulation through all 16 chains and the four-state reset simulation of the final database (`-fails` targets show each failing) |
| `make a1-rtl`, `make a1-lint`, `make a1-synth` | the A1 RTL and bench copy, its lint, and a synthesis of it with the A0 script |
| `make a1-netlist` | the A1 netlist of the equivalence check: the synthesized A0 netlist with the A1 change added as new cells |
| `make a1-layout` | the A1 respin of the routed A0 database: the rewire in spare cells, the route of the changed nets alone, the final stage (`build/a1/flow/`) |
| `make a1-spare-check` | spare cells per change, cells added, moved or resized, and the A0 and A1 GDS compared on every layer through M1 (`make a1-spare-check-fails`) |
| `make clock-report` | clock latency, skew and clock-pin slew at TT of `CLOCK_REPORT_DB` |
| `make power-sources` | writes `signoff/lce.power.toml`, the bump feed points of the IR analysis, from the power grid |
| `make model` | the Murphi models of the messages and of the commit pipeline, under the A0 and A1 credit rules |
| `make lint` | Verilator lint of the RTL |

`.ci/run` installs the Debian packages that the checks use and runs `make ci` with an empty HOME. For A1, CI runs what the command can judge before routing: the function checks on the patched RTL, the size of the A1 netlist, and `signoff --early` on that netlist (constraints and exceptions in every mode; a netlist has no taps to judge). The other A1 checks (gate-level simulation, which also needs the final netlist, equivalence, structure, crossings, the frozen layers, and every layout and timing check) read the A1 database, which is the routed A0 database rewired. The A0 flow to that database takes about three hours on eight threads, so these checks run in `make signoff` only, as do the checks of A0 after placement.

`build/` may be a link to a cache folder; every stage is redone when the content of its inputs changes. Detailed routing takes up to 23 GB on eight threads.

## Hand-off views

`make views` writes, for the database `VIEW_DB` under the name `VIEW_NAME` (A0: `build/flow/6_final.odb`, `lce`; A1 through `make a1-views`: `build/a1/flow/6_final.odb`, `lce_a1`), the GDS, a LEF abstract with supply pins, Liberty models at SS, TT and FF (each written in a session with one corner), the Verilog netlist with and without physical cells, the SPEF of the kit's one RC corner, and standalone SDC for `func`, `capture` and `shift`. None is committed. *Enkhuizen-LCE integration notes*, section "Hand-off views", lists the paths.

## Documents

- `doc/spec.rst`: the design specification (units, memories, commit pipeline, CRC method, sizes, floorplan, power grid, clocking with its skew and insertion-delay targets, A1).
- `doc/interface.rst`: ports, formats, registers and the outcome wherever requests meet, for A0 and A1.
- `doc/integration.rst`: the integration notes (outline and notch, pins, clocks, port budgets, resets, the bump feed that the IR result assumes, SRAM timing, the A1 credit contract, the views).
- `doc/design_review.rst`: the plan review findings with their fixes and covering runs.
- `doc/model.rst`: the Murphi models, what they check and leave out, and their results.
- `runs/`: the run table and a record of each run that decided something.

The figures rest on the fakeram macros' typical-only timing views, derated by 10%, and are estimates for the macro paths. The flow's own IR analysis in the final stage is a vectorless bound at FF and is not comparable with the sign-off's figure (integration notes, section "Supply").

## Checks of the project's own

- `make flow-check` holds the placed design to the floorplan and scan targets: the L outline and the empty notch, macro orientation and grid, halos and keep-outs, utilization, pin sides, routing and grid layers, the 16 chains with one clock each, and the spare-cell reach and area. `make flow-check-fails` shows it failing on six spoiled copies, and `make floorplan-fails` shows the floorplan stopping on a missing macro.
- `make layout-check` holds the routed database to the SLVT share (35%), utilization, the spare clusters, the notch, the pin edges, and the skew and insertion-delay targets of each clock at TT. `make layout-check-fails` spoils each in turn.
- `make scan-sim` traces the 16 chains in the database's netlist and shifts a pattern through each in Icarus; `make reset-sim` starts the netlist from unknown state, applies both resets at their minimum length and checks that no control output is unknown.
- `make views-check` reads each SDC view back in a fresh session and compares clocks and ports, and requires each output's clock-to-output to fall from the SS model to TT and from TT to FF; `make views-check-fails` spoils six views.

- `make a1-spare-check` counts the spare cells of each A1 change against the limit of 30, finds no cell added, moved or resized, and compares the merged A0 and A1 GDS on every layer through M1; `make a1-spare-check-fails` shows it failing on a moved cell, an added M1 shape and a lowered limit.

R39's `make signoff` (commit a931968, from an empty `build/`) ran these on the databases of its sign-off: flow-check (49.6% utilization at placement), flow-check-fails, floorplan-fails, layout-check (`clk` skew 59.1 ps, macro skew 101.9 ps, insertion delay 253.8 to 348.9 ps), layout-check-fails, scan-sim (16 chains), scan-sim-fails, reset-sim, reset-sim-fails, the views of A0 with views-check and views-check-fails, `make model` (three runs, no error), and on A1 a1-spare-check (8 and 14 spare cells, no cell added, moved or resized, the layers through M1 unchanged), a1-spare-check-fails (moved cell, added M1 shape and lowered limit each fail) and a1-views with its read-back and corner checks. All passed.

## Open and known weaknesses

- The respin routes its changed nets in a scratch session that holds every other net as special wiring, and that router does not see the 20 nm corner-to-corner rule of M2 and M3 against held wires, nor a kept pin via's pad against a held wire. Blockages over each round's markers, and a kept pad's A0 M2 given back where a marker meets it, closed R34 and R36 in three rounds; another change could meet a case that neither mends. The stage keeps its round with the fewest markers and does not stop on them, so sign-off's routing check is what judges the result.
- The DRC deck runs on a sample of the die's windows (106 of 528). Nineteen further draws of each level's released GDS (`--seed`, R37 and R40) found no marker, and with the sign-off's draw cover 347 of the 465 windows outside the notch. A marker in a window that no draw took is not seen. Five of the 41 windows whose wiring the A1 respin changed were never drawn (R40).
- The route-repair stage checks each round with the router's DRC only inside each rerouted net's pin box widened by 5 µm. A wire that detours beyond that box is judged by sign-off's routing check alone.
- The detailed route stops after its seventh pass, since the eighth once grew past the machine's memory; the route-repair stage reroutes the nets of the markers that remain.
- The synthesized netlist's source attributes hold the checkout's absolute path, so netlists built in two folders differ in those attributes; their placed DEF files are the same (R36).
