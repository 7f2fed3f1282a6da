Enkhuizen-LCE interface
=======================

Enkhuizen-LCE (top module ``lce``) takes append descriptors and their payload from the host's DMA, reserves log space with a remote fetch-and-add at replica 0, writes each record with its CRC-32C trailer to every replica of its log, and writes a commit marker to each replica once every replica has acknowledged the record and every record before it. The host is told of each reservation, rejection, commit and replica failure on the host completion port.

This document gives what is seen at the ports and registers. Every rule that a testbench needs is stated here once.

The ports are the same at both levels of the block, A0 (the first tape-out) and A1 (its metal-only respin). The levels differ only in the send credits that a record write needs and in ``STATUS`` bit 2, and the text gives both levels where they differ.

Terms
-----

========================  =====================================================================
term                      meaning
========================  =====================================================================
log                       one of 64 replicated logs, numbered 0 to 63
replica                   one of three remote connections, 0 to 2, shared by all logs
record                    the payload of one append followed by its 4-byte CRC-32C trailer
sequence number           a log's count of records assigned before this one, 32 bits, wrapping
committed sequence        a log's count of committed records
window                    ``COMMIT_WINDOW`` records per log between committed and assigned (128 or 256)
transfer                  a cycle in which both valid and ready of a port are high
========================  =====================================================================

Clocks and resets
-----------------

==============  =========  =========================================================
port            direction  description
==============  =========  =========================================================
``clk``         in         core clock, 850 MHz (1.176 ns)
``rst_n``       in         core reset, active low, asynchronous assertion
``mgmt_clk``    in         management clock, 100 MHz, asynchronous to ``clk``
``mgmt_rst_n``  in         management reset, active low, asynchronous assertion
==============  =========  =========================================================

Each reset is synchronized in its own domain, so its effect begins and ends at most four cycles of that domain's clock after the pin moves (three synchronizer stages and one cycle for the first to resolve). The minimum assertion of each reset is 100 ns, with both clocks running. This covers the synchronizers, the pipelines and the register handshake between the domains.

After ``rst_n`` is released the engine clears its bitmap and context memories in 64 core cycles. ``STATUS.READY`` reads 1 from at most 68 core cycles after ``rst_n`` rises, and ``dma_pay_tready`` and ``xport_cpl_ready`` rise at most 69 core cycles after it. Until then both are low, and so is ``dma_desc_ready``, which also waits for ``CTRL.START``.

A core reset alone abandons all traffic and clears every log's configuration, sequence state and credits. Credits stand at zero, and every completion from a replica is accepted and dropped until software loads that replica's credit register. Software must load the credits only once the transport has discarded every incomplete work request of the engine and its payload, and has returned or discarded every completion. Payload is accepted and discarded until software sets ``CTRL.START``, so that software can flush the DMA first. The next payload beat after ``START`` is set begins a record.

A management reset alone leaves the core running on its configuration. The register port is idle during it (``reg_ack`` low). A register access that was in progress is abandoned and may or may not have taken effect.

Under A1 a core reset clears ``STATUS.OVERRUN`` and a management reset alone leaves it as it was. Both cases are given under `Log overrun flag (A1)`_.

A core reset during a register access to a core register ends that access with ``reg_err`` and no effect is guaranteed. While ``rst_n`` is asserted or the memories are being cleared, an access to a core register ends with ``reg_err``.

Test mode
---------

====================  =========  ==================================================================
port                  direction  description
====================  =========  ==================================================================
``scan_mode``         in         1 in test mode, where the reset synchronizers are bypassed
``scan_en``           in         1 to shift the scan chains, which also opens every clock gate
``scan_in[15:0]``     in         scan chain inputs
``scan_out[15:0]``    out        scan chain outputs
====================  =========  ==================================================================

In functional operation ``scan_mode`` and ``scan_en`` are held at 0 and ``scan_in`` is ignored. Chains 0 to 14 hold core flops and chain 15 the management flops.

Append descriptors
------------------

=========================  =========  =================================
port                       direction  description
=========================  =========  =================================
``dma_desc_valid``         in         descriptor valid
``dma_desc_data[127:0]``   in         descriptor
``dma_desc_ready``         out        descriptor accepted when valid
=========================  =========  =================================

==========  ==========  ============================================================
bits        field       meaning
==========  ==========  ============================================================
11:0        length      payload length in bytes, a multiple of 4 from 4 to 4092
17:12       log         log number
31:18       reserved    must be 0
47:32       tag         returned in the reservation or rejection completion
127:48      reserved    must be 0
==========  ==========  ============================================================

A descriptor with a reserved bit set sets ``STATUS.DESCRIPTOR`` when the reservation unit takes it, and is otherwise processed with its reserved bits ignored. ``dma_desc_ready`` is low until ``CTRL.START`` is set. The engine holds up to 128 descriptors that have not yet been taken by the reservation unit and by ingress. With no payload arriving, up to 132 descriptors are accepted: 128 held and four taken by ingress.

Payload in
----------

==========================  =========  ===========================================
port                        direction  description
==========================  =========  ===========================================
``dma_pay_tvalid``          in         beat valid
``dma_pay_tdata[511:0]``    in         64 byte lanes, lane i at bits 8i+7 to 8i
``dma_pay_tkeep[63:0]``     in         lane valid
``dma_pay_tlast``           in         last beat of a record's payload
``dma_pay_tready``          out        beat accepted when valid
==========================  =========  ===========================================

The payloads follow one another in descriptor order. Byte 0 of a payload is in lane 0 of its first beat. Every beat but the last has all 64 lanes valid. The last beat of a payload of n bytes holds k = n - 64 * (ceil(n / 64) - 1) bytes in lanes 0 to k-1, has ``tkeep`` equal to 2^k - 1, and has ``tlast`` set.

A payload's first beat is accepted only after its descriptor has been accepted. A framing error is a ``tlast`` on a beat other than the last one that the descriptor's length gives, a missing ``tlast`` on that beat, or a ``tkeep`` that differs from the one above. It sets ``STATUS.FRAMING``, and ingress then discards at most one further beat, which it may take at any time before the core reset, and then takes no more payload (``dma_pay_tready`` low) until a core reset. Records before the faulty one are completed normally. The faulty record and those after it are never reserved or written.

Work requests
-------------

==========================  =========  =====================================
port                        direction  description
==========================  =========  =====================================
``xport_wr_valid``          out        work request valid
``xport_wr_data[127:0]``    out        work request
``xport_wr_ready``          in         accepted when valid
==========================  =========  =====================================

==========  ============  ==============================================================
bits        field         meaning
==========  ============  ==============================================================
3:0         opcode        1 fetch-and-add, 2 record write with immediate, 3 marker
5:4         replica       0 to 2
7:6         reserved      0
23:8        identifier    returned unchanged in the completion
36:24       length        bytes: 8 for a fetch-and-add, record length for a write, 0 for a marker
39:37       reserved      0
87:40       address       remote address
119:88      immediate     fetch-and-add addend, record sequence number, or committed sequence
127:120     reserved      0
==========  ============  ==============================================================

The remote memory of each log at each replica starts at the log's ``BASE`` address, at the same address at every replica. Each replica's remote key belongs to the transport's connection context and is not carried in the work request.

==========  ========  ===================  ============  ===================  ==========================================
opcode      replica   identifier           length        address              immediate
==========  ========  ===================  ============  ===================  ==========================================
1 (FAA)     0         0x00II (II = entry)  8             BASE                 record length in bytes (payload + 4)
2 (write)   r         0x4000 + 256 * log   payload + 4   BASE + 64 + offset   record's sequence number
                      + slot
3 (marker)  r         0x8000 + 256 * log   0             BASE + 8             the log's committed sequence after the marker
==========  ========  ===================  ============  ===================  ==========================================

The fetch-and-add adds its immediate to the 8-byte tail counter at ``BASE`` of replica 0 and returns the old value, whose low 32 bits are the record's offset. Fetch-and-adds are issued in descriptor order, so a log's offsets rise with its sequence numbers. Addresses are computed modulo 2^48. The slot is the record's sequence number modulo ``COMMIT_WINDOW``. A record write is issued to each replica in the log's mask, in replica order, and the writes of one record are issued before those of the next. A marker is issued to each replica in the mask in replica order after each advance of the log's committed sequence.

Each work request takes one send credit of its replica. A replica's credits are the value loaded into its ``CREDIT`` register, less the work requests issued to it, plus the completions accepted from it since the load. A work request is issued only while its replica has at least the credits below. Every replica in the mask of an enabled log must have its credits loaded, because a record write to a replica without credits holds every later record of every log behind it.

===============  =====================  =====================
work request     A0                     A1
===============  =====================  =====================
fetch-and-add    3 (replica 0)          3 (replica 0)
record write     1                      3
marker           1                      1
===============  =====================  =====================

Under A1 a replica with 1 or 2 credits therefore takes a marker and no record write, and a replica with 3 or more credits takes a record write. Record writes and fetch-and-adds never take a replica's last two credits, so a marker can always leave. A record write that waits for credits does not hold up a marker or a fetch-and-add, and the record writes of one record are still issued in replica order.

The A1 rule is a contract with the transport block, whose send queue for each replica is sized by the credits loaded. Under A1 at most the loaded credits less two record writes and fetch-and-adds are outstanding on a replica at any time, only markers use the last two entries of its queue, and a replica needs two more credits than under A0 for the same rate of record writes. The transport block must approve this rule before A1 is released. That approval lies outside this project, and the testbench checks only the engine's side of the rule.

Payload out
-----------

==========================  =========  =====================================
port                        direction  description
==========================  =========  =====================================
``xport_pay_tvalid``        out        beat valid
``xport_pay_tdata[511:0]``  out        64 byte lanes
``xport_pay_tkeep[63:0]``   out        lane valid
``xport_pay_tlast``         out        last beat of a record
``xport_pay_tready``        in         accepted when valid
==========================  =========  =====================================

Only record writes carry payload. Their payloads follow one another in the order of their work requests, and a payload may start before or after its work request is transferred. At most the payload of two record writes (128 beats) leaves before their work requests are transferred. A record of n payload bytes is sent as n + 4 bytes: the payload, then the CRC-32C of the payload in lanes k to k+3 of the beat that holds the payload's last byte, least significant byte first, or in lanes 0 to 3 of an extra beat when the payload is a multiple of 64 bytes. ``tkeep`` marks exactly the record's bytes and lanes above them are 0.

The CRC-32C uses the Castagnoli polynomial 0x1EDC6F41, reflected input and output, an initial value of 0xFFFFFFFF and a final inversion (check value of "123456789": 0xE3069283).

Transport completions
---------------------

==========================  =========  =====================================
port                        direction  description
==========================  =========  =====================================
``xport_cpl_valid``         in         completion valid
``xport_cpl_data[63:0]``    in         completion
``xport_cpl_ready``         out        accepted when valid
==========================  =========  =====================================

==========  ============  ==============================================================
bits        field         meaning
==========  ============  ==============================================================
15:0        identifier    the work request's identifier
17:16       replica       the work request's replica
18          error         1 if the work request failed
31:19       reserved      ignored
63:32       result        fetch-and-add: low 32 bits of the old tail; otherwise ignored
==========  ============  ==============================================================

The transport returns exactly one completion for every work request, and completes the requests of one replica in the order in which they were issued. Completions of different replicas interleave freely.

``xport_cpl_ready`` drops only while an acknowledgment waits for its bitmap memory. While a completion waits, it is low for at most 5 consecutive cycles (the acknowledgment's bitmap write, the context write of a configuration register access and a three-cycle commit scan), or for at most 12 when logs fail in those cycles, because a commit scan of a log that has just failed is abandoned and the next scan can follow it at once. It never waits on the window, the host completion queue or the credits.

Every accepted completion of a replica whose credits are loaded returns one credit. A successful record write sets the record's bit for its replica. A failed record write or marker sets no bit, marks the log failed, and causes one ``FAILED`` host completion for the log. A failed log never commits again until a core reset. When a failed record write or marker is transferred in core cycle T with no acknowledgment waiting ahead of it in the engine, a ``FAILED0`` or ``FAILED1`` read whose ``reg_req`` rises after cycle T + 3 shows the log failed, and a descriptor of the log accepted after cycle T + 3 is rejected with reason 3 unless the log is disabled. Acknowledgments waiting ahead of it add the cycles for which ``xport_cpl_ready`` can be low, so T + 3 becomes T + 8, or T + 15 when other logs fail in those cycles. A failed fetch-and-add rejects its append and marks the log failed when that append's rejection is issued, so records of the log reserved before it may still commit.

Host completions
----------------

==========================  =========  =====================================
port                        direction  description
==========================  =========  =====================================
``host_cpl_valid``          out        completion valid
``host_cpl_data[63:0]``     out        completion
``host_cpl_ready``          in         accepted when valid
==========================  =========  =====================================

==========  ============  ==============================================================
bits        field         meaning
==========  ============  ==============================================================
3:0         kind          1 reserved, 2 rejected, 3 committed, 4 failed
5:4         reason        rejected: 0 end of log, 1 log disabled, 2 fetch-and-add failed, 3 log failed; failed: the replica
11:6        log           log number
15:12       reserved      0
31:16       tag           the descriptor's tag (reserved and rejected), else 0
63:32       value         reserved: offset; rejected for end of log: the returned tail; committed: the committed sequence; otherwise 0
==========  ============  ==============================================================

Every accepted descriptor whose payload is accepted without a framing error gets exactly one reserved or rejected completion, in descriptor order. An append is rejected for end of log when its offset plus its record length (payload + 4) exceeds the log's ``SIZE``. The reserved completion of record s of a log comes before any committed completion whose value exceeds s. Committed completions of one log carry increasing values. The markers of an advance and its committed completion are requested together, and their order across the two ports is free. Appends of one log are assigned sequence numbers 0, 1, 2 and so on after a core reset, in descriptor order, skipping rejected appends.

A log commits record s once every replica in its mask has acknowledged s and every record of the log before s. A commit may cover several records at once.

Register port
-------------

All register signals are in the ``mgmt_clk`` domain.

=====================  =========  ====================================================
port                   direction  description
=====================  =========  ====================================================
``reg_req``            in         access requested, held until ``reg_ack``
``reg_we``             in         1 write, 0 read
``reg_addr[9:0]``      in         32-bit word address
``reg_wdata[31:0]``    in         write data
``reg_ack``            out        one-cycle pulse that ends the access
``reg_err``            out        with ``reg_ack``: the access failed and had no effect
``reg_rdata[31:0]``    out        with ``reg_ack``: read data (0 on error)
=====================  =========  ====================================================

The master holds ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` until it samples ``reg_ack`` high, and may start the next access in the following cycle. Accesses to the management registers end within 3 cycles, and those to core registers within 40 ``mgmt_clk`` cycles.

Registers
---------

===========================  =========  ======  ======================================================================
address                      name       access  description
===========================  =========  ======  ======================================================================
0x000                        ID         RO      0x4C434530
0x001                        SCRATCH    RW      32 bits of storage for software, reset 0 by ``mgmt_rst_n``
0x010                        CTRL       RW1S    bit 0 START: written 1, opens descriptor and payload ports; cleared only by a core reset
0x011                        STATUS     mixed   bit 0 READY (RO), bit 1 FRAMING (W1C), bit 2 reserved (0) in A0 and OVERRUN (W1C) in A1, bit 3 DESCRIPTOR (W1C)
0x014 + r, r = 0 to 2        CREDIT     RW      write: load replica r's credits (3 to 255) and accept its completions; read: bits 7:0 credits, bit 8 loaded
0x018                        ENABLE0    RW      enable of logs 0 to 31
0x019                        ENABLE1    RW      enable of logs 32 to 63
0x01A                        FAILED0    RO      failed flags of logs 0 to 31
0x01B                        FAILED1    RO      failed flags of logs 32 to 63
0x200 + 4 * log              BASE_LO    RW      bits 31:0 of the log's remote base address
0x201 + 4 * log              BASE_HI    RW      bits 15:0 base address bits 47:32, bits 18:16 replica mask
0x202 + 4 * log              SIZE       RW      bytes of record space at BASE + 64
0x203 + 4 * log              COMMIT     RO      the log's committed sequence
===========================  =========  ======  ======================================================================

Every core register but READY is 0 after a core reset. Bits that the table does not name read 0 and are ignored when written, except that a ``CREDIT`` write takes the whole word as the credit value. An access to any other address, a credit value outside 3 to 255, a replica mask without bit 0, and a refused configuration write end with ``reg_err`` and have no effect. A write to a read-only register ends with ``reg_err``.

A replica's credits may be loaded only while none of its work requests is outstanding or waiting to be issued, as after a core reset. The counter is 8 bits wide, so a load with requests outstanding wraps it when their completions return.

A log's configuration (``BASE_LO``, ``BASE_HI`` and ``SIZE``) stays fixed from the cycle in which the reservation unit takes a descriptor of the log while it is enabled with replica 0 in its mask until that append is rejected or its record commits, so the fetch-and-add, the record writes and the markers of an append all use the same ``BASE``, mask and ``SIZE``. The configuration of a disabled log may change while its descriptors wait for their rejections, which carry no address. A write to one of these registers is refused while any of the following holds:

- the log is enabled,
- a record of the log has been reserved and has not committed,
- a descriptor of any log that the reservation unit took before the last write to ``ENABLE0`` or ``ENABLE1`` has not yet been reserved or rejected.

Such a write is accepted once the log is disabled, every descriptor accepted on ``dma_desc`` before the ``reg_ack`` of the last write to ``ENABLE0`` or ``ENABLE1`` has had its reserved or rejected completion, and every record of the log that was reserved has had a committed completion with a larger value. Between the end of the conditions above and these completions, the outcome of the write is free (accepted or refused). A descriptor taken before an ``ENABLE0`` or ``ENABLE1`` write whose payload never arrives, as after a framing error, is never reserved or rejected, so every configuration write is then refused until a core reset. Records of a failed log never commit, so a log that failed with records reserved keeps its configuration until a core reset.

A descriptor of a disabled log is rejected with reason 1. A log whose ``BASE_HI`` has not been written since the core reset has mask 0, and its descriptors are rejected with reason 1 even while its ``ENABLE`` bit is set. Appends of a failed log are rejected with reason 3.

Where several reasons for a rejection apply, the first in this list is reported:

1. the log is disabled (reason 1) when the reservation unit takes the descriptor,
2. the log has failed (reason 3) when the descriptor is taken,
3. the fetch-and-add failed (reason 2),
4. the log has failed since the descriptor was taken (reason 3),
5. end of log (reason 0).

Log overrun flag (A1)
~~~~~~~~~~~~~~~~~~~~~

Under A1 ``STATUS`` bit 2 is ``OVERRUN``, a sticky flag of the core that is set by every append rejected for end of log. In A0 the bit reads 0 and writing it has no effect.

=========================================================  =====================================================================
event                                                      ``OVERRUN``
=========================================================  =====================================================================
append rejected for end of log (``REJECTED``, reason 0)    set two core cycles after the rejection retires
rejection for reason 1, 2 or 3                             unchanged
``STATUS`` write with bit 2 set                            cleared when the write is decoded in the core, before its ``reg_ack``
``STATUS`` write with bit 2 clear                          unchanged
end-of-log rejection and clearing write in one core cycle  set, so that no rejection is lost
core reset (``rst_n``)                                     cleared, and reads 0 once ``STATUS.READY`` is 1
management reset alone (``mgmt_rst_n``)                    unchanged, and still set by rejections while the reset lasts
=========================================================  =====================================================================

A ``STATUS`` read returns the flag in bit 2 as it stands when the read is decoded in the core, with bits 0, 1 and 3 as in A0 and bits 31:4 at 0. With no flag set and the memories cleared, ``STATUS`` reads 0x1, and with only ``OVERRUN`` set it reads 0x5. The write-one-to-clear bits of a ``STATUS`` write act independently, so writing 0x4 leaves ``FRAMING`` and ``DESCRIPTOR`` as they are, and writing 0x2 or 0x8 leaves ``OVERRUN`` as it is.

A ``STATUS`` read whose ``reg_req`` rises after a ``REJECTED`` completion with reason 0 has been transferred on ``host_cpl`` returns bit 2 set, unless a write that clears it was acknowledged after the descriptor of that append was accepted on ``dma_desc``. A rejection retires before its completion reaches ``host_cpl`` and may wait in the host completion queue, so a completion that the host takes after a clearing write may belong to a rejection that the write has already cleared. A testbench that expects bit 2 to read 0 after a clear must therefore have no append waiting for its reserved or rejected completion between the clearing write and the read.

An access that begins in the first ``mgmt_clk`` cycle after ``rst_n`` rises ends with ``reg_err``, ``reg_rdata`` 0 and no effect, like every core register access before ``STATUS.READY``. The first ``STATUS`` read after ``READY`` returns 0x1. An access whose ``reg_req`` rises k ``mgmt_clk`` cycles after ``mgmt_rst_n`` rises, for any k of 0 or more, is answered without error once the management side has left its reset, within 40 + max(0, 4 - k) ``mgmt_clk`` cycles of ``reg_req``, so within 44 cycles of the rise for k up to 4. A ``STATUS`` read then returns ``OVERRUN`` as it stood before the management reset, or set if a rejection for end of log retired during it, and a write of 1 to bit 2 clears it. If the reset abandoned an access to a core register, a new core register access can also wait for the rest of that access in the core, which adds at most max(0, 30 - k) cycles, because the abandoned access ends in the core within 40 cycles of its own ``reg_req`` and the reset lasts at least 10 cycles.

Requests that meet
------------------

==========================================================  =============================================================================
case                                                        outcome
==========================================================  =============================================================================
acknowledgment and commit scan on one log's bitmap row      each is applied whole in turn; no acknowledgment is lost or applied to a cleared slot
two acknowledgments on one replica's row                    both set their bits
credit taken and returned in one cycle                      the count changes by the difference
configuration write while the log's appends are in flight   refused with ``reg_err`` under the rules of `Registers`_
ENABLE written while the log's appends are in flight        appends already taken proceed on the configuration that they were taken with; the enable is read when each descriptor is taken
ENABLE set for a log with mask 0                            its descriptors are rejected with reason 1, and no other log waits on it
COMMIT read while the log commits                           either value, before or after the advance
reset of one domain during a register access                the access ends with ``reg_err`` (core reset) or is abandoned (management reset)
completion for a replica whose credits are not loaded       accepted and dropped
==========================================================  =============================================================================
