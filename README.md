# Enkhuizen-LCE

Enkhuizen-LCE is the replicated-log append and commit engine of one 400G port of a storage RDMA NIC. For each append it reserves log space at replica 0 with a remote fetch-and-add, stages the payload with a CRC-32C trailer, writes the record to each of the log's one to three replicas, and writes a commit marker to each replica once all of them have acknowledged the record and every record before it. It serves 64 logs over three replica connections. The block is one flat level (`lce`) in the ASAP7 PDK at 850 MHz, with 16 SRAM macros in an L-shaped outline of 220 by 236 µm. A0 is the first tape-out. A1 is a metal-only respin of the routed A0 database in spare cells, described by an RTL and bench patch in `eco/a1`.

![routed layout of A0, run R43](runs/r43_routed.png)

Both levels are signed off by the command. The RTL changed at commit 9185f03, so A0 was laid out again from synthesis (R43). R45, the `make signoff` of commit de7fabd on that database, ended in **SIGNOFF PASS lce** (28 passed), with every check of the project's own and the Murphi models passed, but its A1 respin left 7 routing markers. Commit 57f663c changed how the respin picks its spare gates and how its route rounds treat markers between changed nets (R49). On R43's unchanged A0 database, `make a1-layout` of that commit routed the changed nets with no marker (R50), and the recording sign-off run of A1 ended in **SIGNOFF PASS lce_a1** (29 passed, R51). The release runs of that commit ended in **SIGNOFF PASS lce** (29 passed) and **SIGNOFF PASS lce_a1** (30 passed, R52). The A0 route-repair stage, whose script that commit also changed, ran again and wrote a database identical to R43's byte for byte, so R45's sign-off of A0 holds for it. The sign-off is the machine's `signoff` command, and only its SIGNOFF PASS signs a level off.

## RTL freeze

The RTL of A0 is frozen at commit 9185f03. A later RTL change needs a reason from a report, a review or a failing test, named in its commit message. The freeze was first at 3ad9918, and 9185f03 refuses a log's configuration while its appends are in flight and treats a log with mask 0 as disabled (bench runs `config_mask`, `config_base` and `config_unset`); the A0 layout and the A1 respin were built again from it. A1 is the patch `eco/a1/rtl.patch` on that RTL, applied to a copy under `build/a1` by `make a1-rtl`.

## Targets and results

Every A0 figure is from R45, the `make signoff` of commit de7fabd on the database that R43 built. The A1 column is from R51, the recording sign-off run of R50's respin at commit 57f663c, and from the project's own A1 checks on it. Where a row names another run, that measure is not part of `make signoff` and the database it read is the same.

| target | required | A0 (R45) | A1 (R51) |
|---|---|---|---|
| core clock, SS | 1.176 ns (850 MHz) | setup +5.9 ps (sign-off, extracted) | +5.9 ps |
| hold, every mode at SS, TT and FF | met | +5.9 ps at FF, +12.3 ps at TT, +23.4 ps at SS | +5.9 ps at FF, +12.3 ps at TT, +23.4 ps at SS |
| management clock | 10 ns | met | met |
| port budgets | transport 420 ps, DMA 590 ps, host 530 ps, register port 4 ns | in the SDC of every mode; `sdc` and `constrained` pass | as A0 |
| port register skew | 5% of the period (58.8 ps) | 29.5 ps | 29.5 ps |
| clock skew and insertion delay (TT) | `clk` 86 ps, macros 172 ps, at most 430 ps | 75.4 ps, 26.9 ps (41.8 to 68.6 ps after the register mean), 259.8 to 352.6 ps (`make layout-check`) | clock tree unchanged (`frozen`) |
| clock-pin slew (TT) | 60 ps | 34.2 ps worst | 34.2 ps |
| slew, capacitance, fanout | Liberty and SDC limits | met | met |
| throughput, 256-byte records at three replicas | at most 15 cycles a record | 12.01 cycles (`test=workload`) | 12.01 cycles |
| testbench | every run passes | 12 of 12, and on the netlist | 12 of 12 on the A1 RTL and netlist |
| coverage | 90% of lines and branches | 99.71% and 99.43% | 99.71% and 99.43% |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 100%, 100% in control |
| equivalence | layout against netlist and RTL | `equiv` and `rtl` pass | pass (netlist: the A0 netlist patched by the same query) |
| clock-domain crossings | listed and checked | 9 of 9 | 9 of 9 |
| SLVT share | at most 35% of cells | 9.5% | 9.5% (no cell changed) |
| utilization outside macros, halos and notch | 50% | 49.9% at placement, 56.0% after routing | as A0 |
| outline | at most 52,000 µm² | 51,920 µm² (220 by 236 µm, L) | as A0 |
| size | about 64,000 cells (corrected plan) | 63,632 at synthesis, 73,953 placed with scan, tree and repair | 63,652 in its netlist, 73,953 placed, no cell added |
| spare cells per change | fewer than 30 | 67 complete clusters placed (`make layout-check`) | credit 6, overrun 14 (`make a1-spare-check`, R51) |
| layers through M1 | as A0 | start database | unchanged (`frozen` and `make a1-spare-check`) |
| routing layers | signals to M7, grid on M8 and M9 | signals M2 to M7; M8 and M9 straps across the outline | as A0 |
| routing | no marker | 0 markers, 749,291 µm of wire | 0 markers, 749,883 µm of wire |
| DRC | no class beyond a stock block's | passes (no marker in the deck's 106 windows; none in three further draws, which with it cover 239 of the 465 windows outside the notch, R48) | passes (the deck's 106 windows) |
| LVS | clean | passes | passes |
| power | from the workload | 94.8 mW at TT | 94.8 mW |
| static IR drop | 3% per rail | 2.62% worst rail (VSS; VDD 2.23%) | 2.62% |
| A1 function | bench on the A1 RTL, model under the A1 rule | not applicable | 12 of 12 runs, coverage and mutants pass (R51; CI of 57f663c, R53); model: no error (R45) |

## Release

Release 1.0 (commit a931968, run R39) holds the A0 and A1 databases of the RTL before 9185f03, which lets a log's configuration change under appends in flight (*Enkhuizen-LCE interface*, section "Registers", gives the rule that holds now). It is superseded and is not rebuilt by the current commit.

For the current RTL, the release runs of commit 57f663c (R52) are the two commands of `make release`, on R43's A0 database with R45's record and on R50's A1 database with R51's record. A0 ended in **SIGNOFF PASS lce** (29 passed, the record among them), as its release R46 at de7fabd had. A1 ended in **SIGNOFF PASS lce_a1** (30 passed, the record among them), so both levels of the current RTL are released at 57f663c. The test command (`.ci/run`, which runs `make ci`) passed from a fresh clone of 57f663c with an empty HOME in 1,330 s (R53).

No script or patch of an earlier ECO or metal change is left unused: the A1 respin (`eco/a1`, `flow/a1_rewire.tcl`) runs on the new database, and the flow's repair and swap stages are part of `make final`.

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

R45's `make signoff` ran these on the A0 databases of its sign-off: flow-check (49.9% utilization at placement), flow-check-fails, floorplan-fails, layout-check (`clk` skew 75.4 ps, macro skew 26.9 ps, insertion delay 259.8 to 352.6 ps), layout-check-fails, scan-sim (16 chains), scan-sim-fails, reset-sim, reset-sim-fails, the views of A0 with views-check and views-check-fails, and `make model` (three runs, no error). All passed. On R50's A1 database, beside R51, a1-spare-check passed (6 and 14 spare cells, no cell added, moved or resized, the layers through M1 unchanged) and a1-spare-check-fails showed each spoil failing. `make a1-views` wrote the A1 hand-off views, each Liberty model in a session of one corner, and their read-back passed (the clock-to-output of all 803 outputs falls from SS to TT to FF, and the SDC of each mode reads back with its clocks and ports).

## Open and known weaknesses

- The A1 respin routes its changed nets in a scratch session that holds every other net as special wiring, and that router does not see the 20 nm corner-to-corner rule of M2 and M3 against held wires, nor a kept pin via's pad against a held wire. The rounds of the route stage work round this with blockages, pad patches, the changed nets of a spare cluster routed together and, where a marker comes back, nearby held nets routed again, and the rewire passes over spare gates whose kept tie via is trapped. These rules were found on R43's layout (R49), and on it the route needed seven of its eight rounds. On another layout the stage can still end with markers. It keeps its round with the fewest and does not stop on them, so sign-off's routing check judges the result.
- No `make signoff` of the current commit has run from an empty `build/`, nor in one piece. R43 built A0 in one clone, first at 9185f03 and then at b2288de, 2f8afcf and de7fabd, whose route-repair changes restarted it from that stage, and R45 reused those stages. At 57f663c the A0 route-repair stage ran again and wrote R43's database byte for byte, so the later A0 stages and R45's A0 checks were not run again. A1 was built, signed off and checked by its own commands (R50, R51).
- The DRC deck runs on a sample of the die's windows (106 of 528). On R43's layout the sign-off's draw and three further draws (R48) cover 239 of the 465 windows outside the notch; the 19 draws of R37 and R40 were of the earlier layout. A marker in a window that no draw took is not seen.
- A configuration write is refused until the reservation table has retired every entry popped before the last write to `ENABLE0` or `ENABLE1`, whatever its log, so software that enables one log while others carry traffic can see `reg_err` on another log's configuration for a fetch-and-add round trip. The bench cannot see when the reservation unit takes a descriptor, so its model leaves that outcome free, and no test isolates the fence.
- The bounds of `xport_cpl_ready` and of the failed flag while logs fail (12 cycles, T + 15) are derived from the RTL and were never reached in simulation. The bench applies the 12-cycle bound within 15 cycles of a failed completion on `xport_cpl`, and not after a failed fetch-and-add, whose log fails only when its rejection retires, so such a case would be reported against the 5-cycle bound. No bench run of R44 waited longer than 4 cycles, so the fifth cycle, in which a configuration register's context write delays a commit scan, is not exercised, and the added wait of at most max(0, 30 - k) cycles for a core register access after a management reset is derived only.
- Where synthesis folds a credit compare into a wider gate, the A1 rewire finds it as an AND or OR gate that takes both of its terms (R43's netlist: replicas 1 and 2). Another synthesis can map it in a way that neither rule finds, and the rewire then stops; the sign-off's RTL comparison of the A1 layout judges what it builds.
- The route-repair stage checks each round with the router's DRC only inside each rerouted net's pin box widened by 5 µm. A wire that detours beyond that box is judged by sign-off's routing check alone.
- The detailed route stops after its seventh pass, since the eighth once grew past the machine's memory; the route-repair stage reroutes the nets of the markers that remain.
- The synthesized netlist's source attributes hold the checkout's absolute path, so netlists built in two folders differ in those attributes; their placed DEF files are the same (R36).
