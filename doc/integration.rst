Enkhuizen-LCE integration notes
===============================

Enkhuizen-LCE (block ``lce``) is the replicated-log append and commit engine of one 400G port of the storage RDMA NIC. It is delivered as one flat hard block in the ASAP7 PDK, with 16 fakeram macros, an L-shaped outline and a notch in its north-east corner that the transport engine's retransmission buffer fills. This manual gives what the NIC top needs to place, connect, time and feed the block. Ports and registers are defined in *Enkhuizen-LCE interface*, and the floorplan and power grid are derived in *Enkhuizen-LCE design specification*, sections "Floorplan" and "Layers and power grid".

Figures name the run that produced them. Those below are of the released A0 database, built by R43 and signed off and released by R45 and R46: the pin table and the clock latencies over every clock pin from ``make integration-figures`` on that database, with the parasitics of its sign-off run, and the port-register clock figures and the static drop from that sign-off run itself. The A1 respin keeps A0's outline, pins, clock tree and grid. Its database of R50 is signed off by R51, whose port-register skew of ``clk`` in func at SS (29.5 ps), worst clock-pin slew at TT (34.2 ps) and static drop equal A0's figures below, and its other figures are not given here. The comparison of the sign-off's and the flow's drop analyses in the section "Supply" was run on the database of R14, an earlier build with the same outline, grid and feed points, and says so where it is used. The README lists which level is signed off and what is open.

Outline and abutment
--------------------

The outline is an L in a bounding box of 220 µm by 236 µm (``make layout-check``, run R45). Coordinates are in µm from the block's origin, with the block placed unrotated.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - vertex
     - x, y (µm)
     - corner
   * - 1
     - 0, 0
     - south-west
   * - 2
     - 220, 0
     - south-east
   * - 3
     - 220, 141.480
     - notch, south-east
   * - 4
     - 146.664, 141.480
     - elbow
   * - 5
     - 146.664, 236
     - notch, north-west
   * - 6
     - 0, 236
     - north-west

The notch is the rectangle from (146.664, 141.480) to (220, 236), 73.336 µm by 94.520 µm. The transport engine's retransmission buffer is placed in it and abuts the block along the notch's west side (x = 146.664) and south side (y = 141.480). The block has no cell, signal wire, via or supply shape in the notch, and no global-route guide more than one routing cell into it, which ``make layout-check`` confirms on the released database (run R45). The rows and the power grid stop 1.08 µm inside every edge of the outline, the notch's edges included.

Pins
----

Each signal pin lies on the edge that its interface faces. It is 0.4 µm deep, with its centre 0.2 µm inside the outline, and 24 nm wide, the minimum width of M4 and M5. The table is read from the released database of run R45 by ``flow/pin_table.tcl`` (``make integration-figures``), and A1 has the same pins.

.. list-table::
   :header-rows: 1
   :widths: 18 24 8 8 24 18

   * - edge
     - interface
     - pins
     - layer
     - span (µm)
     - pitch (µm)
   * - west (x = 0)
     - host completions (``host_cpl_*``)
     - 66
     - M4
     - y 2.150 to 21.608
     - 0.30
   * - west
     - payload in (``dma_pay_*``)
     - 579
     - M4
     - y 21.907 to 194.934
     - 0.30
   * - west
     - append descriptors (``dma_desc_*``)
     - 130
     - M4
     - y 195.234 to 233.850
     - 0.30
   * - notch west side (x = 146.664)
     - work requests (``xport_wr_*``)
     - 130
     - M4
     - y 233.896 down to 207.114
     - 0.208
   * - notch west side
     - payload out, ``xport_pay_tvalid`` and ``xport_pay_tdata[304:0]``
     - 306
     - M4
     - y 206.906 down to 143.584
     - 0.208
   * - notch south side (y = 141.480)
     - payload out, ``xport_pay_tdata[511:305]``, ``tkeep``, ``tlast``, ``tready``
     - 273
     - M5
     - x 148.766 to 204.399
     - 0.205
   * - notch south side
     - transport completions (``xport_cpl_*``)
     - 66
     - M5
     - x 204.603 to 217.898
     - 0.205
   * - south (y = 0)
     - ``mgmt_rst_n``, ``mgmt_clk`` and the register port (``reg_*``)
     - 80
     - M5
     - x 2.238 to 39.762
     - 0.475
   * - south
     - test (``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``)
     - 34
     - M5
     - x 40.971 to 105.029
     - 1.94
   * - south
     - ``clk`` and ``rst_n``
     - 2
     - M5
     - x 109.000 and 111.000
     -

The supplies are block pins on M9 only. VDD has 54 straps and VSS 55, each 0.416 µm wide and running north to south, with VDD centred at x = 4k + 0.08 µm and VSS at x = 4k + 2.08 µm. Straps west of the notch run the full height of the core, and those under the notch stop below it.

Clocks
------

Both clocks enter on the south edge on M5, ``clk`` at (109.000, 0.200) and ``mgmt_clk`` at (2.713, 0.200). The insertion delay below is the mean clock arrival at the port registers of the func mode, counted from the clock pin, and the skew is the spread of arrivals over those registers. Both come from the clock check of the A0 sign-off run in R45, on its extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - clock
     - corner
     - insertion delay (ps)
     - port register skew (ps)
     - skew limit (ps)
   * - ``clk``
     - SS
     - 385.3
     - 29.5
     - 58.8
   * - ``clk``
     - TT
     - 284.0
     - 28.7
     - 58.8
   * - ``clk``
     - FF
     - 229.0
     - 28.7
     - 58.8
   * - ``mgmt_clk``
     - SS
     - 115.5
     - 3.8
     - 500
   * - ``mgmt_clk``
     - TT
     - 84.1
     - 3.7
     - 500
   * - ``mgmt_clk``
     - FF
     - 67.0
     - 4.0
     - 500

Over every clock pin, registers and macros alike, the latency spans a wider range. ``make integration-figures`` times the released database one corner a session, with the parasitics of its sign-off run and the func mode's constraints and derates (0.95 early, 1.05 late), and gives the earliest early arrival and the latest late arrival below (run R45). The latest ``clk`` arrivals are at the macro clock pins, which are driven from leaves of the register tree and timed as ordinary paths (*Enkhuizen-LCE design specification*, section "Clocking"). The worst clock-pin slew at TT is 34.2 ps against 60 ps (sign-off, run R45).

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - clock
     - corner
     - latency, earliest to latest (ps)
     - spread (ps)
   * - ``clk``
     - SS
     - 330.0 to 505.8
     - 175.8
   * - ``clk``
     - TT
     - 241.9 to 376.7
     - 134.8
   * - ``clk``
     - FF
     - 192.8 to 306.6
     - 113.8
   * - ``mgmt_clk``
     - SS
     - 103.3 to 127.5
     - 24.2
   * - ``mgmt_clk``
     - TT
     - 74.5 to 93.3
     - 18.8
   * - ``mgmt_clk``
     - FF
     - 58.5 to 75.1
     - 16.6

In capture, ``clk`` and ``mgmt_clk`` must be pulsed in separate capture cycles, because hold between the two clocks is not timed in that mode. The crossings of the register bridge are direct paths from flop to flop, and the ``clk`` tree arrives after the ``mgmt_clk`` tree.

Port budgets
------------

Every outside delay is counted from the block's mean clock arrival at its port registers (the insertion delay above), at every corner. The top must therefore clock the registers that face the block at that arrival, measured from the same clock source, or charge the difference to the budget. The budgets hold for inputs and outputs alike, the ready signals included, with a minimum outside delay of 0 for hold. Each input is driven by a BUFx2_ASAP7_75t_R and each output carries 10 fF in every mode.

.. list-table::
   :header-rows: 1
   :widths: 26 34 14 26

   * - interface
     - ports
     - clock
     - outside delay, func (ps)
   * - transport (abutting)
     - ``xport_wr_*``, ``xport_pay_*``, ``xport_cpl_*``
     - ``clk``
     - 420
   * - DMA
     - ``dma_desc_*``, ``dma_pay_*``
     - ``clk``
     - 590
   * - host completions
     - ``host_cpl_*``
     - ``clk``
     - 530
   * - register port
     - ``reg_*``
     - ``mgmt_clk``
     - 4,000
   * - scan outputs
     - ``scan_out[14:0]``, ``scan_out[15]``
     - ``clk``, ``mgmt_clk``
     - 100

In capture and shift both clocks run at 10 ns and every port is held to 4 ns. Setup is signed off at SS with 35 ps of uncertainty and hold at SS and FF with 8 ps. The port register skew of ``clk`` is held to 5% of the period (58.8 ps) in func, and R45 meets it with 29.5 ps at SS. In capture and shift, where the limit is 500 ps and the port registers of the test ports count too, it reads 59.6 ps.

Resets
------

``rst_n`` and ``mgmt_rst_n`` are active low and may be asserted asynchronously. Each is synchronized in its own domain, so the top needs no timing for the release. Each pin drives only the first stage of its synchronizer and is timed to it with a maximum delay of 1,176 ps, clock latency ignored, and with no hold check. Either reset must be held for at least 100 ns with both clocks running, whether it is asserted alone or together with the other (*Enkhuizen-LCE interface*, section "Clocks and resets").

After ``rst_n`` is released the block clears its bitmap and context memories in 64 core cycles. ``dma_pay_tready`` and ``xport_cpl_ready`` rise at most 69 core cycles after ``rst_n`` rises, and ``dma_desc_ready`` waits for ``CTRL.START`` too.

A replica's credits may be loaded only while none of its work requests is outstanding or waiting to be issued, after a core reset or at any other time, and every replica in the mask of an enabled log must have its credits loaded (*Enkhuizen-LCE interface*, sections "Work requests" and "Registers").

A core reset alone abandons all traffic of the engine and leaves every replica's credits at zero, and it places the following duties on its neighbours.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - neighbour
     - requirement after a core reset alone
   * - transport engine
     - Discard every incomplete work request of the engine together with its payload, and return or discard every completion of the engine, before software loads the replica's ``CREDIT`` register. Completions that arrive for a replica whose credits are not loaded are accepted and dropped.
   * - DMA
     - Software flushes the DMA before it sets ``CTRL.START``. Payload beats are accepted and discarded from ``STATUS.READY`` until ``START`` is set, and the next beat after that begins a record. ``dma_desc_ready`` stays low until ``START``.

A management reset alone leaves the core running on its configuration. The register port is idle while it lasts, and a register access in progress is abandoned and may or may not have taken effect.

Supply
------

The block's grid is fed at its M9 straps, and the IR result of the released database (run R45) holds only if the package and top bring the supply in as follows. This is a requirement on the package and on the top.

- Each rail has bumps on a 50 µm grid. VDD bumps are centred at (25 + 50i, 25 + 50j) µm and VSS bumps at (50 + 50i, 50 + 50j) µm, in block coordinates.
- Each bump has a 16 µm pad that lands on the M9 straps of its own net beneath it, which are the four straps within 8 µm of its centre, or two where the pad overhangs the notch.
- Bumps over the notch are not part of the block. This leaves 18 VDD bumps and 14 VSS bumps.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - net
     - bump centres (µm)
     - straps under the pad (x, µm)
   * - VDD
     - x 25, 75, 125 with y 25, 75, 125, 175, 225, and x 175 with y 25, 75, 125
     - 20.08 to 32.08, 68.08 to 80.08, 120.08 to 132.08, 168.08 to 180.08
   * - VSS
     - x 50, 100, 150 with y 50, 100, 150, 200, and x 200 with y 50, 100
     - 42.08 to 54.08, 94.08 to 106.08, 142.08 to 154.08 (142.08 and 146.08 at y 150 and 200), 194.08 to 206.08

The sign-off analysis feeds each strap under a pad at three points, at the bump's centre and 6 µm either side along the strap, which gives 216 feed points on VDD and 156 on VSS. The points are written from the power grid by ``make power-sources``. They are ideal sources, so any drop in the package, the bumps or the top's grid above M9 is outside the block's figures.

Static drop
~~~~~~~~~~~

The block's share of the static drop is 3% of each rail, 21 mV at 0.7 V. At the workload's power of 94.8 mW at TT, the sign-off run of R45 gives 15.6 mV (2.23%) on VDD, worst at ``clkbuf_6_43_0_clk_regs`` at (22.41, 208.17), and 18.4 mV (2.62%) on VSS, worst at the clock buffer of ``u_desc_fifo.u_ram_lo`` at (44.037, 231.12), so the two rails together use 34.0 mV between the supplies of the worst cells. A1's sign-off run (R51) gives the same figures at the same places. VSS keeps only 2.6 mV of its share and VDD 5.4 mV, so the sign-off result does not survive a missing bump or a series resistance of that order in any bump. The power includes 32 mW of estimates for the macros, 2.5 mW for each fakeram_256x128 and 1.5 mW for each other macro, added to their Liberty power.

Sign-off and the flow's own analysis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final stage of the flow also runs the OpenROAD IR analysis. On the released database it reads 137 mV (17.74%) on VDD and 130 mV (16.83%) on VSS of 0.77 V (R43, the final stage's log), against the sign-off's 2.23% and 2.62%. On the database of R14, before the final stage named the corner of its supply setting, it read 24.40% and 20.69% of 0.63 V. The two analyses use the same solver on the same grid and differ in their settings, compared below on the database of R14, whose sign-off drop was within 0.1 mV of R36's on each rail at the same places.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - setting
     - sign-off (R14)
     - flow's final stage
   * - sources
     - the 216 and 156 bump feed points
     - none given, so every block pin is a source, which is every M9 strap over its whole length
   * - corner and supply
     - TT, 0.7 V
     - BC (the FF libraries), 0.77 V (0.63 V in effect in R14)
   * - power
     - 94.5 mW, from the workload's simulated activity and the macro estimates
     - 224 mW in R14 (142 mW in combinational cells), 225 mW in R36 and 224 mW in R43, from the tool's default activity at FF
   * - via resistance (Ω per cut)
     - V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3
     - the same, from the kit's RC settings
   * - metal resistance (Ω per square)
     - M1 to M7 from the kit's RC settings, M8 and M9 0.401
     - M1 to M7 the same, M8 0.336 and M9 0.356

Three of these settings explain the gap.

- In R14 the flow set 0.77 V without naming a corner. In the installed OpenROAD such a setting binds to the default corner, the first defined (WC), rather than to every corner, so the analysis at BC fell back to the nominal voltage of the first Liberty library read, the SS library's 0.63 V, and printed it as the supply. Current was taken as power over 0.63 V, and the percentage of 0.63 V. The final stage now sets the supply for the BC corner (``flow/final.tcl``), and R36's figures are of 0.77 V.
- Without an activity file the flow's power is vectorless at FF. The default input activity, propagated through deep XOR trees, gives rates that the workload never reaches. The 1,716 instances within 5 µm of the flow's worst point, mostly XNOR2 and XOR2 cells beside the payload-in pins, draw 17.4 mW in the flow's analysis and 0.055 mW in the workload. That patch sinks far more current than the single-cut rail stacks around it can carry at low drop, and it sets the flow's worst drop on both rails.
- The flow's sources are more generous than bumps, not less. With no source file the analysis feeds the net at its block pins, and the power grid makes every M9 strap a pin. The generated bump pattern (140 µm pitch, 70 µm bumps, every third one) is used only for a net without pins. The flow's source model therefore hides part of the drop rather than adding to it.

The via resistances are the same in both analyses, and the M8 and M9 values differ by less than 20%. A variant with the sign-off's via resistances would change nothing and was not run. The controlled variants below were run on the R14 database. Variants A and B use the flow's settings, and C and D use the sign-off's corner, supply, power and layer resistances, with the power taken per instance from the sign-off's power check of R14. Percentages are of the supply in effect, 0.63 V in A and B and 0.7 V in C and D. The variants were not run again on the released database.

.. list-table::
   :header-rows: 1
   :widths: 26 15 17 15 17 10

   * - analysis
     - VDD drop
     - VDD worst at (µm)
     - VSS rise
     - VSS worst at (µm)
     - power
   * - sign-off, run R14
     - 13.5 mV, 1.93%
     - (51.408, 215.190)
     - 20.3 mV, 2.91%
     - (122.472, 23.220)
     - 94.5 mW
   * - flow PSM on the R14 database, variant A: settings of R14's final stage
     - 154 mV, 24.40%
     - (14.283, 193.590)
     - 130 mV, 20.69%
     - (16.119, 193.860)
     - 224 mW
   * - flow PSM on the R14 database, variant B: A with the sign-off's feed points
     - 210 mV, 33.33%
     - (14.283, 193.590)
     - 234 mV, 37.14%
     - (15.471, 193.860)
     - 224 mW
   * - flow PSM on the R14 database, variant C: the sign-off's conditions and feed points
     - 13.5 mV, 1.93%
     - (51.624, 215.190)
     - 20.4 mV, 2.91%
     - (122.472, 23.220)
     - 94.5 mW
   * - flow PSM on the R14 database, variant D: C with every M9 strap as a source
     - 9.6 mV, 1.38%
     - (51.030, 136.350)
     - 14.7 mV, 2.10%
     - (122.472, 23.220)
     - 94.5 mW

Variant C reproduces the sign-off to the tenth of a millivolt at the same places, so the settings listed above are the whole difference. Going from A to B and from D to C shows the source model, which lowers the drop when every strap is a source. Going from B to C shows the supply voltage, the corner and the activity, which account for the rest. The flow's figure is therefore not a measure of the grid, and the sign-off's figure rests on the workload's activity. Payload data that toggles the ingress XOR cells much harder than the workload does would raise the drop beside the payload-in pins, where the flow's analysis places its worst point.

SRAM timing models
------------------

The 16 macros are fakeram models from the kit. Each has one Liberty view, typical at 0.7 V and 25 C, and the same file is read at SS, TT and FF in sign-off and in the flow. The constraints of every mode derate the macros' cell delays by 10% (0.90 early, 1.10 late) to cover the missing corners, twice the 5% applied to the standard cells. The figures of every path that starts or ends at a macro are therefore estimates, among them the released block's worst setup slack, +11.6 ps at SS on a write-data input of ``u_commit.u_bitmap1.u_macro`` (R36).

.. list-table::
   :header-rows: 1
   :widths: 22 8 18 52

   * - macro
     - count
     - size (µm)
     - Liberty view
   * - fakeram_256x128
     - 8
     - 16.72 x 84.0
     - clock to ``rd_out`` 218 ps, setup and hold 50 ps at every input, minimum clock period 157 ps, leakage 128.9 µW
   * - fakeram7_64x256
     - 4
     - 33.25 x 46.8
     - the same figures
   * - fakeram_256x64
     - 2
     - 16.72 x 42.0
     - the same figures
   * - fakeram7_128x64
     - 2
     - 16.72 x 21.6
     - the same figures

The Liberty power of a macro is also typical only. It is about 2.4 mW for each macro at every corner, because each macro is clocked in every cycle, and the estimates of the supply section are added to it. The NIC's timing of the block must be repeated with the real memories' views at each corner before tape-out.

A1 credit contract
------------------

Under A1 a record write is issued only while its replica has at least three send credits, and a fetch-and-add only while replica 0 has at least three, as in A0. A marker still needs one. The last two credits of each replica are therefore left to markers, so a marker can always leave while record writes wait. The transport engine must return one credit for each completed work request in order, as in A0, and must accept a marker whenever the engine holds a credit for it. The rule binds the transport block, which must approve it, and that approval is outside this project. Until it is given, A1 is signed off against this contract as stated here and in *Enkhuizen-LCE interface*, section "Work requests".

Hand-off views
--------------

The views are not committed. ``make views`` writes them for A0 under ``build/views/lce/`` from ``build/flow/6_final.odb``. ``make a1-views`` writes the same views for A1 under ``build/views/lce_a1/`` from ``build/a1/flow/6_final.odb``, and ``make signoff`` builds both. ``make views-check`` reads each SDC back in a fresh session with the view netlist and compares clocks and constrained ports, and ``make views-check-fails`` shows it failing on six spoiled copies. The Liberty models are written one corner a session, from the functional constraints without driving cells, so the fast model is not given the slow corner's clock-to-output. ``make views-check`` also requires every output's clock-to-output to fall from the SS model to the TT model and from TT to FF, and fails on a copy whose FF model is the SS model. The kit has one extraction model, so there is one SPEF.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - view
     - path under ``build/views/NAME/``
     - make target
   * - GDS
     - ``gds/NAME.gds``
     - ``make views``
   * - LEF abstract with supply pins
     - ``lef/NAME.lef``
     - ``make views``
   * - Liberty at SS, TT and FF
     - ``lib/NAME_ss.lib``, ``lib/NAME_tt.lib``, ``lib/NAME_ff.lib``
     - ``make views``
   * - constraints the models were written from
     - ``lib/NAME_model.sdc``
     - ``make views``
   * - Verilog netlist with physical cells and supplies
     - ``verilog/NAME_physical.v``
     - ``make views``
   * - Verilog netlist without physical cells
     - ``verilog/NAME.v``
     - ``make views``
   * - SPEF, the one RC corner
     - ``spef/NAME_nominal.spef``
     - ``make views``
   * - SDC for ``func``, ``capture`` and ``shift``
     - ``sdc/NAME_func.sdc``, ``sdc/NAME_capture.sdc``, ``sdc/NAME_shift.sdc``
     - ``make views``
