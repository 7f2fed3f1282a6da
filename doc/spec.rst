Enkhuizen-LCE design specification
===================================

Overview
--------

Enkhuizen-LCE (top module ``lce``) is the replicated-log append and commit engine of one 400G port of the storage RDMA NIC. For each append it reserves space in the log at replica 0 with a remote fetch-and-add, stages the payload while it computes the CRC-32C, and writes the record with its trailer to each replica of the log. Once every replica in the log's mask has acknowledged a record and all records before it, the engine writes a commit marker to each of those replicas and completes to the host. The engine serves 64 logs over three replica connections that all logs share.

The ports, registers and the rules that a testbench checks are given in *Enkhuizen-LCE interface*. This manual describes how the block meets them and is the reference for its units, memories, timing and layout.

The block is one flat level of about 64,000 cells with 16 SRAM macros, built in the ASAP7 PDK for 850 MHz. It is flat because the instance count fits one placement and routing run, because a metal-only respin is simplest on a single database, and because the congested elbow of the outline would lie on any partition boundary drawn through it. A0 is the first tape-out. A1 is a metal-only respin of the routed A0 database that carries two changes in spare cells. Its top module and the block of its layout database are still ``lce``, and its sign-off configuration is ``lce_a1``.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.176 ns (850 MHz)
     - core, every unit but the management side of the register path
   * - ``mgmt_clk``
     - 10 ns (100 MHz)
     - management, ``lce_regs`` and the management side of ``lce_reg_bridge``

The two clocks are asynchronous. Data crosses between them only in ``lce_reg_bridge``, as a four-phase request and acknowledge handshake whose levels pass through ``lce_sync`` (two flops). The register data needs no synchronizer because it is held stable while the request is high.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 20 35

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
     - use
   * - func
     - 0
     - 0
     - 1.176 ns and 10 ns
     - normal operation, the main timing mode
   * - capture
     - 1
     - 0
     - both 10 ns
     - scan capture
   * - shift
     - 1
     - 1
     - both 10 ns
     - scan shift

Setup is signed off at SS (0.63 V, 100 C, maximum RC), and hold at SS and FF. Uncertainty is 35 ps for setup and 8 ps for hold in all modes, and on-chip variation is 5% on cells and nets. The fakeram macros are derated by 10% because they have only a typical view, and the figures that rest on their models are estimates. Power and IR drop are taken at TT. In capture and shift all ports are held to 4 ns against the 10 ns clocks. At most 35% of the cells may be SLVT.

Resets
~~~~~~

Each reset pin is asserted asynchronously and enters its domain through ``lce_reset_sync``, a chain of three flops whose output is the synchronous active-high reset of that domain (``rst`` in the core, ``mgmt_rst`` in the management domain). No flop has an asynchronous reset, because no ASAP7 scan flop has one. In ``scan_mode`` the chain is bypassed and the reset follows the pin. Registers on the data path have no reset and are qualified by a valid flop that has one. A pipeline is therefore empty on the first clock edge with its reset asserted.

The effect of each reset alone is given in *Enkhuizen-LCE interface*, section "Clocks and resets". Inside the block a core reset clears the core flops, including the credit counters, the per-log flags and pointers, and the core side of the register bridge with the A1 overrun flag. A management reset leaves the overrun flag as it is, because the flag is a core flop. The macros are not reset. After ``rst`` is released, ``lce_commit`` writes zero to all rows of its four macros (64 cycles) and then asserts ``sweep_done``, which is ``STATUS.READY``. The descriptor FIFO, the reservation table and staging are not swept, because their contents are only read behind pointers and valid flags that are reset.

The minimum assertion of either reset is 100 ns with both clocks running. It must cover the domain's synchronizer and the register handshake, which has to be idle on both sides when the reset ends. A core reset ends a pending core register access on the management side, which then drops its request, and the request must be seen low in the core before ``rst`` is released so that the core side never starts the abandoned access again. A management reset drops the request, and the core side must see it low and drop its acknowledgment before the management side leaves reset. The longest chains are below. A crossing takes two flops plus up to one period of phase in the receiving clock.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - core reset
     - management reset
   * - own synchronizer, three flops plus the first edge with reset asserted
     - 4.7 ns (4 x 1.176)
     - 40 ns (4 x 10)
   * - first crossing (core reset into ``mgmt_clk``, request low into ``clk``)
     - 30 ns
     - 3.5 ns
   * - far side answers (request dropped, acknowledgment dropped)
     - 10 ns
     - 1.2 ns
   * - answer crossing back (request low into ``clk``, acknowledgment low into ``mgmt_clk``)
     - 3.5 ns
     - 30 ns
   * - total
     - 48 ns
     - 75 ns

Both totals are below 100 ns with at least 25 ns of margin. The sweep that follows the release of ``rst`` is not part of the minimum length, and the ports that it gates stay not ready until it ends.

Core reset and the transport
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone abandons the traffic of the engine. Stale completions are recognized without a generation bit in the identifier. The credit counters stand at zero after the reset, and ``lce_cpl_decode`` drops the completions of a replica whose credits are not loaded, without returning a credit or setting a bit. Software loads a replica's credits only after the transport has discarded the incomplete work requests of the engine with their payload and has returned or discarded every completion. A completion that was in flight across the reset can therefore never set a bit for a new record, however many core resets occur within one round trip, and a management reset has no part in the matching.

On the input side ``CTRL.START`` is cleared by the core reset. Ingress accepts and discards payload beats from ``STATUS.READY`` until ``START`` is set again, and the next beat after that begins a record. Software flushes the DMA before it sets ``START``, so a payload cut by the reset is never taken as part of a new record.

Data flow of an append
----------------------

An append passes through the units in this order:

1. ``lce_desc_fifo`` accepts the descriptor once ``CTRL.START`` and ``STATUS.READY`` are both set, and offers it in order on two channels, A to the reservation unit and B to ingress.
2. ``lce_reserve`` pops the descriptor on channel A into table entry i (the pop count modulo 256). If the log is enabled and not failed, it reads the log's base address from the context and requests a fetch-and-add of the record length (payload plus 4) on the tail at ``BASE`` of replica 0, with identifier i. A disabled or failed log has its status written into the entry at once and issues nothing.
3. ``lce_ingress`` takes the same descriptor on channel B and accepts its payload, one 512-bit beat a cycle, as long as staging and the table have room. Each beat goes to the next staging position and into the CRC. When the CRC is final, the record's tag, log, length and CRC are written to table entry i.
4. The fetch-and-add completion returns through ``lce_cpl_decode`` and its offset, or its failure, is written to entry i whatever the state of the window or the host queue.
5. Entries retire strictly in index order once both halves are present. A retiring record is either rejected (disabled log, failed log, failed fetch-and-add, or end of log) or takes the log's next sequence number and window slot. Either way it produces one host completion and one entry in the replica writer's record FIFO in the same cycle, and the table entry is freed.
6. ``lce_replica_writer`` drops a rejected record, freeing its staging. For any other record it requests one record write per replica in the mask, in replica order, and streams the beats from staging with the trailer inserted. The staging is freed after the last beat of the last write has been read.
7. Each write completion sets the record's bit in that replica's bitmap in ``lce_commit``. When the slot at a log's commit pointer has been acknowledged by every replica in the mask, the scanner advances the pointer over the run of acknowledged slots, sends one marker per replica in the mask and a ``COMMITTED`` host completion.

A rejection is stored in its table entry like any other result and is reported when the entry retires, in table order and when the host queue has room. The transport completion port therefore never waits for the host queue, and no rejection is lost while the host holds ``host_cpl_ready`` low.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 20 38 20

   * - unit
     - instance
     - job
     - memories
   * - ``lce_desc_fifo``
     - ``u_desc_fifo``
     - 128-entry descriptor FIFO with two pop channels
     - two 128x64
   * - ``lce_reserve``
     - ``u_reserve``
     - fetch-and-add, end-of-log compare, sequence and slot assignment, retire in order
     - two 256x64
   * - ``lce_ingress``
     - ``u_ingress``
     - payload framing, staging writes, CRC-32C
     - none
   * - ``lce_staging``
     - ``u_staging``
     - 32 KB staging ring in two banks
     - eight 256x128
   * - ``lce_replica_writer``
     - ``u_replica_writer``
     - record writes, staging reads, trailer insertion, payload out
     - none
   * - ``lce_commit``
     - ``u_commit``
     - acknowledgment bitmaps, commit scanner, markers, failures, per-log registers
     - four 64x256
   * - ``lce_wr_arb``
     - ``u_wr_arb``
     - work-request arbiter, send credits
     - none
   * - ``lce_cpl_decode``
     - ``u_cpl_decode``
     - transport completion decode, credit return
     - none
   * - ``lce_host_cpl``
     - ``u_host_cpl``
     - host completion queue
     - none
   * - ``lce_regs``
     - ``u_regs``
     - register port, ``ID`` and ``SCRATCH`` (``mgmt_clk``)
     - none
   * - ``lce_reg_bridge``
     - ``u_bridge``
     - crossing into the core, ``CTRL`` and ``STATUS``, core register bus
     - none
   * - ``lce_reset_sync``
     - ``u_core_reset``, ``u_mgmt_reset``
     - reset synchronizers
     - none

Every port of ``lce`` is registered in the unit that owns it. Inputs go into a flop before any logic, outputs come from a flop, and a ``*_ready`` output is a flop fed by a skid buffer or an almost-full flag. There is no combinational path from an input port to an output port. Internal channels are valid and ready with a transfer when both are high, and a producer holds its payload while it waits. The wrappers ``lce_sram_*``, ``lce_clock_gate``, ``lce_sync`` and ``lce_reset_sync`` are the only places where macros, clock gates and synchronizers appear. The macro inside each SRAM wrapper is named ``u_macro``.

Internal channels
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - channel
     - from
     - to
     - signals
   * - descriptor A
     - ``lce_desc_fifo``
     - ``lce_reserve``
     - ``res_valid``, ``res_data[127:0]``, ``res_ready``
   * - descriptor B
     - ``lce_desc_fifo``
     - ``lce_ingress``
     - ``ing_valid``, ``ing_data[127:0]``, ``ing_ready``
   * - staging write
     - ``lce_ingress``
     - ``lce_staging``
     - ``stg_wr_valid``, ``stg_wr_pos[8:0]``, ``stg_wr_data[511:0]``, ``stg_wr_ready``
   * - staging read
     - ``lce_replica_writer``
     - ``lce_staging``
     - ``stg_rd_valid``, ``stg_rd_pos[8:0]``, ``stg_rd_ready``, and back ``stg_rd_data_valid``, ``stg_rd_data[511:0]``
   * - staging free count
     - ``lce_replica_writer``
     - ``lce_ingress``
     - ``stg_free_ptr[9:0]``
   * - record done
     - ``lce_ingress``
     - ``lce_reserve``
     - ``rec_valid``, ``rec_tag[15:0]``, ``rec_log[5:0]``, ``rec_len_words[9:0]``, ``rec_crc[31:0]``, ``rec_ready``, and the count ``ing_rec_cnt[8:0]``
   * - table retire count
     - ``lce_reserve``
     - ``lce_ingress``
     - ``tbl_retire_cnt[8:0]``
   * - fetch-and-add request
     - ``lce_reserve``
     - ``lce_wr_arb``
     - ``faa_valid``, ``faa_data[127:0]``, ``faa_ready``
   * - fetch-and-add result
     - ``lce_cpl_decode``
     - ``lce_reserve``
     - ``faa_res_valid``, ``faa_res_index[7:0]``, ``faa_res_offset[31:0]``, ``faa_res_error`` (no ready)
   * - retired record
     - ``lce_reserve``
     - ``lce_replica_writer``
     - ``rec_out_valid``, ``rec_out_ready``, ``rec_out_skip``, ``rec_out_log``, ``rec_out_seq[31:0]``, ``rec_out_slot[7:0]``, ``rec_out_addr[47:0]``, ``rec_out_len_words[9:0]``, ``rec_out_crc[31:0]``, ``rec_out_mask[2:0]``
   * - retire completion
     - ``lce_reserve``
     - ``lce_host_cpl``
     - ``ret_cpl_valid``, ``ret_cpl_data[63:0]``, ``ret_cpl_ready``
   * - assign and log failure
     - ``lce_reserve``
     - ``lce_commit``
     - ``assign_valid``, ``assign_log``, ``log_fail_valid``, ``log_fail_log``
   * - context reads
     - ``lce_reserve``
     - ``lce_commit``
     - ``ctx_pop_req``, ``ctx_pop_ack``, ``ctx_pop_log``, then ``ctx_pop_valid``, ``ctx_pop_base``, and the same for ``ctx_ret_*`` with base, size and committed sequence
   * - log state
     - ``lce_commit``
     - ``lce_reserve``, ``lce_replica_writer``
     - ``log_enable[63:0]``, ``log_failed[63:0]``, ``log_mask[191:0]``, ``ret_outstanding[8:0]`` for ``ret_log[5:0]``
   * - record write request
     - ``lce_replica_writer``
     - ``lce_wr_arb``
     - ``wr_valid``, ``wr_data[127:0]``, ``wr_ready``
   * - marker request
     - ``lce_commit``
     - ``lce_wr_arb``
     - ``mk_valid``, ``mk_data[127:0]``, ``mk_ready``
   * - acknowledgment
     - ``lce_cpl_decode``
     - ``lce_commit``
     - ``ack_valid``, ``ack_replica[1:0]``, ``ack_log[5:0]``, ``ack_slot[7:0]``, ``ack_ready``
   * - write failure
     - ``lce_cpl_decode``
     - ``lce_commit``
     - ``fail_valid``, ``fail_log``, ``fail_replica`` (no ready)
   * - credit return
     - ``lce_cpl_decode``
     - ``lce_wr_arb``
     - ``cred_return_valid``, ``cred_return_replica[1:0]``
   * - credits loaded
     - ``lce_wr_arb``
     - ``lce_cpl_decode``
     - ``cred_loaded[2:0]``
   * - commit completion
     - ``lce_commit``
     - ``lce_host_cpl``
     - ``cm_cpl_valid``, ``cm_cpl_data[63:0]``, ``cm_cpl_ready``
   * - core register bus
     - ``lce_reg_bridge``
     - ``lce_wr_arb``, ``lce_commit``
     - ``creg_valid``, ``creg_we``, ``creg_addr[9:0]``, ``creg_wdata[31:0]``, ``creg_sel_wr_arb``, ``creg_sel_commit``, and back ``*_creg_done``, ``*_creg_err``, ``*_creg_rdata[31:0]``
   * - control
     - ``lce_reg_bridge``, ``lce_commit``
     - ``lce_desc_fifo``, ``lce_ingress``
     - ``start``, ``accept_en``, ``sweep_done``

lce_desc_fifo
~~~~~~~~~~~~~

The descriptor FIFO holds 128 descriptors in two 128x64 macros, the low half (bits 63:0) in ``u_ram_lo`` and the high half in ``u_ram_hi``. It accepts a descriptor from the port only while ``accept_en`` (``START`` and ``READY``) is high. Each of the two pop channels delivers all descriptors in order, and an entry is freed once both channels have taken it. The write and the two channel reads share the single port of each macro, and each of the three is served at least once in four cycles. One descriptor can therefore enter and one leave on each channel every four cycles.

lce_reserve
~~~~~~~~~~~

The reservation unit owns the 256-entry table, held in two 256x64 macros (``u_table0`` written by ingress, ``u_table1`` written with the fetch-and-add result), and 256 ``result_valid`` flops that are set when ``u_table1`` is written and cleared at retire. Entry i of the table belongs to the i-th descriptor modulo 256, counted from reset by both the pop and ingress. A pop needs the pop count minus the retire count to be below 256.

At a pop of log L the unit reads ``log_enable``, ``log_failed`` and bit 0 of the log's mask. An enabled log with replica 0 in its mask that has not failed gets a context read for its base address and a fetch-and-add request (identifier ``0x00II`` with II the entry index). For a disabled log the unit writes status 1 into the entry at once, and for a failed log status 3. A log whose mask lacks replica 0 has not had ``BASE_HI`` written since the core reset, and it is treated as disabled, because its records would otherwise be reserved, written nowhere and never scanned, and its full window would hold retire for every log. The fetch-and-add result from ``lce_cpl_decode`` has no ready, has priority on ``u_table1``, and writes status 0 with the offset, or status 2 if the completion failed.

Entry i retires when ``result_valid[i]`` is set and ingress has finished record i (``ing_rec_cnt`` has passed i). The unit reads both table words, reads the context for base, size and committed sequence, and takes the log's outstanding count from ``lce_commit``. The decision is the first that applies in this list:

1. Status 1, 2 or 3 rejects the append with reason 1, 2 or 3 and value 0. Status 2 also marks the log failed through ``log_fail_valid``.
2. A log that has failed since the pop rejects the append with reason 3.
3. An offset + length + 4 above ``SIZE`` rejects the append for end of log (reason 0), with the returned offset as value.
4. Otherwise the record needs an outstanding count below ``COMMIT_WINDOW``. Its sequence number is committed + outstanding, both sampled in the cycle of the context response, because a scan that completes while the retire waits changes both by the same amount, its slot is the sequence number modulo ``COMMIT_WINDOW``, ``assign_valid`` increments the outstanding count, and a ``RESERVED`` completion is sent with the offset.

The unit also keeps the fence for configuration writes. A write to ``ENABLE0`` or ``ENABLE1`` (``enable_write`` from ``lce_commit``) loads ``fence_count`` with the pop count after that cycle, and ``config_fenced`` stays high until the retire count reaches it. Entries popped before that write may belong to a log that it disabled, and until they retire they still read that log's base, size and mask. A single fence serves every log, so a configuration write can wait for entries of other logs. The wait ends once the table retires past the entries popped before the last enable write.

A retire transfers on the host completion channel and the writer's record FIFO in the same cycle, with the assignment if there is one. A retire that cannot go keeps its place, and no later entry passes it. The unit sustains one retire every four cycles. The output ``reject_end_of_log`` pulses for each end-of-log rejection. It is left unconnected at the top in A0, and in A1 it sets the overrun flag in ``lce_reg_bridge``.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - word
     - bits
     - field
   * - ``u_table0``
     - 31:0
     - CRC-32C of the payload
   * -
     - 41:32
     - length in 4-byte words
   * -
     - 47:42
     - log
   * -
     - 63:48
     - tag
   * - ``u_table1``
     - 31:0
     - offset returned by the fetch-and-add
   * -
     - 33:32
     - status (0 ok, 1 disabled, 2 fetch-and-add failed, 3 log failed)

lce_ingress
~~~~~~~~~~~

Ingress frames the payload, writes it to staging and computes the CRC. Before ``START``, and from ``READY`` on, beats are accepted and discarded. After ``START`` a beat is accepted only when its record's descriptor has been taken from channel B, staging has room (write count minus ``stg_free_ptr`` below 512 beats, both counted modulo 1024) and the table has room (record count minus ``tbl_retire_cnt`` below 256). A record's beats go to consecutive staging positions after those of the previous record, and null lanes of a last beat are written as zero. The trailer is not staged, and a record's footprint is ceil(length / 64) beats.

The beat count of each record is checked against its descriptor. A ``tlast`` or ``tkeep`` that differs from the length gives a one-cycle ``framing_error`` pulse, which sets ``STATUS.FRAMING``, and ingress then holds ``dma_pay_tready`` low until a core reset. The record done write to the table is issued once the CRC is final, a few cycles after the last beat. Ingress sustains one beat per cycle while staging and the table have room.

lce_staging
~~~~~~~~~~~

Staging holds 512 beats of 64 bytes in two banks of four 256x128 macros (``u_bank0_lane0`` to ``u_bank1_lane3``). Position p is in bank p[0] at row p[8:1], and lane l of a bank holds bytes 16l to 16l+15 of the beat. Each bank makes one access per cycle, and the two banks work independently. Read data returns exactly two cycles after the read transfer, registered, with ``stg_rd_data_valid``. The bank rule is given under `Staging ring and bank rule`_.

lce_replica_writer
~~~~~~~~~~~~~~~~~~

The replica writer takes retired records into a two-entry FIFO. A record with ``rec_out_skip`` set, or one whose log has failed by the time it reaches the head, issues nothing and frees its footprint. For any other record the writer requests one record write per replica in the mask, in replica order, with identifier ``0x4000 + 256 * log + slot``, length payload + 4, address ``BASE + 64 + offset`` and the sequence number as immediate. After each grant it reads the record's beats from staging and sends them on ``xport_pay`` with the trailer in the lanes after the last payload byte, or in an extra beat when the payload is a multiple of 64 bytes. The writer tracks the start position of each record as the sum of earlier footprints modulo 512.

Reads are issued only when the output FIFO has room for their data two cycles later. The next write's request is issued while the previous write's beats still stream, and payload leaves in grant order. The writer sends the 12 beats of the three writes of a 256-byte record in at most 15 cycles. After the last read of a record's last write it adds the footprint to ``stg_free_ptr``.

lce_commit
~~~~~~~~~~

The commit unit holds the three acknowledgment bitmaps (``u_bitmap0`` to ``u_bitmap2``, one row per log and one bit per slot) and the context (``u_context``, one row per log), all 64x256 macros. It also keeps the following flops for each log.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - state
     - bits
     - meaning
   * - ``enable``
     - 1
     - log enabled (``ENABLE0``, ``ENABLE1``)
   * - ``failed``
     - 1
     - log failed until a core reset
   * - ``fail_report_pending``
     - 1
     - a ``FAILED`` completion is owed
   * - ``mask``
     - 3
     - copy of the row's replica mask
   * - ``outstanding``
     - 9
     - records assigned and not committed
   * - ``ptr``
     - 8
     - commit pointer slot, committed sequence modulo ``COMMIT_WINDOW``
   * - ``ptr_acked``
     - 3
     - replica r has acknowledged the slot at the pointer
   * - ``scan_pending``
     - 1
     - the slot at the pointer is acknowledged by every replica in the mask

The 27 bits make 1,728 flops over 64 logs. The unit serves the per-log registers (``ENABLE0`` and ``ENABLE1``, ``FAILED0`` and ``FAILED1``, and ``BASE_LO``, ``BASE_HI``, ``SIZE`` and ``COMMIT`` of each log) on the core register bus, and refuses all of them with an error until ``sweep_done``. The acknowledgment and scan timing is given under `Commit pipeline`_.

The fetch-and-add, the retire, each acknowledgment, each scan and each marker read the log's configuration again, so it must not change while an append of the log is between its pop and its commit or rejection. A write to ``BASE_LO``, ``BASE_HI`` or ``SIZE`` is refused while the log's ``enable`` is set, while its ``outstanding`` count is not zero, or while ``config_fenced`` from ``lce_reserve`` is high. The outstanding count covers a record from its assignment at retire to the update of its scan, and the fence covers the entries that were popped while the log was still enabled. A failed log is not scanned again, so a count left above zero refuses its configuration until a core reset.

lce_wr_arb
~~~~~~~~~~

The arbiter grants one of three requesters onto ``xport_wr``, markers first, then fetch-and-adds, then record writes, each only when its credit compare passes (see `Send credits`_). It owns the credit counters and the ``CREDIT`` registers. The output is a register with a skid entry. A marker request reaches ``xport_wr_valid`` within two cycles when the port is ready and the credits allow.

lce_cpl_decode
~~~~~~~~~~~~~~

The completion decoder takes ``xport_cpl`` through a two-entry input buffer. A completion of a replica whose credits are not loaded is dropped. Any other completion returns one credit and is decoded by the identifier's bits 15:14:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - bits 15:14
     - request
     - effect
   * - 0
     - fetch-and-add
     - result to ``lce_reserve`` with index, offset and error
   * - 1
     - record write
     - acknowledgment to ``lce_commit``, or a write failure if the error bit is set
   * - 2
     - marker
     - a write failure to ``lce_commit`` if the error bit is set, else nothing

The acknowledgment is the only output with a ready, and thus the only reason for ``xport_cpl_ready`` to drop. ``ack_valid`` follows the completion's transfer by at most two cycles when nothing waits.

lce_host_cpl
~~~~~~~~~~~~

The host completion unit is an eight-entry queue fed by the retire channel and the commit channel, with priority to the retire channel, and drives ``host_cpl`` from a register.

lce_regs and lce_reg_bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lce_regs`` registers the register port, answers ``ID`` and ``SCRATCH`` within three ``mgmt_clk`` cycles, and forwards any other address to the management side of ``lce_reg_bridge``. The bridge raises a request level that crosses into the core through ``lce_sync``, and its core side issues one access on the core register bus. ``CTRL`` and ``STATUS`` are local to the core side, ``0x014`` to ``0x016`` select ``lce_wr_arb``, ``0x018`` to ``0x01B`` and ``0x200`` to ``0x3FF`` select ``lce_commit``, and any other address is answered with an error. An owner answers once, any number of cycles later, with a one-cycle done, error and read data. The core side holds the answer, raises an acknowledge level that crosses back, and waits for the request to drop.

The core reset is synchronized into ``mgmt_clk``. While it is seen, the management side ends a pending or new core access with ``reg_err`` and drops its request. After a management reset the core side sees the request low and finishes its handshake alone.

In A1 the core side also holds ``overrun``, which is ``STATUS.OVERRUN``. The ``reject_end_of_log`` pulse sets it, a ``STATUS`` write with bit 2 set clears it when the write is decoded, and a pulse in the cycle of the clear wins, as for ``FRAMING`` and ``DESCRIPTOR``. A ``STATUS`` read takes it into bit 2 of the held answer.

Memories
--------

Every macro is single-ported and behaves the same way. With ``ce`` high at a rising edge the macro samples the address, write enable and write data. A write stores the whole word, as there is no write mask. Read data shows the word as it was before that edge, from 240 ps after the edge until the next access. A read in the same access as a write returns the old data. Read data is registered, or used with at most about 400 ps of logic before a register. Contents are random at power-up and are not reset.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 10 34

   * - instances
     - wrapper
     - macro
     - words x bits
     - accesses, in priority order
   * - ``u_desc_fifo/u_ram_lo``, ``u_ram_hi``
     - ``lce_sram_128x64``
     - fakeram7_128x64
     - 128 x 64
     - push and the two pop channels, each at least once in four cycles
   * - ``u_reserve/u_table0``
     - ``lce_sram_256x64``
     - fakeram_256x64
     - 256 x 64
     - record done write, retire read
   * - ``u_reserve/u_table1``
     - ``lce_sram_256x64``
     - fakeram_256x64
     - 256 x 64
     - fetch-and-add result write, status write at pop, retire read
   * - ``u_staging/u_bank0_lane0`` to ``u_bank1_lane3``
     - ``lce_sram_256x128``
     - fakeram_256x128
     - 256 x 128
     - egress read, then ingress write, except that a write that has waited one cycle goes first
   * - ``u_commit/u_bitmap0`` to ``u_bitmap2``
     - ``lce_sram_64x256``
     - fakeram7_64x256
     - 64 x 256
     - sweep, scan, acknowledgment read-modify-write
   * - ``u_commit/u_context``
     - ``lce_sram_64x256``
     - fakeram7_64x256
     - 64 x 256
     - sweep, scan, retire read, pop read, register access

A bitmap row holds one bit per slot, and only the low ``COMMIT_WINDOW`` bits are used. The context row is laid out as follows, and the sweep leaves every field at zero.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - bits
     - field
     - written by
   * - 47:0
     - base address
     - ``BASE_LO``, ``BASE_HI``
   * - 79:48
     - size in bytes
     - ``SIZE``
   * - 82:80
     - replica mask
     - ``BASE_HI`` bits 18:16
   * - 127:96
     - committed sequence
     - scan
   * - other
     - zero
     -

The context port takes one access per cycle. Its clients are, from the highest priority down, the scan, the retire read, the pop read and register access. Reads and writes of requesters are valid and ready handshakes (``ctx_*_req`` and ``ctx_*_ack``), and the response follows a fixed number of cycles later. A register write to ``BASE_LO``, ``BASE_HI`` or ``SIZE`` is a read-modify-write of the row that holds the port from its read to its write. The scan also holds the port through its three cycles. A scan and a register write on one row are therefore each applied whole, one after the other.

Commit pipeline
---------------

Acknowledgment
~~~~~~~~~~~~~~

An acknowledgment for replica r, log L and slot s is a read-modify-write of row L of bitmap r. The row is read in the cycle after ``ack_valid`` and ``ack_ready`` are both high, and the row with bit s set is written in the next cycle. The bitmap's port is held from the read to the write. A second acknowledgment on the same row reads the row after the first has written it and both bits are set.

The slot is compared with ``ptr[L]`` when the acknowledgment is taken. If they are equal, ``ptr_acked[L][r]`` is set, and if ``ptr_acked[L]`` OR the complement of ``mask[L]`` is then all ones, ``scan_pending[L]`` is set. ``ack_ready`` is low while the bitmap's port is held by a scan or by another read-modify-write, which is the only reason for ``xport_cpl_ready`` to drop.

Commit scan
~~~~~~~~~~~

The scanner picks pending logs that have not failed in round-robin order, from the log after the last one scanned, and takes all four commit ports for three cycles. A pending log therefore waits for the scan in progress and then for at most one scan of each other pending log (see `Latency`_). A fixed priority let lower logs under steady acknowledgments hold off a higher log's scan for as long as their traffic lasted (run R07).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - step
   * - 1
     - read row L of the three bitmaps and the context
   * - 2
     - first-stage logic on the read data (240 ps clock-to-output plus about 400 ps) into registers
   * - 3
     - OR each row with the complement of its mask bit, AND the three, count the run n of ones from ``ptr[L]`` wrapping at ``COMMIT_WINDOW``, write the three rows with those n bits cleared, write the context with committed + n, and update ``ptr`` by n, ``outstanding`` by -n and ``ptr_acked`` from the three rows' bits at the new pointer slot

Because every port is held, no acknowledgment can read a row between the scan's read and its write, so none is lost or applied to a cleared slot. A bit is cleared only for slots that all replicas in the mask have acknowledged. A new record can take such a slot only after the outstanding count has been decremented in cycle 3, which is also when the bits are cleared, and its acknowledgments therefore arrive after the clear. An assignment from ``lce_reserve`` in the same cycle as a scan's decrement applies both.

The pointer-acknowledged flags make the trigger exact. The pointer can only advance when its slot is acknowledged by every replica in the mask, and the last of those acknowledgments sets ``scan_pending``. After a scan the new pointer slot is the first that is not fully acknowledged, and its flags are reloaded from the rows as they stand after the clear. After an advance over the whole window the pointer returns to the slot just cleared, so its flags are loaded as 0 rather than from the rows as read, which would start a scan that advances nothing. The remaining acknowledgments for the new slot then set ``scan_pending`` when they arrive. Each possible advance thus starts one scan.

A scan that is pending and free to start holds ``ack_ready`` low until it starts. Without this, acknowledgments to alternating replicas arriving every cycle would keep one bitmap port busy in every cycle and starve the scan.

Markers and commit completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the write in cycle 3 the unit requests one marker per replica in the mask, in replica order, with identifier ``0x8000 + 256 * L``, length 0, address ``BASE + 8`` and the committed sequence after the advance as immediate. The marker carries the committed sequence, which the scanner already has in the context row, so no end offset is kept per slot. The unit also requests one ``COMMITTED`` host completion with the same value, alongside the markers, so the order of the completion and the markers across the two ports is free. The next scan starts once the markers of the previous one have been granted by ``lce_wr_arb`` and its completion has been loaded into the commit channel's output register.

Latency
~~~~~~~

With nothing else in flight, the last needed acknowledgment accepted on ``xport_cpl`` must be followed by the first marker valid on ``xport_wr`` within nine cycles. The budget is two cycles in ``lce_cpl_decode``, five in ``lce_commit`` (``ack_valid`` to ``mk_valid``) and two in ``lce_wr_arb``. A unit may place its steps differently within its own share.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - cycle
     - unit
     - step
   * - 0
     - port
     - completion transferred on ``xport_cpl``
   * - 1
     - ``lce_cpl_decode``
     - completion decoded
   * - 2
     - ``lce_cpl_decode``
     - ``ack_valid``, accepted by ``lce_commit``
   * - 3
     - ``lce_commit``
     - bitmap row read, ``ptr_acked`` and ``scan_pending`` updated
   * - 4
     - ``lce_commit``
     - bitmap row written
   * - 5
     - ``lce_commit``
     - scan cycle 1
   * - 6
     - ``lce_commit``
     - scan cycle 2
   * - 7
     - ``lce_commit``
     - scan cycle 3, ``mk_valid``
   * - 8
     - ``lce_wr_arb``
     - marker granted
   * - 9
     - ``lce_wr_arb``
     - ``xport_wr_valid``

A log's pointer advances at most once in any three cycles, because a scan holds all four ports for three cycles and the next scan starts after its write at the earliest.

Under load the scanner is shared. A scan of a log with m replicas in its mask occupies the scanner for 5 + m cycles when its markers and completion leave at once: the three scan cycles, one cycle per marker, one cycle to load the completion, and one cycle by which an acknowledgment write in flight can delay the next start. This is 8 cycles at three replicas. A log whose scan becomes pending waits first for the scan in progress, which can be its own previous advance, to free the scanner (at most 7 cycles after the cycle in which the log's own scan would have started), and then for at most one scan of each other pending log in round-robin order. With N logs pending, each with three replicas, the first marker of the log is therefore valid on ``xport_wr`` at most 9 + 7 + 8 (N - 1) = 8 N + 8 cycles after its last needed acknowledgment, which is 40 cycles at N = 4. Each cycle in which ``xport_wr_ready`` is low, a replica of a waiting marker has no credit, or the host queue does not take a waiting commit completion adds one cycle to this bound. A cycle in which the host queue takes a retire completion while a commit completion waits counts as one of these, because it delays the next scan.

Failed requests
---------------

Every completion carries an error bit, and the transport returns one completion for each work request. A failed completion returns its credit like any other and sets no bit. A failed record write or marker marks its log failed, and a failed fetch-and-add rejects its append with reason 2 and marks the log failed too. The first failure of a log sets ``fail_report_pending``, and one ``FAILED`` host completion with the replica as reason (replica 0 for a fetch-and-add) is sent on the commit channel when no ``COMMITTED`` completion is waiting. A ``COMMITTED`` completion counts as waiting from the write cycle of its scan until the host queue takes it, so the host sees an advance made before a failure ahead of the ``FAILED`` completion.

A failed log is no longer scanned and does not commit again until a core reset. Later appends of the log are rejected with reason 3, and its records still queued in the replica writer are dropped at the head of the FIFO and their staging freed. Records already granted stream their payload to the end, because the transport expects it. Logs whose mask excludes the failed replica are not affected.

CRC-32C
-------

The CRC is computed once, at ingress, in GF(2) polynomial arithmetic modulo P = 0x1EDC6F41, with the methods of *Finite Field Arithmetic and Implementations*, sections on standard-basis multiplication and on constant multiplication. The matrices are built in the reflected bit order of the interface. Each is a fixed XOR network whose constants are computed by constant functions in the RTL.

A record of N beats B_1 to B_N has k valid bytes in its last beat, with the null lanes zeroed before the CRC. Each beat goes through a 512-to-32 XOR matrix that gives B_i(x) x^32 mod P, pipelined outside the loop. The running remainder starts at the initial value I = 0xFFFFFFFF and is combined with each beat by a multiplication with the constant x^512 mod P, a 32x32 XOR matrix, which is the only logic in the loop:

.. math::

   R_i = R_{i-1} \, x^{512} + B_i(x) \, x^{32} \ \mathrm{mod}\ P

After the last beat R_N is the CRC register of the payload followed by 64 - k zero bytes. The zeros are removed by a multiplication with x^(-8(64-k)) mod P, which exists because P has a constant term. The payload length is a multiple of 4 bytes, so 64 - k = 4j with j from 0 to 15, and the correction is done outside the loop as up to four conditional constant multiplications by x^-32, x^-64, x^-128 and x^-256 mod P, selected by the bits of j. The final inversion follows. The result is stored in the table with the record and inserted as the trailer at each copy, so the trailer also covers the staged data.

Staging ring and bank rule
--------------------------

Staging is a ring of 512 beat positions. Consecutive positions, and thus consecutive beats of a record, alternate banks. Space is allocated in arrival order and reclaimed in order once a record's last write has been read out.

When an ingress write and an egress read want the same bank in one cycle, the read goes first, unless the write has already waited one cycle, in which case the write goes first. The two streams move in opposite bank phases once they have met. For records of an even number of beats each record starts in bank 0, so a write and a read meet on a bank for at most one cycle and then fall into step. The rule does not hold for a record of an odd number of beats. A one-beat record read three times from bank 0 against ingress writes alternating between banks 0 and 1 collides twice, and such a record can cost a cycle at each of its copies. The 256-byte records of the throughput target are four beats.

Send credits
------------

Each replica r has an 8-bit credit counter and a loaded flag in ``lce_wr_arb``. A write to ``CREDIT`` r loads the counter (3 to 255, other values are refused) and sets the flag. Each grant to replica r takes one credit, and every completion of a loaded replica returns one. A grant and a return in the same cycle leave the counter as it was.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - request
     - A0 grant needs
     - A1 grant needs
     - compare
   * - fetch-and-add (replica 0)
     - 3 credits
     - 3 credits
     - its own comparator
   * - record write
     - 1 credit
     - 3 credits
     - ``write_credit_ok`` in A0, ``write_credit_three`` in A1
   * - marker
     - 1 credit
     - 1 credit
     - its own comparator

In A1 record writes and fetch-and-adds leave the last two credits of each replica to markers, so a marker can always leave. The rule is a contract with the transport block, which must approve it outside this project (see *Enkhuizen-LCE interface*, section "Work requests"). The fetch-and-add already needs three credits in A0 so that A1 changes only the record-write compare, and the record-write and marker compares are separate in A0 for the same reason. A credit load below 3 is refused, because with fewer credits no fetch-and-add could be granted in A0 and no record write in A1.

Sizes and rates
---------------

At three replicas a 256-byte record (252 bytes of payload) uses 4 ingress beats, 12 egress beats, 7 work requests (one fetch-and-add, three writes and three markers when each record commits alone) and 7 completions. At the target of one record every 15 cycles the resources are loaded as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - resource
     - use per record
     - load at 15 cycles
   * - payload in
     - 4 beats
     - 27%
   * - payload out
     - 12 beats
     - 80%
   * - work requests
     - 7
     - 47%
   * - transport completions
     - 7
     - 47%
   * - staging banks
     - 16 accesses in 30 bank-cycles
     - 53%

The memories are sized for a 2 µs round trip at full rate. A round trip of 2 µs is about 1,700 cycles of 1.176 ns, or 113 records at 15 cycles each.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - memory
     - held from and to
     - need at 2 µs
   * - staging
     - ingress to the last write read out, one fetch-and-add round trip
     - 452 of 512 beats (29 KB of 32 KB)
   * - reservation table
     - pop to retire, one fetch-and-add round trip
     - 113 of 256 entries
   * - window
     - retire to commit, one write round trip
     - 113 of 128 or 256 slots

A window slot is taken at retire, after the fetch-and-add has completed, and is held for one acknowledgment round trip only. A window of 128 keeps full rate for round trips up to 128 x 15 x 1.176 ns = 2.26 µs, which covers every round trip below 2 µs.

``COMMIT_WINDOW`` is the sizing parameter of ``lce``, passed to ``lce_reserve`` and ``lce_commit``. It may be 128 or 256 and is chosen after the first synthesis from the instance count against the budget. The first synthesis gave 65,474 cells at 256 and 62,206 at 128, so it is 128, the value nearer the budget. The planned size of about 48,000 instances did not count how small ASAP7 cells are: the cell area matches the plan's budget, while the count is about a third higher. The corrected planned size is about 64,000 cells at a window of 128 (63,892 at the size check), and the planning ceiling of the sign-off configuration is separate from it. At 128 a log keeps full rate below a 2 µs acknowledgment round trip. The bitmap macros stay 64x256 at either value.

Floorplan
---------

The outline is an L. Its bounding box is W by H, and a notch of W/3 by 2H/5 is cut from the north-east corner, where the transport engine's retransmission buffer sits. The first estimate is W = 205 µm and H = 225 µm, which gives a notch of 68.3 µm by 90 µm and a south band 135 µm high. H is set by the macro stack on the west side and W by the area budget. The first placement run settles both, and if the macros cannot be packed at 50% utilization the halos and channels are narrowed before the outline grows.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - vertex
     - x, y (µm)
     - corner
   * - 1
     - 0, 0
     - south-west
   * - 2
     - 205, 0
     - south-east
   * - 3
     - 205, 135
     - notch, south-east
   * - 4
     - 136.7, 135
     - elbow
   * - 5
     - 136.7, 225
     - notch, north-west
   * - 6
     - 0, 225
     - north-west

Pin edges
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 27 10 15 20

   * - interface
     - edge
     - pins
     - outside delay
     - clock
   * - append descriptors
     - west
     - 130
     - 590 ps
     - ``clk``
   * - payload in
     - west
     - 579
     - 590 ps
     - ``clk``
   * - host completions
     - west
     - 66
     - 530 ps
     - ``clk``
   * - work requests
     - notch, west side
     - 130
     - 420 ps
     - ``clk``
   * - payload out
     - notch, both sides
     - 579
     - 420 ps
     - ``clk``
   * - transport completions
     - notch, south side
     - 66
     - 420 ps
     - ``clk``
   * - register port
     - south
     - 78
     - 4 ns
     - ``mgmt_clk``
   * - test
     - south
     - 34
     - 4 ns
     - both, in capture and shift
   * - clocks and resets
     - south
     - 4
     -
     -

The outside delays count from the mean clock arrival at the port registers and apply to the ready outputs too. Each input is driven by a BUFx2_ASAP7_75t_R and every output carries 10 fF. The west edge carries 775 pins on 225 µm (0.29 µm a pin), and the two inner edges of the notch 775 pins on 158 µm (0.20 µm a pin).

Macro placement
~~~~~~~~~~~~~~~

Each macro has its pins on one edge on M4 and is placed unrotated (R0) or mirrored about the y axis (MY), in pairs whose pin edges face a shared channel. Halos are 2 µm. Macros block M1 to M4 only, so M5 to M7 route over them.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - group
     - instances
     - place
   * - staging bank 0
     - ``u_staging/u_bank0_*``
     - row of four west of centre in the south band, write bus from the west edge
   * - staging bank 1
     - ``u_staging/u_bank1_*``
     - row of four above bank 0, reaching into the north-west arm
   * - descriptor FIFO and table
     - ``u_desc_fifo/*``, ``u_reserve/*``
     - above bank 1 in the north-west arm, between the descriptor pins and the notch's west side
   * - commit cluster
     - ``u_commit/*``
     - east end of the south band as two mirrored pairs around one channel that holds the scanner, under the transport completion pins

The staging rows stack 176 µm with halos, and a 256x64 macro with halos adds 46 µm, so the west stack needs 222 µm of the 225. The commit cluster is 82.5 µm wide (two 37.25 µm macros with halos and an 8 µm channel), wider than the notch, so it reaches west of the notch line. The elbow, the inner corner of the L, holds the CRC trees, the egress multiplexer with trailer insertion, the work-request arbiter and the transport output registers, about 1,700 µm² of cells, and is kept clear of macros. Its area is counted without the commit cluster. The register block and the synchronizers sit in the south-west corner by the register pins.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7, so V1 appears only at cell pins. The technology LEF gives V1 no enclosure rule, while the DRC deck asks for 5 nm of M1 beyond the cut at both ends (V1.M1.EN.1). The detailed route adds that rule to the database's technology, with a V1 via whose M1 pad reaches 5 nm past the cut for pins too short to give the margin themselves (``flow/cut_rules.tcl``).

The power grid is the M1 followpins and straps on M8 and M9, joined by via stacks, and the block is fed at its M9 pins. Static IR drop must stay within 3% of each rail (21 mV at 0.7 V) at the workload's power, with 2.5 mW for each fakeram_256x128 and 1.5 mW for each other macro, 32 mW in all, as estimates.

The rails alternate VSS and VDD from the core's lower edge, one every 0.27 µm row. M9 straps 0.416 µm wide stand every 4 µm for each net over the whole core, so that each macro channel of about 8 µm has a strap of both nets above its rows. Each rail is joined to every M9 strap of its net by a via stack of one cut a level, and each macro's M4 pins are joined to the M9 straps above them by stacks of four cuts a level, all at a 0.114 µm cut pitch, which keeps the V6 to V8 arrays within the deck's spacing. M8 straps 0.3 µm wide run across the whole outline every 2.16 µm for each net and tie the M9 straps together, so that the current of a bump spreads to the straps that no bump lands on. Each M8 strap is centred on a rail of its own net (VDD on rails 1, 9, 17 and so on, VSS on rails 4, 12, 20, counted from the lower edge), where it joins that rail's via stacks.

The widths follow from the via stacks. A stack's M8 pad is as wide as the M9 strap above it, and an M8 pad 0.5 µm wide or more needs 0.5 µm to the next M8 shape, which would cut the M8 straps off the rails beside them. An M7 pad must also stay within the deck's 640 nm. The M8 straps leave at least 56 nm to the pads of the neighbouring rails' stacks. Over a macro an M8 strap crosses the M4 pin rows of the other net, and the stacks of the pin row under it are left out, which takes about a fifth of each macro's stacks. A rail stack has one cut a level because a stack of four cuts had pads 0.4 µm wide on M2 to M7, against which the router left shorts (run R11). pdngen stops (PDN-0179) when M8 straps share a grid with the rails' stacks, so ``flow/pdn.tcl`` draws the M8 straps after the main grid is built and lets pdngen add only their vias to M9.

A macro stack whose M8 pad reaches within 50 nm of a strap without lying inside a strap of its own net leaves a step or a gap under 40 nm on M8 (run R13). The stage after detailed routing (``flow/grid_repair.tcl``) takes those stacks out, about one in eight of the macros' stacks, and changes no signal wire.

The drop is analysed with the supply brought in as a chip would bring it. Each rail has bumps on a 50 µm grid, with the VSS grid offset from the VDD grid by 25 µm in both directions, and each bump's 16 µm pad lands on the M9 straps of its net beneath it. The feed points, three on each strap under a pad, are written from the power grid by ``flow/power_sources.tcl`` (``make power-sources``). Run R08's grid had no M8 straps in the core, so a strap that no bump reached was fed only through the rails, and the drop was 26.6% on VDD and 56.6% on VSS. In run R11 the M8 straps stopped at the macros, so each channel between macro columns was fed only by the bumps above it, and the drop was 8.9% on VDD and 13.5% on VSS, worst in the channels that no bump of the net reached.

Area budget
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - item
     - area (µm²)
   * - 8 fakeram_256x128, 16.72 x 84.0
     - 11,235
   * - 4 fakeram7_64x256, 33.25 x 46.8
     - 6,224
   * - 2 fakeram_256x64, 16.72 x 42.0
     - 1,404
   * - 2 fakeram7_128x64, 16.72 x 21.6
     - 722
   * - macros with 2 µm halos
     - 25,100
   * - standard cells, 8,000 scan flops at 0.36 and 40,000 others at 0.09
     - 6,500
   * - CRC matrices at XOR2 size (8,160 at 0.13 to 0.16) and a hold buffer on each of 2,470 macro inputs
     - 730
   * - standard cells in all
     - 7,230
   * - free area for the cells at 50% utilization
     - 14,500
   * - L outline needed, and its bounding box (the notch is 2/15 of it)
     - 39,600 and 45,700
   * - L outline at 205 x 225 µm, and its bounding box
     - 39,975 and 46,125

The macro inputs need hold buffers because the hold check at their pins is about 50 ps against about 35 ps of clock-to-output at FF. At 205 x 225 µm the cells take 7,230 of the 14,875 µm² outside macros and halos, a utilization of 48.6%.

Clocking
--------

The core clock enters on the south edge. The clock pins of the 16 macros are taken off the net before the clock tree is built and joined to the register tree after it, so that the tree builder clusters and balances the flops alone. Each macro clock pin is then driven from a nearby leaf of the register tree, and its arrival is timed like any other path. ``mgmt_clk`` also enters on the south edge and drives a small tree in the south-west corner.

Wide register banks that load rarely (64 flops or more with one load enable) are gated through ``lce_clock_gate``, which wraps ICGx1_ASAP7_75t_R. Registers that must update in each cycle are not gated. The test enable of each gate is driven by ``scan_en`` to keep the gates open while the chains shift.

Skew and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~

The uncertainty of 35 ps for setup and 8 ps for hold stays in the constraints after the tree is built, so it holds no allowance for skew, and the skew between two registers is paid out of the slack of the paths between them. The block budgets 10% of the ``clk`` period for it, 117.6 ps at SS, the same share that the derates may charge a port path for the clock delay that launch and capture do not share. Port registers have the tighter bar of the port budgets, which count from the mean arrival and hold each register on a port path within 5% of the period of that mean (58.8 ps). That bar is judged by sign-off on the port registers alone.

The macro clock pins are driven one buffer stage after the leaf nearest to them, so they arrive later than the registers of that leaf, and this helps the setup of their input paths at the cost of hold buffers. Their spread is held to twice the register budget, one share for the tree and one for the extra stage. The insertion delay is held to 588 ps at SS, so that the derates charge a port path at most 10% of the period in all. The management tree is held to the core tree's insertion bar, which keeps the difference between the two trees within half of the 1,176 ps that the crossings allow, and the window of its port registers (500 ps) is its skew bar.

The targets are checked at TT by ``make layout-check``, where the tree is 1.36 times as fast as at SS (run R14, mean arrival 379 and 280 ps for ``clk``, 117 and 85 ps for ``mgmt_clk``). Each arrival is taken midway between the early and the late arrival, as the port budgets take it, with parasitics extracted from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - clock
     - figure
     - bar at SS (ps)
     - target at TT (ps)
   * - ``clk``
     - skew over the registers
     - 117.6
     - 86
   * - ``clk``
     - skew over the 16 macro clock pins
     - 235.2
     - 172
   * - ``clk``
     - largest insertion delay, registers and macros
     - 588
     - 430
   * - ``mgmt_clk``
     - skew over the registers
     - 500
     - 365
   * - ``mgmt_clk``
     - largest insertion delay
     - 588
     - 430

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. A chain holds flops of one clock only. Chains 0 to 14 hold the core flops, about 530 each, and chain 15 holds the management flops. In the RTL ``scan_out`` is tied to zero and ``scan_in`` is unused. After synthesis each flop is replaced by its scan equivalent, and after global placement the chains are stitched by location. Spare flops are stitched into the chain of the clock that drives them. In ``scan_mode`` the reset synchronizers are bypassed so that the resets are controlled from the pins.

Spare cells and the A1 respin
-----------------------------

Spare clusters stand on a staggered grid, with rows 25 µm apart, clusters every 50 µm along a row and alternate rows offset by 25 µm. Every point of the core is then within 25 µm of a cluster in routed (Manhattan) distance. About 40 clusters cover the outline with the macros' edges.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - function
     - count
     - cells
   * - NAND2
     - 4
     - NAND2xp33
   * - NOR2
     - 4
     - NOR2xp33
   * - inverter
     - 4
     - INVx1
   * - XOR2
     - 4
     - XOR2xp5
   * - multiplexer
     - 4
     - AO22x1 with an INVx1 for the select, as the kit has no MUX2
   * - scan flop
     - 2
     - SDFHx1

A cluster takes about 2.6 µm², and 40 clusters about 105 µm², which is 1.4% of the budgeted cell area against a limit of 3%. Spare inputs are tied. Spare flops are clocked by the domain around them and stitched into its chain.

A1 carries two changes, each in fewer than 30 spare gates. No cell is added, moved or resized, the clock tree is unchanged, and no layer below V1 changes.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - change
     - A1 logic
     - provided in A0
   * - record writes leave the last two credits to markers
     - record writes select on a new compare with 3 (``write_credit_three``), and ``write_credit_ok`` keeps its A0 logic
     - separate record-write and marker compares, fetch-and-add already at 3, credit loads below 3 refused
   * - sticky log-overrun flag in ``STATUS`` bit 2
     - one core spare flop (``overrun``), set by the end-of-log rejection, cleared by a core reset or by writing 1, read in ``STATUS`` bit 2
     - ``STATUS`` in the core domain with a read path and a write-one-to-clear strobe, bit 2 reserved, the ``reject_end_of_log`` pulse of ``lce_reserve``

A1 trace
~~~~~~~~

The nets and spare gates of both changes were traced through the synthesized netlist (``build/flow/1_synth.v``), first at commit a2539ad, again after the reject pulse was kept and again for the RTL of commit 9185f03, and then through the routed A0 netlist. Repair adds and removes buffers on the way to the routed netlist, so a signal is followed through buffers and inverters. The credit registers and the bridge registers offer only a QN output, because the scan flops have no other.

The credit change keeps its own nets. For each replica r the record-write compare is ``u_wr_arb.write_credit_ok[r]``, the OR of ``u_wr_arb.write_credit_high[r]`` (credit bits 7 to 2) and ``u_wr_arb.write_credit_low[r]`` (bit 1 or bit 0). Synthesis also uses the two terms inside the credit decrement, so the gates that drive them must not change. How the loads of the compare are mapped depends on the whole netlist. In the synthesis of commit 9185f03 (run R43), ``write_credit_ok[0]`` feeds an OA211 and, inverted, an AND2, both of ``wr_eligible``. ``write_credit_ok[1]`` and ``write_credit_ok[2]`` have no load: the OR of their terms is folded into the replica's eligibility gate, a NAND3 of both inverted terms and the replica-1 select, and an OR3 of both true terms and the inverted replica-2 select. Where a compare has loads, the A1 change builds the complement of ``high | (bit1 & bit0)`` from a NOR2 of the two bit QN nets and a NOR2 of that with the high term, adds an inverter where a load takes the true compare, and moves every load. Where it has none, each AND or OR gate that takes both terms in one polarity gets ``bit1 & bit0`` in place of its low term, from the NOR2 of the two QN nets and, for an inverted input, an inverter. On R43's netlist that is three spare gates for replica 0, two for replica 1 and one for replica 2, six in all. The A1 RTL names the compare ``u_wr_arb.write_credit_three[r]``, keeps it, and leaves ``write_credit_ok`` as it is in A0.

The overrun flag starts from ``reject_end_of_log``, the registered end-of-log reject pulse of ``lce_reserve``. It has no load in A0, so the register and the top-level net carry a keep attribute, and the netlist holds the net as the output of an inverter on the register's QN. The A1 change takes one spare scan flop in the core domain for the sticky bit (``u_bridge.overrun`` in the A1 RTL). The STATUS write decode is the input that the clears of ``FRAMING`` and ``DESCRIPTOR`` share, low for a STATUS write, and a NOR2 of it with the QN of write data bit 2 gives the clear. A NOR2 of the flag's QN and the clear holds the flag, a NOR2 of ``reject_end_of_log`` and the hold term gives the complement of the next value, and a NOR2 of that with the core reset gives the D input ``~rst & (reject_end_of_log | hold)``, so the core reset reaches the flop through that gate. The reset is taken active low from the buffer tree behind the bypass gate of the core reset synchronizer and inverted in one more gate. The read uses the nets that read ``FRAMING`` into bit 1: a NAND2 of the update enable of ``u_bridge.answer_rdata[2]`` and the QN of ``core_state[1]``, a NOR2 of the read decode and the QN of address bit 0, and a NOR2 of the first with the flag's QN. A NAND2 of the two read terms, an inverter on the old D input of ``answer_rdata[2]`` and a NAND2 of both give the new D input, the old one OR the flag on a STATUS read. Only gates of two inputs are used: the inputs of the cluster's AO22 lie so close that the A0 vias of its tie net leave no room for two nets on adjacent pins. The change takes eleven spare gates and one spare flop, twelve spare cells.

A1 layout
~~~~~~~~~

The A1 layout starts from the routed A0 database. The rewire takes for each gate the nearest free spare of its kind, and passes over a spare gate with a trapped input pin. Such a pin keeps its tie net's V1 via (below), and along that via's M2 track, between the pads of the neighbouring pins and the M2 of other nets, no M3 track over the row is free in the A0 route (``flow/a1_spare_access.py``, 28 of the 1,742 spare cells of R43's layout). The inputs of a NAND2 or NOR2 are swapped where each net then reaches its nearest other pin sooner. Only the nets whose pins changed are routed again, and the database, DEF and GDS are written as the A0 final stage writes them. The route runs in a session of its own, read from the DEF, in which every other net is a special net with its wiring as fixed shapes. The V1 vias of A0 on the pins of the changed nets stay, each with the net that its pin now belongs to, because their pads are part of M1. A pin without one gets a new V1 via whose M1 pad lies within the pin, and the router joins the vias from M2 and adds no V1 of its own. A pin with an M2 shape of its own is reached on M2. That router does not check the corner-to-corner rule of M2 and M3 against the held wiring, so each round is checked by the router's own check in the full database within 5 µm of each routed net's pins. A changed net in a marker is routed again in the next round, from the last round's result, and takes the other changed nets of its spare clusters along, since the router does not check the corner rule against them while they are held. A marker with a held net gets a routing blockage over it (widened by 40 nm), and a marker between changed nets alone gets none, since the blockage would take the room of their own pins. Where an M2 corner-spacing or minimum-area marker meets the pad of a kept A0 via, the pad gets back in the next round the M2 that A0's wire had over it (the wire's segments through the via, as wire, and the router's patches at the via), unless that M2 would touch another net. In A0 that M2 had lined the pad up with its neighbours (run R33) or given it its area (run R43). A held net moves only where a round routes it again: a signal net between cells whose M2 or M3 lies within 100 nm of a marker between changed nets that has come back, or that meets a kept pad whose M2 has already been given back. After eight rounds the stage keeps the round with the fewest markers, and those markers are left to the sign-off. The spare check holds each change to fewer than 30 spare cells, finds no cell added, moved or resized, and compares the A0 and A1 GDS on every layer through M1.

Verification
------------

The testbench is a self-checking top-level bench of ``lce``, written from *Enkhuizen-LCE interface* independently of the RTL. Its reference model computes the CRC-32C bit by bit and predicts the records, sequence numbers, work requests, payload with trailers and host completions, and each output transfer is compared with it. The bench models the host DMA, the host completion consumer, the transport with random back-pressure and per-replica in-order completions, and the register master. Each run ends in ``BENCH PASS`` and has a watchdog.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - covers
   * - ``test=workload``
     - 256-byte records to three replicas, steady transport, prints ``FIGURE record_cycles N``, which must be at most 15, and gives the activity for power
   * - ``test=mixed``
     - seeds 1 and 2, masks 001, 011 and 111, payload lengths 4 to 4092, random back-pressure on all ports, random completion order across replicas
   * - ``test=crc``
     - payload lengths 4, 64, 68, 252 and 4092, and the check value 0xE3069283
   * - ``test=limits``
     - credits loaded at 3, window full with host completions held off, staging and table full, end-of-log rejection with later appends in flight, disabled log, failed record write, marker and fetch-and-add
   * - ``test=core_reset``
     - core reset in mid-traffic with stale completions after it, a core reset between the last acknowledgment of a slot and its commit with the slot reused, an access on each port in the first cycle after the reset
   * - ``test=mgmt_reset``
     - management reset in mid-traffic and in mid-access, an access in the first cycle after
   * - ``test=resets``
     - seed 3, both resets at 100 ns, alone and together, from random start states, and a core reset placed in each cycle of a register access into the core
   * - ``test=latency``
     - the nine-cycle rule and the every-third-cycle rule as assertions, and the model counterexamples: a retire waiting on the host queue while its oldest record commits, acknowledgments alternating between replicas across four logs with a bound on each marker, a whole-window advance, and a failed marker behind a waiting commit completion
   * - ``test=regs``
     - register map, reset values, read-only and error cases, then ``config_mask``, ``config_base`` and ``config_unset``: a wider mask and a new ``BASE`` written to a disabled log with appends in flight, both refused and then taken at rest, and a log enabled with mask 0 beside a log of three replicas

A1 is verified by the same bench with an A1 patch, applied to a copy of the bench together with the A1 RTL. The patch adds the A1 rule to the reference model and tests of the credit thresholds and of ``STATUS.OVERRUN`` with its reset effects. The A1 layout is held to two references. The sign-off's RTL comparison proves it against the A1 RTL. Its netlist equivalence check holds it to the A1 netlist, which ``make a1-netlist`` writes: the synthesized A0 netlist with the A1 change added as new cells by the same query that rewires the layout (``flow/a1_rewire.tcl`` with ``LCE_NETLIST``). A synthesis of the A1 RTL with the A0 script (``make a1-synth``) is not used for that check: it maps the rest of the design differently (63,351 cells against A0's 63,892), and against it the next states of 119 CRC registers stayed undecided (run R26).

The message protocol and the commit pipeline are model-checked in Murphi, at the smallest sizes at which requests collide, by ``make model`` outside CI. The message model contains the engine, the three replicas with their in-order completions and credits under both the A0 and the A1 rule, a small window, replica masks, end-of-log rejection and failed completions. It checks that no marker or commit completion comes before the acknowledgments it needs, that the committed sequence only grows, that each descriptor gets one reserved or rejected completion in order, that the completion port is not blocked by the window, the host queue or the credits, and that under the A1 rule a marker can always leave. The pipeline model follows two logs cycle by cycle through the single-port bitmaps and context, with the acknowledgment read-modify-write, the three-cycle scan, the pointer-acknowledged trigger and a wrapping window. It checks that no acknowledgment is lost, that no bit is set for a slot the pointer has passed, that the pointer never passes an unacknowledged slot, that a log advances at most once in three cycles and that no log is left stuck.

RTL freeze
----------

The RTL is frozen at commit 9185f03. A later RTL change needs a reason from a report, a review or a failing test, and its commit message names that reason. The freeze was first at commit 3ad9918, and 9185f03 fixes a log's configuration while its appends are in flight, for the failing runs ``config_mask``, ``config_base`` and ``config_unset``. A1 changes the function, so it is an RTL patch on the frozen RTL together with a layout script on the routed A0 database. The patched RTL is the reference of A1. The A1 netlist must be proved equivalent to it, and the bench must test the new behaviour on it. The patch changes only ``lce``, ``lce_reg_bridge``, ``lce_wr_arb`` and the lint waivers, and adds no logic beyond the spare-gate plan under `A1 trace`_.
