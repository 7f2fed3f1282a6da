R08 first routed database and whole sign-off run
=================================================

The flow of commit d7aa83b's clock tree stage and commit 664ecc6's RTL (egress keep bits, supplies connected after repair) ran from synthesis to global routing on eight threads, and detailed routing and the final stage then ran on the saved global-routed database with the scripts of commit afb3c0a (routing ends after pass 7). ``signoff run signoff/lce.toml -j 14`` ran whole, in the modes func, capture and shift at SS, TT and FF, from a checkout of commit b096864, whose RTL is that of the layout. It ended in ``SIGNOFF FAIL``, with 17 checks passed.

.. image:: r08_routed.png

Flow
----

==========================  ===================  ==================================================
stage                       time                 result
==========================  ===================  ==================================================
placement                   8 min                setup +2.9 ps, hold +18.1 ps (SS, ideal clocks), 57%
clock tree                  6 min                after repair setup +7.9 ps, hold +11.0 SS / +4.4 FF
global route                8 min                overflow 0, 919,363 µm; after repair +8.8 / +10.2 / +9.4 ps
detailed route, passes 0-7  56 min, 25.9 GB      34,081, 4,534, 3,302, 354, 107, 71, 56, 56 markers
final                       3 min                fill, DEF, GDS, SPEF; extracted setup -30.0 ps at SS
==========================  ===================  ==================================================

Two earlier routes of the same database were stopped by the kernel in the router's first stubborn-tile pass (pass 8), at 35.7 GB with a second route beside it and at 48.2 GB alone. With swap added the pass stalled at 60% with the process at half a core. The route now ends after pass 7 and leaves its 56 markers to a routing repair. The swap file was a run-time measure of this machine and is not part of the flow.

Sign-off
--------

============  =======  =====================================================================================
check         verdict  figure
============  =======  =====================================================================================
design        pass     14 of 14
bench         fail     ``test=latency``: ``scan_starved``, markers up to 215 cycles late (fixed-priority scan)
coverage      fail     not run while a bench run fails
mutants       fail     not run while a bench run fails
gatesim       fail     ``test=latency`` on both netlists; every run on the synthesized netlist from the third random start
size          pass     63,356 cells in the synthesized netlist
equiv         pass     6 of 6
rtl           pass     7 of 7, 129 of 34,092 compare points on random cycles (CRC beat partials)
structure     pass     22 constant outputs and 13 unread inputs, listed
crossings     pass     9 of 9
placement     pass     cell area 10,054 µm²
macros        pass     19 of 19
grid          pass     7 of 7
routing       open     56 M3 spacing markers, repair nets against VSS via stacks
drc           fail     V6 spacing 54,131, M7 width 5,193, V1 corner spacing 123
lvs           pass     7 of 7 (metal and vias traced to cell pins)
power         pass     94.9 mW at TT from the workload
ir            open     VDD 26.6%, VSS 56.6% against 3%
parasitics    pass     3 of 3
slack         fail     setup -30.0 ps at SS (func, 4 endpoints), hold -35.0 ps in capture and shift
clocks        fail     port skew 78.8 ps against 58.8 ps at one of 2,234 port registers; clock-pin slew met
electrical    fail     98 pins over the 320 ps slew limit at SS, all scan-in pins
sdc           pass     30 of 30
constrained   pass     26 of 26
exceptions    pass     3 of 3
goals         pass     record cycles 12.01
record        fail     no committed row in runs/signoff.csv; see below
============  =======  =====================================================================================

The whole run was repeated with ``--record`` on the same files, with the same verdicts, and wrote ``runs/signoff.csv``, which is committed as the sign-off wrote it.

The project's own checks passed on the same database: ``make layout-check`` (SLVT 8.8% of cells, utilization 54.8%, 67 spare clusters at 2.03% of cell area and 23.9 µm farthest reach, no cell, wire or via in the notch, all 1,666 pins on their edges, ``clk`` latency 142 to 216 ps with 74.5 ps skew and 39.3 ps worst clock-pin slew at TT), ``make scan-sim`` (10,295 scan flops on 16 chains, 1,422 shifts, no bit wrong or unknown) and ``make reset-sim`` (no control output unknown after both resets at 100 ns).

Worst paths
-----------

Setup at SS in func::

  u_commit.u_scan.g_summary[0].found_after$_DFF_P_/QN  0.5229
  _064550_/Y (AND3x1, fanout 9)                        0.7339
  hold15455/Y (HB4xp67)                                1.1914
  hold15456/Y (HB4xp67)                                1.4150
  u_commit.u_bitmap0.u_macro/wd_in[16]                 1.5175   slack -0.0300

Hold in capture and shift: ``scan_in[0]`` to ``u_core_reset.chain[0]$_DFF_P_/SI``, -35.0 ps at SS. Chain 0 starts at the core reset synchronizer's first stage, straight from the port.

What the closure attacks first
------------------------------

By class of violation, in order:

1. IR drop. The grid has M9 straps alone across the core, and M9 is thin, so the current reaches the bump pads only along the straps. An M8 layer across the core, with the via stacks rebuilt at a legal cut pitch, is the first change to the power grid; it also removes the V6 spacing and M7 width markers, which all lie in the grid's via stacks.
2. Routing and V1 markers: the 56 M3 spacing markers stand beside the grid's M3 landing pads. Fewer stacks (M8 taking the current) and a routing repair stage on the routed database come next.
3. Slew on the scan-in nets: repair_design after the routed extraction, or buffers on the longest stitch hops.
4. Setup on the bitmap write data, where hold repair put two delay cells on a path with 30 ps to spare, and hold on ``scan_in[0]``: a hold margin on macro inputs that leaves setup room, and a buffer on the first chain hop.
5. Port skew at ``u_reserve.result_valid[75]``, one register.

The routed database predates the round-robin scan of commit 3ad9918, and the layout must be rebuilt from that RTL before the next whole run. The gatesim failure from the third random start is in the bench, which judges ``reg_ack`` before the management reset has acted.
