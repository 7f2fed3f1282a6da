Enkhuizen-LCE design review
===========================

The plan of the block was reviewed before design work began, independently of its writing and with only the requirements and the plan as input. Concrete cases were worked through the plan and its budgets were recomputed, and only faults that a worked case could show were reported. A second reading of the plan found five more cases (R1 to R5). The plan was then fixed, and each fix below is part of the design specification. The rule that fixes a log's configuration while its appends are in flight (commit 9185f03) was reviewed in the same way against the RTL and the interface (C1 to C4).

A serious fault gives a wrong result or a hang. The last column names the bench run (``test=NAME``), model run or flow run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 11 33 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A 252-byte payload ends in a beat of 60 bytes. Its four null lanes enter a 64-byte matrix as data, and a shortened combine constant for the last beat leaves the trailer wrong for every length that is not a multiple of 64 bytes.
     - serious
     - Null lanes are zeroed, x^512 mod P is the only constant in the loop, and the final remainder is multiplied by x^-8(64-k) mod P outside the loop.
     - ``test=crc``, ``test=mixed``
   * - O2
     - Log 5 uses replica 0 only. Rows 5 of bitmaps 1 and 2 are never written, the AND of the three rows stays 0, and the log's window fills without a commit.
     - serious
     - Each context row holds a replica mask. Rows are ORed with the complement of their mask bit before the AND, and markers go only to the replicas in the mask.
     - ``test=mixed``, message model
   * - O3
     - A one-beat record read three times from bank 0, against ingress writes alternating between the banks, collides twice. The staging bank rule is false for odd beat counts.
     - minor
     - The rule is stated for even beat counts. An odd count may cost a cycle at each copy, and the throughput target, whose records are four beats, is not affected.
     - ``test=workload``
   * - L1
     - 200 appends to one log with a window of 128. If the 129th fetch-and-add completion waits for a slot, ``xport_cpl_ready`` drops and the acknowledgment that would free slot 0 waits behind it.
     - serious
     - Each fetch-and-add result is stored in its table entry at once. Sequence numbers, slots and host completions are assigned from the table in order, and ``xport_cpl_ready`` does not depend on the window, the host queue or the credits.
     - message model, ``test=limits``
   * - L2
     - A core reset between the last acknowledgment of a slot and its clear leaves all three bits set, and the next record in that slot commits at once. After power-up the context rows are random.
     - serious
     - After ``rst_n`` a sweep clears the bitmaps and the context, and the input ports stay not ready until it ends. Per-log enable flops gate the use of the configuration.
     - ``test=core_reset``, ``test=resets``
   * - L3
     - With 20 writes outstanding on replica 1, a core reset restores the credit counter, and the 20 stale completions add 20 credits and set bits for new records in the same slots. A reset after beat 1 of 4 misframes the records after it.
     - serious
     - Credits stand at zero after a core reset, and a replica's completions are dropped until its credits are loaded after the transport has drained. Payload is discarded until ``CTRL.START``. The generation bit first proposed here was removed (R3).
     - ``test=core_reset``
   * - L4
     - In A1 two fetch-and-adds can take replica 0's last two credits, and the next marker to replica 0 waits.
     - serious for A1
     - A fetch-and-add needs three credits already in A0, so A1 changes only the record-write compare. Credit loads below 3 are refused.
     - message model, ``test=limits``
   * - L5
     - The end-of-log rejection is a one-cycle core pulse. A flag in a management-domain register would need a new crossing and clear handshake built from spare cells.
     - costs A1
     - ``STATUS`` is in the core domain, is read through the bridge and already has a write-one-to-clear bit. The flag needs one core spare flop and a few gates.
     - ``test=regs``, A1 trace in the specification
   * - B1
     - Two mirrored fakeram7_64x256 with halos are 74.5 µm wide, and 82.5 µm with an 8 µm channel, against a notch 70 µm wide at W = 210 µm.
     - blocks the floorplan
     - The commit cluster reaches west of the notch line, and the elbow's area is counted without it.
     - first placement run
   * - B2
     - The staging rows stack 176 µm and a fakeram_256x64 with halos is 46 µm tall, 222 µm in all against a height of 210 µm.
     - blocks the floorplan
     - H is set from the macro stack (225 µm, with W = 205 µm). The FIFO and table macros sit above bank 1, and the elbow keeps about 1,700 µm² of cells clear of macros.
     - first placement run
   * - B3
     - With a 64-bit address, key, length and identifier, a 128-bit work request has no room for the marker value. Each marker then takes a payload beat, and egress needs 15 beats in 15 cycles.
     - costs throughput
     - The remote key belongs to the transport's connection context, addresses are 48 bits, and the marker value rides in the 32-bit immediate.
     - ``test=workload``
   * - B4
     - The CRC matrices are 8,160 XOR2 cells at 0.13 to 0.16 µm², not 0.09, and each of about 2,470 macro inputs needs a hold buffer (50 ps hold check against about 35 ps clock-to-output at FF). This adds about 730 µm².
     - costs utilization
     - The cell area is budgeted at 7,230 µm², and the bounding box estimate grows to 45,700 µm².
     - first placement run
   * - B5
     - ASAP7 has no MUX2 cell. A 35 µm square grid of spare clusters is within 25 µm in a straight line but 35 µm in routed distance.
     - minor
     - Each spare multiplexer is an AO22x1 with an INVx1. The clusters stand on a staggered grid (rows 25 µm apart, 50 µm pitch, alternate rows offset by 25 µm) that is within 25 µm Manhattan.
     - first placement run
   * - R1
     - Log 0 has records of 256, 64, 1,024 and 8 bytes in slots 0 to 3, and slot 0 is acknowledged last. The scan advances by four and must send the end offset of slot 3, which no memory holds. Keeping it per log and slot would need 16,384 entries.
     - serious
     - The marker carries the log's committed sequence after the advance, which the scanner reads from the context row.
     - ``test=mixed``, message model
   * - R2
     - Replica 2 loses its connection with writes in flight. A failed completion without a status sets the record's bit and commits it without replica 2. A missing completion exhausts replica 2's credits and fills staging, which stops all 64 logs.
     - serious
     - Completions carry an error bit, and the transport returns one for each request. A failure returns its credit, sets no bit, marks the log failed, reports ``FAILED`` to the host and drops the log's queued records with their staging.
     - ``test=limits``, message model
   * - R3
     - A write for log 3, slot 5, replica 1 is in flight across two core resets 1 µs apart, which return the generation bit to its old value. The old completion then sets slot 5's bit for a new record, which can commit early. A management reset alone also changes the bit, and the running core drops its completions.
     - serious
     - The generation bit is removed. After a core reset the completions of a replica are dropped until its credits are loaded, which software does once the transport has drained.
     - ``test=core_reset``, ``test=resets``
   * - R4
     - The transport has taken a 256-byte write request and two of its four beats when ``rst_n`` alone is pulsed, and waits for beats that never come or takes the next record's. On the input side, a reset just after a ``tlast`` makes the discard up to the next ``tlast`` drop a whole new record, and each descriptor then gets the next record's payload.
     - serious
     - The transport discards incomplete work requests and their payload on a core reset. Ingress discards payload until ``CTRL.START`` is set after the DMA has been flushed, and the next beat begins a record.
     - ``test=core_reset``
   * - R5
     - The host holds ``host_cpl_ready`` low until its queue is full while 100 fetch-and-adds for a full log complete. The plan stored no rejection in the table, so rejections are lost, or ``xport_cpl_ready`` drops against its rule.
     - serious
     - Rejections are stored in their table entries and reported at retire, in table order, when the host queue has room. The entry is freed only then.
     - ``test=limits``, message model
   * - C1
     - A disabled log is configured while one of its descriptors, taken but not yet retired, waits for its payload. The RTL accepts the write, but the interface said that the configuration stays fixed from the cycle in which any descriptor of the log is taken.
     - minor
     - The interface limits the rule to descriptors taken while the log is enabled with replica 0 in its mask, and says that a disabled log's configuration may change under its waiting rejections, which carry no address.
     - ``test=regs`` with ``config_mask``, ``config_base``, ``config_unset``
   * - C2
     - A descriptor is accepted while an ``ENABLE0`` write is in flight between ``reg_req`` and ``reg_ack``, and is taken before the core decodes the write. A later configuration write to another, idle log is refused, while the interface's accept condition counted only descriptors accepted before the enable write.
     - minor
     - The accept condition counts the descriptors accepted before the enable write's ``reg_ack``.
     - the bench model's fence, at the ``reg_ack``
   * - C3
     - A configuration write falls after a record has retired or committed in the engine but before the host has taken its completion. The interface gave no outcome for that interval.
     - minor
     - The interface states that the outcome is free there.
     - the bench model, which accepts either outcome there
   * - C4
     - A descriptor was taken before an enable write, and its payload never arrives (a framing error). Its entry never retires, so the fence refuses every configuration write until a core reset, which the interface only implied.
     - minor
     - The interface states it.
     - not covered by a bench run
