R43 to R48: the configuration fix, its layout and sign-off
==========================================================

Three register sequences that the interface accepted let a log's configuration change under appends in flight, or let a log without a usable mask stop the engine. A log disabled with records uncommitted could take a wider mask, and its records then waited for acknowledgments from replicas that never received them. A log disabled with records queued could take a new ``BASE``, and records reserved at the old ``BASE`` were written at the new one. A log enabled before its ``BASE_HI`` was written kept mask 0, and its appends were reserved, written nowhere and never scanned. In each case a full window then held retire for every log.

Commit 9185f03 refuses a write to ``BASE_LO``, ``BASE_HI`` or ``SIZE`` while the log is enabled, while its outstanding count is not zero, or while the reservation table holds entries popped before the last write to ``ENABLE0`` or ``ENABLE1`` (a fence of one pop count in ``lce_reserve``). A log whose mask lacks replica 0 is treated as disabled at the pop.

R43: layout of 9185f03
----------------------

R43 is ``make final NUM_CORES=8`` in a fresh clone of 9185f03 whose ``build/`` was a link to an empty folder, on eight threads pinned to cores 0 to 7. Synthesis, placement, the clock tree, global and detailed routing ran without change of script.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - figure
     - time (s)
   * - global place
     - 57% core utilization (cells and macros)
     - 308
   * - detail place
     - setup +82.3 ps, hold +18.0 ps at SS, ideal clocks
     - 101
   * - clock tree
     - after repair: setup +8.6 ps (SS), hold +15.8 (SS), +12.9 (TT), +4.5 ps (FF)
     - 306
   * - global route
     - no overflow, 26.2% usage, 882,089 µm; after repair: setup +20.2 ps, hold +9.9 ps at FF
     - 813
   * - detailed route
     - 7 markers after pass 7 (26,465, 4,391, 3,111, 108, 13, 9, 7, 7 by pass), peak 23.1 GB
     - 2,970

The seven markers were an M6 spacing between ``clknet_2_1_0_clk_regs`` and a VDD via stack at (100.08, 89.37), an M2 spacing of ``net13148`` and an M5 spacing of ``clknet_3_4_0_u_replica_writer.u_egress.buffer1_clock`` to the notch's blockage at its corner (each reported twice), and two V1 enclosure markers at pin corners, which the deck accepts. The route-repair stage failed three times on these. A change to ``flow/route_repair.tcl`` (and for the last one ``flow/route_scratch.tcl``) followed each failure, and ``make final`` resumed at the route-repair stage in the same clone, pulled to that commit:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - commit
     - what the stage did
     - what came out
   * - 9185f03
     - listed VDD among the nets to route again
     - ``the routed DEF lacks 1 nets, such as VDD``: the scratch route does not route a supply net
   * - b2288de
     - leaves supply nets out; a round adds the other nets of its markers to the next round
     - the VDD spacing came back, and each round moved the corner spacings to further held nets (6 markers after round 1, 8 after round 2); stopped
   * - 2f8afcf
     - a round blocks its markers, widened by 40 nm, and routes only its own nets again, as the A1 respin's rounds do
     - VDD and corner spacings gone after round 2, but a minimum-area marker stayed on the M2 pad of the kept pin via of ``clkbuf_leaf_48_u_replica_writer.u_egress.buffer1_clock/A`` in rounds 2 to 4; stopped
   * - de7fabd
     - a kept pin pad in a minimum-area marker gets the start database's M2 segment back, as the respin's corner-spacing pads do
     - no marker around the three routed nets after round 2 (596 s)

The A1 respin uses the same stage with the listed nets of the rewire. Of these changes only the pad patch for minimum-area markers (de7fabd) changes what it does there. The stages after it then ran: grid repair (1,230 of 9,963 macro stacks beside the M8 straps removed, 345 s), the swap stage (flow extraction before the swaps: setup -13.7 ps at SS, hold +1.7 ps at FF; after: setup +5.9 ps, hold +5.9 ps at FF, 260 s) and the final stage (234 s).

.. image:: r43_routed.png
   :width: 400

The picture is drawn by ``flow/picture.tcl`` and ``flow/picture.py`` from R43's ``6_final.odb``.

R44: bench of the configuration fix
-----------------------------------

The bench (commit 6c379f8) runs three tests after ``test=regs``: ``config_mask``, ``config_base`` and ``config_unset``.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - test
     - RTL before 9185f03
     - RTL of 9185f03
   * - ``config_mask``
     - ``write of 0x00034959 to BASE_HI of log 9 taken, expected reg_err``; with the register checks off, ``log 9 commits 0 of 4 records in 2000 cycles``
     - pass
   * - ``config_base``
     - ``write of 0x00000000 to BASE_LO of log 7 taken, expected reg_err``; with the register checks off, a record of sequence 6 written at ``0x0002000001d8`` where its fetch-and-add used ``0x000100000000``
     - pass
   * - ``config_unset``
     - ``fetch-and-add at 0x0000b7220700 that no descriptor asks for``, then a reserved completion where a rejection with reason 1 was due
     - pass

The same three failures show on the A1 RTL before the fix. On 9185f03 the function checks pass at A0 (lock, design, bench 16 of 16, coverage 99.71% of lines and 99.43% of branches, mutants 30 of 30 and 20 of 20 in control) and the bench passes at A1. The bench now also holds ``xport_cpl_ready`` to the interface's bound (at most 4 cycles with a completion waiting, 11 within 14 cycles of a failed completion). The longest wait in any run is 4 cycles, and with the limit set to 3, ``test=mixed`` seed 1 and ``test=logs`` fail.

The figures that the interface gained were derived from the RTL and, where a simulation could reach them, seen: ``STATUS.READY`` from 68 core cycles after ``rst_n`` rises and the port readies from 69 (67 and 68 in simulation, where no synchronizer resolves late), a wait of 4 cycles at ``xport_cpl`` (seen in the bench), and ``FAILED`` visible from T + 3, or T + 7 behind acknowledgments (seen in a directed simulation outside the repository). The bounds with failing logs (11 cycles and T + 14) were derived only and never reached.

R45: make signoff of de7fabd and the A1 respin
----------------------------------------------

R45 is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=7`` in the clone of R43, pulled to de7fabd, with R43's ``build/``. Its A0 stages had nothing to redo, since their inputs had not changed. It is therefore not a run from an empty ``build/``.

- ``signoff run signoff/lce.toml -D flow=build/flow -j 7 --record``: ``SIGNOFF PASS lce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. The record of A0 in ``runs/signoff.csv`` now holds this run's figures.
- flow-check (utilization 49.9% at placement), flow-check-fails, floorplan-fails, layout-check (``clk`` skew 75.4 ps, macro skew 26.9 ps, insertion delay 259.8 to 335.3 ps at the registers and 325.8 to 352.6 ps at the macros, ``mgmt_clk`` skew 6.3 ps, SLVT 9.5%, utilization 56.0%, 67 spare clusters), layout-check-fails, scan-sim (16 chains, 1,426 shifts each), scan-sim-fails, reset-sim, reset-sim-fails, views, views-check (``PASS clock-to-output of 803 outputs falls from SS to TT to FF (smallest step 32.4 ps)``), views-check-fails and ``make model`` (no error in any of the three runs) all passed.
- The A1 build stopped in ``make a1-netlist``: ``Error: a1_rewire.tcl, 378 write_credit_ok[1] has no load``, so ``make signoff`` ended with ``failed: a1-build``.

.. list-table:: A0 sign-off, R45 against R39
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R39 (a931968)
     - R45 (de7fabd)
   * - setup, SS
     - +11.6 ps
     - +5.9 ps
   * - hold, FF / TT / SS
     - +5.3 / +9.0 / +16.3 ps
     - +5.9 / +12.3 / +23.4 ps
   * - port register skew, SS
     - 28.7 ps
     - 29.5 ps
   * - cells at synthesis / placed
     - 63,892 / 73,457
     - 63,632 / 73,953
   * - wire
     - 715,758 µm
     - 749,291 µm
   * - power, TT, workload
     - 94.6 mW
     - 94.8 mW
   * - static IR drop, worst rail
     - 2.91% (VSS)
     - 2.62% (VSS)

The synthesis of the new RTL maps the credit compares of the write arbiter differently (``flow/a1_rewire.tcl`` and the specification's "A1 trace" give the gates), and commit c947832 lets the rewire find a compare that synthesis folded into the replica's eligibility gate. The A1 part of ``make signoff`` was then run by its own commands in the same clone at c947832: ``make a1-rtl a1-netlist a1-layout`` (2,924 s), ``signoff run signoff/lce_a1.toml -D start=build/flow/6_final.odb -j 7 --record``, ``make a1-spare-check a1-spare-check-fails``.

The rewire takes 6 spare cells for the credit change (replica 0 three, replica 1 two, replica 2 one) and 14 for the overrun flag, and changes 41 nets. Its route of 45 nets did not close:

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - round
     - nets routed
     - markers that touch them
   * - 1
     - 45
     - 31 nets in markers, mostly M3 corner spacings against held wires
   * - 2
     - 14
     - 17
   * - 3
     - 8
     - 9
   * - 4 (kept)
     - 4
     - 6: M3 shorts of ``_010107_`` to ``net13071`` and of ``_055754_`` to ``net11623`` and the minimum area of ``_055754_``, all at the spare NOR2 of cluster 54 near (44.6, 72.0), where the overrun change puts two new nets on adjacent input pins; the corner spacing and the minimum area of ``u_wr_arb.write_credit_three[0]`` at the kept A0 via of ``_091747_/A1``, whose A0 segment ran on to the old driver and was left out; the minimum area of ``spare_20_tie_low``
   * - 5, 6
     - 4, 3
     - 7 each

The A1 sign-off on that database (``signoff run signoff/lce_a1.toml -D start=build/flow/6_final.odb -j 7 --record``, 1,507 s) ended in ``SIGNOFF FAIL lce_a1 (not signed off): 26 passed; failed: routing, drc, lvs``:

::

    FAIL  routing      4 of 8 items passed
            fail rules/Corner_Spacing/M2: 1 ... _042313_ and u_wr_arb.write_credit_three[0] at 46.647 97.101 um
            fail rules/Min_Area/M2: 3 ... _055754_ at 44.649 72.009 um, spare_20_tie_low at 53.865 98.595 um, u_wr_arb.write_credit_three[0] at 46.629 97.083 um
            fail rules/Short/M3: 3 ... _010107_ and net13071 at 44.541 72.013 um, _055754_ and net11623 at 44.649 71.953 um, ...
    FAIL  drc          3 of 4 items passed
            fail rule/V1.M2.EN.2: 2 of 'enclosure of V1 by M2 on one side : 5nm' at (44.65, 72.01) in lce, (53.87, 98.59) in lce; stock blocks have none
    FAIL  lvs          6 of 7 items passed
            fail shorts: 2 shorts: _010107_ to net13071, _055754_ to net11623

Timing, slew, equivalence against the patched netlist, the RTL comparison against the A1 RTL (which proves the folded compares of replicas 1 and 2), the frozen layers through M1, the bench on the A1 RTL and netlist, coverage and mutants passed, with the A0 figures (setup +5.9 ps, hold +5.9 ps at FF). ``make a1-spare-check`` passed (6 and 14 spare cells, no cell added, moved or resized, the layers through M1 unchanged), and ``make a1-spare-check-fails`` showed each of its three spoils failing. The three failing checks are listed in ``signoff/pending``.

A change that cut the A0 segment back to keep the spacing from the old driver (commit b6f53cf) was tried in a second A1 folder: in round 2 the pad was shorted to the old driver's via (``Short on M2 ... write_credit_ok[0] write_credit_three[0]``) and the markers at cluster 54 stayed as before, so the run was stopped and the change reverted (e51d511). Run on R43's detailed route, the A0 route repair with that change had given a DEF byte-identical to R43's.

R46: release run of A0
----------------------

``signoff run signoff/lce.toml -D flow=build/flow -j 7 --release --out build/signoff/release_lce`` in the same clone, on R45's databases and record: ``SIGNOFF PASS lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with ``record`` (18 of 18 items) among the passed, in 1,308 s. The release of A1 was not run, because its sign-off has open items.

R47: CI
-------

``.ci/run`` from a fresh clone of de7fabd with an empty HOME, on cores 8 to 14 (``LCE_CPUS=8-14 NUM_CORES=7``) beside R45, failed in ``make a1-netlist`` with the error above, after the A0 function checks, placement, the size check, ``signoff --early``, the flow check and its spoils had passed. From a fresh clone of c947832 it passed in 1,247 s: the A0 function checks (bench 16 of 16, coverage, mutants 30 of 30 and 20 of 20), placement (setup +82.3 ps and hold +18.0 ps at SS with ideal clocks, trial global route without overflow at 18.4% usage and 832,921 µm), the size of the netlist, ``signoff --early``, ``make flow-check``, ``make flow-check-fails``, ``make floorplan-fails``, and for A1 the function checks on the patched RTL, the size of its netlist and ``signoff --early`` on it.

From a fresh clone of bae7f02 (the records of this page on top of the reverted route-repair change) with an empty HOME and the default eight threads on cores 0 to 7, beside three DRC draws, ``.ci/run`` passed in 1,143 s with the same figures.

R48: DRC draws of A0
--------------------

``signoff run signoff/lce.toml -D flow=build/flow --only drc --seed N -j 2`` ran on R43's A0 database for seeds 1 to 3, side by side on cores 8 to 14, in 1,106 to 1,118 s each. Every draw ended in ``PASS drc`` with no judged marker. ``flow/drc_windows.py --gds build/flow/6_final.gds`` over the sign-off's draw and the three:

::

    distinct windows with the grid: 239 of 528
    windows of build/flow/6_final.gds that hold V8: 465; drawn: 239; named by a draw but without V8 in the layout: 0

Not run
-------

Further DRC draws of A0, and any of A1, whose routing is open. ``make signoff`` did not run from an empty ``build/`` for this commit, and the A1 views (``make a1-views``) and the A1 release were not run.
