R13 and R14 M8 mesh across the macros, whole sign-off
======================================================

The flow of commit 6f2e7b9 ran ``make final`` from synthesis of the frozen RTL to GDS on eight threads in 76 minutes (detailed routing 48 minutes at 22.1 GB, 0 router markers after pass 7). ``signoff run signoff/lce.toml -j 14`` on it (R13) ended in ``SIGNOFF FAIL`` with 22 checks passed; routing, LVS, IR drop (now within 3%), clocks and gatesim passed. The deck found 84 M8.L.1 and 116 M8.S.1 markers where a macro stack's M8 pad stood within 50 nm of an M8 strap. The stage ``flow/grid_repair.tcl`` after detailed routing takes those 1,230 stacks out (9,840 shapes, no signal wire), and the final stage and the whole sign-off ran again with ``--record`` (R14), which wrote ``runs/signoff.csv``.

.. image:: r14_routed.png

============  =======  =====================================================================================
check         verdict  figure (R14)
============  =======  =====================================================================================
slack         open     setup -4.5 ps at SS (1 endpoint), hold -5.4 ps at FF on a macro write input (3), -0.3 ps from scan_in[1] at TT
electrical    open     10 pins over the 320 ps slew limit at SS, worst 345 ps
drc           open     1 marker, V1.M1.EN.1 at (16.01, 188.04)
ir            pass     within 3% on both rails
routing       pass     0 markers, 0 shorts, 713,749 µm of wire
lvs, gatesim  pass
all others    pass     25 checks passed in all; power 94.5 mW
============  =======  =====================================================================================

Not run on R14: ``make scan-sim`` (a run beside ``reset-sim`` on one build folder stopped on a key file race) and the ``-fails`` targets. ``make layout-check`` and ``make reset-sim`` passed on R13's database. The repair stage after routing was tried in R11 and dropped; the remaining slack and slew misses are a few picoseconds and wait for a working post-route repair.
