R06 gated clock leaves, a sign-off preview and the second route
================================================================

The flow of commit 8e1cc01 (the reject pulse kept, macro pins on the M4 tracks) ran from synthesis to detailed routing on eight threads in ``build/flow``. Its clock tree, and a sign-off run of selected checks on its global-routed database, decided the changes below. Its detailed route was not finished.

Clock-pin slew behind the clock gates
-------------------------------------

The clock report at TT (``make clock-report``, placement parasitics) showed the worst clock-pin slew behind the replica writer's entry gates and the commit unit's response gate::

  79.8  u_replica_writer.record_entry1[4]$_DFF_P_/CLK  net clknet_4_4__leaf_u_replica_writer.entry1_clock  loads 31  46.2 um from its buffer
  79.1  u_commit.response_base[7]$_DFF_P_/CLK          net clknet_3_5__leaf_u_commit.response_clk         loads 15  73.0 um from its buffer

Each gated tree ends in a few leaves next to its gate, so the registers that stand far from the gate had no nearer leaf to move to. The clock tree stage now treats the gated trees as it treats the trunk, and then gives the registers that are still more than 30 µm from their leaf a BUFx4 for each 20 µm tile (commit d7aa83b).

=====================================  ============  ==========
figure (TT, placement parasitics)      before        after
=====================================  ============  ==========
worst clock-pin slew                   79.8 ps       43.2 ps
local clock buffers                    0             29
``clk`` latency                        295 to 450    295 to 450
``clk`` skew                           155.3 ps      155.3 ps
setup WNS at SS after repair           +16.4 ps      +16.1 ps
hold WNS at SS / FF after repair       +13.7 / +3.8  +13.7 / +3.8
=====================================  ============  ==========

The trial was run on the same placed database with one thread.

Sign-off preview on the global-routed database
----------------------------------------------

``signoff run`` with the checks that need no detailed wires or GDS (gatesim, size, equiv, rtl, structure, placement, macros, grid, power, ir, crossings and the timing checks) ran on the global-routed database, to find faults before the detailed route ended. The timing, power and IR checks stopped at extraction, as expected without wires. The others found:

- crossings: the netlist written from the database could not be read, because each spare multiplexer's select net had its inverter's name. The net was renamed (5d37357). With the [[crossing]] entries of e8efd75 the check then passed, 9 of 9.
- grid: 11,240 supply pins of hold buffers on no net. Each repair stage now ends with ``global_connect`` (664ecc6).
- rtl: ``u_replica_writer.u_egress.port_keep[0]`` differed from the RTL, because synthesis removed the three buffer bits 0, which are 1 in every beat, while the RTL left them unknown until first written. The buffers now hold keep bits 15 to 1 (664ecc6).
- structure: 22 constant outputs and 13 unread inputs, all reserved or fixed fields of the port formats, now listed under [[allow]] (5140c90).
- gatesim: ``test=latency`` failed on both netlists, on a testbench that was being extended at the time. It is judged again in the whole run.
- equiv, size, placement, macros: passed.

Second route
------------

Global routing ended without overflow. Detailed routing converged in four passes:

======  ============  ==================================================================
pass    violations    main kinds
======  ============  ==================================================================
0       34,340
1       4,573
2       3,587         M3 spacing 1,003, M2 end-of-line keep-out 969, M3 short 322
3       79
======  ============  ==================================================================

The run was stopped by the kernel at 35.7 GB, in pass 4, while the route of the next flow was starting beside it. Detailed routing grows from 23 GB in pass 0 to 34 GB in pass 4 on this design, so two routes cannot run side by side on this machine. The stopped run left no routed database.
