--- a/tb/lce_ref.sv
+++ b/tb/lce_ref.sv
@@ -339,8 +339,9 @@
 
     // credits
 
+    // record writes and fetch-and-adds leave the last two credits to markers
     function void take_credit(int replica, int opcode);
-      int need = opcode == OP_FAA ? 3 : 1;
+      int need = opcode == OP_MARKER ? 1 : 3;
       if (loaded[replica] == 0)
         error($sformatf("work request to replica %0d, whose credits are not loaded", replica));
       else if (loaded[replica] - outstanding[replica] < need)
--- a/tb/lce_tb.sv
+++ b/tb/lce_tb.sv
@@ -9,6 +9,10 @@
   localparam bit [9:0] REG_ENABLE = 10'h018;
   localparam bit [9:0] REG_FAILED = 10'h01A;
   localparam bit [31:0] ID_VALUE = 32'h4C43_4530;
+  localparam bit [31:0] STATUS_READY = 32'h1;
+  localparam bit [31:0] STATUS_FRAMING = 32'h2;
+  localparam bit [31:0] STATUS_OVERRUN = 32'h4;
+  localparam bit [31:0] STATUS_DESCRIPTOR = 32'h8;
 
   // a reset acts this many cycles after its pin, through the synchronizer and the port registers
   localparam int RESET_SETTLE = 8;
@@ -258,10 +262,19 @@
   longint writes_of[LOGS];
   longint markers_of[LOGS];
   longint faas_of[LOGS];
+  longint writes_to[REPLICAS];
+  longint markers_to[REPLICAS];
+
+  int overrun_log;
+  real overrun_accepted[$];
+  real overrun_accepted_last;
+  real overrun_taken_last;
+  int end_rejects;
 
   bit reg_busy;
   int reg_slack;
   int reg_last_cycles;
+  real reg_start_time;
   real reg_done_time;
 
   // transport
@@ -330,12 +343,14 @@
           if (request.write != null) begin
             request.log = request.write.record.log;
             writes_of[request.log]++;
+            writes_to[request.replica]++;
             request.error = rule_match(OP_WRITE, request.log, request.write.record.seq, request.replica);
           end
         end
         OP_MARKER: begin
           model.on_marker(request);
           markers_of[request.log]++;
+          markers_to[request.replica]++;
           request.error = rule_match(OP_MARKER, request.log, request.immediate, request.replica);
           if (third_rule && int'(request.immediate) != marker_last[request.log]) begin
             if (cycle - marker_change[request.log] < 3)
@@ -490,11 +505,21 @@
   // while the host is held, host_credit completions may still be taken
   function automatic void watch_host();
     bit taken = host_cpl_valid && host_cpl_ready;
+    real accepted;
     if (taken && host_hold && host_credit > 0) host_credit--;
     host_cpl_ready <= host_hold ? host_credit > 0 : $urandom_range(99) < host_ready_pct;
     if (!taken || abandoning) return;
     if (host_cpl_data[3:0] == 4'(KIND_REJECTED) && host_cpl_data[5:4] == 2'(REASON_FAILED))
       failed_rejects[host_cpl_data[11:6]]++;
+    if (host_cpl_data[3:0] == 4'(KIND_REJECTED) && host_cpl_data[5:4] == 2'(REASON_END)) end_rejects++;
+    if (int'(host_cpl_data[11:6]) == overrun_log && overrun_accepted.size() > 0
+        && (host_cpl_data[3:0] == 4'(KIND_RESERVED) || host_cpl_data[3:0] == 4'(KIND_REJECTED))) begin
+      accepted = overrun_accepted.pop_front();
+      if (host_cpl_data[3:0] == 4'(KIND_REJECTED) && host_cpl_data[5:4] == 2'(REASON_END)) begin
+        overrun_accepted_last = accepted;
+        overrun_taken_last = $realtime;
+      end
+    end
     if (int'(host_cpl_data[11:6]) == host_log) begin
       host_kind.push_back(int'(host_cpl_data[3:0]));
       host_reason.push_back(int'(host_cpl_data[5:4]));
@@ -512,6 +537,7 @@
     pay_list.push_back(desc_now);
     pay_junk.push_back(abandoning);
     if (!abandoning) model.on_descriptor(desc_now);
+    if (!abandoning && desc_now.log == overrun_log) overrun_accepted.push_back($realtime);
   endfunction
 
   function automatic void drive_descriptor();
@@ -752,6 +778,7 @@
       #1.0;
     end
     reg_req = 1;
+    reg_start_time = $realtime;
     reg_we = write;
     reg_addr = address;
     reg_wdata = data;
@@ -2368,6 +2395,287 @@
              model.host_committed[21]);
   endtask
 
+  // A1 send credits
+
+  // replica 1 is loaded with 3 credits and replica 0 keeps plenty for the fetch-and-adds
+  task automatic test_a1_credits();
+    longint written;
+    longint marked;
+    longint issued;
+    bit [31:0] value;
+    int first;
+    int steps = 0;
+    set_traffic(100, 0, 10, 10);
+    power_up();
+    bring_up('{12, 45}, '{3'b111, 3'b011}, 255);
+    load_credits(255, 3, 255);
+
+    // a record write at three credits
+    first = model.next_seq[12];
+    hold_write[2] = 1;
+    void'(append(12, 64));
+    wait_requests(2, 1, 3000);
+    wait_replica_idle(0, 3000);
+    wait_replica_idle(1, 3000);
+    if (writes_to[1] != 1)
+      fail($sformatf("check a1_three_credits: replica 1 takes %0d record writes from 3 credits, expected 1", writes_to[1]));
+    reg_expect(REG_CREDIT + 1, 32'h103);
+
+    // replica 1 down to two credits behind a held write of log 45
+    hold[1] = 1;
+    void'(append(45, 64));
+    wait_requests(1, 1, 3000);
+    wait_replica_idle(0, 3000);
+    reg_expect(REG_CREDIT + 1, 32'h102);
+
+    // the next write of log 12 waits
+    written = writes_to[1];
+    void'(append(12, 64));
+    wait_faa_settled(3000);
+    wait_cycles(200);
+    if (writes_to[1] != written) fail("check a1_two_credits: replica 1 takes a record write from 2 credits");
+    reg_expect(REG_CREDIT + 1, 32'h102);
+
+    // the earlier record commits with a marker from those two credits
+    marked = markers_to[1];
+    hold_write[2] = 0;
+    for (int waited = 0; model.host_committed[12] < first + 1 && waited < 3000; waited++) @(posedge clk);
+    wait_cycles(50);
+    if (model.host_committed[12] != first + 1)
+      fail($sformatf("check a1_two_credits: log 12 reports committed %0d, expected %0d", model.host_committed[12], first + 1));
+    if (markers_to[1] != marked + 1)
+      fail($sformatf("check a1_two_credits: %0d markers to replica 1 at 2 credits, expected 1", markers_to[1] - marked));
+    if (writes_to[1] != written) fail("check a1_two_credits: replica 1 takes a record write from 1 credit");
+    reg_expect(REG_CREDIT + 1, 32'h101);
+    $display("check a1_two_credits: log 12 commits %0d with replica 1 at 2 credits and a record write waiting", first + 1);
+
+    // replica 1 completions one at a time
+    // the write of log 45 commits and takes a marker first, so the waiting write sees 2, 1, 2 and then 3 credits
+    while (writes_to[1] == written && steps < 6) begin
+      allow[1] = 1;
+      steps++;
+      wait_cycles(100);
+      reg_read(REG_CREDIT + 1, value);
+      $display("a1 credits: step %0d, replica 1 at %0d credits, %0d markers and %0d record writes since", steps,
+               value[7:0], markers_to[1] - marked, writes_to[1] - written);
+    end
+    if (writes_to[1] != written + 1 || steps != 3)
+      fail($sformatf("check a1_three_credits: the waiting write goes to replica 1 after %0d completions, expected 3",
+                     steps));
+    hold[1] = 0;
+    drain(20000);
+    check_at_rest();
+
+    // fetch-and-adds keep their three credits
+    load_credits(3, 255, 255);
+    hold[0] = 1;
+    issued = faa_issued;
+    repeat (2) void'(append(45, 64));
+    wait_cycles(300);
+    if (faa_issued - issued != 1)
+      fail($sformatf("check a1_faa_credits: %0d fetch-and-adds from 3 credits of replica 0, expected 1", faa_issued - issued));
+    reg_expect(REG_CREDIT, 32'h102);
+    hold[0] = 0;
+    drain(20000);
+    check_at_rest();
+
+    // traffic at the minimum load
+    load_credits(3, 3, 3);
+    set_traffic(80, 10, 5, 60);
+    appends(40, 600);
+    drain(40000);
+    check_at_rest();
+  endtask
+
+  // A1 log overrun flag
+
+  task automatic status_expect(string check, bit [31:0] expected);
+    bit [31:0] value;
+    reg_read(REG_STATUS, value);
+    if (value != expected) fail($sformatf("check %s: STATUS reads 0x%08h, expected 0x%08h", check, value, expected));
+  endtask
+
+  task automatic test_a1_overrun();
+    int logs[$] = '{14, 27, 49};
+    bit [2:0] masks[$] = '{3'b111, 3'b011, 3'b001};
+    bit [31:0] value;
+    bit error;
+    bit done;
+    int rejects;
+    int followed = 0;
+    int seen_set = 0;
+    int quiet_reads = 0;
+    int added;
+    bit quiet;
+    real cleared;
+    lce_append record;
+    set_traffic(100, 0, 10, 10);
+    power_up();
+    bring_up(logs, masks, 255);
+    set_log_size(27, 1000);
+
+    // reservations leave the flag clear
+    repeat (3) void'(append(27, 252));
+    void'(append(14, 100));
+    drain(20000);
+    status_expect("a1_overrun_set", STATUS_READY);
+
+    // set by an end-of-log rejection and held
+    rejects = end_rejects;
+    void'(append(27, 252));
+    drain(20000);
+    if (end_rejects != rejects + 1) fail("check a1_overrun_set: the fourth record of log 27 is not rejected for end of log");
+    status_expect("a1_overrun_set", STATUS_READY | STATUS_OVERRUN);
+    void'(append(14, 200));
+    void'(append(49, 64));
+    drain(20000);
+    wait_cycles(500);
+    status_expect("a1_overrun_set", STATUS_READY | STATUS_OVERRUN);
+
+    // only a one in bit 2 clears it
+    reg_write(REG_STATUS, 0);
+    status_expect("a1_overrun_w1c", STATUS_READY | STATUS_OVERRUN);
+    reg_write(REG_STATUS, STATUS_FRAMING | STATUS_DESCRIPTOR);
+    status_expect("a1_overrun_w1c", STATUS_READY | STATUS_OVERRUN);
+    reg_write(REG_STATUS, STATUS_OVERRUN);
+    status_expect("a1_overrun_w1c", STATUS_READY);
+    wait_cycles(200);
+    status_expect("a1_overrun_w1c", STATUS_READY);
+
+    // rejections for a disabled log, a failed fetch-and-add and a failed log leave it clear
+    void'(append(30, 64));
+    fail_request(OP_FAA, 49, -1, 0);
+    void'(append(49, 64));
+    drain(20000);
+    void'(append(49, 64));
+    drain(20000);
+    status_expect("a1_overrun_other_reasons", STATUS_READY);
+
+    // each write-one-to-clear bit acts alone
+    record = append(14, 128);
+    record.spare_bits = 128'h1 << 48;
+    void'(append(27, 64));
+    drain(20000);
+    status_expect("a1_overrun_w1c", STATUS_READY | STATUS_OVERRUN | STATUS_DESCRIPTOR);
+    reg_write(REG_STATUS, STATUS_OVERRUN);
+    status_expect("a1_overrun_w1c", STATUS_READY | STATUS_DESCRIPTOR);
+    void'(append(27, 64));
+    drain(20000);
+    status_expect("a1_overrun_w1c", STATUS_READY | STATUS_OVERRUN | STATUS_DESCRIPTOR);
+    reg_write(REG_STATUS, STATUS_DESCRIPTOR);
+    status_expect("a1_overrun_w1c", STATUS_READY | STATUS_OVERRUN);
+    reg_write(REG_STATUS, STATUS_OVERRUN);
+    status_expect("a1_overrun_w1c", STATUS_READY);
+
+    // clearing writes against a stream of rejections
+    // a rejection whose descriptor was taken after the clear was acknowledged must show in the next read, because
+    // it retires after the clear, while a rejection that was already in the host queue may have been cleared
+    overrun_log = 27;
+    overrun_accepted.delete();
+    set_traffic(90, 20, 5, 80);
+    repeat (60) begin
+      quiet = model.host_q.size() == 0 && desc_q.size() == 0 && !desc_on;
+      reg_write(REG_STATUS, STATUS_OVERRUN);
+      cleared = reg_done_time;
+      added = $urandom_range(2);
+      repeat (added) void'(append(27, small_length()));
+      repeat ($urandom_range(30)) @(posedge mgmt_clk);
+      reg_read(REG_STATUS, value);
+      if ((value & ~STATUS_OVERRUN) != STATUS_READY) fail($sformatf("check a1_overrun_race: STATUS reads 0x%08h", value));
+      if (value[2]) seen_set++;
+      if (overrun_accepted_last > cleared && overrun_taken_last < reg_start_time) begin
+        followed++;
+        if (!value[2])
+          fail($sformatf("check a1_overrun_race: STATUS reads 0x%08h after an end-of-log rejection of a descriptor taken %0.1f ns after the clear",
+                         value, overrun_accepted_last - cleared));
+      end
+      if (quiet && added == 0) begin
+        quiet_reads++;
+        if (value[2]) fail($sformatf("check a1_overrun_race: STATUS reads 0x%08h after a clear with no append in flight", value));
+      end
+    end
+    drain(20000);
+    overrun_log = -1;
+    reg_write(REG_STATUS, STATUS_OVERRUN);
+    status_expect("a1_overrun_race", STATUS_READY);
+    $display("check a1_overrun_race: 60 reads, %0d with the flag set, %0d after a rejection that followed the clear, %0d with no append in flight",
+             seen_set, followed, quiet_reads);
+    if (followed == 0 || quiet_reads == 0)
+      fail($sformatf("check a1_overrun_race: %0d reads after a rejection that followed the clear and %0d with no append in flight, expected some of each",
+                     followed, quiet_reads));
+    set_traffic(100, 0, 10, 10);
+
+    // a management reset keeps the flag, and the port answers in the first cycle after it
+    void'(append(27, 64));
+    drain(20000);
+    mgmt_reset(RESET_NS);
+    reg_slack = 4;
+    reg_access(0, REG_STATUS, 0, 1, value, error, done);
+    reg_slack = 0;
+    if (!done || error || value != (STATUS_READY | STATUS_OVERRUN))
+      fail($sformatf("check a1_overrun_mgmt_reset: STATUS read in the first cycle after the management reset gives 0x%08h (reg_err %0d), expected 0x00000005",
+                     value, error));
+    mgmt_reset(RESET_NS);
+    reg_slack = 4;
+    reg_access(1, REG_STATUS, STATUS_OVERRUN, 1, value, error, done);
+    reg_slack = 0;
+    if (!done || error)
+      fail($sformatf("check a1_overrun_mgmt_reset: STATUS write in the first cycle after the management reset ends with reg_err %0d", error));
+    status_expect("a1_overrun_mgmt_reset", STATUS_READY);
+
+    // a rejection during a management reset sets the flag
+    rejects = end_rejects;
+    fork
+      mgmt_reset(RESET_NS * 10);
+      begin
+        wait (!mgmt_rst_n);
+        void'(append(27, 64));
+        for (int waited = 0; end_rejects == rejects && waited < 3000; waited++) @(posedge clk);
+        if (mgmt_rst_n || end_rejects == rejects)
+          fail("check a1_overrun_mgmt_reset: no end-of-log rejection within the management reset");
+      end
+    join
+    reg_slack = 4;
+    reg_access(0, REG_STATUS, 0, 1, value, error, done);
+    reg_slack = 0;
+    if (!done || error || value != (STATUS_READY | STATUS_OVERRUN))
+      fail($sformatf("check a1_overrun_mgmt_reset: STATUS reads 0x%08h (reg_err %0d) after a rejection within the management reset",
+                     value, error));
+    drain(20000);
+
+    // a core reset clears the flag, and refuses a read in the first cycle after it
+    status_expect("a1_overrun_core_reset", STATUS_READY | STATUS_OVERRUN);
+    core_reset(RESET_NS);
+    reg_access(0, REG_STATUS, 0, 1, value, error, done);
+    if (!done || !error || value != 0)
+      fail($sformatf("check a1_overrun_core_reset: STATUS read in the first cycle after the core reset gives 0x%08h (reg_err %0d), expected reg_err",
+                     value, error));
+    recover_core(logs, masks, 255);
+    status_expect("a1_overrun_core_reset", STATUS_READY);
+
+    // and a write in the first cycle after it
+    set_log_size(27, 1000);
+    repeat (4) void'(append(27, 252));
+    drain(20000);
+    status_expect("a1_overrun_core_reset", STATUS_READY | STATUS_OVERRUN);
+    core_reset(RESET_NS);
+    reg_access(1, REG_STATUS, STATUS_OVERRUN, 1, value, error, done);
+    if (!done || !error)
+      fail($sformatf("check a1_overrun_core_reset: STATUS write in the first cycle after the core reset ends with reg_err %0d, expected 1",
+                     error));
+    recover_core(logs, masks, 255);
+    status_expect("a1_overrun_core_reset", STATUS_READY);
+
+    // the flag still works after the core reset
+    set_log_size(27, 1000);
+    repeat (4) void'(append(27, 252));
+    drain(20000);
+    status_expect("a1_overrun_core_reset", STATUS_READY | STATUS_OVERRUN);
+    reg_write(REG_STATUS, STATUS_OVERRUN);
+    status_expect("a1_overrun_core_reset", STATUS_READY);
+    check_at_rest();
+  endtask
+
   // bench state and test choice
 
   function automatic void clear_bench();
@@ -2451,6 +2759,16 @@
     host_kind.delete();
     host_reason.delete();
     host_value.delete();
+    for (int r = 0; r < REPLICAS; r++) begin
+      writes_to[r] = 0;
+      markers_to[r] = 0;
+    end
+    overrun_log = -1;
+    overrun_accepted.delete();
+    overrun_accepted_last = 0;
+    overrun_taken_last = 0;
+    end_rejects = 0;
+    reg_start_time = 0;
     set_traffic(100, 0, 10, 10);
   endfunction
 
@@ -2470,6 +2788,8 @@
       "config_mask": test_config_mask();
       "config_base": test_config_base();
       "config_unset": test_config_unset();
+      "a1_credits": test_a1_credits();
+      "a1_overrun": test_a1_overrun();
       default: fail({"no test named ", name});
     endcase
   endtask
