package lce_ref_pkg;

  localparam int LOGS = 64;
  localparam int REPLICAS = 3;

  // a failure reaches the commit scan within this many cycles of its completion
  localparam int FAIL_SLACK = 12;

  localparam int OP_FAA = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_MARKER = 3;

  localparam int KIND_RESERVED = 1;
  localparam int KIND_REJECTED = 2;
  localparam int KIND_COMMITTED = 3;
  localparam int KIND_FAILED = 4;

  localparam int REASON_END = 0;
  localparam int REASON_DISABLED = 1;
  localparam int REASON_FAA = 2;
  localparam int REASON_FAILED = 3;

  // append states
  localparam int TAKE_FAA = 0;
  localparam int TAKE_EITHER = 1;
  localparam int TAKE_NONE = 2;
  localparam int FAA_ISSUED = 3;
  localparam int RESOLVED = 4;
  localparam int VOID = 5;

  // outcomes of a write to BASE_LO, BASE_HI or SIZE
  localparam int CONFIG_ACCEPTED = 0;
  localparam int CONFIG_REFUSED = 1;
  localparam int CONFIG_EITHER = 2;

  function automatic bit [31:0] crc32c(input byte unsigned data[]);
    bit [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= {24'h0, data[i]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'h82F6_3B78 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic bit [31:0] crc32c_text(input string text);
    byte unsigned data[];
    data = new[text.len()];
    foreach (data[i]) data[i] = text[i];
    return crc32c(data);
  endfunction

  function automatic bit [31:0] crc32c_fill(input int count, input int first, input int step);
    byte unsigned data[];
    data = new[count];
    foreach (data[i]) data[i] = 8'(first + step * i);
    return crc32c(data);
  endfunction

  // known answers: the check value of the specification, and the four 32-byte examples of RFC 3720, appendix B.4
  function automatic string crc32c_self_test();
    if (crc32c_text("123456789") != 32'hE306_9283) return "check value of \"123456789\"";
    if (crc32c_fill(32, 0, 0) != 32'h8A91_36AA) return "32 bytes of zeros";
    if (crc32c_fill(32, 255, 0) != 32'h62A8_AB43) return "32 bytes of ones";
    if (crc32c_fill(32, 0, 1) != 32'h46DD_794E) return "32 incrementing bytes";
    if (crc32c_fill(32, 31, -1) != 32'h113F_DB5C) return "32 decrementing bytes";
    return "";
  endfunction

  class lce_append;
    int index;
    int log;
    int length;
    bit [15:0] tag;
    byte unsigned payload[];
    bit [31:0] crc;
    int bad_beat;
    int bad_kind;
    bit [127:0] spare_bits;
    int state;
    int either_reason;
    int kind;
    int reason;
    bit [31:0] value;
    int seq;
    bit [15:0] faa_id;
    bit [47:0] base;

    function new(int log, int length, bit [15:0] tag);
      this.log = log;
      this.length = length;
      this.tag = tag;
      payload = new[length];
      for (int i = 0; i < length; i += 4) begin
        bit [31:0] word = $urandom;
        for (int j = 0; j < 4; j++) payload[i + j] = word[8 * j +: 8];
      end
      crc = crc32c(payload);
      bad_beat = -1;
      bad_kind = 0;
      spare_bits = '0;
      state = TAKE_FAA;
      seq = -1;
    endfunction

    function int beats();
      return (length + 63) / 64;
    endfunction

    function int record_length();
      return length + 4;
    endfunction

    function int record_beats();
      return (length + 4 + 63) / 64;
    endfunction

    function byte unsigned record_byte(int position);
      if (position < length) return payload[position];
      return crc[8 * (position - length) +: 8];
    endfunction

    function bit [127:0] descriptor();
      bit [127:0] data = '0;
      data[11:0] = 12'(length);
      data[17:12] = 6'(log);
      data[47:32] = tag;
      data[31:18] = spare_bits[31:18];
      data[127:48] = spare_bits[127:48];
      return data;
    endfunction

    // payload beat as the host presents it, with the planned framing error
    function void beat_in(int number, output bit [511:0] data, output bit [63:0] keep, output bit last);
      int count = length - 64 * number;
      if (count > 64) count = 64;
      if (count < 0) count = 0;
      data = '0;
      for (int i = 0; i < count; i++) data[8 * i +: 8] = payload[64 * number + i];
      keep = count == 64 ? '1 : (64'd1 << count) - 1;
      last = number == beats() - 1;
      if (number == bad_beat) begin
        case (bad_kind)
          1: last = 1'b1;
          2: last = 1'b0;
          default: keep = count == 64 ? {1'b0, {63{1'b1}}} : (64'd1 << (count + 1)) - 1;
        endcase
      end
    endfunction

    function void beat_out(int number, output bit [511:0] data, output bit [63:0] keep, output bit last);
      int count = length + 4 - 64 * number;
      if (count > 64) count = 64;
      data = '0;
      for (int i = 0; i < count; i++) data[8 * i +: 8] = record_byte(64 * number + i);
      keep = count == 64 ? '1 : (64'd1 << count) - 1;
      last = number == record_beats() - 1;
    endfunction
  endclass

  class lce_write;
    lce_append record;
    int replica;
    bit paid;
    bit last_copy;
  endclass

  class lce_request;
    int opcode;
    int replica;
    bit [15:0] id;
    int log;
    bit [47:0] address;
    bit [31:0] immediate;
    int length;
    lce_append record;
    lce_write write;
    bit stale;
    bit error;
    bit [31:0] result;
    longint due;
  endclass

  class lce_model;
    string errors[$];
    longint cycle;

    bit enabled[LOGS];
    bit disabling[LOGS];
    bit [47:0] base[LOGS];
    bit [31:0] size[LOGS];
    bit [2:0] mask[LOGS];

    bit failed[LOGS];
    longint fail_cycle[LOGS];
    longint freeze_cycle[LOGS];
    int early[LOGS][$];
    bit framing;
    int next_seq[LOGS];
    int window;
    int loaded[REPLICAS];
    int outstanding[REPLICAS];
    int descriptors;
    int enable_fence;

    lce_append host_q[$];
    lce_append take_q[$];
    lce_append faa_q[$];
    lce_write write_q[$];
    lce_write pay_q[$];
    int pay_beat;

    bit [2:0] acks[longint];
    bit [47:0] record_base[longint];
    bit [47:0] group_address[LOGS];
    int prefix[LOGS];
    int limit[LOGS];
    int committed[LOGS];
    int group_value[LOGS];
    int group_next[LOGS];
    int groups[longint];
    int group_count[LOGS];
    int reported[LOGS];
    int reserved_seen[LOGS];
    bit failure_seen[LOGS];
    int host_committed[LOGS];
    int failures_due[$];
    int failures_optional[$];

    int records_out;
    longint record_out_cycle[$];

    function new();
      window = 0;
      reset();
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    function void reset();
      for (int log = 0; log < LOGS; log++) begin
        enabled[log] = 0;
        disabling[log] = 0;
        base[log] = '0;
        size[log] = '0;
        mask[log] = '0;
        failed[log] = 0;
        fail_cycle[log] = 0;
        freeze_cycle[log] = 0;
        early[log].delete();
        next_seq[log] = 0;
        prefix[log] = 0;
        limit[log] = 0;
        committed[log] = 0;
        group_value[log] = 0;
        group_next[log] = 0;
        group_count[log] = 0;
        reported[log] = 0;
        reserved_seen[log] = 0;
        failure_seen[log] = 0;
        host_committed[log] = 0;
      end
      for (int r = 0; r < REPLICAS; r++) begin
        loaded[r] = 0;
        outstanding[r] = 0;
      end
      framing = 0;
      host_q.delete();
      take_q.delete();
      faa_q.delete();
      write_q.delete();
      pay_q.delete();
      pay_beat = 0;
      enable_fence = descriptors;
      acks.delete();
      record_base.delete();
      groups.delete();
      failures_due.delete();
      failures_optional.delete();
    endfunction

    function int window_or_largest();
      return window == 0 ? 256 : window;
    endfunction

    function longint key(int log, int number);
      return (longint'(log) << 32) | longint'(number);
    endfunction

    function string replica_list(bit [2:0] replicas);
      string text = "";
      for (int r = 0; r < REPLICAS; r++) if (replicas[r]) text = {text, $sformatf("%0d", r)};
      return text;
    endfunction

    // configuration, as acknowledged on the register port

    function void configure(int log, bit [47:0] address, bit [31:0] bytes, bit [2:0] replicas);
      base[log] = address;
      size[log] = bytes;
      mask[log] = replicas;
    endfunction

    function void begin_disable(int log);
      disabling[log] = 1;
      foreach (take_q[i])
        if (take_q[i].log == log && take_q[i].state == TAKE_FAA) begin
          take_q[i].state = TAKE_EITHER;
          take_q[i].either_reason = REASON_DISABLED;
        end
    endfunction

    function void set_enable(int log, bit on);
      enabled[log] = on;
      disabling[log] = 0;
      enable_fence = descriptors;
    endfunction

    // The host sees retires and commits late, so between a certain refusal and a certain acceptance of a
    // configuration write there is a span in which the engine may do either.
    function int config_outcome(int log, int field, bit [31:0] data);
      if (field == 3 || (field == 1 && !data[16])) return CONFIG_REFUSED;
      if (enabled[log] || disabling[log] || reserved_seen[log] > prefix[log]) return CONFIG_REFUSED;
      if (host_q.size() > 0 && host_q[0].index < enable_fence) return CONFIG_EITHER;
      if (failed[log] || host_committed[log] < next_seq[log]) return CONFIG_EITHER;
      return CONFIG_ACCEPTED;
    endfunction

    function string config_state(int log);
      return $sformatf("enabled %0d, %0d reserved, %0d acknowledged, %0d commit completions, %0d descriptors waiting",
                       enabled[log], reserved_seen[log], prefix[log], host_committed[log], host_q.size());
    endfunction

    function void load_credits(int replica, int count);
      loaded[replica] = count;
      outstanding[replica] = 0;
    endfunction

    // credits

    function void take_credit(int replica, int opcode);
      int need = opcode == OP_FAA ? 3 : 1;
      if (loaded[replica] == 0)
        error($sformatf("work request to replica %0d, whose credits are not loaded", replica));
      else if (loaded[replica] - outstanding[replica] < need)
        error($sformatf("opcode %0d to replica %0d with %0d of %0d credits free", opcode, replica,
                        loaded[replica] - outstanding[replica], loaded[replica]));
      outstanding[replica]++;
    endfunction

    function void return_credit(int replica);
      if (loaded[replica] != 0 && outstanding[replica] > 0) outstanding[replica]--;
    endfunction

    // descriptors

    function void on_descriptor(lce_append append);
      append.index = descriptors++;
      if (framing || append.bad_beat >= 0) begin
        framing = 1;
        append.state = VOID;
      end else if (failed[append.log] && cycle > fail_cycle[append.log] + FAIL_SLACK) begin
        append.state = TAKE_NONE;
        append.kind = KIND_REJECTED;
        append.reason = REASON_FAILED;
        append.value = 0;
      end else if (failed[append.log]) begin
        append.state = TAKE_EITHER;
        append.either_reason = REASON_FAILED;
      end else if (disabling[append.log]) begin
        append.state = TAKE_EITHER;
        append.either_reason = REASON_DISABLED;
      end else if (!enabled[append.log] || !mask[append.log][0]) begin
        append.state = TAKE_NONE;
        append.kind = KIND_REJECTED;
        append.reason = REASON_DISABLED;
        append.value = 0;
      end else begin
        append.state = TAKE_FAA;
      end
      host_q.push_back(append);
      if (append.state != TAKE_NONE) take_q.push_back(append);
    endfunction

    function void drop_from_take(lce_append append);
      foreach (take_q[i])
        if (take_q[i] == append) begin
          take_q.delete(i);
          return;
        end
    endfunction

    // work requests

    function lce_append on_faa(lce_request request);
      lce_append append;
      while (take_q.size() > 0) begin
        append = take_q[0];
        if ((append.state == TAKE_EITHER || append.state == VOID) && base[append.log] != request.address) begin
          if (append.state == TAKE_EITHER) begin
            append.state = TAKE_NONE;
            append.kind = KIND_REJECTED;
            append.reason = append.either_reason;
            append.value = 0;
          end
          void'(take_q.pop_front());
          continue;
        end
        break;
      end
      if (take_q.size() == 0) begin
        error($sformatf("fetch-and-add at 0x%012h that no descriptor asks for", request.address));
        return null;
      end
      append = take_q.pop_front();
      if (request.replica != 0 || request.address != base[append.log] || request.immediate != 32'(append.record_length())
          || request.id[15:8] != 0 || request.length != 8)
        error($sformatf("fetch-and-add replica %0d id 0x%04h address 0x%012h addend %0d, expected replica 0 id 0x00xx address 0x%012h addend %0d (log %0d, descriptor %0d)",
                        request.replica, request.id, request.address, request.immediate, base[append.log],
                        append.record_length(), append.log, append.index));
      foreach (faa_q[i])
        if (faa_q[i].faa_id == request.id)
          error($sformatf("fetch-and-add identifier 0x%04h reused while outstanding", request.id));
      if (append.state != VOID) append.state = FAA_ISSUED;
      append.faa_id = request.id;
      append.base = request.address;
      faa_q.push_back(append);
      return append;
    endfunction

    function void fail_log(int log, int replica, bit optional);
      // a failed fetch-and-add stops commits only once its append retires, which the host sees as
      // its rejection, so the commit limit is frozen then
      if (!failed[log]) fail_cycle[log] = cycle;
      if (!failed[log]) freeze_cycle[log] = optional ? 64'h3fff_ffff_ffff : cycle;
      failed[log] = 1;
      if (optional) failures_optional.push_back(4 * log + replica);
      else failures_due.push_back(4 * log + replica);
      foreach (take_q[i])
        if (take_q[i].log == log && take_q[i].state == TAKE_FAA) begin
          take_q[i].state = TAKE_EITHER;
          take_q[i].either_reason = REASON_FAILED;
        end
    endfunction

    function void on_faa_done(lce_append append, bit failed_request, bit [31:0] offset);
      lce_write write;
      if (faa_q.size() == 0 || faa_q[0] != append) begin
        error($sformatf("fetch-and-add completion out of order: %0d outstanding, head %0d, completed %0d", faa_q.size(),
                        faa_q.size() > 0 ? faa_q[0].index : -1, append == null ? -1 : append.index));
        return;
      end
      void'(faa_q.pop_front());
      if (append.state == VOID) return;
      append.state = RESOLVED;
      append.kind = KIND_REJECTED;
      append.value = 0;
      if (failed_request) begin
        append.reason = REASON_FAA;
        fail_log(append.log, 0, 1);
      end else if (64'(offset) + 64'(append.record_length()) > 64'(size[append.log])) begin
        append.reason = REASON_END;
        append.value = offset;
      end else begin
        append.kind = KIND_RESERVED;
        append.reason = 0;
        append.value = offset;
        append.seq = next_seq[append.log]++;
        record_base[key(append.log, append.seq)] = append.base;
        for (int r = 0; r < REPLICAS; r++)
          if (mask[append.log][r]) begin
            write = new;
            write.record = append;
            write.replica = r;
            write.last_copy = (mask[append.log] >> (r + 1)) == 0;
            write_q.push_back(write);
            pay_q.push_back(write);
          end
      end
    endfunction

    function lce_write on_write(lce_request request);
      lce_write write;
      lce_append append;
      int slot;
      if (write_q.size() == 0) begin
        error($sformatf("record write id 0x%04h to replica %0d that no reservation asks for", request.id, request.replica));
        return null;
      end
      write = write_q.pop_front();
      append = write.record;
      slot = request.id[7:0];
      if (window == 0 && append.seq >= 128) begin
        if (slot == append.seq % 256) window = 256;
        else if (slot == append.seq % 128) window = 128;
      end
      if (request.replica != write.replica || request.id != 16'(16'h4000 + 256 * append.log + append.seq % window_or_largest())
          || request.immediate != 32'(append.seq) || request.address != append.base + 48'd64 + 48'(append.value)
          || request.length != append.record_length())
        error($sformatf("record write replica %0d id 0x%04h address 0x%012h sequence %0d, expected replica %0d id 0x%04h address 0x%012h sequence %0d (log %0d, fetch-and-add at 0x%012h)",
                        request.replica, request.id, request.address, request.immediate, write.replica,
                        16'h4000 + 256 * append.log + append.seq % window_or_largest(),
                        append.base + 48'd64 + 48'(append.value), append.seq, append.log, append.base));
      if (append.seq - prefix[append.log] >= window_or_largest())
        error($sformatf("log %0d writes sequence %0d with only %0d acknowledged, beyond the window of %0d",
                        append.log, append.seq, prefix[append.log], window_or_largest()));
      return write;
    endfunction

    function void on_marker(lce_request request);
      int log = request.log;
      bit [2:0] replicas = mask[log];
      int expected = -1;
      int seen = 0;
      if (request.id != 16'(16'h8000 + 256 * log) || request.address != base[log] + 48'd8 || request.length != 0)
        error($sformatf("marker id 0x%04h address 0x%012h, expected id 0x%04h address 0x%012h", request.id,
                        request.address, 16'h8000 + 256 * log, base[log] + 48'd8));
      if (replicas == 0) begin
        error($sformatf("marker for log %0d, which has no replicas", log));
        return;
      end
      for (int r = 0; r < REPLICAS; r++)
        if (replicas[r]) begin
          if (seen == group_next[log]) expected = r;
          seen++;
        end
      if (group_next[log] == 0) begin
        if (int'(request.immediate) <= committed[log])
          error($sformatf("log %0d marker value %0d does not advance on %0d", log, request.immediate, committed[log]));
        if (int'(request.immediate) > limit[log])
          error($sformatf("log %0d commits %0d with records acknowledged to %0d only%s", log, request.immediate,
                          limit[log], failed[log] ? " before it failed" : ""));
        for (int number = committed[log]; number < int'(request.immediate); number++)
          if (record_base.exists(key(log, number))) begin
            if (record_base[key(log, number)] + 48'd8 != request.address)
              error($sformatf("log %0d marker of %0d at 0x%012h, but sequence %0d took its offset at 0x%012h", log,
                              request.immediate, request.address, number, record_base[key(log, number)]));
            record_base.delete(key(log, number));
          end
        group_value[log] = request.immediate;
        group_address[log] = request.address;
      end else if (int'(request.immediate) != group_value[log] || request.address != group_address[log]) begin
        error($sformatf("log %0d marker value %0d at 0x%012h in the group of %0d at 0x%012h", log, request.immediate,
                        request.address, group_value[log], group_address[log]));
      end
      if (request.replica != expected)
        error($sformatf("log %0d marker to replica %0d, expected replica %0d of %s", log, request.replica, expected,
                        replica_list(replicas)));
      group_next[log]++;
      if (group_next[log] == seen) begin
        group_next[log] = 0;
        committed[log] = group_value[log];
        groups[key(log, group_count[log])] = group_value[log];
        group_count[log]++;
        if (early[log].size() > 0) begin
          int value = early[log].pop_front();
          if (value != group_value[log])
            error($sformatf("log %0d commit completion of %0d, expected %0d", log, value, group_value[log]));
          reported[log]++;
        end
      end
    endfunction

    // transport completions

    function void on_write_done(lce_write write, bit failed_request);
      lce_append append = write.record;
      int log = append.log;
      longint slot = key(log, append.seq);
      if (failed_request) begin
        fail_log(log, write.replica, 0);
        return;
      end
      if (!acks.exists(slot)) acks[slot] = 0;
      acks[slot] |= 3'(1 << write.replica);
      while (acks.exists(key(log, prefix[log])) && (acks[key(log, prefix[log])] & mask[log]) == mask[log]) begin
        acks.delete(key(log, prefix[log]));
        prefix[log]++;
      end
      if (!failed[log] || cycle <= freeze_cycle[log] + FAIL_SLACK) limit[log] = prefix[log];
    endfunction

    function void on_marker_done(int log, int replica, bit failed_request);
      if (failed_request) fail_log(log, replica, 0);
    endfunction

    function void tick();
      for (int log = 0; log < LOGS; log++)
        if (!failed[log] || cycle <= freeze_cycle[log] + FAIL_SLACK) limit[log] = prefix[log];
    endfunction

    // payload out

    function void on_payload(bit [511:0] data, bit [63:0] keep, bit last);
      lce_write write;
      bit [511:0] want_data;
      bit [63:0] want_keep;
      bit want_last;
      if (pay_q.size() == 0) begin
        error("payload beat with no record write due");
        return;
      end
      write = pay_q[0];
      write.record.beat_out(pay_beat, want_data, want_keep, want_last);
      if (data != want_data || keep != want_keep || last != want_last) begin
        int lane = 0;
        while (lane < 63 && data[8 * lane +: 8] == want_data[8 * lane +: 8]) lane++;
        error($sformatf("payload of log %0d sequence %0d replica %0d beat %0d: keep 0x%016h last %0d, expected keep 0x%016h last %0d; lane %0d is 0x%02h, expected 0x%02h (CRC 0x%08h)",
                        write.record.log, write.record.seq, write.replica, pay_beat, keep, last, want_keep, want_last,
                        lane, data[8 * lane +: 8], want_data[8 * lane +: 8], write.record.crc));
      end
      pay_beat++;
      if (want_last) begin
        pay_beat = 0;
        write.paid = 1;
        void'(pay_q.pop_front());
        if (write.last_copy) begin
          records_out++;
          record_out_cycle.push_back(cycle);
        end
      end
    endfunction

    // host completions

    function void on_host(bit [63:0] data);
      int kind = data[3:0];
      int reason = data[5:4];
      int log = data[11:6];
      bit [15:0] tag = data[31:16];
      bit [31:0] value = data[63:32];
      lce_append append;
      if (data[15:12] != 0) error($sformatf("host completion 0x%016h has reserved bits set", data));
      case (kind)
        KIND_RESERVED, KIND_REJECTED: begin
          if (host_q.size() == 0) begin
            error($sformatf("host completion 0x%016h with no descriptor outstanding", data));
            return;
          end
          append = host_q.pop_front();
          if (kind == KIND_REJECTED && reason == REASON_FAA && freeze_cycle[log] > cycle) freeze_cycle[log] = cycle;
          if (append.state == TAKE_EITHER && kind == KIND_REJECTED && reason == append.either_reason) begin
            append.state = TAKE_NONE;
            append.kind = KIND_REJECTED;
            append.reason = reason;
            append.value = 0;
            drop_from_take(append);
          end
          if (append.state == VOID) begin
            if (kind == KIND_RESERVED) error($sformatf("log %0d reserves an append at or after a framing error", log));
            drop_from_take(append);
            return;
          end
          if (append.state != RESOLVED && append.state != TAKE_NONE) begin
            error($sformatf("host completion 0x%016h for descriptor %0d (log %0d) before its fetch-and-add completed",
                            data, append.index, append.log));
            return;
          end
          if (kind != append.kind || reason != append.reason || log != append.log || tag != append.tag
              || value != append.value)
            error($sformatf("host completion kind %0d reason %0d log %0d tag 0x%04h value 0x%08h, expected kind %0d reason %0d log %0d tag 0x%04h value 0x%08h (descriptor %0d)",
                            kind, reason, log, tag, value, append.kind, append.reason, append.log, append.tag,
                            append.value, append.index));
          if (append.kind == KIND_RESERVED) begin
            if (append.seq != reserved_seen[append.log])
              error($sformatf("log %0d reserved sequence %0d out of order", append.log, append.seq));
            reserved_seen[append.log]++;
          end
        end
        KIND_COMMITTED: begin
          if (tag != 0 || reason != 0) error($sformatf("commit completion 0x%016h with a tag or reason", data));
          if (failure_seen[log])
            error($sformatf("log %0d commit completion of %0d after its FAILED completion", log, value));
          if (int'(value) <= host_committed[log])
            error($sformatf("log %0d commit completion of %0d after one of %0d", log, value, host_committed[log]));
          host_committed[log] = int'(value);
          // the markers of an advance and its completion are requested together, in either order
          if (reported[log] >= group_count[log]) begin
            if (int'(value) > reserved_seen[log])
              error($sformatf("log %0d commit completion of %0d ahead of %0d reservations", log, value,
                              reserved_seen[log]));
            early[log].push_back(int'(value));
            return;
          end
          if (value != 32'(groups[key(log, reported[log])]))
            error($sformatf("log %0d commit completion of %0d, expected %0d", log, value,
                            groups[key(log, reported[log])]));
          if (int'(value) > reserved_seen[log])
            error($sformatf("log %0d commit completion of %0d ahead of %0d reservations", log, value,
                            reserved_seen[log]));
          reported[log]++;
        end
        KIND_FAILED: begin
          bit found = 0;
          if (tag != 0 || value != 0) error($sformatf("failure completion 0x%016h with a tag or value", data));
          failure_seen[log] = 1;
          foreach (failures_due[i])
            if (!found && failures_due[i] == 4 * log + reason) begin
              failures_due.delete(i);
              found = 1;
            end
          foreach (failures_optional[i])
            if (!found && failures_optional[i] == 4 * log + reason) begin
              failures_optional.delete(i);
              found = 1;
            end
          if (!found) error($sformatf("failure completion of log %0d replica %0d with no failed request", log, reason));
        end
        default: error($sformatf("host completion 0x%016h of unknown kind", data));
      endcase
    endfunction

    // at rest every expectation must have been met

    function string idle_problem();
      if (host_q.size() > 0)
        return $sformatf("%0d descriptors without a host completion, first of log %0d", host_q.size(), host_q[0].log);
      if (faa_q.size() > 0) return $sformatf("%0d fetch-and-adds outstanding", faa_q.size());
      if (write_q.size() > 0)
        return $sformatf("%0d record writes not issued, first of log %0d sequence %0d", write_q.size(),
                         write_q[0].record.log, write_q[0].record.seq);
      if (pay_q.size() > 0) return $sformatf("%0d record payloads not sent", pay_q.size());
      if (failures_due.size() > 0)
        return $sformatf("failure of log %0d replica %0d not reported", failures_due[0] / 4, failures_due[0] % 4);
      for (int log = 0; log < LOGS; log++) begin
        if (group_next[log] != 0) return $sformatf("log %0d has an incomplete marker group", log);
        if (reported[log] != group_count[log]) return $sformatf("log %0d has commits not reported to the host", log);
        if (!failed[log] && committed[log] != next_seq[log])
          return $sformatf("log %0d committed %0d of %0d records", log, committed[log], next_seq[log]);
      end
      for (int r = 0; r < REPLICAS; r++)
        if (outstanding[r] != 0) return $sformatf("replica %0d has %0d requests outstanding", r, outstanding[r]);
      return "";
    endfunction

    function bit busy();
      return host_q.size() > 0 || faa_q.size() > 0 || write_q.size() > 0 || pay_q.size() > 0;
    endfunction
  endclass

endpackage
