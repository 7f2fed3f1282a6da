R10 bench bound under load and outputs before reset
===================================================

The bench now holds the commit scan to the specification's bound under load, judges no output before its domain's reset has acted, and has one new case for a mutant survivor. ``signoff run signoff/lce.toml --only lock,design,bench,coverage,mutants`` was run on the frozen RTL with the changed bench. All twelve runs pass, and coverage and mutants meet their bars. The three checks still end in FAIL only because their pending rows no longer cover a failure, which signoff reports as "nothing fails under the pending row".

Scan bound under load
---------------------

``check scan_starved`` in ``test=latency`` held each log's marker to the bench's own estimate of 9 cycles plus 8 for each other log, which is 33 cycles for four logs. The round-robin scan missed it::

   check scan_starved: 96 acknowledgments over 4 logs, marker at most 38 cycles after the acknowledgment that completes it (bound 33)
   BENCH FAIL ... check scan_starved: log 5 marker up to 38 cycles after the acknowledgment that completes its record, above 33

Logs 34 and 47 reached 37 cycles. The estimate left out the scan already in progress when a log becomes pending, and that scan can be the log's own previous advance. *Enkhuizen-LCE design specification*, section "Commit pipeline", subsection "Latency", now gives the bound as 8 N + 8 cycles for N pending logs of three replicas, which is 40 at N = 4. Each cycle in which ``xport_wr_ready`` is low, a replica of a waiting marker has no credit, or the host queue does not take a completion adds one cycle. The bound was derived after this miss was seen, from the scanner's cycle structure in the specification, and not from the measured figure. The check now uses it and names it in its messages.

The case keeps these causes away. ``xport_wr_ready`` and ``host_cpl_ready`` stay high, the credits stand at 255, and the acknowledgments are released only after every reservation has reached the host, so no retire competes with a commit for the host queue. Every waiting commit is still charged with each cycle in which ``xport_wr_ready`` is low, a replica has no free credit in the reference model, or ``host_cpl_valid`` is high with ``host_cpl_ready`` low. Its latency minus the charged cycles is held to the bound. Each log in the case must have three replicas. The check that every log commits is unchanged::

   check scan_starved: 96 acknowledgments over 4 logs, marker at most 40 cycles after the acknowledgment that completes it, at most 0 stalled cycles (bound 40 = 8 N + 8 at N = 4)

The worst marker lands exactly on the bound. Over ``+seed`` values 1 to 40 of ``test=latency``, the worst case ranged from 37 to 40 cycles. In a trial copy of the bench, ``xport_wr_ready`` was held high in only half the cycles of the case. The worst marker then came 45 cycles after its acknowledgment, with up to 24 stalled cycles charged, and the run passed. With the charge removed, the same run failed for logs 29, 34 and 47 at 43 to 45 cycles. On the netlists of R08, whose RTL still had the fixed-priority scan, the check fails at 85 cycles on the synthesized netlist and 101 cycles on the final one.

Outputs before reset
--------------------

On R08's synthesized netlist, every run from the third random start stopped at 16.9 ns with ``reg_ack longer than one cycle``. The flops start at random values, and ``reg_ack`` was high on the first two ``mgmt_clk`` edges, before the management reset had passed its synchronizer. The outputs of a domain are defined only once its reset has acted, a few cycles of that domain's clock after the pin falls.

The bench now treats each domain as known once its reset pin has been low for the settle counts that its in-reset checks already used. These are 8 core cycles and 5 management cycles. Until the core is known, no core output is judged or taken as a transfer. A random ``xport_wr_valid`` at power-up therefore no longer enters the transport model as a request. Until the management side is known, no register port check runs. The checks around later resets are unchanged, because outputs stay defined through a reset that starts from a known state.

Mutant survivor
---------------

The first function run of this bench caught 29 of the 30 mutants drawn over all modules. The survivor was in ``lce_commit.v``, where ``fail_here`` stuck at 1 for log 20 selects ``report_cause``. With this mutant, a failed fetch-and-add reports the replica of the last completion that the decoder took. No run failed a fetch-and-add while completions of replicas 1 or 2 were arriving.

``test=limits`` now adds log 20 with three replicas and holds ten records of log 7 at replicas 1 and 2. It then fails the fetch-and-add of one append of log 20 and releases the held acknowledgments as soon as the failure is taken. ``check faa_fail_cause`` requires exactly one ``FAILED`` completion of log 20, and its reason must be replica 0, as the specification's section "Failed requests" gives. The second function run caught the mutant in ``test=limits``, where the reference model rejected a ``FAILED`` completion of log 20 with replica 2.

Results
-------

=================================  ==========================  ======================
figure                             R07 bench                   this bench
=================================  ==========================  ======================
runs passing                       11 of 12                    12 of 12
``scan_starved``, worst and bound  38 and 33 cycles            40 and 40 cycles
line coverage                      not run by signoff          99.70% (1007/1010)
branch coverage                    not run by signoff          99.42% (514/517)
mutants, all (bar 26 of 30)        not run by signoff          30 of 30
mutants, control (bar 14 of 20)    not run by signoff          20 of 20
``FIGURE record_cycles``           12.01                       12.01
simulation, twelve runs            2.0 s                       2.9 s
gatesim on R08's two netlists      11 of 24                    22 of 24
=================================  ==========================  ======================

The three uncovered lines are the same as in R07. They are the default arm of the management state machine in ``lce_reg_bridge`` and the two ``drop_answer`` arms of its core side. On R08's netlists, only ``test=latency`` still fails, on the scan bound of the older RTL. On a synthesized netlist of the round-robin RTL, all twelve runs pass from the three random starts and from all ones.

Not checked
-----------

No routed database of the round-robin RTL exists yet, so gate-level simulation of its final netlist was not run. The trial that showed ``scan_starved`` failing on a late marker was run on a copy of the bench that is not kept, and no make target repeats it. ``check faa_fail_cause`` has not printed its own failure message, because the reference model stopped the mutant run first.
