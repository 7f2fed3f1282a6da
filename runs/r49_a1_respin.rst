R49 to R53: the A1 respin routed clean and signed off
=====================================================

R45 left the A1 respin of R43's layout with 7 routing markers after six rounds of its route stage, and its sign-off failed on routing, DRC and LVS from the same places. Two causes were found in the layout and in the rounds' logs.

- The overrun change took the NOR2 ``spare_54_nor2_0`` for its clear term. Both its input pins keep the V1 vias of the cluster's tie net on one M2 track (y = 72.009 µm), between the pads of ``spare_54_nand2_0``, which the change also took, at x = 44.523 µm and its own second pin at 44.721 µm. Every M3 track over that span (44.541 to 44.685 µm) carries a held A0 wire (``net13071``, ``_033522_``, ``_033738_``, ``net11623``, ``_024532_``), so the pin at 44.649 µm had no way up, and the router could only short it.
- A marker between two changed nets got a routing blockage like a marker against a held net. In round 2 of R45 the M2 short of ``_010107_`` and ``_055754_`` put a blockage over both pins' own M2 track, and from round 3 on both shorted to held M3 wires.

R49: trial routes
-----------------

Each trial is ``make a1-layout`` on eight threads, from the rewire of R43's ``6_final.odb``. The count is of the markers that touch the routed nets in each round's check.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - change to the route stage or the rewire
     - markers, round 1 to the last
     - result
   * - no blockage for a marker between changed nets; a held net at a kept pad whose M2 was given back is routed again
     - 23, 12, 4, 7
     - stopped in round 4: the short at ``spare_54_nor2_0`` came back
   * - as above, and held signal nets within 100 nm of a marker between changed nets that comes back are routed again, eight rounds
     - 23, 12, 5, 4, 3, 4, 2, 2
     - round 7 kept with 2 markers: the M2 short of ``_007452_`` and ``_055754_`` at (44.707, 72.000) and an M2 corner spacing at (20.939, 74.574)
   * - as above, with the inputs of a NAND2 or NOR2 swapped by the reach of their nets
     - round 1 as before
     - stopped in round 3
   * - as above, and spare gates with a trapped input pin are not taken (``flow/a1_spare_access.py``)
     - 29, 15, 4, 3, 2, 3, 1, 1
     - round 7 kept with 1 marker: an M2 corner spacing of ``spare_14_tie_low`` and ``_050162_`` at (20.939, 74.574)
   * - as above, and a changed net routed again takes the changed nets of its spare clusters along
     - 29, 7, 11, 3, 1, 2, 0
     - clean in round 7, 3,102 s (folder ``build/a1c``)
   * - as above, but only the nets of markers between changed nets take their clusters along
     - 29, 12, 7
     - stopped in round 4 once the one before had passed

The corner spacing at (20.939, 74.574) came back every second round, because a net routed again alone sees its cluster's other changed nets as held special wiring, against which the router does not check the corner rule. Routing the changed nets of a cluster together mends it.

With the spare access rule, the clear term takes ``spare_54_nor2_1`` and the flag's next-state NOR2 and two read terms go to cluster 14. The sign-off run of the fourth trial (``build/signoff/lce_a1_try3``, no record) passed every check but routing, which had its one marker, and DRC and LVS, which failed only on the pending rows that named R45's markers: timing at SS had +5.9 ps of setup and +5.9 ps of hold at FF, as in R45.

The fifth trial's route reached round 7 clean, but its stage then stopped with an error at the end of ``flow/route_repair.tcl``: the script had been edited for the sixth trial while it ran, and OpenROAD reads a script as it goes. That folder was not used. The change of the fifth trial is commit 57f663c, and R50 built it again from the rewire.

R50: A1 layout of 57f663c
-------------------------

R50 is ``make a1-layout NUM_CORES=8`` of commit 57f663c in the checkout's ``build/`` (a link to a cache folder), on eight threads pinned to cores 0 to 7, from R43's ``6_final.odb``. The rewire left 28 spare cells out as trapped, swapped the inputs of three NOR2 gates, and took 6 spare cells for the credit change and 14 for the overrun change, as in R45. The route stage's rounds left 29, 7, 11, 3, 1 and 2 markers and none in round 7 (3,005 s). Its database is identical byte for byte to that of the fifth trial, built from the same commit's scripts in another folder. The final stage's own extracted timing reads +5.9 ps of setup at SS and +5.9 ps of hold at FF (198 s).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - spare cell
     - cluster, place (µm)
     - function
   * - ``spare_54_nor2_1``
     - 54, (47.358, 71.550)
     - the flag's clear, in place of ``spare_54_nor2_0`` of R45
   * - ``spare_14_nor2_3``
     - 14, (21.384, 77.220)
     - the flag's next state
   * - ``spare_14_nor2_2``, ``spare_14_nor2_1``
     - 14
     - the STATUS read terms

The A0 route-repair stage's key changed with ``flow/route_repair.tcl``, so ``make final`` at 57f663c ran it again on cores 8 to 14 (508 s). It wrote a ``5_2_route_repair.odb`` with the same MD5 sum as R43's (``7c5c52b8cdc8d4fae95111dd37a1978b``), so no later A0 stage ran.

.. image:: r50_a1_changes.png
   :width: 400

The picture shows R50's respin over the outline and macros: the spare cells that A1 uses (red, drawn 2 µm wide) and the wires of its 45 changed nets (yellow, drawn 0.6 µm wide), from ``flow/picture.tcl``, ``eco/a1/picture_shapes.py`` and ``flow/picture.py``.

R51: sign-off of the A1 respin
------------------------------

R51 is ``signoff run signoff/lce_a1.toml -D start=build/flow/6_final.odb -j 8 --record`` on R50's database, with ``signoff/pending`` empty: **SIGNOFF PASS lce_a1**, 29 passed (antenna, rebuilt, levels and faults not applicable, record not compared since the run writes it). It wrote the lce_a1 rows of ``runs/signoff.csv`` and left the lce rows of R45.

::

    PASS  frozen       10 of 10 items passed, 202 s
    PASS  lvs          7 of 7 items passed, 271 s
    PASS  slack        54 of 54 items passed, 519 s
    PASS  routing      6 of 6 items passed, 967 s
    PASS  drc          3 of 3 items passed, 1125 s
    PASS  rtl          7 of 7 items passed, 1247 s
    SIGNOFF PASS lce_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R45 (7 markers)
     - R51
   * - setup at SS
     - +5.9 ps
     - +5.9 ps, ``u_commit.scan_log[1]`` to ``u_commit.update_held[8]``
   * - hold at FF, TT, SS
     - +5.9, +12.3, +23.4 ps
     - +5.9, +12.3, +23.4 ps
   * - routing markers, shorts, opens
     - 7, 2, 0
     - 0, 0, 0 of 74,865 signal nets
   * - wire
     - 749,797 µm
     - 749,883 µm
   * - DRC (106 windows), LVS
     - 2 V1.M2.EN.2, 2 shorts
     - pass, pass
   * - power at TT, drop VDD and VSS
     - 94.8 mW, 2.23%, 2.62%
     - 94.8 mW, 2.23%, 2.62%

Beside R51, on cores 8 to 14, ``make a1-spare-check`` passed (credit 6 and overrun 14 spare cells, no cell added, moved or resized, the GDS layers through M1 as A0's), ``make a1-spare-check-fails`` showed each of its three spoils failing, and ``make a1-views`` wrote the A1 views, one Liberty corner a session, and read them back (the clock-to-output of all 803 outputs falls from SS to TT to FF, smallest step 32.4 ps; the SDC of each mode reads back with its clocks and ports).

R52: release runs of 57f663c
----------------------------

R52 is the two commands of ``make release``, run one at a time with their own ``--out`` on the databases above. A0 (``signoff run signoff/lce.toml -D flow=build/flow -j 7 --release``, on R43's database and R45's record) ended in **SIGNOFF PASS lce**, 29 passed, the record among them (18 of 18). A1 (``signoff run signoff/lce_a1.toml -D start=build/flow/6_final.odb -j 8 --release``, on R50's database and R51's record) ended in **SIGNOFF PASS lce_a1**, 30 passed, the record among them (18 of 18).

::

    SIGNOFF PASS lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lce_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

R53: CI of 57f663c
------------------

R53 is ``.ci/run`` from a fresh clone of 57f663c with an empty HOME, on cores 8 to 14 beside R50: every step passed in 1,330 s. The A0 function checks (design, bench 16 of 16, coverage and mutants) passed, with the lock not applicable in a clone, as did placement, size, ``signoff --early``, the flow checks and their spoiled copies, and for A1 the function checks, the netlist's size and ``signoff --early`` on the A1 netlist.

Not run
-------

No ``make signoff`` of 57f663c ran in one piece or from an empty ``build/``. The A0 checks of the project's own, A0's views and the Murphi models were last run in R45 at de7fabd, on the database that R50 found unchanged. The DRC of R51 ran on the deck's draw of 106 windows only.
