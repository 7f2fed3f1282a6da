R11 M8 straps along the rows, frozen RTL to GDS
================================================

The flow of commit 3709454 ran from the synthesized netlist of the frozen RTL (commit 3ad9918) to GDS on eight threads, with M8 straps along the rows between macro columns, M9 straps of 0.416 µm at a 4 µm pitch, and via stacks of four cuts a level. ``signoff run signoff/lce.toml -D flow=build/flow2 -j 7`` then ran whole on it, with the bench of commit dee99f8. It ended in ``SIGNOFF FAIL`` with 20 checks passed, and it decided the grid and scan changes that the next run carries.

Flow
----

==========================  ===================  ==================================================
stage                       time                 result
==========================  ===================  ==================================================
power grid                  36 s                 M8 straps drawn along the rows, pdngen adds their vias
placement                   6 min                global and detailed placement, spares, chains
clock tree                  3 min                after repair setup +14.4 ps, hold +17.5 SS / +1.0 FF
global route                11 min               overflow 0, 905,417 µm; after repair +13.1 / +17.3 / -1.7 ps
detailed route, passes 0-7  59 min, 23.7 GB      24,102, 6,342, 5,578, 433, 79, 53, 49, 49 markers
final                       3 min                flow's extraction: setup +12.2 ps, hold +22.7 SS / -0.6 FF
==========================  ===================  ==================================================

Sign-off
--------

============  =======  =====================================================================================
check         verdict  figure
============  =======  =====================================================================================
bench         pass     12 of 12 runs, record cycles 12.01
coverage      pass     lines 99.70%, branches 99.42%
mutants       pass     30 of 30, 20 of 20 in control
gatesim       fail     all runs pass on both netlists; only the pending row, which no longer covers anything
lvs           fail     2 shorts, VDD and VSS against signal nets on M3
routing       open     48 markers, 42 of them against the supply: 10 M3 shorts and 32 M3 spacing markers at the rails' via stacks
drc           open     V1 corner spacing 150, M4 spacing 2; V6 spacing and M7 width are gone
ir            open     VDD 8.94% (62.6 mV), VSS 13.52% (94.7 mV) against 3%
slack         open     setup -2.2 ps at SS from ``xport_pay_tready``, hold -0.6 ps at FF on a macro address, hold -25.4 ps in capture and shift from ``scan_in[0]``
clocks        open     clock-pin slew 72.7 ps at TT against 60, 43 of 10,301 pins; port skew met
electrical    open     31 pins over the 320 ps slew limit at SS, worst 658 ps, on scan-in pins
============  =======  =====================================================================================

Equivalence, RTL, structure, crossings, placement, macros, grid, power (94.9 mW), parasitics, corners, SDC, constraints, exceptions, size and goals passed.

Causes and fixes
----------------

The drop was worst down whole columns: VDD between x = 80 and 120 µm and VSS west of x = 42 µm, 50 to 95 mV there against 2 to 15 mV elsewhere. The M8 straps ended at the rows, so each channel between macro columns was fed only by the bumps above its own straps, and no VSS bump lands west of the first macro column. The M8 straps now cross the whole outline, over the macros too, and the stacks of the other net's macro pin rows under them are left out.

The router's remaining markers and both LVS shorts lie on the M3 pads of the rails' via stacks, 0.4 µm wide at every M9 strap crossing, for example::

   VDD and _017384_ at 60.264 95.850 um (Short, M3)
   VDD via stack: VIA23 59.895-60.265 x 95.836-95.864

A rail stack now has one cut a level (``-max_columns 1``), so its pads on M2 to M7 are a single via's.

The scan inputs are held at 0 in the functional constraints, so repair passed over each chain's head net, from the ``scan_in`` buffer to the first flop, which kept its placement wire (658 ps of slew at the egress buffers) and its hold miss from ``scan_in[0]``. The global-route stage now gives the scan inputs the test modes' minimum input delay and repairs slew with a 15% margin. Sign-off read 15 ps less setup than the flow's own extraction on the transport ready input, so the setup margin of global-route repair goes from 5 to 20 ps.

The run was repeated from the clock-tree database with only the global-route change (setup +13.4 ps, hold +17.3 ps; 58 slew violations found and 133 buffers added on the scan heads) and stopped in detailed routing, because the grid change needs the whole flow again.

A repair stage after detailed routing was tried on this database and on R08's: extraction, repair, and ``detailed_route`` with the changed nets' wires removed. The repair itself mended R08's misses in four minutes (setup -30.0 to +10.5 ps, hold -35.1 to +5.0 ps, 111 buffers on 80 slew violations), but the router then took the whole design again, with 1.7 million markers halfway through its first pass at 28 GB, and was stopped. The stage is not part of the flow.

Not checked
-----------

The clock-pin slew rose from 43.5 ps on R08 to 72.7 ps and was not traced here; the clock nets run on M4 to M7 past the wide stack pads. The own checks (``make layout-check``, ``make scan-sim``, ``make reset-sim``) were not run on this database.
