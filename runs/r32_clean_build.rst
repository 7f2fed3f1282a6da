R32 to R35: A0 from an empty build, and the A1 respin closed
============================================================

R32: make signoff from an empty build/
--------------------------------------

R32 is ``make final`` and then ``make signoff NUM_CORES=8 SIGNOFF_JOBS=7`` of commit 9f3c17b in a checkout without uncommitted changes, on a machine whose stage cache (``build/``) was empty. Stage times on eight threads: global place 126 s, clock tree 182 s, global route 728 s, detailed route 2,779 s at 22.6 GB (0 markers after pass 3 of the repair), grid repair 201 s, swap stage 165 s, final 169 s. The route-repair stage took the same three rounds as R25 and left no marker.

- ``signoff run signoff/lce.toml --record``: ``SIGNOFF PASS lce: 28 passed`` with R25's figures (setup +11.614 ps, hold +5.348 ps, 715,760 µm of wire, 94.559 mW); ``runs/signoff.csv`` came out unchanged.
- The project's own checks on that database passed: flow-check, flow-check-fails, floorplan-fails, layout-check (``clk`` skew 59.1 ps, macro skew 101.9 ps, insertion delay 253.8 to 312.9 ps at the registers and 247.0 to 348.9 ps at the macros), layout-check-fails, scan-sim, scan-sim-fails, reset-sim, reset-sim-fails, views, views-check and views-check-fails (five spoils fail). The Liberty views are one corner a session; clock-to-output of the first arc at the smallest load reads 441 ps at SS, 333 ps at TT and 272 ps at FF.
- The A1 build in the background passed, but A1's sign-off run stopped at once on every check but the lock: ``there is no file build/a1/design.json``. ``make signoff`` did not build the A1 RTL copy, which earlier runs had found in a warm cache. It now does (commit 6b5b058).

R33: the respin with the pads' start-database M2
------------------------------------------------

R30 had left two M2 corner spacings at kept A0 pin vias of ``_000058_`` and ``_000059_``. Read on R32's databases:

- ``drt::check_drc`` in the box (41, 91.5) to (43, 94) µm finds the marker on the respin's round database and nothing on A0's ``6_final.odb``.
- The merged M2 of the two GDS files in that box differs only on the pad's track: A0's shape of ``_000058_`` runs from 42.043 to 42.116 µm, the respin's ends at 42.107. A0's DEF holds ``NEW M2 ( 42093 92727 ) RECT ( 14 -9 23 9 )``, a patch of the router that widens the pad by 9 nm to 42.116, so that it overlaps the neighbour ``_046057_`` (its via pad from 42.115) by 1 nm in x and the spacing is judged edge to edge (18 nm, as the rule asks) rather than corner to corner (8 by 18 nm, 19.7 nm against 20).
- The rule is ``CORNERSPACING CONVEXCORNER WIDTH 0.0 SPACING 0.02`` on M2, with no line-end exception.

The fix (commits 9f3c17b and 6b5b058): the route-repair stage of the respin looks in each round's check for corner-spacing markers on M2 that touch a kept pin via's pad, and in the next round gives that pad back the start database's M2 over it, in place of a blockage: the segments of the old wire through the via, and the router's patches placed at the via. A piece that would touch another net's M2 is left out. The A0 repair writes the same lists but never uses them; its output was byte-identical (the later stages were not run again).

``make a1-layout`` of 6b5b058: round 1 left R30's 26 markers, and the two pads got their pieces; round 2 left 9 (five corner spacings on M3 and one on M2 elsewhere, and three line-end markers on ``_000058_`` between its new wire and the patch rectangle); round 3 left none. Its sign-off run (``signoff run signoff/lce_a1.toml --record``) passed routing, DRC, LVS, frozen and 24 more, and failed ``parasitics``: ``1 of 74213 loaded nets have no or partial parasitics (unrouted or open?): _000059_`` at SS, TT and FF. The old segment of ``_000059_`` had gone into the database as a rectangle, and the new route reached the pin through it; extraction does not join a rectangle to the wire, so the net was open between route and via, while the GDS (LVS) was joined.

R33 also holds the release verdict of A0 on R32's database, at commit 6b5b058: ``signoff run signoff/lce.toml --release``: ``SIGNOFF PASS lce: 29 passed``, the record among them.

R34: the respin with the segments as wire
-----------------------------------------

Commit c3e8b0b: a segment centred on its via goes into the database as M2 wire from the via to its ends; a patch that is not such a segment stays a rectangle. ``make final`` ran the A0 route repair again (same database, later stages not run), and ``make a1-layout`` the respin: round 1 as R33; round 2 left five corner spacings on M3 and one on M2, none at a patched pad (the line-end markers of R33 were gone); round 3 left no marker, and the stage kept it.

Runs on R34's layout:

- ``signoff run signoff/lce_a1.toml -D start=build/flow/6_final.odb -j 12 --record`` (commit c3e8b0b, ``signoff/pending`` emptied): ``SIGNOFF PASS lce_a1: 29 passed``. Routing 0 markers (716,436 µm of wire, 830,264 vias), DRC passed (no marker in the deck's windows), LVS, frozen (the layers through M1, placement and clock tree of A0), parasitics on every loaded net, equivalence to the patched A0 netlist and to the A1 RTL, the bench and the gate-level simulation on A1's RTL and netlist. Setup +11.614 ps at SS; hold +5.348 ps at FF, +8.981 ps at TT and +16.315 ps at SS in each of ``func``, ``capture`` and ``shift``; port register skew 29.0 ps; 94.561 mW; IR 2.91% on the worst rail. ``runs/signoff.csv`` took its ``lce_a1`` rows from this run (only the wire length changed from R30's).
- ``make a1-spare-check``: ``PASS: spare counts within limit, no cell added, moved or resized, layers through M1 unchanged`` (credit 8, overrun 14 spare cells, 19 base layers compared); ``make a1-spare-check-fails``: the moved cell, the added M1 shape and the lowered limit each fail.
- ``make a1-views``: the views of A1 and their read-back check passed.
- ``signoff run signoff/lce_a1.toml -D start=build/flow/6_final.odb -j 12 --release --out build/signoff/release_lce_a1`` (commit 2d76e58, the command that ``make release`` runs for A1): ``SIGNOFF PASS lce_a1: 30 passed``, the record of the run above among them, with the same figures.

.. image:: r34_a1_changes.png

The picture shows R34's respin over the outline and macros: the 22 spare cells that A1 uses (red, drawn 2 µm wide) and the wires of the 51 changed nets (yellow, drawn 0.6 µm wide), from ``eco/a1/picture_shapes.py`` and ``flow/picture.py``. The spares and rewired nets are those of R27 and R30 (listed in runs/r26_a1_respin.rst), since the rewire stage and its inputs did not change.

Spare cells that A1 uses, by change and cluster, with their positions (µm) and the nets on their pins, as ``flow/a1_rewire.tcl`` wrote them in R34 (``build/a1/flow/reports/a1_spares.txt``):

::

    change cluster cell master x_um y_um connections
    credit 20 spare_20_nor2_3 NOR2x1_ASAP7_75t_L 53.514 98.550 A=_000066_ B=_000067_ Y=a1_credit_pair\[0\]
    credit 20 spare_20_nor2_2 NOR2x1_ASAP7_75t_L 51.246 99.630 A=u_wr_arb.write_credit_high\[0\] B=a1_credit_pair\[0\] Y=u_wr_arb.write_credit_three_n\[0\]
    credit 20 spare_20_inv_3 INVx1_ASAP7_75t_L 53.352 98.550 A=u_wr_arb.write_credit_three_n\[0\] Y=u_wr_arb.write_credit_three\[0\]
    credit 15 spare_15_nor2_3 NOR2x1_ASAP7_75t_L 77.112 90.180 A=_000058_ B=_000059_ Y=a1_credit_pair\[1\]
    credit 15 spare_15_nor2_2 NOR2x1_ASAP7_75t_L 73.980 89.370 A=u_wr_arb.write_credit_high\[1\] B=a1_credit_pair\[1\] Y=u_wr_arb.write_credit_three_n\[1\]
    credit 15 spare_15_nor2_1 NOR2x1_ASAP7_75t_L 76.680 89.370 A=_000050_ B=_000051_ Y=a1_credit_pair\[2\]
    credit 15 spare_15_nor2_0 NOR2x1_ASAP7_75t_L 73.224 89.370 A=u_wr_arb.write_credit_high\[2\] B=a1_credit_pair\[2\] Y=u_wr_arb.write_credit_three_n\[2\]
    credit 15 spare_15_inv_3 INVx1_ASAP7_75t_L 77.328 89.370 A=u_wr_arb.write_credit_three_n\[2\] Y=u_wr_arb.write_credit_three\[2\]
    overrun 10 spare_10_flop_1 SDFHx1_ASAP7_75t_L 50.220 50.490 D=a1_overrun_next QN=spare_10_flop_1_q
    overrun 10 spare_10_nor2_0 NOR2x1_ASAP7_75t_L 50.922 48.870 A=_056088_ B=_007443_ Y=a1_overrun_clear
    overrun 10 spare_10_nor2_1 NOR2x1_ASAP7_75t_L 50.598 49.410 A=spare_10_flop_1_q B=a1_overrun_clear Y=a1_overrun_hold
    overrun 21 spare_21_inv_3 INVx1_ASAP7_75t_L 103.518 98.280 A=reject_end_of_log Y=a1_reject_n
    overrun 50 spare_50_inv_0 INVx1_ASAP7_75t_L 94.500 72.900 A=a1_reject_n Y=a1_reject
    overrun 10 spare_10_nor2_2 NOR2x1_ASAP7_75t_L 51.246 51.570 A=a1_reject B=a1_overrun_hold Y=a1_overrun_next_n
    overrun 10 spare_10_inv_0 INVx1_ASAP7_75t_L 51.084 48.330 A=net10882 Y=a1_core_reset
    overrun 10 spare_10_nor2_3 NOR2x1_ASAP7_75t_L 51.246 51.840 A=a1_core_reset B=a1_overrun_next_n Y=a1_overrun_next
    overrun 10 spare_10_nand2_0 NAND2x1_ASAP7_75t_L 50.112 49.680 A=_050515_ B=_010100_ Y=a1_overrun_read_enable_n
    overrun 59 spare_59_nor2_0 NOR2x1_ASAP7_75t_L 46.224 27.540 A=_050574_ B=_000006_ Y=a1_status_read
    overrun 59 spare_59_nor2_1 NOR2x1_ASAP7_75t_L 48.762 26.730 A=a1_overrun_read_enable_n B=spare_10_flop_1_q Y=a1_overrun_read
    overrun 10 spare_10_nand2_1 NAND2x1_ASAP7_75t_L 51.246 48.330 A=a1_status_read B=a1_overrun_read Y=a1_overrun_read_n
    overrun 10 spare_10_inv_1 INVx1_ASAP7_75t_L 50.760 49.140 A=_016191_ Y=a1_answer_rdata_2_next_n
    overrun 10 spare_10_nand2_2 NAND2x1_ASAP7_75t_L 50.760 51.300 A=a1_answer_rdata_2_next_n B=a1_overrun_read_n Y=a1_answer_rdata_2_next
