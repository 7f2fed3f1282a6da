R36 and R37: the release run from a clean checkout, and further DRC draws
=========================================================================

R36: make signoff and make release of commit 4c4b98e
----------------------------------------------------

R36 is one uninterrupted ``make signoff NUM_CORES=8 SIGNOFF_JOBS=7`` and then ``make release NUM_CORES=8 SIGNOFF_JOBS=7``, in a fresh clone of commit 4c4b98e with no uncommitted change, whose ``build/`` was a link to an empty folder. The flow ran on eight threads pinned to cores 0 to 7. ``make signoff`` ended with exit status 0 after 10,767 s (2 h 59 min), and ``make release`` with exit status 0 after 2,078 s.

A0 stages on eight threads: global place 137 s, clock tree 197 s, global route 1,033 s, detailed route 2,921 s at 22.5 GB, route repair 209 s (three rounds, of 2, 3 and 4 nets, the third leaving no net in a marker), grid repair 214 s, swap stage 170 s, final 178 s. The A1 respin, built while the command and the own checks judged A0: rewire 4 s, route of the changed nets 828 s (three rounds: 51 nets routed with 42 of them in markers, then 16 with 9, then 4 with none), final 193 s.

Both levels came out as they were released before: the A0 DEF (``build/flow/6_final.def``) and the A1 DEF (``build/a1/flow/6_final.def``) are byte-identical to those of R32 and R34, and the A0 GDS differs from R32's only in the time stamps of its library and cell records (KLayout's ``LayoutDiff`` finds the layouts identical). The placed database's DEF is identical too, although the synthesized netlist differs in its source attributes, which hold the checkout's absolute path.

What ``make signoff`` ran, in order, and what each gave:

- ``signoff run signoff/lce.toml -D flow=build/flow -j 7 --record``: ``SIGNOFF PASS lce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. ``runs/signoff.csv`` came out unchanged.
- flow-check (0 checks failed), flow-check-fails (each of six spoils fails), floorplan-fails (``found 1 fifo macros, expected 2``), layout-check (0 checks failed: ``clk`` skew 59.1 ps, macro skew 101.9 ps, insertion delay 253.8 to 312.9 ps at the registers and 247.0 to 348.9 ps at the macros, ``mgmt_clk`` skew 11.5 ps, SLVT 9.0%, utilization 55.6%, 67 spare clusters), layout-check-fails (each of ten spoils fails), scan-sim (16 chains, 1,426 shifts each), scan-sim-fails, reset-sim, reset-sim-fails, views (seven sessions, the Liberty models one corner a session: clock-to-output of the first arc at the smallest load 441 ps at SS, 333 ps at TT, 272 ps at FF), views-check and views-check-fails (five spoils fail).
- ``signoff run signoff/lce_a1.toml -D start=build/flow/6_final.odb -j 7 --record``: ``SIGNOFF PASS lce_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``. ``runs/signoff.csv`` came out unchanged.
- a1-spare-check (``PASS: spare counts within limit, no cell added, moved or resized, layers through M1 unchanged``; credit 8, overrun 14 spare cells), a1-spare-check-fails (moved cell, added M1 shape and lowered limit each fail), a1-views with its read-back check.

``make release`` then ran ``signoff run ... --release`` on both levels, on these databases and this record:

- A0 (``signoff run signoff/lce.toml -D flow=build/flow -j 7 --release``): ``SIGNOFF PASS lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with ``record`` (18 of 18 items) among the passed.
- A1 (``signoff run signoff/lce_a1.toml -D start=build/flow/6_final.odb -j 7 --release``): ``SIGNOFF PASS lce_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults``, the record and the frozen layers through M1 among the passed.

Figures of the two recording runs (sign-off's extraction, SS, TT and FF):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - A0 (``lce``)
     - A1 (``lce_a1``)
   * - setup, func at SS
     - +11.614 ps
     - +11.614 ps
   * - hold at FF, TT, SS (each mode)
     - +5.348, +8.981, +16.315 ps
     - +5.348, +8.981, +16.315 ps
   * - port register skew (worst mode)
     - 28.7 ps
     - 29.0 ps
   * - clock-pin slew at TT
     - 33.4 ps
     - 33.4 ps
   * - wire, vias
     - 715,758 µm, 829,398
     - 716,436 µm, 830,264
   * - power at TT
     - 94.559 mW
     - 94.561 mW
   * - static drop, VDD and VSS
     - 1.94% and 2.91%
     - 1.94% and 2.91%
   * - routing markers, judged DRC markers
     - 0, 0
     - 0, 0

Worst paths of each mode, the same on both levels (start and end points as sign-off reports them):

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - check
     - slack
     - path
   * - setup, func, SS
     - +11.6 ps
     - ``u_commit.u_scan.g_summary[4].found_after`` to ``u_commit.u_bitmap1.u_macro/wd_in[22]`` (a macro input, so an estimate)
   * - setup, capture and shift, SS
     - +5,180.6 ps
     - ``rst_n`` to ``u_bridge.u_sync_to_mgmt.stage1[0]``
   * - hold, every mode, FF
     - +5.3 ps
     - ``u_replica_writer.u_egress.xport_pay_tdata[203]`` to the scan input of ``u_replica_writer.u_egress.buffer1_data[200]``
   * - hold, every mode, TT
     - +9.0 ps
     - the same path
   * - hold, every mode, SS
     - +16.3 ps
     - ``u_replica_writer.u_egress.arriving_crc[5]`` to the scan input of ``u_replica_writer.record_entry0[8]``

The layout picture of the released A0 database, drawn by ``flow/picture.tcl`` and ``flow/picture.py`` from R36's ``6_final.odb``, is byte-identical to ``runs/r23_routed.png``, and is not committed again.

Integration figures
~~~~~~~~~~~~~~~~~~~

``make integration-figures`` (added after the release commit; it reads the database and the sign-off parasitics and writes nothing back) ran on R36's A0 and A1 databases with the parasitics of R36's recording runs. The pin table is that of R14 to the nanometre (1,666 signal pins), and the clock latency over every clock pin is:

::

    level clock      corner   pins     early ps      late ps      span ps  latest pin
    A0 clk        SS      10129        323.1        500.8        177.8  u_commit.u_context.u_macro/clk
    A0 mgmt_clk   SS        204        101.5        131.6         30.1  u_regs.reg_rdata[21]$_SDFF_PP0_/CLK
    A0 clk        TT      10129        232.0        372.5        140.6  u_commit.u_context.u_macro/clk
    A0 mgmt_clk   TT        204         73.4         98.1         24.7  u_regs.reg_rdata[21]$_SDFF_PP0_/CLK
    A0 clk        FF      10129        182.5        302.8        120.3  u_commit.u_context.u_macro/clk
    A0 mgmt_clk   FF        204         57.7         79.9         22.2  u_regs.reg_rdata[21]$_SDFF_PP0_/CLK
    A1 clk        SS      10129        323.1        501.4        178.4  u_commit.u_context.u_macro/clk
    A1 mgmt_clk   SS        204        101.5        131.6         30.1  u_regs.reg_rdata[21]$_SDFF_PP0_/CLK
    A1 clk        TT      10129        232.0        373.0        141.0  u_commit.u_context.u_macro/clk
    A1 mgmt_clk   TT        204         73.4         98.1         24.7  u_regs.reg_rdata[21]$_SDFF_PP0_/CLK
    A1 clk        FF      10129        182.5        303.2        120.6  u_commit.u_context.u_macro/clk
    A1 mgmt_clk   FF        204         57.7         79.9         22.2  u_regs.reg_rdata[21]$_SDFF_PP0_/CLK

The integration notes now take their pins, clocks and static drop from R36.

R37: DRC on further draws of windows
------------------------------------

The sign-off's DRC runs the deck on 106 of the die's 528 windows. To see more of the released GDS, ``signoff run signoff/lce.toml --only drc --seed N -j 2`` (or ``-j 3``) ran in R36's checkout on its A0 database for seeds 1 to 19, each with its own ``--out``, two to four draws at a time on cores that the release run left free; every draw ended in ``PASS drc`` with no judged marker (``SIGNOFF PARTIAL``, as ``--only`` leaves the other checks out). ``flow/drc_windows.py`` names each window of a draw by the centre of its V8 vias on the die's 22 by 24 grid (a clip without V8 is counted apart), and counts the distinct windows over the draws, the sign-off's own draw first (``flow/drc_windows.py --gds build/flow/6_final.gds build/signoff/lce/drc build/signoff/drc_seed*/drc``):

::

    lce/drc: 106 clips, 105 windows with the grid and 1 without, 105 distinct windows with the grid so far
    drc_seed1/drc: 106 clips, 106 windows with the grid and 0 without, 169 distinct windows with the grid so far
    drc_seed2/drc: 106 clips, 105 windows with the grid and 1 without, 211 distinct windows with the grid so far
    drc_seed3/drc: 106 clips, 106 windows with the grid and 0 without, 244 distinct windows with the grid so far
    drc_seed4/drc: 106 clips, 105 windows with the grid and 1 without, 261 distinct windows with the grid so far
    drc_seed5/drc: 106 clips, 105 windows with the grid and 1 without, 274 distinct windows with the grid so far
    drc_seed6/drc: 106 clips, 106 windows with the grid and 0 without, 282 distinct windows with the grid so far
    drc_seed7/drc: 106 clips, 105 windows with the grid and 1 without, 286 distinct windows with the grid so far
    drc_seed8/drc: 106 clips, 106 windows with the grid and 0 without, 296 distinct windows with the grid so far
    drc_seed9/drc: 106 clips, 103 windows with the grid and 3 without, 301 distinct windows with the grid so far
    drc_seed10/drc: 106 clips, 106 windows with the grid and 0 without, 312 distinct windows with the grid so far
    drc_seed11/drc: 106 clips, 104 windows with the grid and 2 without, 317 distinct windows with the grid so far
    drc_seed12/drc: 106 clips, 105 windows with the grid and 1 without, 322 distinct windows with the grid so far
    drc_seed13/drc: 106 clips, 106 windows with the grid and 0 without, 325 distinct windows with the grid so far
    drc_seed14/drc: 106 clips, 105 windows with the grid and 1 without, 328 distinct windows with the grid so far
    drc_seed15/drc: 106 clips, 106 windows with the grid and 0 without, 331 distinct windows with the grid so far
    drc_seed16/drc: 106 clips, 105 windows with the grid and 1 without, 334 distinct windows with the grid so far
    drc_seed17/drc: 106 clips, 106 windows with the grid and 0 without, 341 distinct windows with the grid so far
    drc_seed18/drc: 106 clips, 106 windows with the grid and 0 without, 345 distinct windows with the grid so far
    drc_seed19/drc: 106 clips, 105 windows with the grid and 1 without, 347 distinct windows with the grid so far
    distinct windows with the grid: 347 of 528
    windows of /work/rel/build/flow/6_final.gds that hold V8: 465; drawn: 347; named by a draw but without V8 in the layout: 0

The twenty draws took 347 of the 465 windows that hold the grid (75%); the other 63 windows are those wholly in the notch, so the 14 clips without V8 are of notch windows. The draws added fewer new windows as they went (two in the last), so the draw favours some windows, and the 118 windows with the grid that no draw took are not checked. The count is no part of the sign-off, which judges its own draw. The A1 GDS was not drawn again: it differs from A0's only in the wires of 51 nets and the spare cells' connections above M1.
