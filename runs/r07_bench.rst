R07 directed bench cases and mutant survivors
=============================================

The bench gained the four directed cases of *Protocol and commit pipeline models*, section "Counterexamples", and three cases aimed at the survivors of R03. It was run through ``signoff run signoff/lce.toml --only coverage`` and ``--only bench,mutants`` on commit 8e1cc01 with the changed bench. Eleven runs pass. ``test=latency`` fails on ``check scan_starved``, and the test stays in because the failure is in the design.

Each new check prints a line that starts with its name.

=================================  ===============  ==============================================================================  ======
check                              run              case                                                                            result
=================================  ===============  ==============================================================================  ======
``rule2_stale_context``            ``latency``      retire of log 29 waits for room in a full host queue while its oldest record    pass
                                                    commits, then writes sequence 46 47 48 to every replica
``rule4_full_window``              ``latency``      log 16 commits a whole window of 128 records in one scan, and the next          pass
                                                    record in the pointer slot commits only after both acknowledgments
``rule6_commit_before_failure``    ``latency``      a marker of log 57 fails while its ``COMMITTED`` waits in the full host queue   pass
``scan_starved``                   ``latency``      acknowledgments alternating between replicas 1 and 2 for logs 5, 29, 34, 47     fail
``staging_full``                   ``limits``       the egress stopped, ingress takes 512 to 514 beats                              pass
``bank_rule``                      ``limits``       128 payload beats against one-beat records read three times from one bank       pass
``failed_faa_rejects``             ``logs``         a failed fetch-and-add on each of the 64 logs, then one append rejected         pass
                                                    with reason 3
=================================  ===============  ==============================================================================  ======

The reference model now also fails a ``COMMITTED`` completion that follows the log's ``FAILED`` completion or does not exceed the last one, in every run. The ``regs`` run sends a descriptor with reserved bits set and checks ``STATUS.DESCRIPTOR`` and its write-one clear.

Scan starved by other logs
--------------------------

The bound of ``scan_starved`` is 9 + 8 x 3 = 33 cycles for four logs. Each other log may advance once first, and an advance holds the scanner for its three cycles and until its three markers have been taken. The run reports::

   check scan_starved: 96 acknowledgments over 4 logs, marker at most 215 cycles after the acknowledgment that completes it (bound 33)
   BENCH FAIL ... check scan_starved: log 34 marker up to 55 cycles after the acknowledgment that completes its record, above 33
   BENCH FAIL ... check scan_starved: log 47 marker up to 215 cycles after the acknowledgment that completes its record, above 33

Logs 5 and 29 stayed within 20 and 28 cycles. In a trial with 60 records of logs 5 and 29 in the stream and one record of log 34, the marker of log 34 came 304 cycles after its last acknowledgment, when the stream ended. The scanner serves the lower-numbered logs in turn while acknowledgments keep arriving, and a pending higher-numbered log waits for as long as they last. This breaks the property "no pending scan starved" and rule 3 of *Protocol and commit pipeline models*, section "Rules fixed by the models", under which a pending scan whose previous advance has been taken holds ``ack_ready`` low until it starts. The RTL was not changed.

While ``test=latency`` fails, ``signoff`` stops its coverage and mutant checks ("with no mutant on, run test=latency of lce_tb does not pass"). The coverage and mutant figures below were therefore taken on a copy of the tree in which this one check prints a note instead of failing.

Other observations
------------------

With ``host_cpl_ready`` low, 9 retires fit, which are the eight queue entries and the output register. In ``rule4_full_window`` the scanner made two advances of log 16 while the ``COMMITTED`` of the first still waited for the host queue, and stopped only before a third. *Enkhuizen-LCE design specification*, section "Markers and commit completions", lets the next scan start only after the completion of the previous one has been taken. The host still received the completions in order, so no check fails on it.

Mutant survivors of R03
-----------------------

==========================================================  =================================================  ==============================
survivor                                                    case that catches it                               now
==========================================================  =================================================  ==============================
``lce_commit.v``, ``log_fail_valid`` stuck at 0 (log 32)    ``failed_faa_rejects`` and the reference model     caught by ``test=logs``
``lce_staging.v``, write-waited flag stuck at 0             ``bank_rule`` (495 cycles against a bound of 440)  caught by ``test=limits``
``lce_ingress.v``, bit 8 of the staging-room constant       ``staging_full`` (258 beats taken)                 caught by ``test=limits``
==========================================================  =================================================  ==============================

The bound of ``bank_rule`` is a regression bound, 10% above the 400 cycles that the RTL takes. The interface gives no ingress rate under bank conflicts.

Results
-------

================================  ====================  ======================
figure                            R03 bench             this bench
================================  ====================  ======================
runs passing                      12 of 12              11 of 12
line coverage                     99.30% (997/1004)     99.70% (1001/1004)
branch coverage                   99.02% (507/512)      99.41% (509/512)
mutants, all (bar 26 of 30)       27 of 30              30 of 30
mutants, control (bar 14 of 20)   20 of 20              20 of 20
``FIGURE record_cycles``          12.01                 12.01
simulation, twelve runs           2.9 s                 2.0 s
================================  ====================  ======================

The three lines still uncovered are in ``lce_reg_bridge``: the default arm of the management state machine and the two ``drop_answer`` arms of the core side. No exclusion was added. A draw with ``--seed 2`` caught 28 of 30 and 19 of 20, and its survivors are two commit-scan group terms and ``retire_failed`` stuck at 0 in ``lce_reserve``. The reference model expects a reservation for an append whose fetch-and-add was issued before its log failed, so no run places an append across a failure of its log.

Not checked
-----------

The checks ``rule2_stale_context``, ``rule4_full_window`` and ``rule6_commit_before_failure`` have not been seen to fail, because no drawn mutant breaks the rules they test. Gate-level simulation was not run.
