module lce_tb;
  import lce_ref_pkg::*;

  localparam bit [9:0] REG_ID = 10'h000;
  localparam bit [9:0] REG_SCRATCH = 10'h001;
  localparam bit [9:0] REG_CTRL = 10'h010;
  localparam bit [9:0] REG_STATUS = 10'h011;
  localparam bit [9:0] REG_CREDIT = 10'h014;
  localparam bit [9:0] REG_ENABLE = 10'h018;
  localparam bit [9:0] REG_FAILED = 10'h01A;
  localparam bit [31:0] ID_VALUE = 32'h4C43_4530;

  // a reset acts this many cycles after its pin, through the synchronizer and the port registers
  localparam int RESET_SETTLE = 8;
  localparam int MGMT_SETTLE = 5;
  // the clear writes each of the 64 context rows, so the ports cannot open sooner
  localparam int CLEAR_MIN = 60;
  localparam int CLEAR_MAX = 200;
  localparam int CPL_READY_LOW_MAX = 5;
  localparam int CPL_READY_LOW_FAILING_MAX = 12;
  // a longer wait is allowed when it starts within 15 cycles of a completion with the error bit, since a failed
  // write or marker transferred in cycle T has failed its log by T + 15
  localparam int FAILURE_CYCLES = 15;
  localparam int REG_MGMT_CYCLES = 3;
  localparam int REG_CORE_CYCLES = 40;
  localparam int MARKER_LATENCY = 9;
  // COMMIT_WINDOW as built
  localparam int WINDOW = 128;
  localparam real RESET_NS = 100.0;

  string test;
  string next_tests;
  string test_names[$];
  int seed;
  real period_ns;
  longint cycle;
  longint mgmt_cycle;
  int errors;

  logic clk;
  logic mgmt_clk;
  logic rst_n;
  logic mgmt_rst_n;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic dma_desc_valid;
  logic [127:0] dma_desc_data;
  wire dma_desc_ready;
  logic dma_pay_tvalid;
  logic [511:0] dma_pay_tdata;
  logic [63:0] dma_pay_tkeep;
  logic dma_pay_tlast;
  wire dma_pay_tready;
  wire xport_wr_valid;
  wire [127:0] xport_wr_data;
  logic xport_wr_ready;
  wire xport_pay_tvalid;
  wire [511:0] xport_pay_tdata;
  wire [63:0] xport_pay_tkeep;
  wire xport_pay_tlast;
  logic xport_pay_tready;
  logic xport_cpl_valid;
  logic [63:0] xport_cpl_data;
  wire xport_cpl_ready;
  wire host_cpl_valid;
  wire [63:0] host_cpl_data;
  logic host_cpl_ready;
  logic reg_req;
  logic reg_we;
  logic [9:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire reg_err;
  wire [31:0] reg_rdata;

  lce dut (
    .clk(clk),
    .rst_n(rst_n),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dma_desc_valid(dma_desc_valid),
    .dma_desc_data(dma_desc_data),
    .dma_desc_ready(dma_desc_ready),
    .dma_pay_tvalid(dma_pay_tvalid),
    .dma_pay_tdata(dma_pay_tdata),
    .dma_pay_tkeep(dma_pay_tkeep),
    .dma_pay_tlast(dma_pay_tlast),
    .dma_pay_tready(dma_pay_tready),
    .xport_wr_valid(xport_wr_valid),
    .xport_wr_data(xport_wr_data),
    .xport_wr_ready(xport_wr_ready),
    .xport_pay_tvalid(xport_pay_tvalid),
    .xport_pay_tdata(xport_pay_tdata),
    .xport_pay_tkeep(xport_pay_tkeep),
    .xport_pay_tlast(xport_pay_tlast),
    .xport_pay_tready(xport_pay_tready),
    .xport_cpl_valid(xport_cpl_valid),
    .xport_cpl_data(xport_cpl_data),
    .xport_cpl_ready(xport_cpl_ready),
    .host_cpl_valid(host_cpl_valid),
    .host_cpl_data(host_cpl_data),
    .host_cpl_ready(host_cpl_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata)
  );

  lce_model model;

  // verdict

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) $display("BENCH FAIL cycle %0d (%0.3f ns) test %s: %s", cycle, $realtime, test, text);
  endfunction

  function automatic void take_model_errors();
    while (model.errors.size() > 0) fail(model.errors.pop_front());
  endfunction

  task automatic finish_run();
    take_model_errors();
    $display("xport_cpl_ready low for at most %0d cycles with a completion waiting", cpl_ready_low_worst);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  initial begin
    wait (errors > 0);
    repeat (50) @(posedge clk);
    finish_run();
  end

  // clocks

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    mgmt_clk = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    #(1.3 + 0.61 * (seed % 13));
    forever #5.0 mgmt_clk = ~mgmt_clk;
  end

  // bench state

  int wr_ready_pct;
  int pay_ready_pct;
  int host_ready_pct;
  bit pay_hold;
  bit pay_stop;
  bit host_hold;
  int host_credit;
  bit wr_hold;
  bit cpl_alternate;
  int cpl_last;
  int desc_gap_pct;
  int pay_gap_pct;
  int cpl_gap_pct;
  int rtt_min;
  int rtt_max;
  bit hold[REPLICAS];
  int allow[REPLICAS];
  bit hold_write[REPLICAS];
  longint pause_until[REPLICAS];
  longint last_completion[REPLICAS];

  lce_append desc_q[$];
  lce_append desc_now;
  bit desc_on;
  bit desc_taken;
  lce_append pay_list[$];
  bit pay_junk[$];
  int pay_index;
  bit pay_on;
  bit pay_taken;
  bit pay_blocked;
  bit pay_spare_beat;

  // one queue in issue order, searched per replica, because Verilator loses class handles in arrays of queues
  lce_request outstanding[$];
  bit [63:0] tail[bit [47:0]];
  lce_request cpl_now;
  bit cpl_on;
  bit cpl_taken;
  int rule_opcode[$];
  int rule_log[$];
  int rule_number[$];
  int rule_replica[$];

  bit core_known;
  bit mgmt_known;
  int core_low;
  longint since_fall;
  longint release_cycle;
  bit inputs_closed;
  bit outputs_idle;
  bit abandoning;
  bit start_requested;
  bit clearing;
  bit cpl_ready_seen;
  bit pay_ready_seen;
  bit engine_up;
  int cpl_ready_low;
  int cpl_ready_low_worst;
  longint failure_seen;
  int mgmt_low;
  bit ack_last;

  bit wr_waiting;
  bit [127:0] wr_waiting_data;
  bit pay_waiting;
  bit [576:0] pay_waiting_data;
  bit host_waiting;
  bit [63:0] host_waiting_data;

  int latency_log;
  longint latency_ack;
  int latency_worst;
  int latency_cases;
  bit third_rule;
  longint marker_change[LOGS];
  int marker_last[LOGS];

  bit commit_watch;
  int commit_bound;
  int commit_worst;
  int commit_worst_of[LOGS];
  int commit_stalled_of[LOGS];
  int commit_stalled;
  int due_log[$];
  int due_value[$];
  longint due_cycle[$];
  int due_stalled[$];

  int seq_log;
  int seq_replica[$];
  int seq_value[$];
  int host_log;
  int host_kind[$];
  int host_reason[$];
  int host_value[$];
  int queue_room;
  int failed_rejects[LOGS];

  longint desc_accepted;
  longint pay_beats_in;
  longint faa_issued;
  longint wr_seen;
  longint writes_of[LOGS];
  longint markers_of[LOGS];
  longint faas_of[LOGS];

  bit reg_busy;
  int reg_slack;
  int reg_last_cycles;
  real reg_done_time;

  // transport

  function automatic int rule_match(int opcode, int log, int number, int replica);
    foreach (rule_opcode[i])
      if (rule_opcode[i] == opcode && rule_log[i] == log && (rule_number[i] < 0 || rule_number[i] == number)
          && (rule_replica[i] < 0 || rule_replica[i] == replica)) begin
        rule_opcode.delete(i);
        rule_log.delete(i);
        rule_number.delete(i);
        rule_replica.delete(i);
        return 1;
      end
    return 0;
  endfunction

  function automatic void fail_request(int opcode, int log, int number, int replica);
    rule_opcode.push_back(opcode);
    rule_log.push_back(log);
    rule_number.push_back(number);
    rule_replica.push_back(replica);
  endfunction

  function automatic void watch_wr();
    lce_request request;
    bit [127:0] data = xport_wr_data;
    if (!(xport_wr_valid && xport_wr_ready)) return;
    wr_seen++;
    request = new;
    request.opcode = data[3:0];
    request.replica = data[5:4];
    request.id = data[23:8];
    request.length = data[36:24];
    request.address = data[87:40];
    request.immediate = data[119:88];
    request.log = request.id[13:8];
    request.stale = abandoning;
    request.due = cycle + $urandom_range(rtt_max, rtt_min);
    if (request.replica >= REPLICAS) begin
      if (!abandoning) fail($sformatf("work request 0x%032h to replica 3", data));
      return;
    end
    if (request.opcode == OP_FAA) begin
      if (!tail.exists(request.address)) tail[request.address] = 0;
      request.result = tail[request.address][31:0];
      tail[request.address] += 64'(request.immediate);
    end
    if (!abandoning) begin
      if (data[7:6] != 0 || data[39:37] != 0 || data[127:120] != 0)
        fail($sformatf("work request 0x%032h has reserved bits set", data));
      model.take_credit(request.replica, request.opcode);
      case (request.opcode)
        OP_FAA: begin
          faa_issued++;
          request.record = model.on_faa(request);
          if (request.record != null)
            request.error = rule_match(OP_FAA, request.record.log, int'(faas_of[request.record.log]++), 0);
        end
        OP_WRITE: begin
          if (request.log == seq_log) begin
            seq_replica.push_back(request.replica);
            seq_value.push_back(int'(request.immediate));
          end
          request.write = model.on_write(request);
          if (request.write != null) begin
            request.log = request.write.record.log;
            writes_of[request.log]++;
            request.error = rule_match(OP_WRITE, request.log, request.write.record.seq, request.replica);
          end
        end
        OP_MARKER: begin
          model.on_marker(request);
          markers_of[request.log]++;
          request.error = rule_match(OP_MARKER, request.log, request.immediate, request.replica);
          if (third_rule && int'(request.immediate) != marker_last[request.log]) begin
            if (cycle - marker_change[request.log] < 3)
              fail($sformatf("log %0d committed sequence moves to %0d %0d cycles after its last change", request.log,
                             request.immediate, cycle - marker_change[request.log]));
            marker_change[request.log] = cycle;
            marker_last[request.log] = request.immediate;
          end
        end
        default: fail($sformatf("work request 0x%032h with opcode %0d", data, request.opcode));
      endcase
    end
    outstanding.push_back(request);
  endfunction

  function automatic void watch_marker_latency();
    if (latency_ack < 0 || !xport_wr_valid || xport_wr_data[3:0] != 4'(OP_MARKER) || xport_wr_data[21:16] != 6'(latency_log))
      return;
    if (cycle - latency_ack > MARKER_LATENCY)
      fail($sformatf("log %0d marker %0d cycles after its last acknowledgment", latency_log, cycle - latency_ack));
    if (int'(cycle - latency_ack) > latency_worst) latency_worst = int'(cycle - latency_ack);
    latency_cases++;
    latency_ack = -1;
  endfunction

  // a waiting commit is charged with each cycle in which the work request port is stalled, a replica has no free
  // credit or the host port holds a completion back
  function automatic bit commit_stall();
    for (int r = 0; r < REPLICAS; r++) if (model.loaded[r] - model.outstanding[r] < 1) return 1;
    return !xport_wr_ready || (host_cpl_valid && !host_cpl_ready);
  endfunction

  function automatic void watch_commit_due();
    int log = xport_wr_data[21:16];
    int latency;
    if (xport_wr_valid && xport_wr_data[3:0] == 4'(OP_MARKER))
      for (int i = due_log.size() - 1; i >= 0; i--)
        if (due_log[i] == log && due_value[i] <= int'(xport_wr_data[119:88])) begin
          latency = int'(cycle - due_cycle[i]);
          if (latency > commit_worst) commit_worst = latency;
          if (due_stalled[i] > commit_stalled) commit_stalled = due_stalled[i];
          if (latency - due_stalled[i] > commit_worst_of[log] - commit_stalled_of[log]) begin
            commit_worst_of[log] = latency;
            commit_stalled_of[log] = due_stalled[i];
          end
          due_log.delete(i);
          due_value.delete(i);
          due_cycle.delete(i);
          due_stalled.delete(i);
        end
    if (commit_stall()) foreach (due_stalled[i]) due_stalled[i]++;
  endfunction

  function automatic void watch_payload_out();
    if (!(xport_pay_tvalid && xport_pay_tready) || abandoning) return;
    model.on_payload(xport_pay_tdata, xport_pay_tkeep, xport_pay_tlast);
  endfunction

  function automatic int head_of(int replica);
    foreach (outstanding[i]) if (outstanding[i].replica == replica) return i;
    return -1;
  endfunction

  function automatic int count_of(int replica);
    int count = 0;
    foreach (outstanding[i]) if (outstanding[i].replica == replica) count++;
    return count;
  endfunction

  function automatic bit last_paid(int replica);
    for (int i = outstanding.size() - 1; i >= 0; i--)
      if (outstanding[i].replica == replica) return outstanding[i].write == null || outstanding[i].write.paid;
    return 1;
  endfunction

  function automatic bit eligible(lce_request request, int replica);
    if (request.due > cycle || cycle < pause_until[replica]) return 0;
    // a failure arrives well after the acknowledgments ahead of it, so that their commits are not a race
    if (request.error && cycle < last_completion[replica] + 20) return 0;
    if (hold[replica] && allow[replica] == 0) return 0;
    if (request.opcode == OP_WRITE && !request.stale && hold_write[replica]) return 0;
    if (request.write != null && !request.write.paid) return 0;
    return 1;
  endfunction

  function automatic void watch_completion();
    lce_request request = cpl_now;
    cpl_taken = xport_cpl_valid && xport_cpl_ready;
    if (!cpl_taken) return;
    if (inputs_closed) fail("transport completion accepted while the core is in reset");
    if (request.error) pause_until[request.replica] = cycle + 50;
    if (xport_cpl_data[18]) failure_seen = cycle;
    last_completion[request.replica] = cycle;
    if (request.stale) return;
    model.return_credit(request.replica);
    case (request.opcode)
      OP_FAA: begin
        if (request.record != null) model.on_faa_done(request.record, request.error, request.result);
      end
      OP_WRITE: begin
        if (request.write != null) begin
          int acked = model.prefix[request.log];
          model.on_write_done(request.write, request.error);
          if (commit_watch && model.prefix[request.log] > acked) begin
            due_log.push_back(request.log);
            due_value.push_back(model.prefix[request.log]);
            due_cycle.push_back(cycle);
            due_stalled.push_back(0);
          end
          if (request.log == latency_log && !request.error) latency_ack = cycle;
        end
      end
      OP_MARKER: model.on_marker_done(request.log, request.replica, request.error);
      default: ;
    endcase
  endfunction

  function automatic void drive_completion();
    int choices[$];
    int replica;
    bit [63:0] data;
    choices.delete();
    if (cpl_taken) cpl_on = 0;
    if (!cpl_on && $urandom_range(99) >= cpl_gap_pct) begin
      for (int r = 0; r < REPLICAS; r++)
        if (head_of(r) >= 0 && eligible(outstanding[head_of(r)], r)) choices.push_back(r);
      if (cpl_alternate && choices.size() > 1)
        foreach (choices[i])
          if (choices[i] == cpl_last) begin
            choices.delete(i);
            break;
          end
      if (choices.size() > 0) begin
        replica = choices[$urandom_range(choices.size() - 1)];
        cpl_last = replica;
        cpl_now = outstanding[head_of(replica)];
        outstanding.delete(head_of(replica));
        cpl_on = 1;
        if (hold[replica] && allow[replica] > 0) allow[replica]--;
      end
    end
    data = {$urandom, $urandom};
    if (cpl_on) begin
      data[18:0] = {cpl_now.error, 2'(cpl_now.replica), cpl_now.id};
      if (cpl_now.opcode == OP_FAA) data[63:32] = cpl_now.result;
    end
    xport_cpl_valid <= cpl_on;
    xport_cpl_data <= data;
  endfunction

  // host side

  // while the host is held, host_credit completions may still be taken
  function automatic void watch_host();
    bit taken = host_cpl_valid && host_cpl_ready;
    if (taken && host_hold && host_credit > 0) host_credit--;
    host_cpl_ready <= host_hold ? host_credit > 0 : $urandom_range(99) < host_ready_pct;
    if (!taken || abandoning) return;
    if (host_cpl_data[3:0] == 4'(KIND_REJECTED) && host_cpl_data[5:4] == 2'(REASON_FAILED))
      failed_rejects[host_cpl_data[11:6]]++;
    if (int'(host_cpl_data[11:6]) == host_log) begin
      host_kind.push_back(int'(host_cpl_data[3:0]));
      host_reason.push_back(int'(host_cpl_data[5:4]));
      host_value.push_back(int'(host_cpl_data[63:32]));
    end
    model.on_host(host_cpl_data);
  endfunction

  function automatic void watch_descriptor();
    desc_taken = dma_desc_valid && dma_desc_ready;
    if (!desc_taken) return;
    if (inputs_closed) fail("descriptor accepted while the core is in reset");
    if (!start_requested) fail("descriptor accepted before START");
    desc_accepted++;
    pay_list.push_back(desc_now);
    pay_junk.push_back(abandoning);
    if (!abandoning) model.on_descriptor(desc_now);
  endfunction

  function automatic void drive_descriptor();
    bit [127:0] data;
    if (desc_taken) desc_on = 0;
    if (!desc_on && desc_q.size() > 0 && $urandom_range(99) >= desc_gap_pct) begin
      desc_now = desc_q.pop_front();
      desc_on = 1;
    end
    dma_desc_valid <= desc_on;
    data = {$urandom, $urandom, $urandom, $urandom};
    if (desc_on) data = desc_now.descriptor();
    dma_desc_data <= data;
  endfunction

  function automatic void watch_payload_in();
    pay_taken = dma_pay_tvalid && dma_pay_tready;
    if (!pay_taken) return;
    pay_beats_in++;
    if (inputs_closed) fail("payload accepted while the core is in reset");
    // the ready output is registered, so one beat after the faulty one may still be taken and dropped
    if (pay_blocked && pay_spare_beat) pay_spare_beat = 0;
    else if (pay_blocked) fail("payload accepted after a framing error");
    if (!pay_junk[0] && pay_index == pay_list[0].bad_beat) begin
      pay_blocked = 1;
      pay_spare_beat = 1;
    end
  endfunction

  function automatic void drive_payload();
    bit [511:0] data;
    bit [63:0] keep;
    bit last;
    if (pay_taken) begin
      pay_on = 0;
      pay_index++;
      if (pay_index == pay_list[0].beats()) begin
        void'(pay_list.pop_front());
        void'(pay_junk.pop_front());
        pay_index = 0;
      end
    end
    if (!pay_on && pay_list.size() > 0 && !pay_stop && $urandom_range(99) >= pay_gap_pct) pay_on = 1;
    if (pay_on) begin
      pay_list[0].beat_in(pay_index, data, keep, last);
    end else begin
      for (int i = 0; i < 16; i++) data[32 * i +: 32] = $urandom;
      keep = {$urandom, $urandom};
      last = 1'($urandom);
    end
    dma_pay_tvalid <= pay_on;
    dma_pay_tdata <= data;
    dma_pay_tkeep <= keep;
    dma_pay_tlast <= last;
  endfunction

  // core reset and port rules

  function automatic void abandon_traffic();
    lce_append junk;
    model.reset();
    start_requested = 0;
    abandoning = 1;
    engine_up = 0;
    latency_ack = -1;
    for (int i = outstanding.size() - 1; i >= 0; i--)
      if (outstanding[i].write != null && !outstanding[i].write.paid) outstanding.delete(i);
    foreach (outstanding[i]) outstanding[i].stale = 1;
    for (int r = 0; r < REPLICAS; r++) begin
      hold[r] = 0;
      allow[r] = 0;
      hold_write[r] = 0;
    end
    if (cpl_on) cpl_now.stale = 1;
    desc_q.delete();
    if (desc_on && !desc_taken) desc_on = 0;
    foreach (pay_junk[i]) pay_junk[i] = 1;
    junk = new(0, 132, 0);
    pay_list.push_back(junk);
    pay_junk.push_back(1);
    pay_blocked = 0;
    rule_opcode.delete();
    rule_log.delete();
    rule_number.delete();
    rule_replica.delete();
    due_log.delete();
    due_value.delete();
    due_cycle.delete();
    due_stalled.delete();
  endfunction

  function automatic void watch_core_reset();
    since_fall++;
    if (!rst_n) begin
      if (core_low == 0) begin
        abandon_traffic();
        since_fall = 0;
      end
      core_low++;
      clearing = 0;
      if (core_low >= RESET_SETTLE) begin
        core_known = 1;
        inputs_closed = 1;
        outputs_idle = 1;
      end
      return;
    end
    if (core_low > 0) begin
      release_cycle = cycle;
      clearing = 1;
      cpl_ready_seen = 0;
      pay_ready_seen = 0;
      inputs_closed = 0;
    end
    core_low = 0;
    if (clearing) begin
      if (xport_cpl_ready && !cpl_ready_seen) begin
        cpl_ready_seen = 1;
        if (cycle - release_cycle < CLEAR_MIN)
          fail($sformatf("xport_cpl_ready high %0d cycles after the core reset, before the memories can be clear",
                         cycle - release_cycle));
      end
      if (dma_pay_tready && !pay_ready_seen) begin
        pay_ready_seen = 1;
        if (cycle - release_cycle < CLEAR_MIN)
          fail($sformatf("dma_pay_tready high %0d cycles after the core reset, before the memories can be clear",
                         cycle - release_cycle));
      end
      if (cpl_ready_seen && pay_ready_seen) begin
        clearing = 0;
        engine_up = 1;
        cpl_ready_low = 0;
      end else if (cycle - release_cycle > CLEAR_MAX) begin
        fail("the ports stay closed after the core reset");
        clearing = 0;
      end
    end
  endfunction

  function automatic void watch_port_rules();
    if (inputs_closed && (dma_desc_ready || dma_pay_tready || xport_cpl_ready))
      fail($sformatf("ready in core reset: descriptor %0d payload %0d completion %0d", dma_desc_ready, dma_pay_tready,
                     xport_cpl_ready));
    if (dma_desc_ready && !start_requested && since_fall >= RESET_SETTLE) fail("dma_desc_ready high before START");
    if (outputs_idle && (xport_wr_valid || xport_pay_tvalid || host_cpl_valid))
      fail($sformatf("output valid after the core reset: work request %0d payload %0d host %0d", xport_wr_valid,
                     xport_pay_tvalid, host_cpl_valid));
    if (engine_up) begin
      cpl_ready_low = xport_cpl_valid && !xport_cpl_ready ? cpl_ready_low + 1 : 0;
      if (cpl_ready_low > cpl_ready_low_worst) cpl_ready_low_worst = cpl_ready_low;
      if (cpl_ready_low == CPL_READY_LOW_FAILING_MAX + 1)
        fail($sformatf("xport_cpl_ready low for more than %0d cycles with a completion waiting", CPL_READY_LOW_FAILING_MAX));
      if (cpl_ready_low == CPL_READY_LOW_MAX + 1 && cycle - cpl_ready_low >= failure_seen + FAILURE_CYCLES)
        fail($sformatf("xport_cpl_ready low for more than %0d cycles with a completion waiting and no log failing",
                       CPL_READY_LOW_MAX));
    end
    if (since_fall >= RESET_SETTLE && rst_n && !abandoning) begin
      if ($isunknown({dma_desc_ready, dma_pay_tready, xport_wr_valid, xport_pay_tvalid, xport_cpl_ready, host_cpl_valid}))
        fail("control output unknown");
      if (xport_wr_valid && $isunknown(xport_wr_data)) fail("work request unknown");
      if (xport_pay_tvalid && $isunknown({xport_pay_tdata, xport_pay_tkeep, xport_pay_tlast})) fail("payload unknown");
      if (host_cpl_valid && $isunknown(host_cpl_data)) fail("host completion unknown");
      if (wr_waiting && !(xport_wr_valid && xport_wr_data == wr_waiting_data)) fail("work request withdrawn before it was taken");
      if (pay_waiting && !(xport_pay_tvalid && {xport_pay_tdata, xport_pay_tkeep, xport_pay_tlast} == pay_waiting_data))
        fail("payload beat withdrawn before it was taken");
      if (host_waiting && !(host_cpl_valid && host_cpl_data == host_waiting_data))
        fail("host completion withdrawn before it was taken");
    end
    wr_waiting = xport_wr_valid && !xport_wr_ready && rst_n;
    wr_waiting_data = xport_wr_data;
    pay_waiting = xport_pay_tvalid && !xport_pay_tready && rst_n;
    pay_waiting_data = {xport_pay_tdata, xport_pay_tkeep, xport_pay_tlast};
    host_waiting = host_cpl_valid && !host_cpl_ready && rst_n;
    host_waiting_data = host_cpl_data;
  endfunction

  bit trace;

  function automatic void trace_transfers();
    if (xport_wr_valid && xport_wr_ready) $display("trace %0d wr %032h", cycle, xport_wr_data);
    if (xport_pay_tvalid && xport_pay_tready) $display("trace %0d pay keep %016h last %0d", cycle, xport_pay_tkeep, xport_pay_tlast);
    if (host_cpl_valid && host_cpl_ready) $display("trace %0d host %016h", cycle, host_cpl_data);
    if (xport_cpl_valid && xport_cpl_ready) $display("trace %0d cpl %016h", cycle, xport_cpl_data);
    if (dma_desc_valid && dma_desc_ready) $display("trace %0d desc %032h", cycle, dma_desc_data);
    if (dma_pay_tvalid && dma_pay_tready) $display("trace %0d in keep %016h last %0d", cycle, dma_pay_tkeep, dma_pay_tlast);
  endfunction

  // an input reaches the engine a cycle after its transfer, so outputs of the same edge are judged first
  // core outputs are neither judged nor taken as transfers until the core reset has acted once, because a netlist
  // starts from random flop values
  always @(posedge clk) begin
    cycle++;
    if (trace) trace_transfers();
    model.cycle = cycle;
    model.tick();
    if (core_known) begin
      watch_port_rules();
      watch_marker_latency();
      watch_commit_due();
      watch_wr();
      watch_payload_out();
      watch_host();
      watch_descriptor();
      watch_payload_in();
      watch_completion();
    end
    watch_core_reset();
    xport_wr_ready <= !wr_hold && $urandom_range(99) < wr_ready_pct;
    xport_pay_tready <= !pay_hold && $urandom_range(99) < pay_ready_pct;
    drive_descriptor();
    drive_payload();
    drive_completion();
    scan_in <= 16'($urandom);
    take_model_errors();
  end

  // register port

  // the register port is judged only once the management reset has acted
  always @(posedge mgmt_clk) begin
    mgmt_cycle++;
    mgmt_low = mgmt_rst_n ? 0 : mgmt_low + 1;
    if (mgmt_low > MGMT_SETTLE) mgmt_known = 1;
    if (mgmt_known) begin
      if (reg_ack && !reg_req && (mgmt_low == 0 || mgmt_low > MGMT_SETTLE)) fail("reg_ack with no access");
      if (reg_ack && ack_last) fail("reg_ack longer than one cycle");
      if (reg_ack && mgmt_low > MGMT_SETTLE) fail("reg_ack in management reset");
      if (mgmt_low == 0 && $isunknown(reg_ack)) fail("reg_ack unknown");
    end
    ack_last = mgmt_known && reg_ack;
  end

  task automatic reg_access(input bit write, input bit [9:0] address, input bit [31:0] data, input bit now,
                            output bit [31:0] value, output bit error, output bit done);
    int limit = address <= REG_SCRATCH ? REG_MGMT_CYCLES : REG_CORE_CYCLES;
    int waited = 0;
    while (reg_busy) @(posedge mgmt_clk);
    reg_busy = 1;
    // drive 1 ns after the edge: Verilator runs a nonblocking assignment of a task as a blocking one
    if (!now) begin
      @(posedge mgmt_clk);
      #1.0;
    end
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    value = 0;
    error = 0;
    done = 0;
    forever begin
      @(posedge mgmt_clk);
      waited++;
      if (reg_ack) begin
        value = reg_rdata;
        error = reg_err;
        done = 1;
        reg_done_time = $realtime;
        break;
      end
      if (!mgmt_rst_n) break;
      if (waited > limit + reg_slack) begin
        fail($sformatf("register access to 0x%03h not answered in %0d cycles", address, limit + reg_slack));
        break;
      end
    end
    #1.0;
    reg_req = 0;
    reg_we = 1'($urandom);
    reg_addr = 10'($urandom);
    reg_wdata = $urandom;
    if (done && error && value != 0) fail($sformatf("read data 0x%08h with reg_err from 0x%03h", value, address));
    reg_last_cycles = waited;
    reg_busy = 0;
  endtask

  task automatic reg_write(input bit [9:0] address, input bit [31:0] data, input bit refused = 0);
    bit [31:0] value;
    bit error;
    bit done;
    reg_access(1, address, data, 0, value, error, done);
    if (!done) fail($sformatf("write to 0x%03h abandoned", address));
    else if (error != refused)
      fail($sformatf("write of 0x%08h to 0x%03h ends with reg_err %0d, expected %0d", data, address, error, refused));
  endtask

  task automatic reg_read(input bit [9:0] address, output bit [31:0] value, input bit refused = 0);
    bit error;
    bit done;
    reg_access(0, address, 0, 0, value, error, done);
    if (!done) fail($sformatf("read of 0x%03h abandoned", address));
    else if (error != refused) fail($sformatf("read of 0x%03h ends with reg_err %0d, expected %0d", address, error, refused));
  endtask

  task automatic reg_expect(input bit [9:0] address, input bit [31:0] expected);
    bit [31:0] value;
    reg_read(address, value);
    if (value != expected) fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  function automatic bit [9:0] log_reg(int log, int offset);
    return 10'(10'h200 + 4 * log + offset);
  endfunction

  // engine set-up

  task automatic wait_ready();
    bit [31:0] value;
    bit error;
    bit done;
    int tries = 0;
    do begin
      reg_access(0, REG_STATUS, 0, 0, value, error, done);
      tries++;
      if (tries > 60) begin
        fail("STATUS not readable after reset");
        return;
      end
    end while (!done || error);
    if (value != 1) fail($sformatf("STATUS reads 0x%08h after reset, expected READY alone", value));
  endtask

  task automatic set_log(int log, bit [47:0] base, bit [31:0] size, bit [2:0] mask);
    reg_write(log_reg(log, 0), base[31:0]);
    reg_write(log_reg(log, 1), {13'h0, mask, base[47:32]});
    reg_write(log_reg(log, 2), size);
    model.configure(log, base, size, mask);
  endtask

  // a write that the model cannot decide may go either way, and the model follows what the engine did
  task automatic config_write(int log, int field, bit [31:0] data);
    string fields[4] = '{"BASE_LO", "BASE_HI", "SIZE", "COMMIT"};
    int expected = model.config_outcome(log, field, data);
    string state = model.config_state(log);
    int outcome;
    bit [31:0] value;
    bit error;
    bit done;
    bit [47:0] base = model.base[log];
    bit [31:0] size = model.size[log];
    bit [2:0] mask = model.mask[log];
    reg_access(1, log_reg(log, field), data, 0, value, error, done);
    outcome = model.config_outcome(log, field, data);
    if (outcome != expected) outcome = CONFIG_EITHER;
    if (!done) begin
      fail($sformatf("write to %s of log %0d abandoned", fields[field], log));
      return;
    end
    if (outcome == CONFIG_REFUSED && !error)
      fail($sformatf("write of 0x%08h to %s of log %0d taken, expected reg_err (%s)", data, fields[field], log, state));
    if (outcome == CONFIG_ACCEPTED && error)
      fail($sformatf("write of 0x%08h to %s of log %0d ends with reg_err (%s)", data, fields[field], log, state));
    if (error) return;
    case (field)
      0: base[31:0] = data;
      1: {mask, base[47:32]} = data[18:0];
      default: size = data;
    endcase
    model.configure(log, base, size, mask);
  endtask

  function automatic bit [47:0] log_base(int log);
    bit [47:0] base;
    base[47:40] = 8'(8'h40 + log);
    base[39:32] = 8'($urandom);
    base[31:0] = $urandom_range(3) == 0 ? 32'hFFFF_F000 + 32'($urandom_range(60)) * 64 : $urandom & ~32'h3F;
    return base;
  endfunction

  task automatic set_enables(bit [63:0] logs);
    reg_write(REG_ENABLE, logs[31:0]);
    reg_write(REG_ENABLE + 1, logs[63:32]);
    for (int log = 0; log < LOGS; log++) model.set_enable(log, logs[log]);
  endtask

  task automatic load_credits(int first, int second, int third);
    int counts[3] = '{first, second, third};
    for (int r = 0; r < REPLICAS; r++) begin
      reg_write(REG_CREDIT + 10'(r), counts[r]);
      model.load_credits(r, counts[r]);
    end
  endtask

  task automatic start_engine();
    start_requested = 1;
    abandoning = 0;
    outputs_idle = 0;
    reg_write(REG_CTRL, 1);
  endtask

  int log_list[$];

  task automatic bring_up(int logs[$], bit [2:0] masks[$], int credit);
    bit [63:0] enable = 0;
    log_list = logs;
    foreach (logs[i]) begin
      set_log(logs[i], log_base(logs[i]), 32'h4000_0000, masks[i % masks.size()]);
      enable[logs[i]] = 1;
      tail[model.base[logs[i]]] = 64'($urandom_range(7)) << 32 | 64'($urandom_range(1000)) * 4;
    end
    set_enables(enable);
    load_credits(credit, credit, credit);
    start_engine();
  endtask

  task automatic power_up();
    rst_n = 0;
    mgmt_rst_n = 0;
    #(150.0);
    mgmt_rst_n = 1;
    #(period_ns * 0.37);
    rst_n = 1;
    wait_ready();
  endtask

  // traffic

  function automatic int random_length(int largest);
    int special[18] = '{4, 8, 56, 60, 64, 68, 120, 124, 128, 132, 188, 252, 256, 4028, 4032, 4036, 4088, 4092};
    int pick = $urandom_range(99);
    int length;
    if (pick < 25) length = special[$urandom_range(17)];
    else if (pick < 75) length = 4 * $urandom_range(32, 1);
    else length = 4 * $urandom_range(largest / 4, 1);
    return length > largest ? largest : length;
  endfunction

  function automatic lce_append append(int log, int length);
    lce_append record = new(log, length, 16'($urandom));
    desc_q.push_back(record);
    return record;
  endfunction

  function automatic void appends(int count, int largest);
    repeat (count) void'(append(log_list[$urandom_range(log_list.size() - 1)], random_length(largest)));
  endfunction

  function automatic bit traffic_idle();
    if (desc_q.size() > 0 || desc_on || pay_list.size() > 0 || cpl_on || model.busy()) return 0;
    if (xport_wr_valid || xport_pay_tvalid || host_cpl_valid) return 0;
    if (outstanding.size() > 0) return 0;
    return 1;
  endfunction

  task automatic drain(int limit);
    int quiet = 0;
    int waited = 0;
    string problem;
    while (quiet < 60) begin
      @(posedge clk);
      waited++;
      quiet = traffic_idle() ? quiet + 1 : 0;
      if (waited > limit) begin
        problem = model.idle_problem();
        fail($sformatf("traffic does not drain in %0d cycles: %s (descriptors %0d, payloads %0d, requests %0d %0d %0d)",
                       limit, problem == "" ? "engine silent" : problem, desc_q.size(), pay_list.size(),
                       count_of(0), count_of(1), count_of(2)));
        return;
      end
    end
    problem = model.idle_problem();
    if (problem != "") fail(problem);
  endtask

  task automatic check_at_rest();
    bit [63:0] failed = 0;
    foreach (log_list[i]) reg_expect(log_reg(log_list[i], 3), model.committed[log_list[i]]);
    for (int r = 0; r < REPLICAS; r++)
      reg_expect(REG_CREDIT + 10'(r), model.loaded[r] == 0 ? 0 : 32'h100 | model.loaded[r]);
    for (int log = 0; log < LOGS; log++) failed[log] = model.failed[log];
    reg_expect(REG_FAILED, failed[31:0]);
    reg_expect(REG_FAILED + 1, failed[63:32]);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic core_reset(real length);
    #(period_ns * $urandom_range(99) / 100.0);
    rst_n = 0;
    #(length);
    rst_n = 1;
  endtask

  task automatic mgmt_reset(real length);
    #(0.1 * $urandom_range(99));
    mgmt_rst_n = 0;
    #(length);
    mgmt_rst_n = 1;
  endtask

  task automatic wait_stale(int limit);
    int waited = 0;
    while (cpl_on || outstanding.size() > 0 || pay_list.size() > 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail("stale completions or flushed payload not taken after the core reset");
        return;
      end
    end
  endtask

  task automatic recover_core(int logs[$], bit [2:0] masks[$], int credit);
    wait_ready();
    reg_expect(REG_CTRL, 0);
    wait_stale(4000);
    for (int r = 0; r < REPLICAS; r++) reg_expect(REG_CREDIT + 10'(r), 0);
    reg_expect(REG_ENABLE, 0);
    bring_up(logs, masks, credit);
  endtask

  function automatic void set_traffic(int ready_pct, int gap_pct, int low, int high);
    wr_ready_pct = ready_pct;
    pay_ready_pct = ready_pct;
    host_ready_pct = ready_pct;
    desc_gap_pct = gap_pct;
    pay_gap_pct = gap_pct;
    cpl_gap_pct = gap_pct;
    rtt_min = low;
    rtt_max = high;
  endfunction

  // tests

  task automatic test_workload();
    int steady_first = 150;
    int steady_last = 450;
    real cycles_per_record;
    set_traffic(100, 0, 200, 200);
    power_up();
    bring_up('{1, 6, 11, 20, 33, 40, 52, 63}, '{3'b111}, 255);
    for (int i = 0; i < steady_last + 60; i++) void'(append(log_list[i % log_list.size()], 252));
    while (model.records_out <= steady_last) begin
      @(posedge clk);
      if (cycle > 60000) begin
        fail($sformatf("workload stalls after %0d records", model.records_out));
        return;
      end
    end
    cycles_per_record = real'(model.record_out_cycle[steady_last] - model.record_out_cycle[steady_first])
                        / real'(steady_last - steady_first);
    $display("FIGURE record_cycles %0.2f", cycles_per_record);
    $display("FIGURE steady_start_ns %0.1f", period_ns * model.record_out_cycle[steady_first]);
    $display("FIGURE steady_end_ns %0.1f", period_ns * model.record_out_cycle[steady_last]);
    drain(20000);
    check_at_rest();
  endtask

  bit reading;

  task automatic commit_reader();
    bit [31:0] value;
    bit error;
    bit done;
    int log;
    int low;
    while (reading) begin
      log = log_list[$urandom_range(log_list.size() - 1)];
      low = model.committed[log];
      reg_access(0, log_reg(log, 3), 0, 0, value, error, done);
      if (error || int'(value) < low || int'(value) > model.prefix[log])
        fail($sformatf("COMMIT of log %0d reads %0d (reg_err %0d) with %0d committed and %0d acknowledged", log, value,
                       error, low, model.prefix[log]));
      repeat ($urandom_range(30)) @(posedge mgmt_clk);
    end
  endtask

  task automatic test_mixed();
    int credit[5] = '{3, 5, 16, 64, 255};
    set_traffic($urandom_range(85, 50), $urandom_range(40, 10), 4, $urandom_range(400, 60));
    power_up();
    bring_up('{0, 5, 9, 17, 31, 32, 45, 58, 62, 63}, '{3'b001, 3'b011, 3'b111, 3'b101}, 255);
    load_credits(credit[$urandom_range(4)], credit[$urandom_range(4)], credit[$urandom_range(4)]);
    reading = 1;
    fork
      commit_reader();
    join_none
    appends(300, 4092);
    drain(300000);
    set_traffic(95, 5, 1, 40);
    load_credits(255, 255, 255);
    appends(250, 512);
    drain(100000);
    set_traffic(40, 50, 1, 600);
    load_credits(credit[$urandom_range(4)], credit[$urandom_range(4)], credit[$urandom_range(4)]);
    appends(100, 1024);
    drain(200000);
    reading = 0;
    wait (!reg_busy);
    check_at_rest();
  endtask

  task automatic test_crc();
    int lengths[$] = '{4, 64, 68, 252, 4092, 8, 60, 124, 128, 132, 188, 192, 196, 1020, 2048, 4088};
    lce_append record;
    string problem = crc32c_self_test();
    if (problem != "") fail({"reference CRC-32C wrong on ", problem});
    set_traffic(100, 0, 20, 20);
    power_up();
    bring_up('{3, 44}, '{3'b111, 3'b001}, 255);
    foreach (lengths[i]) void'(append(3, lengths[i]));
    record = append(44, 252);
    foreach (record.payload[i]) record.payload[i] = 0;
    record.crc = crc32c(record.payload);
    record = append(44, 4092);
    foreach (record.payload[i]) record.payload[i] = 8'hFF;
    record.crc = crc32c(record.payload);
    drain(40000);
    set_traffic(60, 20, 5, 60);
    foreach (lengths[i]) void'(append(44, lengths[i]));
    drain(40000);
    check_at_rest();
  endtask

  task automatic wait_requests(int replica, int count, int limit);
    int waited = 0;
    while (count_of(replica) < count || !last_paid(replica)) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("replica %0d never holds %0d requests", replica, count));
        return;
      end
    end
  endtask

  task automatic wait_faa_settled(int limit);
    int waited = 0;
    while (model.faa_q.size() > 0 || model.take_q.size() > 0 || desc_q.size() > 0 || desc_on) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail("fetch-and-adds do not settle");
        return;
      end
    end
  endtask

  task automatic test_limits();
    int held;
    int failures = 0;
    longint accepted;
    longint issued;
    longint beats;
    lce_append record;
    bit [31:0] value;
    set_traffic(100, 0, 10, 40);
    power_up();
    bring_up('{2, 7, 12, 22, 27, 36, 41, 50, 55, 60}, '{3'b011, 3'b111, 3'b001, 3'b111, 3'b011, 3'b111, 3'b111, 3'b011, 3'b001, 3'b101}, 255);

    // credits at the minimum
    load_credits(3, 3, 3);
    set_traffic(80, 10, 5, 60);
    appends(40, 600);
    drain(40000);
    check_at_rest();

    // window full, host completions held
    load_credits(255, 255, 255);
    set_traffic(100, 0, 5, 20);
    hold[1] = 1;
    host_hold = 1;
    issued = writes_of[2];
    repeat (200) void'(append(2, 4 * $urandom_range(15, 1)));
    wait_faa_settled(20000);
    wait_cycles(300);
    host_hold = 0;
    wait_cycles(3000);
    held = int'(writes_of[2] - issued) / 2;
    $display("window test: %0d of 200 records written with replica 1 silent", held);
    if (held == 128 && model.window != 256) model.window = 128;
    else if (held == 200 && model.window != 128) model.window = 256;
    else fail($sformatf("%0d records written with replica 1 silent, expected the window (128) or all 200", held));
    hold[1] = 0;
    drain(40000);
    check_at_rest();

    // staging full
    pay_hold = 1;
    beats = pay_beats_in;
    repeat (12) void'(append(7, 4092));
    wait_cycles(3000);
    $display("staging test: %0d payload beats taken with the egress stopped", pay_beats_in - beats);
    // the port register and its skid entry may hold two beats beyond the 512 of staging
    if (pay_beats_in - beats < 512 || pay_beats_in - beats > 514)
      fail($sformatf("check staging_full: %0d payload beats taken with the egress stopped, expected 512 to 514",
                     pay_beats_in - beats));
    pay_hold = 0;
    drain(40000);

    // staging bank rule against one-beat reads
    // the writer reads each one-beat record three times from one bank while the payload comes in
    hold[0] = 1;
    hold_write = '{1, 1, 1};
    repeat (120) void'(append(22, 60));
    for (int waited = 0; pay_list.size() > 0 && waited < 3000; waited++) @(posedge clk);
    pay_stop = 1;
    repeat (2) void'(append(7, 4092));
    wait_cycles(100);
    beats = pay_beats_in;
    hold[0] = 0;
    for (int waited = 0; !(xport_pay_tvalid && xport_pay_tready) && waited < 3000; waited++) @(posedge clk);
    pay_stop = 0;
    begin
      longint start = cycle;
      for (int waited = 0; pay_beats_in - beats < 128 && waited < 3000; waited++) @(posedge clk);
      $display("check bank_rule: 128 payload beats in %0d cycles against one-beat reads", cycle - start);
      // a regression bound 10% above the 400 cycles that the RTL takes, which needs about 495 when the read
      // always goes first
      if (cycle - start > 440)
        fail($sformatf("check bank_rule: 128 payload beats take %0d cycles against one-beat reads, above 440", cycle - start));
    end
    hold_write = '{0, 0, 0};
    drain(20000);

    // table and descriptor queue full
    load_credits(255, 3, 255);
    hold[1] = 1;
    accepted = desc_accepted;
    issued = faa_issued;
    repeat (420) void'(append(2, 4 * $urandom_range(15, 1)));
    wait_cycles(4000);
    $display("table test: %0d descriptors taken, %0d fetch-and-adds", desc_accepted - accepted, faa_issued - issued);
    if (desc_accepted - accepted - (faa_issued - issued) > 130)
      fail($sformatf("%0d descriptors held before the reservation unit, above 128",
                     desc_accepted - accepted - (faa_issued - issued)));
    hold[1] = 0;
    drain(60000);
    load_credits(255, 255, 255);
    check_at_rest();

    // end of log with later appends in flight
    set_log_size(27, 1000);
    held = model.reserved_seen[27];
    for (int i = 0; i < 10; i++) begin
      void'(append(27, 252));
      void'(append(22, random_length(300)));
    end
    drain(20000);
    if (model.reserved_seen[27] - held != 3)
      fail($sformatf("log 27 reserved %0d appends of 256 bytes in 1000", model.reserved_seen[27] - held));

    // disabled log, and a log disabled with appends queued
    repeat (3) void'(append(30, 64));
    load_credits(6, 255, 255);
    hold[0] = 1;
    repeat (12) void'(append(36, 128));
    wait_cycles(400);
    model.begin_disable(36);
    reg_write(REG_ENABLE + 1, model_enables_high() & ~(32'h1 << (36 - 32)));
    model.set_enable(36, 0);
    hold[0] = 0;
    drain(20000);
    load_credits(255, 255, 255);

    // failed record write
    held = model.next_seq[41];
    fail_request(OP_WRITE, 41, held + 2, 1);
    hold_write[1] = 1;
    repeat (5) void'(append(41, 96));
    wait_faa_settled(5000);
    wait_cycles(50);
    hold_write[1] = 0;
    drain(20000);
    if (model.committed[41] != held + 2) fail($sformatf("log 41 commits %0d records of 5 around a failed write", model.committed[41] - held));
    reg_expect(log_reg(41, 3), held + 2);
    repeat (2) void'(append(41, 96));
    drain(20000);

    // failed marker while a later record is in flight
    held = model.next_seq[50];
    fail_request(OP_MARKER, 50, held + 1, 1);
    hold[1] = 1;
    issued = markers_of[50];
    void'(append(50, 64));
    wait_requests(1, 1, 3000);
    allow[1] = 1;
    while (markers_of[50] < issued + 2) @(posedge clk);
    void'(append(50, 64));
    wait_requests(1, 2, 3000);
    wait_cycles(100);
    hold[1] = 0;
    drain(20000);
    if (model.committed[50] != held + 1) fail($sformatf("log 50 commits %0d records of 2 around a failed marker", model.committed[50] - held));
    reg_expect(log_reg(50, 3), held + 1);
    void'(append(50, 64));
    drain(20000);

    // failed fetch-and-add
    fail_request(OP_FAA, 55, -1, 0);
    void'(append(55, 200));
    drain(20000);
    void'(append(55, 200));
    void'(append(60, 200));
    drain(20000);
    reg_read(REG_FAILED + 1, value);
    if (value != (32'h1 << (41 - 32) | 32'h1 << (50 - 32) | 32'h1 << (55 - 32)))
      fail($sformatf("FAILED1 reads 0x%08h", value));

    // failed fetch-and-add while write completions of replicas 1 and 2 arrive
    // the FAILED completion must give replica 0, not the replica of the completions around it
    add_log(20, 3'b111);
    host_log = 20;
    host_kind.delete();
    host_reason.delete();
    host_value.delete();
    hold_write = '{0, 1, 1};
    repeat (10) void'(append(7, 64));
    wait_requests(1, 10, 3000);
    wait_requests(2, 10, 3000);
    wait_replica_idle(0, 3000);
    fail_request(OP_FAA, 20, -1, 0);
    void'(append(20, 200));
    for (int waited = 0; !model.failed[20] && waited < 3000; waited++) @(posedge clk);
    hold_write = '{0, 0, 0};
    drain(20000);
    foreach (host_kind[i])
      if (host_kind[i] == KIND_FAILED) begin
        failures++;
        if (host_reason[i] != 0)
          fail($sformatf("check faa_fail_cause: log 20 FAILED with replica %0d after a failed fetch-and-add", host_reason[i]));
      end
    if (failures != 1) fail($sformatf("check faa_fail_cause: log 20 has %0d FAILED completions, expected 1", failures));
    else $display("check faa_fail_cause: log 20 FAILED with replica 0 while replicas 1 and 2 complete");
    host_log = -1;
    check_at_rest();
  endtask

  function automatic bit [31:0] model_enables_high();
    bit [31:0] value = 0;
    for (int log = 32; log < LOGS; log++) value[log - 32] = model.enabled[log];
    return value;
  endfunction

  task automatic set_log_size(int log, bit [31:0] size);
    bit [63:0] enable = 0;
    for (int i = 0; i < LOGS; i++) enable[i] = model.enabled[i];
    enable[log] = 0;
    set_enables(enable);
    reg_write(log_reg(log, 2), size);
    model.configure(log, model.base[log], size, model.mask[log]);
    tail[model.base[log]] = 0;
    enable[log] = 1;
    set_enables(enable);
  endtask

  task automatic reset_mid_traffic(int logs[$], bit [2:0] masks[$]);
    lce_append record;
    bit [31:0] value;
    bit error;
    bit done;
    int waited = 0;
    while (!(dma_pay_tvalid && pay_index > 0 && count_of(1) > 2) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    fork
      core_reset(RESET_NS + $urandom_range(60));
    join_none
    wait (!rst_n);
    wait_cycles(RESET_SETTLE + 1);
    record = append(logs[0], 200);
    wait (rst_n);
    reg_access(0, REG_CTRL, 0, 1, value, error, done);
    if (!error) fail("CTRL readable while the core memories are cleared");
    recover_core(logs, masks, 40);
  endtask

  task automatic test_core_reset();
    int logs[$] = '{4, 8, 15, 23, 42, 61};
    bit [2:0] masks[$] = '{3'b111, 3'b011, 3'b001};
    set_traffic(75, 20, 20, 200);
    power_up();
    bring_up(logs, masks, 40);

    // reset in mid-traffic, then restart
    appends(90, 1500);
    reset_mid_traffic(logs, masks);
    appends(60, 600);
    drain(60000);
    check_at_rest();

    // reset between the last acknowledgment of slot 0 and its commit, then reuse of the slot
    set_traffic(100, 0, 10, 10);
    core_reset(RESET_NS);
    recover_core(logs, masks, 40);
    for (int offset = 0; offset <= 10; offset++) begin
      hold_write = '{1, 1, 1};
      void'(append(4, 64 + 4 * offset));
      wait_requests(2, 1, 3000);
      wait_cycles(150);
      hold_write = '{0, 0, 1};
      wait_cycles(40);
      if (offset == 10) break;
      latency_ack = -1;
      latency_log = 4;
      hold_write[2] = 0;
      while (latency_ack < 0) @(posedge clk);
      latency_log = -1;
      latency_ack = -1;
      wait_cycles(offset);
      core_reset(RESET_NS);
      recover_core(logs, masks, 40);
    end
    hold_write = '{0, 0, 0};
    drain(5000);
    check_at_rest();
  endtask

  task automatic test_framing();
    int logs[$] = '{4, 8, 15, 23, 42, 61};
    bit [2:0] masks[$] = '{3'b111, 3'b011, 3'b001};
    lce_append bad;
    set_traffic(80, 10, 10, 80);
    power_up();
    bring_up(logs, masks, 40);
    appends(30, 600);
    drain(30000);

    // each kind of framing error, cleared by a core reset
    for (int kind = 1; kind <= 3; kind++) begin
      appends(10, 300);
      bad = append(15, 256 + 4 * $urandom_range(40));
      bad.bad_kind = kind;
      bad.bad_beat = kind == 1 ? $urandom_range(bad.beats() - 2) : bad.beats() - 1;
      appends(5, 300);
      while (!pay_blocked) @(posedge clk);
      wait_cycles(2000);
      reg_expect(REG_STATUS, 32'h3);
      reg_write(REG_STATUS, 32'h2);
      reg_expect(REG_STATUS, 32'h1);
      if (model.write_q.size() > 0 || model.pay_q.size() > 0) fail("records before the framing error not written");
      core_reset(RESET_NS + 20);
      recover_core(logs, masks, 40);
      reg_expect(REG_STATUS, 32'h1);
      appends(20, 600);
      drain(40000);
      check_at_rest();
    end
  endtask

  task automatic test_logs();
    int logs[$];
    bit [2:0] masks[$];
    bit [2:0] choice[4] = '{3'b001, 3'b011, 3'b101, 3'b111};
    bit [63:0] enable;
    int replicas[$];
    int kind[LOGS];
    set_traffic(80, 10, 5, 120);
    power_up();
    for (int log = 0; log < LOGS; log++) begin
      logs.push_back(log);
      kind[log] = $urandom_range(2);
    end

    // every log fails once in each pass, by a write, a marker or a fetch-and-add, with a few left whole
    for (int pass = 0; pass < 2; pass++) begin
      masks.delete();
      for (int log = 0; log < LOGS; log++) masks.push_back(choice[$urandom_range(3)]);
      if (pass == 0) bring_up(logs, masks, 255);
      else begin
        core_reset(RESET_NS);
        recover_core(logs, masks, 255);
      end
      for (int log = 0; log < LOGS; log++) begin
        replicas.delete();
        for (int r = 0; r < REPLICAS; r++) if (model.mask[log][r]) replicas.push_back(r);
        kind[log] = (kind[log] + 1 + pass) % 3;
        if ($urandom_range(9) == 0) continue;
        case (kind[log])
          0: fail_request(OP_WRITE, log, 2, replicas[$urandom_range(replicas.size() - 1)]);
          1: fail_request(OP_MARKER, log, 3, replicas[$urandom_range(replicas.size() - 1)]);
          default: fail_request(OP_FAA, log, 2, 0);
        endcase
      end
      for (int log = 0; log < LOGS; log++) faas_of[log] = 0;
      for (int round = 0; round < 3; round++) begin
        logs.shuffle();
        foreach (logs[i]) void'(append(logs[i], random_length(400)));
      end
      drain(100000);
      check_at_rest();
      foreach (logs[i]) void'(append(logs[i], random_length(200)));
      drain(60000);
      check_at_rest();
    end

    // half of the logs disabled after a core reset
    core_reset(RESET_NS);
    recover_core(logs, masks, 255);
    enable = {$urandom, $urandom};
    set_enables(enable);
    reg_expect(REG_ENABLE, enable[31:0]);
    reg_expect(REG_ENABLE + 1, enable[63:32]);
    foreach (logs[i]) void'(append(logs[i], random_length(200)));
    drain(60000);
    check_at_rest();

    // failed fetch-and-add on every log
    core_reset(RESET_NS);
    recover_core(logs, masks, 255);
    for (int log = 0; log < LOGS; log++) begin
      faas_of[log] = 0;
      failed_rejects[log] = 0;
      fail_request(OP_FAA, log, 0, 0);
    end
    foreach (logs[i]) void'(append(logs[i], random_length(200)));
    drain(20000);
    foreach (logs[i]) void'(append(logs[i], random_length(200)));
    drain(20000);
    for (int log = 0; log < LOGS; log++)
      if (failed_rejects[log] != 1)
        fail($sformatf("check failed_faa_rejects: log %0d has %0d appends rejected as from a failed log, expected 1", log,
                       failed_rejects[log]));
    $display("check failed_faa_rejects: 64 logs");
    check_at_rest();
  endtask

  task automatic test_mgmt_reset();
    bit [31:0] value;
    bit error;
    bit done;
    bit [31:0] old_size;
    bit [31:0] new_size;
    longint earlier;
    set_traffic(85, 10, 20, 150);
    power_up();
    bring_up('{3, 10, 19, 35, 47, 56}, '{3'b111, 3'b001, 3'b011}, 255);
    set_log(24, log_base(24), 32'h1000, 3'b111);
    appends(160, 800);
    wait_cycles(500);
    for (int round = 0; round < 6; round++) begin
      reg_write(REG_SCRATCH, 32'hC0DE_0000 + round);
      old_size = model.size[24];
      new_size = 32'h2000 + 32'(round) * 64;
      fork
        begin
          case (round % 3)
            0: reg_access(1, log_reg(24, 2), new_size, 0, value, error, done);
            1: reg_access(0, log_reg(10, 3), 0, 0, value, error, done);
            default: reg_access(1, REG_SCRATCH, 32'hFFFF_FFFF, 0, value, error, done);
          endcase
        end
        begin
          repeat (round % 3 == 2 ? 1 : 1 + round) @(posedge mgmt_clk);
          earlier = wr_seen;
          mgmt_reset(RESET_NS + 10 * $urandom_range(10));
        end
      join
      reg_slack = 4;
      reg_access(0, REG_SCRATCH, 0, 1, value, error, done);
      reg_slack = 0;
      if (!done || error || value != 0) fail($sformatf("SCRATCH reads 0x%08h (reg_err %0d) right after the management reset", value, error));
      if (model.busy() && wr_seen == earlier) fail("the core stops during a management reset");
      reg_expect(REG_ID, ID_VALUE);
      reg_read(log_reg(24, 2), value);
      if (value != old_size && value != new_size)
        fail($sformatf("SIZE of log 24 reads 0x%08h after an abandoned write, neither 0x%08h nor 0x%08h", value, old_size, new_size));
      model.configure(24, model.base[24], value, model.mask[24]);
      if (round == 2) appends(80, 800);
      wait_cycles($urandom_range(400, 50));
    end
    drain(80000);
    reg_expect(REG_ENABLE, 32'h1 << 3 | 32'h1 << 10 | 32'h1 << 19);
    reg_expect(REG_ENABLE + 1, 32'h1 << (35 - 32) | 32'h1 << (47 - 32) | 32'h1 << (56 - 32));
    reg_expect(log_reg(19, 0), model.base[19][31:0]);
    reg_expect(log_reg(19, 1), {13'h0, model.mask[19], model.base[19][47:32]});
    reg_expect(log_reg(19, 2), model.size[19]);
    reg_expect(REG_CTRL, 1);
    check_at_rest();
    appends(30, 400);
    drain(30000);
    check_at_rest();
  endtask

  task automatic test_resets();
    int logs[$];
    bit [2:0] masks[$];
    bit [31:0] value;
    bit error;
    bit done;
    bit [31:0] scratch;
    int length;
    int modes[$] = '{0, 1, 2, 0, 1, 2};
    set_traffic(80, 15, 10, 200);
    power_up();
    logs = '{1, 13, 26, 39, 51};
    masks = '{3'b111, 3'b011, 3'b001, 3'b101, 3'b111};
    bring_up(logs, masks, 32);
    modes.shuffle();

    // each reset at its minimum length, alone and together, from random states
    foreach (modes[i]) begin
      scratch = $urandom;
      reg_write(REG_SCRATCH, scratch);
      appends($urandom_range(60, 10), 2000);
      wait_cycles($urandom_range(2000, 10));
      case (modes[i])
        0: core_reset(RESET_NS);
        1: mgmt_reset(RESET_NS);
        default: fork
          core_reset(RESET_NS);
          mgmt_reset(RESET_NS);
        join
      endcase
      if (modes[i] != 0) begin
        reg_slack = 4;
        reg_access(0, REG_SCRATCH, 0, 1, value, error, done);
        reg_slack = 0;
        if (!done || error || value != 0) fail($sformatf("SCRATCH reads 0x%08h after the management reset", value));
      end else begin
        reg_expect(REG_SCRATCH, scratch);
      end
      if (modes[i] != 1) begin
        masks.shuffle();
        recover_core(logs, masks, 3 + $urandom_range(60));
      end
      appends(20, 600);
      drain(60000);
      check_at_rest();
    end

    // a core reset in each cycle of a register access into the core
    reg_access(0, log_reg(13, 2), 0, 0, value, error, done);
    length = reg_last_cycles;
    $display("core register access takes %0d management cycles", length);
    logs = '{1, 13};
    for (int step = 0; step <= 2 * length + 2; step++) begin
      real fall;
      fork
        reg_access(step % 2, step % 2 == 0 ? log_reg(13, 2) : REG_ENABLE, 32'h0000_2002, 0, value, error, done);
        begin
          @(posedge mgmt_clk);
          #(5.0 * step + 0.01 * $urandom_range(99));
          fall = $realtime;
          rst_n = 0;
          #(RESET_NS);
          rst_n = 1;
        end
      join
      if (!done) fail("register access abandoned by a core reset");
      if (done && !error && fall < reg_done_time - 50.0)
        fail($sformatf("register access ends without reg_err %0.1f ns after a core reset", reg_done_time - fall));
      recover_core(logs, masks, 16);
      appends(4, 300);
      drain(20000);
    end

    // a management reset in each cycle of a register access into the core
    for (int step = 0; step <= length + 1; step++) begin
      fork
        reg_access(0, log_reg(13, 3), 0, 0, value, error, done);
        begin
          @(posedge mgmt_clk);
          #(10.0 * step + 0.01 * $urandom_range(99));
          mgmt_rst_n = 0;
          #(RESET_NS);
          mgmt_rst_n = 1;
        end
      join
      reg_slack = 4;
      reg_access(0, log_reg(13, 2), 0, 1, value, error, done);
      reg_slack = 0;
      if (!done || error || value != model.size[13]) fail($sformatf("SIZE reads 0x%08h (reg_err %0d) after a management reset", value, error));
    end
    check_at_rest();
  endtask

  // directed cases

  function automatic int replica_count(int log);
    return $countones(model.mask[log]);
  endfunction

  function automatic int small_length();
    return 4 * $urandom_range(15, 1);
  endfunction

  task automatic add_log(int log, bit [2:0] mask);
    bit [63:0] enable = 0;
    set_log(log, log_base(log), 32'h4000_0000, mask);
    for (int i = 0; i < LOGS; i++) enable[i] = model.enabled[i];
    enable[log] = 1;
    set_enables(enable);
    log_list.push_back(log);
  endtask

  task automatic wait_replica_idle(int replica, int limit);
    int waited = 0;
    while (count_of(replica) > 0 || (cpl_on && cpl_now.replica == replica)) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("replica %0d still has %0d requests outstanding", replica, count_of(replica)));
        return;
      end
    end
  endtask

  task automatic wait_host_quiet(int limit);
    int quiet = 0;
    int waited = 0;
    while (quiet < 30) begin
      @(posedge clk);
      quiet = host_cpl_valid || model.host_q.size() > 0 ? 0 : quiet + 1;
      if (++waited > limit) begin
        fail("host completions do not settle");
        return;
      end
    end
  endtask

  task automatic wait_writes(int log, longint count, int limit);
    int waited = 0;
    while (writes_of[log] < count) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("log %0d issues %0d record writes of %0d", log, writes_of[log], count));
        return;
      end
    end
  endtask

  // the filler log has replicas 0 and 1, and its writes to replica 1 are held so that it commits nothing while
  // replica 0 still returns the fetch-and-adds of other logs
  task automatic measure_host_queue(int log);
    longint written = writes_of[log];
    wait_host_quiet(3000);
    hold_write[1] = 1;
    host_hold = 1;
    host_credit = 0;
    repeat (16) void'(append(log, small_length()));
    wait_cycles(400);
    queue_room = int'(writes_of[log] - written) / replica_count(log);
    $display("host queue: %0d retires fit with host_cpl_ready low", queue_room);
    if (queue_room < 8 || queue_room > 12)
      fail($sformatf("%0d retires fit with the host stalled, expected the eight-entry queue and its output register",
                     queue_room));
    host_hold = 0;
    hold_write[1] = 0;
    drain(5000);
  endtask

  task automatic fill_host_queue(int log);
    longint written = writes_of[log];
    wait_host_quiet(3000);
    hold_write[1] = 1;
    host_hold = 1;
    host_credit = 0;
    repeat (queue_room) void'(append(log, small_length()));
    wait_writes(log, written + queue_room * replica_count(log), 3000);
    wait_cycles(30);
  endtask

  // retire waiting on a stale context read
  task automatic stale_context_case(int log, int filler);
    int first = model.next_seq[log];
    longint markers = markers_of[log];
    longint written;
    string text;
    seq_log = log;
    seq_replica.delete();
    seq_value.delete();
    hold_write[2] = 1;
    repeat (2) void'(append(log, small_length()));
    wait_requests(2, 2, 3000);
    wait_replica_idle(0, 3000);
    wait_replica_idle(1, 3000);
    fill_host_queue(filler);

    written = writes_of[log];
    void'(append(log, small_length()));
    wait_faa_settled(3000);
    wait_cycles(60);
    if (writes_of[log] != written) fail("check rule2_stale_context: the third record retires into a full host queue");

    hold[2] = 1;
    allow[2] = 1;
    hold_write[2] = 0;
    wait_cycles(100);
    if (markers_of[log] - markers != 3)
      fail($sformatf("check rule2_stale_context: %0d markers while the retire waits, expected the 3 of one advance",
                     markers_of[log] - markers));
    host_hold = 0;
    hold[2] = 0;
    hold_write[1] = 0;
    drain(5000);

    for (int r = 0; r < REPLICAS; r++) begin
      int next = first;
      text = "";
      foreach (seq_replica[i])
        if (seq_replica[i] == r) begin
          text = {text, $sformatf(" %0d", seq_value[i])};
          if (seq_value[i] != next) fail($sformatf("check rule2_stale_context: log %0d replica %0d writes sequence%s", log, r, text));
          next = seq_value[i] + 1;
        end
      if (next != first + 3)
        fail($sformatf("check rule2_stale_context: log %0d replica %0d writes sequence%s, expected %0d to %0d", log, r,
                       text, first, first + 2));
    end
    $display("check rule2_stale_context: log %0d writes sequence%s to every replica", log, text);
    seq_log = -1;
  endtask

  // acknowledgments alternating between replicas 1 and 2
  // replica 0 is left free because it also returns the fetch-and-adds
  // with N logs of three replicas pending, a marker may come up to 8 N + 8 cycles after the acknowledgment that
  // completes its record, and each stalled cycle of the ports or credits adds one to that
  task automatic starved_scan_case(int logs[$], int rounds);
    int acks = 2 * rounds * logs.size();
    foreach (logs[i])
      if (replica_count(logs[i]) != 3)
        fail($sformatf("check scan_starved: log %0d has %0d replicas, the bound needs three", logs[i], replica_count(logs[i])));
    hold_write = '{0, 1, 1};
    for (int round = 0; round < rounds; round++) foreach (logs[i]) void'(append(logs[i], small_length()));
    wait_requests(1, rounds * logs.size(), 6000);
    wait_requests(2, rounds * logs.size(), 6000);
    wait_replica_idle(0, 3000);

    // every reservation has reached the host, so no retire competes with a commit for the host queue
    wait_host_quiet(3000);
    wr_hold = 0;
    wr_ready_pct = 100;
    host_hold = 0;
    host_ready_pct = 100;
    cpl_gap_pct = 0;
    cpl_alternate = 1;
    commit_watch = 1;
    commit_worst = 0;
    commit_stalled = 0;
    foreach (logs[i]) begin
      commit_worst_of[logs[i]] = 0;
      commit_stalled_of[logs[i]] = 0;
    end
    commit_bound = 8 * logs.size() + 8;
    hold_write = '{0, 0, 0};
    drain(6000);

    if (due_log.size() > 0)
      fail($sformatf("check scan_starved: log %0d never commits its first %0d records", due_log[0], due_value[0]));
    $display("check scan_starved: %0d acknowledgments over %0d logs, marker at most %0d cycles after the acknowledgment that completes it, at most %0d stalled cycles (bound %0d = 8 N + 8 at N = %0d)",
             acks, logs.size(), commit_worst, commit_stalled, commit_bound, logs.size());
    foreach (logs[i])
      if (commit_worst_of[logs[i]] - commit_stalled_of[logs[i]] > commit_bound)
        fail($sformatf("check scan_starved: log %0d marker %0d cycles after the acknowledgment that completes its record, %0d of them stalled, above the bound of %0d (8 N + 8 at N = %0d)",
                       logs[i], commit_worst_of[logs[i]], commit_stalled_of[logs[i]], commit_bound, logs.size()));
    commit_watch = 0;
    cpl_alternate = 0;
    due_log.delete();
    due_value.delete();
    due_cycle.delete();
    due_stalled.delete();
  endtask

  // one scan over the whole window
  // only replica 1 is held because replica 0 also returns the fetch-and-adds
  task automatic full_window_case(int log, int window);
    longint written = writes_of[log];
    longint markers = markers_of[log];
    int copies = replica_count(log);
    int advances;
    int last = 0;
    int step = 0;
    host_log = log;
    host_kind.delete();
    host_value.delete();
    wait_host_quiet(3000);

    // a full window, and all but the queue's worth of its reservations taken by the host
    hold_write[1] = 1;
    host_hold = 1;
    host_credit = window - queue_room;
    repeat (window + 2) void'(append(log, small_length()));
    wait_faa_settled(20000);
    wait_cycles(200);
    if (writes_of[log] - written != copies * window)
      fail($sformatf("check rule4_full_window: %0d records of log %0d written with none acknowledged, expected the window of %0d",
                     (writes_of[log] - written) / copies, log, window));

    // the two oldest records are acknowledged one at a time while the commit completions wait in the full queue,
    // and each advance made before the scanner stops frees one slot
    hold[1] = 1;
    hold_write[1] = 0;
    repeat (2) begin
      allow[1] = 1;
      wait_cycles(100);
    end
    advances = int'(markers_of[log] - markers) / copies;
    if (advances < 1 || advances > 2)
      fail($sformatf("check rule4_full_window: %0d advances for the two oldest records with the host stalled", advances));

    // each free entry goes to a waiting retire ahead of the commit completions, one entry at a time because
    // retires come at most every fourth cycle
    written = writes_of[log];
    repeat (advances) begin
      host_credit = 1;
      wait_cycles(60);
    end
    if (writes_of[log] - written != copies * advances)
      fail("check rule4_full_window: the waiting retires do not go ahead of the commit completions");

    // every acknowledgment arrives while xport_wr_ready is low
    wr_hold = 1;
    hold[1] = 0;
    for (int r = 0; r < REPLICAS; r++) wait_replica_idle(r, 6000);
    wait_cycles(30);
    wr_hold = 0;
    host_hold = 0;
    drain(10000);

    // the next record takes the pointer slot, and one acknowledgment of it commits nothing
    markers = markers_of[log];
    hold_write[1] = 1;
    void'(append(log, small_length()));
    wait_requests(1, 1, 3000);
    wait_replica_idle(0, 3000);
    wait_cycles(60);
    if (markers_of[log] != markers) fail("check rule4_full_window: a marker before the record's second acknowledgment");
    hold_write[1] = 0;
    drain(5000);

    foreach (host_kind[i])
      if (host_kind[i] == KIND_COMMITTED) begin
        if (host_value[i] <= last) fail($sformatf("check rule4_full_window: log %0d commits %0d after %0d", log, host_value[i], last));
        if (last > 0 && host_value[i] - last > step) step = host_value[i] - last;
        last = host_value[i];
      end
    if (step != window)
      fail($sformatf("check rule4_full_window: log %0d advances at most %0d records at once, never the window of %0d", log,
                     step, window));
    $display("check rule4_full_window: log %0d committed %0d, largest advance %0d records, %0d advances made with the host stalled",
             log, last, step, advances);
    host_log = -1;
  endtask

  // marker failure while its commit completion waits
  task automatic failed_marker_case(int log, int filler);
    int value = model.next_seq[log] + 1;
    int committed_at = -1;
    int failed_at = -1;
    host_log = log;
    host_kind.delete();
    host_value.delete();
    hold_write[2] = 1;
    void'(append(log, 64));
    wait_requests(2, 1, 3000);
    wait_replica_idle(0, 3000);
    fill_host_queue(filler);
    fail_request(OP_MARKER, log, value, 0);
    hold_write[2] = 0;
    for (int waited = 0; !model.failed[log]; waited++) begin
      @(posedge clk);
      if (waited > 3000) begin
        fail($sformatf("log %0d marker failure never completes", log));
        break;
      end
    end
    wait_cycles(60);
    host_hold = 0;
    hold_write[1] = 0;
    drain(5000);
    foreach (host_kind[i]) begin
      if (host_kind[i] == KIND_COMMITTED && host_value[i] == value) committed_at = i;
      if (host_kind[i] == KIND_FAILED) failed_at = i;
    end
    if (committed_at < 0 || failed_at < 0 || failed_at < committed_at)
      fail($sformatf("check rule6_commit_before_failure: log %0d host completion %0d is COMMITTED %0d and %0d is FAILED",
                     log, committed_at, value, failed_at));
    else $display("check rule6_commit_before_failure: log %0d COMMITTED %0d reaches the host before FAILED", log, value);
    reg_expect(log_reg(log, 3), value);
    host_log = -1;
  endtask

  task automatic latency_case(int log, int last, int length);
    hold_write[last] = 1;
    void'(append(log, length));
    wait_requests(last, 1, 3000);
    for (int r = 0; r < REPLICAS; r++) if (r != last) while (count_of(r) > 0) @(posedge clk);
    wait_cycles(30);
    latency_ack = -1;
    latency_log = log;
    hold_write[last] = 0;
    drain(3000);
    latency_log = -1;
  endtask

  task automatic test_latency();
    set_traffic(100, 0, 8, 8);
    power_up();
    bring_up('{9, 16, 29, 57}, '{3'b001, 3'b011, 3'b111, 3'b101}, 255);
    latency_case(9, 0, 64);
    latency_case(16, 1, 4);
    latency_case(16, 0, 200);
    latency_case(29, 2, 252);
    latency_case(29, 1, 128);
    latency_case(29, 0, 4092);
    latency_case(57, 2, 60);
    latency_case(57, 0, 68);
    if (latency_cases != 8) fail($sformatf("%0d of 8 marker latencies measured", latency_cases));
    $display("marker latency at most %0d cycles", latency_worst);

    // the committed sequence moves at most every third cycle
    third_rule = 1;
    for (int log = 0; log < LOGS; log++) marker_last[log] = 0;
    cpl_gap_pct = 0;
    hold_write[1] = 1;
    repeat (24) void'(append(16, 4 * $urandom_range(16, 1)));
    wait_requests(1, 24, 6000);
    hold_write[1] = 0;
    drain(6000);
    hold_write = '{0, 1, 1};
    repeat (24) void'(append(29, 4 * $urandom_range(16, 1)));
    wait_requests(2, 24, 6000);
    wait_requests(1, 24, 6000);
    hold_write = '{0, 0, 0};
    drain(6000);
    third_rule = 0;
    set_traffic(60, 30, 2, 30);
    appends(60, 300);
    drain(20000);
    check_at_rest();

    // model counterexamples
    set_traffic(100, 0, 8, 8);
    add_log(5, 3'b111);
    add_log(34, 3'b111);
    add_log(47, 3'b111);
    add_log(20, 3'b011);
    measure_host_queue(20);
    stale_context_case(29, 20);
    full_window_case(16, WINDOW);
    failed_marker_case(57, 20);
    check_at_rest();
    starved_scan_case('{29, 5, 34, 47}, 12);
    check_at_rest();
  endtask

  task automatic test_regs();
    bit [31:0] value;
    bit error;
    bit done;
    bit [31:0] pattern[LOGS];
    int locked[4] = '{0, 5, 31, 34};
    lce_append record;
    bit [9:0] invalid[$] = '{10'h002, 10'h00F, 10'h012, 10'h013, 10'h017, 10'h01C, 10'h01F, 10'h100, 10'h1FF, 10'h300, 10'h3FF};
    set_traffic(100, 0, 10, 10);
    power_up();

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_SCRATCH, 0);
    reg_expect(REG_CTRL, 0);
    reg_expect(REG_STATUS, 1);
    for (int r = 0; r < REPLICAS; r++) reg_expect(REG_CREDIT + 10'(r), 0);
    for (int i = 0; i < 4; i++) reg_expect(REG_ENABLE + 10'(i), 0);
    for (int log = 0; log < LOGS; log++)
      for (int offset = 0; offset < 4; offset++) reg_expect(log_reg(log, offset), 0);

    // management registers, back to back
    foreach (invalid[i]) begin
      reg_read(invalid[i], value, 1);
      reg_write(invalid[i], 32'hFFFF_FFFF, 1);
    end
    reg_write(REG_ID, 0, 1);
    reg_expect(REG_ID, ID_VALUE);
    for (int i = 0; i < 6; i++) begin
      bit [31:0] data = i == 0 ? 32'hFFFF_FFFF : $urandom;
      reg_access(1, REG_SCRATCH, data, 1, value, error, done);
      if (error || reg_last_cycles > REG_MGMT_CYCLES) fail("SCRATCH write refused or slow");
      reg_access(0, REG_SCRATCH, 0, 1, value, error, done);
      if (error || value != data) fail($sformatf("SCRATCH reads 0x%08h, expected 0x%08h", value, data));
      reg_access(0, REG_ID, 0, 1, value, error, done);
      if (error || value != ID_VALUE) fail($sformatf("ID reads 0x%08h back to back", value));
    end

    // per-log registers hold their own values
    for (int log = 0; log < LOGS; log++) begin
      pattern[log] = $urandom;
      reg_write(log_reg(log, 0), pattern[log]);
      reg_write(log_reg(log, 1), {13'h0, 3'(2 * $urandom_range(3) + 1), pattern[log][31:16] ^ 16'(log)});
      reg_write(log_reg(log, 2), ~pattern[log]);
      reg_write(log_reg(log, 3), 32'h1, 1);
    end
    for (int log = 0; log < LOGS; log++) begin
      reg_expect(log_reg(log, 0), pattern[log]);
      reg_read(log_reg(log, 1), value);
      if (value[31:19] != 0 || !value[16] || value[15:0] != (pattern[log][31:16] ^ 16'(log)))
        fail($sformatf("BASE_HI of log %0d reads 0x%08h", log, value));
      reg_expect(log_reg(log, 2), ~pattern[log]);
      reg_expect(log_reg(log, 3), 0);
    end
    for (int mask = 0; mask < 8; mask += 2) begin
      reg_write(log_reg(21, 1), {13'h0, 3'(mask), 16'h1234}, 1);
      reg_read(log_reg(21, 1), value);
      if (value[15:0] != (pattern[21][31:16] ^ 16'd21)) fail("BASE_HI written by a refused access");
    end

    // configuration is locked while a log is enabled
    reg_write(REG_ENABLE, 32'h8000_0021);
    reg_write(REG_ENABLE + 1, 32'h0000_0004);
    reg_expect(REG_ENABLE, 32'h8000_0021);
    reg_expect(REG_ENABLE + 1, 32'h0000_0004);
    foreach (locked[i]) begin
      int log = locked[i];
      reg_write(log_reg(log, 0), 32'h0, 1);
      reg_write(log_reg(log, 1), 32'h0001_0000, 1);
      reg_write(log_reg(log, 2), 32'h0, 1);
      reg_expect(log_reg(log, 0), pattern[log]);
      reg_expect(log_reg(log, 2), ~pattern[log]);
    end
    reg_write(log_reg(6, 2), 32'h55);
    reg_expect(log_reg(6, 2), 32'h55);
    reg_write(REG_ENABLE, 32'hFFFF_FFFF);
    reg_write(REG_ENABLE + 1, 32'h0);
    reg_expect(REG_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_ENABLE + 1, 32'h0);
    reg_write(log_reg(6, 2), 32'h66, 1);
    reg_write(log_reg(40, 2), 32'h66);
    reg_write(REG_ENABLE, 32'h0);

    // read-only and write-one registers
    reg_write(REG_FAILED, 32'hFFFF_FFFF, 1);
    reg_write(REG_FAILED + 1, 32'hFFFF_FFFF, 1);
    reg_expect(REG_FAILED, 0);
    reg_expect(REG_FAILED + 1, 0);
    reg_write(REG_CTRL, 0);
    reg_expect(REG_CTRL, 0);
    reg_write(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS, 1);
    for (int r = 0; r < REPLICAS; r++) begin
      for (int count = 0; count < 3; count++) begin
        reg_write(REG_CREDIT + 10'(r), count, 1);
        reg_expect(REG_CREDIT + 10'(r), 0);
      end
      reg_write(REG_CREDIT + 10'(r), 3);
      reg_expect(REG_CREDIT + 10'(r), 32'h103);
      reg_write(REG_CREDIT + 10'(r), 200 + r);
      reg_expect(REG_CREDIT + 10'(r), 32'h100 | (200 + r));
    end
    start_requested = 1;
    abandoning = 0;
    outputs_idle = 0;
    reg_write(REG_CTRL, 1);
    reg_expect(REG_CTRL, 1);
    reg_write(REG_CTRL, 0);
    reg_expect(REG_CTRL, 1);

    // management reset keeps the core registers
    reg_write(REG_SCRATCH, 32'h1234_5678);
    mgmt_reset(RESET_NS);
    wait_cycles(20);
    reg_expect(REG_SCRATCH, 0);
    reg_expect(log_reg(13, 0), pattern[13]);
    reg_expect(REG_CREDIT + 2, 32'h100 | 202);
    reg_expect(REG_CTRL, 1);

    // core reset keeps the management registers
    reg_write(REG_SCRATCH, 32'h8765_4321);
    core_reset(RESET_NS);
    wait_ready();
    reg_expect(REG_SCRATCH, 32'h8765_4321);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 0);
    for (int r = 0; r < REPLICAS; r++) reg_expect(REG_CREDIT + 10'(r), 0);
    for (int log = 0; log < LOGS; log += 9)
      for (int offset = 0; offset < 4; offset++) reg_expect(log_reg(log, offset), 0);
    reg_expect(log_reg(63, 0), 0);
    reg_expect(REG_ENABLE, 0);

    // test mode bypasses the reset synchronizers
    scan_mode = 1;
    wait_cycles(10);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 1);
    scan_mode = 0;
    wait_cycles(10);

    // a working engine after all of it
    bring_up('{13, 40}, '{3'b111, 3'b011}, 100);
    appends(12, 300);
    drain(20000);
    check_at_rest();

    // reserved descriptor bits are flagged in STATUS.DESCRIPTOR and otherwise ignored
    record = append(40, 128);
    record.spare_bits = {$urandom, $urandom, $urandom, $urandom} | 128'h1 << 48;
    void'(append(13, 64));
    drain(5000);
    reg_expect(REG_STATUS, 32'h9);
    reg_write(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS, 32'h9);
    reg_write(REG_STATUS, 32'h8);
    reg_expect(REG_STATUS, 32'h1);
    check_at_rest();
  endtask

  // configuration against appends in flight

  task automatic wait_reserved(int log, int count, int limit);
    for (int waited = 0; model.reserved_seen[log] < count && waited < limit; waited++) @(posedge clk);
    if (model.reserved_seen[log] < count)
      fail($sformatf("log %0d has %0d reserved completions of %0d after %0d cycles", log, model.reserved_seen[log], count, limit));
  endtask

  task automatic wait_committed(string check, int log, int count, int limit);
    for (int waited = 0; model.host_committed[log] < count && waited < limit; waited++) @(posedge clk);
    if (model.host_committed[log] < count)
      fail($sformatf("check %s: log %0d commits %0d of %0d records in %0d cycles", check, log, model.host_committed[log],
                     count, limit));
  endtask

  task automatic test_config_mask();
    bit [47:0] base = log_base(9);
    set_traffic(100, 0, 10, 10);
    power_up();
    set_log(9, base, 32'hFFFF_FFFF, 3'b001);
    set_log(40, log_base(40), 32'hFFFF_FFFF, 3'b111);
    log_list = '{9, 40};
    set_enables(64'h1 << 9 | 64'h1 << 40);
    load_credits(255, 255, 255);
    start_engine();

    // four records of log 9 held at replica 0
    // the payload waits for the fetch-and-adds, since a held write at replica 0 would also hold them
    pay_stop = 1;
    repeat (4) void'(append(9, 64));
    wait_faa_settled(3000);
    hold_write[0] = 1;
    pay_stop = 0;
    wait_requests(0, 4, 3000);
    wait_reserved(9, 4, 3000);

    // a wider mask is refused while they are in flight
    set_enables(64'h1 << 40);
    config_write(9, 1, {13'h0, 3'b011, base[47:32]});
    config_write(9, 1, {13'h0, 3'b111, base[47:32]});
    reg_expect(log_reg(9, 1), {13'h0, 3'b001, base[47:32]});
    hold_write[0] = 0;
    wait_committed("config_mask", 9, 4, 2000);
    reg_expect(log_reg(9, 3), 4);

    // more than a window of log 9 beside a log of three replicas
    set_enables(64'h1 << 9 | 64'h1 << 40);
    repeat (WINDOW + 4) void'(append(9, 4));
    repeat (10) void'(append(40, 64));
    drain(20000);
    if (model.host_committed[9] != WINDOW + 8 || model.host_committed[40] != 10)
      fail($sformatf("check config_mask: logs 9 and 40 commit %0d and %0d records, expected %0d and 10",
                     model.host_committed[9], model.host_committed[40], WINDOW + 8));
    check_at_rest();

    // at rest the mask is taken
    set_enables(64'h1 << 40);
    config_write(9, 1, {13'h0, 3'b111, base[47:32]});
    if (model.mask[9] != 3'b111) fail("check config_mask: BASE_HI of log 9 refused with the log at rest");
    set_enables(64'h1 << 9 | 64'h1 << 40);
    repeat (20) void'(append(9, small_length()));
    drain(20000);
    check_at_rest();
    $display("check config_mask: log 9 commits %0d records, its mask widened only at rest", model.host_committed[9]);
  endtask

  task automatic test_config_base();
    bit [47:0] first = 48'h1_0000_0000;
    bit [47:0] second = 48'h2_0000_0000;
    int reserved;
    set_traffic(100, 0, 10, 10);
    power_up();
    set_log(7, first, 32'hFFFF_FFFF, 3'b111);
    log_list = '{7};
    set_enables(64'h1 << 7);
    load_credits(255, 3, 255);
    start_engine();
    tail[first] = 0;
    tail[second] = 0;

    // replica 1 runs out of credits, and the last records wait for retire after their fetch-and-adds
    hold[1] = 1;
    repeat (8) void'(append(7, 64));
    wait_faa_settled(3000);
    wait_cycles(300);
    reserved = model.reserved_seen[7];
    $display("config_base: %0d of 8 appends reserved with replica 1 held", reserved);
    if (reserved == 0 || reserved == 8)
      fail($sformatf("check config_base: %0d of 8 appends reserved with replica 1 held, expected some held after their fetch-and-adds",
                     reserved));

    // a new BASE is refused while they wait
    set_enables(0);
    config_write(7, 0, second[31:0]);
    config_write(7, 1, {13'h0, 3'b111, second[47:32]});
    reg_expect(log_reg(7, 0), first[31:0]);
    reg_expect(log_reg(7, 1), {13'h0, 3'b111, first[47:32]});
    set_enables(64'h1 << 7);
    repeat (8) void'(append(7, 64));
    wait_faa_settled(3000);
    hold[1] = 0;
    drain(20000);
    check_at_rest();

    // at rest it moves, and the next records follow it
    set_enables(0);
    config_write(7, 0, second[31:0]);
    config_write(7, 1, {13'h0, 3'b111, second[47:32]});
    if (model.base[7] != second) fail($sformatf("check config_base: BASE of log 7 stays 0x%012h at rest", model.base[7]));
    set_enables(64'h1 << 7);
    repeat (8) void'(append(7, 64));
    drain(20000);
    check_at_rest();
    $display("check config_base: log 7 commits %0d records, its BASE moved only at rest", model.host_committed[7]);
  endtask

  task automatic test_config_unset();
    bit [47:0] base = log_base(21);
    int rejected = 0;
    set_traffic(100, 0, 10, 10);
    power_up();

    // log 21 enabled with no BASE_HI write, so its mask stays 0
    reg_write(log_reg(21, 0), base[31:0]);
    reg_write(log_reg(21, 2), 32'hFFFF_FFFF);
    model.configure(21, {16'h0, base[31:0]}, 32'hFFFF_FFFF, 3'b000);
    reg_expect(log_reg(21, 1), 0);
    set_log(50, log_base(50), 32'hFFFF_FFFF, 3'b111);
    log_list = '{21, 50};
    set_enables(64'h1 << 21 | 64'h1 << 50);
    load_credits(255, 255, 255);
    start_engine();

    // rejected as disabled, with log 50 going on behind it
    host_log = 21;
    host_kind.delete();
    host_reason.delete();
    host_value.delete();
    repeat (WINDOW + 1) void'(append(21, small_length()));
    repeat (10) void'(append(50, small_length()));
    drain(20000);
    foreach (host_kind[i]) if (host_kind[i] == KIND_REJECTED && host_reason[i] == REASON_DISABLED) rejected++;
    if (rejected != WINDOW + 1 || host_kind.size() != WINDOW + 1 || faas_of[21] != 0 || writes_of[21] != 0)
      fail($sformatf("check config_unset: log 21 with mask 0 has %0d of %0d appends rejected as disabled, %0d completions, %0d fetch-and-adds and %0d record writes",
                     rejected, WINDOW + 1, host_kind.size(), faas_of[21], writes_of[21]));
    if (model.host_committed[50] != 10)
      fail($sformatf("check config_unset: log 50 commits %0d of 10 records beside log 21", model.host_committed[50]));
    check_at_rest();

    // once BASE_HI is written, log 21 reserves and commits
    set_enables(64'h1 << 50);
    config_write(21, 1, {13'h0, 3'b001, base[47:32]});
    if (model.mask[21] != 3'b001) fail("check config_unset: BASE_HI of log 21 refused with the log disabled");
    set_enables(64'h1 << 21 | 64'h1 << 50);
    repeat (20) void'(append(21, small_length()));
    repeat (5) void'(append(50, small_length()));
    drain(20000);
    if (model.host_committed[21] != 20)
      fail($sformatf("check config_unset: log 21 commits %0d of 20 records after its BASE_HI write", model.host_committed[21]));
    host_log = -1;
    check_at_rest();
    $display("check config_unset: %0d appends of log 21 rejected at mask 0, then %0d committed", rejected,
             model.host_committed[21]);
  endtask

  // bench state and test choice

  function automatic void clear_bench();
    pay_hold = 0;
    pay_stop = 0;
    host_hold = 0;
    host_credit = 0;
    wr_hold = 0;
    cpl_alternate = 0;
    cpl_last = 0;
    commit_watch = 0;
    commit_bound = 0;
    commit_worst = 0;
    commit_stalled = 0;
    seq_log = -1;
    host_log = -1;
    queue_room = 0;
    desc_on = 0;
    desc_taken = 0;
    pay_index = 0;
    pay_on = 0;
    pay_taken = 0;
    pay_blocked = 0;
    cpl_on = 0;
    cpl_taken = 0;
    core_known = 0;
    mgmt_known = 0;
    core_low = 0;
    since_fall = 0;
    release_cycle = 0;
    inputs_closed = 0;
    outputs_idle = 0;
    abandoning = 1;
    start_requested = 0;
    clearing = 0;
    cpl_ready_seen = 0;
    pay_ready_seen = 0;
    engine_up = 0;
    cpl_ready_low = 0;
    mgmt_low = 0;
    ack_last = 0;
    wr_waiting = 0;
    pay_waiting = 0;
    host_waiting = 0;
    latency_log = -1;
    latency_ack = -1;
    latency_worst = 0;
    latency_cases = 0;
    third_rule = 0;
    desc_accepted = 0;
    pay_beats_in = 0;
    faa_issued = 0;
    wr_seen = 0;
    reg_busy = 0;
    reading = 0;
    reg_slack = 0;
    reg_last_cycles = 0;
    for (int i = outstanding.size() - 1; i >= 0; i--)
      if (outstanding[i].write != null && !outstanding[i].write.paid) outstanding.delete(i);
    foreach (outstanding[i]) outstanding[i].stale = 1;
    for (int r = 0; r < REPLICAS; r++) begin
      hold[r] = 0;
      allow[r] = 0;
      hold_write[r] = 0;
      pause_until[r] = 0;
      last_completion[r] = 0;
    end
    for (int log = 0; log < LOGS; log++) begin
      marker_change[log] = 0;
      marker_last[log] = 0;
      writes_of[log] = 0;
      markers_of[log] = 0;
      faas_of[log] = 0;
      commit_worst_of[log] = 0;
      commit_stalled_of[log] = 0;
      failed_rejects[log] = 0;
    end
    tail.delete();
    seq_replica.delete();
    seq_value.delete();
    host_kind.delete();
    host_reason.delete();
    host_value.delete();
    set_traffic(100, 0, 10, 10);
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "mixed": test_mixed();
      "crc": test_crc();
      "limits": test_limits();
      "core_reset": test_core_reset();
      "framing": test_framing();
      "logs": test_logs();
      "mgmt_reset": test_mgmt_reset();
      "resets": test_resets();
      "latency": test_latency();
      "regs": test_regs();
      "config_mask": test_config_mask();
      "config_base": test_config_base();
      "config_unset": test_config_unset();
      default: fail({"no test named ", name});
    endcase
  endtask

  // run

  initial begin
    model = new;
    cycle = 0;
    mgmt_cycle = 0;
    errors = 0;
    rst_n = 0;
    mgmt_rst_n = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
    dma_desc_valid = 0;
    dma_desc_data = 0;
    dma_pay_tvalid = 0;
    dma_pay_tdata = 0;
    dma_pay_tkeep = 0;
    dma_pay_tlast = 0;
    xport_wr_ready = 0;
    xport_pay_tready = 0;
    xport_cpl_valid = 0;
    xport_cpl_data = 0;
    host_cpl_ready = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    clear_bench();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    fork
      begin
        #(600_000.0);
        fail("watchdog: the run takes over 600 us of simulated time");
        finish_run();
      end
    join_none

    // +then=NAME,NAME runs further tests after the first, each from both resets and a new model
    // run_test has a single caller, since each caller gets its own inlined copy of every test
    test_names.push_back(test);
    if ($value$plusargs("then=%s", next_tests)) begin
      next_tests = {next_tests, ","};
      for (int first = 0, last = 0; last < next_tests.len(); last++)
        if (next_tests[last] == ",") begin
          test_names.push_back(next_tests.substr(first, last - 1));
          first = last + 1;
        end
    end
    foreach (test_names[i]) begin
      if (i > 0) begin
        wait_cycles(20);
        take_model_errors();
        rst_n = 0;
        mgmt_rst_n = 0;
        wait_cycles(2 * RESET_SETTLE);
        model = new;
        clear_bench();
        scan_mode = 0;
        test = test_names[i];
      end
      run_test(test);
    end
    wait_cycles(20);
    finish_run();
  end

endmodule
