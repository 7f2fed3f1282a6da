Protocol and commit pipeline models
===================================

Two Murphi models check the append protocol and the commit pipeline of Enkhuizen-LCE at the smallest sizes at which requests collide. ``model/lce_messages.m`` follows the messages between the engine, the three replicas and the host. ``model/lce_commit_pipeline.m`` follows the commit unit cycle by cycle through its single-port memories. Both are checked with rumur 2025.02.02 (Debian package ``rumur``). ``make -C model`` generates each verifier into ``build/model``, compiles it with ``cc -std=c11 -O2 -mcx16 -lpthread``, runs it on four threads and fails when a verifier reports an error. The message model is run twice, once under the A0 credit rule and once under the A1 rule, for which the Makefile sets ``WRITE_CREDITS`` to 3 in a generated copy.

Message model
-------------

Each rule of the message model is one atomic step of one agent, and the steps of different agents interleave freely. The engine is modelled unit by unit at the level of its internal channels.

=======================  ==========================================================================================
agent                    steps
=======================  ==========================================================================================
host                     submits a descriptor for either log, takes the head of the host completion queue
reservation              pops a descriptor and issues its fetch-and-add, or stores status 3 for a failed log
ingress                  completes a record's payload once staging and the table have room
replica r                completes the oldest work request of r, with success or error
retire                   rejects or reserves the oldest entry, pushing one host completion and one writer record
replica writer           skips the head record, or issues its next record write in replica order
commit                   scans a log, issues its markers in replica order, queues its ``COMMITTED`` and ``FAILED``
=======================  ==========================================================================================

The replica side holds the tail counter of each log at replica 0 and, for every log and replica, the sequence number of the next record write expected and the number of records acknowledged without a gap. A work request takes a credit when it is issued and returns it when it completes, so each replica holds at most ``CREDITS`` requests. The engine decodes a completion only by opcode, log, table entry and slot, as the hardware does, while the sequence number and committed value in the immediates are seen only by the replica and the checks.

=========================  =================================  ==============================
item                       model                              design
=========================  =================================  ==============================
logs                       2 (log 0 on replicas 0 to 2,        64
                           log 1 on replicas 0 and 2)
replicas                   3                                  3
appends in a run           4                                  unbounded
commit window              2                                  128 or 256
credits of each replica    3                                  3 to 255
host completion queue      2                                  8
writer record FIFO         2                                  2
reservation table          3 entries                          256
staging                    2 records                          512 beats
record length              1 unit                             8 to 4096 bytes
log size                   3 records (log 0), 1 (log 1)       ``SIZE``
failed completions         at most 1 in a run                 any
=========================  =================================  ==============================

With a window of 2 and four appends, three appends of one log are in flight while both slots are taken, and a fourth either waits or is rejected for end of log. A failed completion may hit any fetch-and-add, record write or marker.

====================================================================  ====================================================================================================
property                                                              check
====================================================================  ====================================================================================================
no marker or commit completion before its acknowledgments             a marker and a ``COMMITTED`` of value c need every replica in the mask to have acknowledged records 0 to c-1
committed sequence only grows                                         each ``COMMITTED`` of a log exceeds the last one the host took, and never follows the log's ``FAILED``
reservation before commit                                             a ``COMMITTED`` of value c needs c ``RESERVED`` completions of the log at the host
one reserved or rejected completion per descriptor, in order          the tag of each must be the next descriptor, and every descriptor is completed at the end
sequence numbers 0, 1, 2 without gaps                                 checked at the host and at each replica's record writes
no unexpected message                                                 a completion must find its table entry waiting, or its record outstanding in the window with its bit clear
completion port never blocked                                         the completion step has no guard but a request at the replica's head
every request completes (no deadlock)                                 the state graph has no cycle, so any state without an enabled step other than the end state is reported
only markers take a replica's last two credits (A1 rule)              credits plus markers in flight are at least 2 for every replica
====================================================================  ====================================================================================================

The model leaves out disabled logs and the register port, both resets, framing errors, payload bytes and the CRC, the descriptor FIFO limit, the generation bit of the identifiers and completions of a replica whose credits are not loaded. The grant priority of ``lce_wr_arb`` is not modelled, because any enabled grant may go first, which covers every priority order. Cycle timing is left to the pipeline model.

Commit pipeline model
---------------------

One firing of the clock rule of the pipeline model is one core clock cycle, and everything it updates is a flop or a macro word. The environment chooses in each cycle the next acknowledgment from the completion decoder, the next retire request and whether the held retire has room in the host queue and writer FIFO, and which log's markers and commit completion are taken.

==================================  ===========================================================================================================
element                             behaviour in the model
==================================  ===========================================================================================================
bitmaps 0 to 2                      one row per log, single port, read data available in the next cycle
context                             the committed field of each log's row, single port
acknowledgment                      held in the input register until accepted, then read in that cycle and written (row with its bit set) in the next
scan                                cycle 1 reads the three rows and the context, cycle 2 holds, cycle 3 writes rows, context, pointer, ``outstanding`` and ``pointer_acked``
retire (``lce_reserve``)            reads the context of its log, holds the result until it has room and the window allows, then assigns one record
per-log flops                       ``outstanding``, ``pointer``, ``pointer_acked`` and ``scan_pending`` as in the design
==================================  ===========================================================================================================

A port serves one access per cycle. An acknowledgment holds its bitmap's port for its read and write cycles, and a scan holds all four ports for its three cycles. The scan has priority on the context port over the retire read.

======================================  ====================  ============================
item                                    model                 design
======================================  ====================  ============================
logs                                    2                     64
replicas                                3 (log 0), 1 (log 1)  3
commit window                           4                     128 or 256
records of log 1                        1                     unbounded
records of log 0                        unbounded             unbounded
committed sequence                      modulo 8              32 bits
======================================  ====================  ============================

A window of 4 wraps after every fourth record, and log 0 runs forever, so the window wraps with any number of records in flight. Log 1 takes one record and exists to compete with log 0 for the bitmap ports, the scanner and the context port. Modulo 8 still tells apart every sequence number in a window of 4.

======================================================  ===========================================================================================================
property                                                check
======================================================  ===========================================================================================================
no acknowledgment lost                                  each row equals the set of acknowledged records from the pointer on, less those still in the input register or read-modify-write
no bit set for a slot the pointer has passed            same invariant, and a slot is assigned only with its three bits clear
pointer never passes an unacknowledged slot             at cycle 3 every replica in the mask has acknowledged each slot of the run
committed sequence and pointer agree                    ``context`` modulo 4 equals ``pointer``, and ``context`` + ``outstanding`` equals the records assigned
sequence number of each assigned record                 equals the count of records assigned to the log before it
advance at most every third cycle                       a counter of cycles since the last advance is at least 3 at every advance
scan triggered whenever an advance is possible          ``scan_pending`` or a scan in progress whenever the pointer slot is acknowledged by the whole mask
``pointer_acked`` exact                                 equals the bitmap bits at the pointer slot, and no scan commits nothing
no pending scan starved                                 an eligible scan starts within 1 + 3 x (logs - 1) cycles
every log can drain                                     from every state a state with nothing outstanding and the pipeline idle is reachable
======================================================  ===========================================================================================================

The model leaves out failures, the markers and the host queue (their transfer is one environment choice), the pop and register clients of the context port, the reset sweep and more than one retire in flight. Acknowledgments come in order for each log and replica and in any order across logs, which includes every order the transport can produce. The nine-cycle marker latency is not checked.

Rules fixed by the models
-------------------------

The models pass only with the rules below, which the RTL must follow.

1. A fetch-and-add result is stored in its table entry at once, whatever the window, the host queue or the credits. The window is checked at retire.
2. The retire stage forms the sequence number from the committed sequence that its context read returns and the ``outstanding`` count sampled in the same cycle as that read. Only the window compare uses the current ``outstanding``.
3. A pending scan whose previous advance has been taken (markers and commit completion) holds ``ack_ready`` low until it starts. It then starts as soon as no read-modify-write is in its write cycle.
4. After a scan, ``pointer_acked`` is loaded from the rows after the clear. When a scan commits the whole window, the new pointer slot is the old one and its flags are therefore 0.
5. The pointer compare of an acknowledgment may be made in its read or its write cycle, because the pointer cannot move between the two.
6. The ``COMMITTED`` completion of an advance is waiting from cycle 3 of its scan until it is taken, and the ``FAILED`` completion of the same log is not sent while it waits.
7. The markers and ``COMMITTED`` of an advance that was scanned before its log failed are still issued. The commit completion and the markers of one advance may go in either order.
8. A record whose log fails after its first record write has been issued is written to its remaining replicas. The failed check is made once, when the record reaches the head of the writer FIFO.
9. A failed fetch-and-add is taken not to change the remote tail. The log is failed at its retire, so the tail is never used again.

Rules 2, 3, 4 and 6 refine the text of *Enkhuizen-LCE design specification*, sections "lce_reserve", "Commit pipeline" and "Failed requests", which state that the sequence number is committed + outstanding, that ``ack_ready`` waits only on a held port, and that ``pointer_acked`` is reloaded from the rows at the new pointer.

Counterexamples
---------------

Each counterexample below was found with one rule above removed, and each is a directed bench test.

Sequence number from a stale context read (rule 2)
   Log 0 has records 0 and 1 outstanding with a window of 4. The retire of the next append reads the context (committed 0) and then waits three cycles for host queue room. In those cycles the three acknowledgments of record 0 complete and the scan advances committed to 1 and ``outstanding`` to 1. The retire then assigns committed 0 + ``outstanding`` 1 = 1, the sequence number and slot of record 1, where 2 is correct. The same happens whenever a retire waits for the window, which is the normal case for a log whose window is full. Bench test: hold ``host_cpl_ready`` low with a retire of log L waiting, deliver the last acknowledgments of L's oldest record, release ``host_cpl_ready``, and check that the immediates of L's record writes run 0, 1, 2 without a repeat.

Scan starved by acknowledgments (rule 3)
   Log 0's pointer slot becomes fully acknowledged while acknowledgments of later records arrive in every cycle, alternating between replicas 0 and 1. In every cycle one read-modify-write is in its write cycle, so the three bitmap ports are never free together and the scan does not start for as long as the stream lasts. Bench test: a burst of back-to-back record write completions alternating between two replicas across several logs, with a check that every log's marker follows its last needed acknowledgment within a bound.

Flags loaded before the clear (rule 4)
   Log 0 has four records outstanding, all acknowledged by all replicas while the markers of the previous advance are still waiting. One scan then commits all four, and the pointer returns to its slot. Flags taken from the rows as read show that slot acknowledged by every replica, so the first acknowledgment of the next record in that slot starts a scan that commits nothing. The scan that commits nothing is visible as a marker or ``COMMITTED`` without an advance. Bench test: fill a window, hold ``xport_wr_ready`` low until every acknowledgment is in, release it, and check that each ``COMMITTED`` of the log carries a larger value than the last and that each marker follows an advance.

Commit completion after the failure (rule 6)
   Log 1 (replicas 0 and 2) commits record 0, and its marker to replica 0 fails before the ``COMMITTED`` completion is taken. If ``FAILED`` is sent at once, the host sees ``COMMITTED`` 1 after ``FAILED``. Bench test: with the host completion queue full, let the scan run, fail the marker completion, release ``host_cpl_ready``, and check that ``FAILED`` comes after the ``COMMITTED``.

Fetch-and-add result waiting for the window (rule 1)
   Log 0 gets three appends with a window of 2. The third fetch-and-add is issued while replica 0 is idle, and the record writes to replica 0 that would free a slot are then queued behind it. If its completion waits for a free slot, replica 0's completions stop and the log never commits, so the engine deadlocks. Bench test: a window-full run with host completions held off.

Results
-------

``make model`` on the models of commit 9d52266, with rumur 2025.02.02 and four threads pinned to three CPUs:

==========================  ============  ==============  ========  ===============
run                         states        rules fired     time (s)  verdict
==========================  ============  ==============  ========  ===============
messages, A0 rule           39,041,716    205,021,202     287       No error found
messages, A1 rule           21,182,861    107,075,615     159       No error found
commit pipeline             1,755,744     15,169,480      153       No error found
==========================  ============  ==============  ========  ===============

The pipeline time includes its liveness pass. The times are longer than on four free CPUs, and the state and rule counts equal those recorded for the same models before this change. ``make signoff`` runs ``make model`` too, and in run R39 (commit a931968) each run again found no error with the same state and rule counts.

The A1 run checks the rule of the A1 RTL, in which a record write needs at least 3 credits (``write_credit_three`` in ``lce_wr_arb``), a fetch-and-add at least 3 and a marker at least 1. Its model is the message model with ``WRITE_CREDITS`` set to 3 and ``FAA_CREDITS`` and ``MARKER_CREDITS`` left at 3 and 1. At the model's 3 credits a replica then holds at most one record write or fetch-and-add in flight, which is the A1 engine at the smallest credit load that ``CREDIT`` accepts.

``make -C model mutants`` breaks one rule in a copy of a model and requires the verifier to fail with the named property. Every mutant below failed as required, which shows that each check can fail.

=================================  ====================================================================  ==============================================
mutant                             change                                                                property that fails
=================================  ====================================================================  ==============================================
a1_fetch_add_takes_last_credits    A1 rule with a fetch-and-add threshold of 1                           only markers take a replica's last two credits
fetch_add_waits_for_window         fetch-and-add completion waits for a free slot                        deadlock
scan_ignores_mask                  scan ANDs all three rows whatever the mask                             deadlock (log 1 never commits)
commit_on_replica_0                scan looks at replica 0 only                                          marker before every replica acknowledged
failure_reported_during_advance    ``FAILED`` sent while the ``COMMITTED`` waits                          commit completion after the log's failure
rejection_not_reported             rejected appends get no host completion                               reservation completion out of order
retire_adds_live_outstanding       sequence number from the current ``outstanding``                      retire assigned the wrong sequence number
acknowledgments_ahead_of_scan      acknowledgments not held off by a pending scan                        pending scan starved
acknowledgment_during_scan         acknowledgment accepted in scan cycle 2                               no acknowledgment lost
pointer_acked_before_clear         flags taken from the rows before the clear                            ``pointer_acked`` follows the bitmaps
no_scan_trigger                    last acknowledgment at the pointer does not set ``scan_pending``      scan pending whenever the slot is acknowledged
two_cycle_scan                     scan without its second cycle                                         log advanced twice within three cycles
=================================  ====================================================================  ==============================================

The sizes above were cut until each run finished inside five minutes. With two records of log 1 the pipeline model has about six million states, and its run takes about 210 seconds even without the liveness pass. The models are not run against the RTL, and the rules above are carried into it by hand.
