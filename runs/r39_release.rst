R39 to R42: the release run of a931968, DRC draws of A1, CI
===========================================================

R39: make signoff and make release of commit a931968
----------------------------------------------------

Commit a931968 adds to the release commit of R36 (4c4b98e) the checks of A1 that CI can run before routing, a check that each Liberty view comes from its own corner, ``make model`` inside ``make signoff``, and three changes to flow scripts that leave their output alone: one procedure writes the line-end via's LEF for the final stage and the scratch route, the route-repair stage deletes an earlier run's ``route_remaining.rpt``, and the synthesis key names the RTL relative to the checkout. Since stage scripts changed, the whole flow had to run again.

R39 is one uninterrupted ``make signoff NUM_CORES=8 SIGNOFF_JOBS=7`` and then ``make release NUM_CORES=8 SIGNOFF_JOBS=7``, in a fresh clone of a931968 with no uncommitted change, whose ``build/`` was a link to an empty folder. The flow ran on eight threads pinned to cores 0 to 7. For its first 106 minutes, A1 DRC draws (R40) ran beside it on cores 9 to 14, and CI (R41) for 20 minutes on cores 8 to 14. ``make signoff`` ended with exit status 0 after 11,419 s, and ``make release`` with exit status 0 after 2,142 s.

A0 stages on eight threads: global place 181 s, clock tree 225 s, global route 1,092 s, detailed route 3,281 s at 22.9 GB (2,921 s in R36, alone on the machine), route repair 228 s, grid repair 222 s, swap stage 176 s, final 179 s. The A1 respin: route of the changed nets 896 s (three rounds, of 51, 16 and 4 nets, the third leaving no net in a marker), final 175 s.

The A0 DEF (``build/flow/6_final.def``) and the A1 DEF (``build/a1/flow/6_final.def``) are byte-identical to those of R36, and so to those of R32 and R34. Every figure of the two recording runs equals R36's, except the time of the RTL simulation, so the tables and worst paths of R36's record stand for R39.

What ``make signoff`` ran, in order, and what each gave:

- ``signoff run signoff/lce.toml -D flow=build/flow -j 7 --record``: ``SIGNOFF PASS lce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. ``runs/signoff.csv`` came out unchanged.
- flow-check (placed utilization 49.6% of 18,754 µm² outside macros, halos and notch, target 50%), flow-check-fails (each of six spoils fails), floorplan-fails, layout-check (``clk`` skew 59.1 ps, macro skew 101.9 ps, insertion delay 253.8 to 312.9 ps at the registers and 247.0 to 348.9 ps at the macros, ``mgmt_clk`` skew 11.5 ps, SLVT 9.0%, utilization 55.6%, 67 spare clusters), layout-check-fails (each of ten spoils fails), scan-sim (16 chains), scan-sim-fails, reset-sim, reset-sim-fails, views, views-check and views-check-fails (six spoils fail, the new one a copy whose FF model is the SS model).
- The new corner check of ``make views-check``: ``PASS clock-to-output of 803 outputs falls from SS to TT to FF (smallest step 32.4 ps)``.
- ``make model``: no error in any of the three runs, with the state counts of the specification's model document (messages under the A0 rule 39,041,716 states, under the A1 rule 21,182,861, commit pipeline 1,755,744).
- ``signoff run signoff/lce_a1.toml -D start=build/flow/6_final.odb -j 7 --record``: ``SIGNOFF PASS lce_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``. ``runs/signoff.csv`` came out unchanged.
- a1-spare-check (``PASS: spare counts within limit, no cell added, moved or resized, layers through M1 unchanged``; credit 8, overrun 14 spare cells), a1-spare-check-fails, a1-views with its read-back and corner checks.

``make release`` then ran ``signoff run ... --release`` on both levels, on these databases and this record:

- A0 (``signoff run signoff/lce.toml -D flow=build/flow -j 7 --release``): ``SIGNOFF PASS lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with ``record`` (18 of 18 items) among the passed.
- A1 (``signoff run signoff/lce_a1.toml -D start=build/flow/6_final.odb -j 7 --release``): ``SIGNOFF PASS lce_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults``, the record and the frozen layers through M1 among the passed.

The layout picture of A0 is that of R23 (``runs/r23_routed.png``), since the database is the same.

R40: DRC draws of A1
--------------------

The sign-off's DRC runs the deck on 106 of the die's 528 windows, and R36 judged A1's GDS on that draw only. ``signoff run signoff/lce_a1.toml -D start=build/flow/6_final.odb --only drc --seed N -j 2`` ran on R36's A1 database for seeds 1 to 19, three at a time on cores 9 to 14, each for about 1,000 to 1,100 s. Every draw ended in ``PASS drc`` with no judged marker. A seed draws the same windows of A1 as of A0 (seed 1: the same 106 windows in both), so the draws cover the 347 windows of R37.

``flow/drc_windows.py`` now takes ``--changed OTHER_GDS`` with ``--gds``, and counts the windows in which the routing layers (V1 up) of the two layouts differ. On R36's A1 and A0 GDS (``flow/drc_windows.py --gds build/a1/flow/6_final.gds --changed build/flow/6_final.gds build/signoff/lce_a1/drc build/signoff/a1_drc_seed*/drc``):

::

    distinct windows with the grid: 347 of 528
    windows of build/a1/flow/6_final.gds that hold V8: 465; drawn: 347; named by a draw but without V8 in the layout: 0
    windows in which the routing layers of build/a1/flow/6_final.gds and build/flow/6_final.gds differ: 41; drawn: 36; not drawn: 3,4 6,5 7,5 8,5 8,6

The respin changed the wiring in 41 windows. The sign-off's draw and the 19 further draws ran the deck on 36 of them. The five windows left (column and row on the grid of 10 by 9.83 µm windows) have not been judged by the deck. The draws seem not to be uniform (after 20 draws, 118 windows with the grid had never been drawn), so further seeds are unlikely to reach them.

R41: CI of a931968
------------------

R41 is ``.ci/run`` (``make ci``) from a fresh clone of commit a931968 with an empty HOME, on seven cores (8 to 14, ``LCE_CPUS=8-14 NUM_CORES=7``) beside the global and detailed route of R39. It passed in 1,180 s. Every check passed: the A0 function checks (lock, design, bench, coverage, mutants), placement, the size of the synthesized netlist (63,892 cells), ``signoff --early`` on the placed database, ``make flow-check``, ``make flow-check-fails`` and ``make floorplan-fails``. A1 had its function checks on the patched RTL (lock, design, bench, coverage, and mutants, 30 of 30 and 20 of 20 in control), the size of its netlist (63,914 cells), and ``signoff --early`` on that netlist (lock, constrained, exceptions, sdc; placement not applicable). Placed slack at SS with ideal clocks was +46.9 ps for setup and +17.9 ps for hold, and the trial global route had no overflow (17.5% usage, 797,713 µm of wire), as in R38.

In R41 the A1 function checks with mutants took 331 s, the A1 early run 53 s, and the two size checks 17 and 14 s. R41 ran beside a detailed route, and its 1,180 s is close to the 20 minutes that CI aims at. R38, which had the checks of the release commit before these, took 752 s beside four DRC draws. R42 is ``.ci/run`` from a fresh clone of commit 3d2d1ec (the records of R39 to R41 on top of a931968) with an empty HOME and the default eight threads on cores 0 to 7, with nothing else running on the machine. Every check passed as in R41, in 944 s.
