// Reference model of the ID mapper
package idmap_ref;

  // Latency bounds without contention, in core cycles
  localparam int REQUEST_LATENCY_MAX = 4;
  localparam int RETURN_LATENCY_MAX  = 6;

  // Longest stretch of axi_bready low outside a core reset and a BIST run, in core cycles
  localparam int BREADY_LOW_MAX = 3;

  // Device accesses share one ID on both channels
  localparam bit [5:0] DEVICE_ID = 6'd63;

  // Control register map
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_STATUS        = 12'h004;
  localparam bit [11:0] REG_SLOT_LIMIT    = 12'h008;
  localparam bit [11:0] REG_READ_LINES    = 12'h010;
  localparam bit [11:0] REG_WRITE_LINES   = 12'h014;
  localparam bit [11:0] REG_DEVICE_READS  = 12'h018;
  localparam bit [11:0] REG_DEVICE_WRITES = 12'h01C;
  localparam bit [11:0] REG_ERRORS        = 12'h020;
  localparam bit [11:0] REG_STRAYS        = 12'h024;
  localparam bit [31:0] ID_VALUE          = 32'h1D4A_0100;

  // Core-register read time-out of revision A1, in fab_clk wait states before the ERROR response
  localparam int  READ_TIMEOUT_WAITS = 1024;
  localparam real FAB_PERIOD_NS      = 5.0;

  // Slowest clk at which a core-register read is always served
  localparam real READ_SERVED_CLK_NS = 500.0;

  // Longest wait of a core-register read: after a fabric reset that met a request in flight it
  // covers three half-handshakes, each up to three clk and three fab_clk cycles
  function automatic real read_wait_bound_ns(real clk_ns);
    return 9.0 * clk_ns + 9.0 * FAB_PERIOD_NS;
  endfunction

  // TAP instructions
  localparam bit [3:0] IR_CAPTURE      = 4'b0001;
  localparam bit [3:0] IR_BYPASS       = 4'b1111;
  localparam bit [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;

  // l2_req_ready at a BIST start, in clk edges counted from the TCK edge that launches the start
  localparam int START_READY_LOW    = 5;
  localparam int START_BACK_QUIET   = 12;
  localparam int START_BACK_COMMAND = 12;
  localparam int START_BACK_BEAT    = 11;
  localparam int START_RUN_LOW      = 785;
  localparam int START_TRACE        = 1024;

  // Edges at which ready falls and returns for a start that the core holds for. Ready is low from
  // START_READY_LOW, or from the edge after the last beat of a line write still owed then. A start
  // refused after the hold gives ready back a fixed count after the last transfer taken, one edge
  // sooner if that transfer carried only a data beat; a run keeps it low for START_RUN_LOW edges.
  function automatic void start_ready_edges(input int owed, input bit command [START_TRACE],
                                            input bit line_write [START_TRACE], input bit data [START_TRACE],
                                            input bit ran, output int fall, output int back);
    fall = 0;
    back = START_BACK_QUIET;
    for (int k = 1; k < START_TRACE && fall == 0; k++) begin
      if (k >= START_READY_LOW && owed == 0) begin
        fall = k;
      end else begin
        if (command[k] && back < k + START_BACK_COMMAND) back = k + START_BACK_COMMAND;
        if (data[k] && !command[k] && back < k + START_BACK_BEAT) back = k + START_BACK_BEAT;
        if (line_write[k]) owed = 3;
        else if (data[k] && owed > 0) owed--;
      end
    end
    if (ran) back = fall + START_RUN_LOW;
  endfunction

  // One transfer on the west request channel
  typedef struct packed {
    bit         cmd;
    bit         write;
    bit         device;
    bit [39:0]  addr;
    bit [2:0]   core;
    bit [4:0]   tag;
    bit         data;
    bit [127:0] wdata;
    bit [15:0]  wstrb;
  } transfer_t;

  // One AR or AW request
  typedef struct packed {
    bit [5:0]  id;
    bit [39:0] addr;
    bit [7:0]  len;
    bit [2:0]  size;
    bit [1:0]  burst;
    bit [3:0]  cache;
    bit [2:0]  prot;
  } request_t;

  // One W beat
  typedef struct packed {
    bit [127:0] data;
    bit [15:0]  strb;
    bit         last;
  } write_beat_t;

  // One write acknowledgement
  typedef struct packed {
    bit [2:0] core;
    bit [4:0] tag;
    bit       error;
    longint   due_cycle;
  } ack_t;

  // Line-address hash, with 63 kept for device accesses
  function automatic bit [5:0] line_id(bit [39:0] addr);
    bit [5:0] hash;
    hash = addr[11:6] ^ addr[17:12] ^ addr[23:18] ^ addr[29:24] ^ addr[35:30] ^ {2'b00, addr[39:36]};
    return (hash == 6'd63) ? 6'd62 : hash;
  endfunction

  // Device strobes must form one naturally aligned group
  function automatic bit strobes_legal(bit [15:0] strobes);
    int count;
    int low;
    count = $countones(strobes);
    if (count != 1 && count != 2 && count != 4 && count != 8 && count != 16) return 0;
    low = 0;
    while (!strobes[low]) low++;
    if (low % count != 0) return 0;
    return strobes == 16'(((32'd1 << count) - 1) << low);
  endfunction

  function automatic bit [3:0] strobe_offset(bit [15:0] strobes);
    for (int i = 0; i < 16; i++) begin
      if (strobes[i]) return 4'(i);
    end
    return 4'd0;
  endfunction

  function automatic bit [2:0] strobe_size(bit [15:0] strobes);
    case ($countones(strobes))
      1:       return 3'd0;
      2:       return 3'd1;
      4:       return 3'd2;
      8:       return 3'd3;
      default: return 3'd4;
    endcase
  endfunction

  // Address-channel request for a command
  function automatic request_t request_for(bit device, bit [39:0] addr, bit [15:0] strobes);
    request_t request;
    request.burst = 2'b01;
    request.prot  = 3'b000;
    if (device) begin
      request.id    = DEVICE_ID;
      request.addr  = {addr[39:4], strobe_offset(strobes)};
      request.len   = 8'd0;
      request.size  = strobe_size(strobes);
      request.cache = 4'b0000;
    end else begin
      request.id    = line_id(addr);
      request.addr  = {addr[39:6], 6'b0};
      request.len   = 8'd3;
      request.size  = 3'd4;
      request.cache = 4'b0011;
    end
    return request;
  endfunction

  function automatic string request_text(request_t request);
    return $sformatf("id %0d addr %h len %0d size %0d burst %0d cache %h prot %0d", request.id,
                     request.addr, request.len, request.size, request.burst, request.cache, request.prot);
  endfunction

  // A read from acceptance until its line has left on the west edge
  class read_record;
    int         serial;
    bit         device;
    bit [2:0]   core;
    bit [4:0]   tag;
    bit [39:0]  addr;
    bit [5:0]   id;
    bit         issued;
    bit         complete;
    bit         error;
    int         beats;
    bit [127:0] data [4];
    longint     complete_cycle;
  endclass

  // A write from acceptance until its acknowledgement
  class write_record;
    int        serial;
    bit        device;
    bit [2:0]  core;
    bit [4:0]  tag;
    bit [39:0] addr;
    bit [5:0]  id;
    bit        issued;
  endclass

  class idmap_model;

    // Requests in issue order, with their records
    request_t    ar_expected [$];
    read_record  ar_records [$];
    request_t    aw_expected [$];
    write_record aw_records [$];
    write_beat_t w_expected [$];

    // Outstanding lists per ID and per core
    read_record  read_list [64][$];
    write_record write_list [64][$];
    read_record  core_list [8][$];

    // R burst in progress per ID
    bit          burst_active [64];
    bit          burst_stray [64];
    int          burst_beat [64];
    read_record  burst_record [64];

    // Acknowledgements due, in B order
    ack_t        ack_expected [$];

    // Line on the west return
    read_record  return_record;
    int          return_beat;
    longint      core_free_cycle [8];

    // L2 rule state
    int          open_write_beats;

    // Device ordering, cumulative per channel
    int          device_reads_accepted;
    int          device_reads_answered;
    int          device_writes_accepted;
    int          device_writes_answered;
    int          device_read_wait [$];
    int          device_write_wait [$];

    // Counter images
    int unsigned read_lines;
    int unsigned write_lines;
    int unsigned device_reads;
    int unsigned device_writes;
    int unsigned errors;
    int unsigned strays;

    // Totals for the figures
    int          serial;
    longint      reads_returned;
    longint      writes_acked;

    function new();
      reset();
    endfunction

    // Forget everything, as a core reset does
    function void reset();
      ar_expected.delete();
      ar_records.delete();
      aw_expected.delete();
      aw_records.delete();
      w_expected.delete();
      for (int id = 0; id < 64; id++) begin
        read_list[id].delete();
        write_list[id].delete();
        burst_active[id] = 0;
        burst_stray[id] = 0;
        burst_beat[id] = 0;
        burst_record[id] = null;
      end
      for (int core = 0; core < 8; core++) begin
        core_list[core].delete();
        core_free_cycle[core] = 0;
      end
      ack_expected.delete();
      return_record = null;
      return_beat = 0;
      open_write_beats = 0;
      device_reads_accepted = 0;
      device_reads_answered = 0;
      device_writes_accepted = 0;
      device_writes_answered = 0;
      device_read_wait.delete();
      device_write_wait.delete();
      read_lines = 0;
      write_lines = 0;
      device_reads = 0;
      device_writes = 0;
      errors = 0;
      strays = 0;
    endfunction

    // West transfer accepted; returns a complaint about the L2 rules, or ""
    function string accept(transfer_t transfer);
      string complaint;
      complaint = "";

      // Check the L2 rules
      if (open_write_beats > 0 && !transfer.data) begin
        complaint = "transfer inside a line write carries no data beat";
      end
      if (transfer.cmd && transfer.write && !transfer.data) begin
        complaint = "write command without its first data beat";
      end
      if (transfer.cmd && transfer.write && open_write_beats > 0) begin
        complaint = "write command before the previous line write's last beat";
      end
      if (transfer.cmd && !transfer.write && transfer.device && transfer.data) begin
        complaint = "device read shares a transfer with a write data beat";
      end
      if (transfer.data && !(transfer.cmd && transfer.write) && open_write_beats == 0) begin
        complaint = "data beat outside a line write";
      end
      if (transfer.cmd && transfer.device && !strobes_legal(transfer.wstrb)) begin
        complaint = $sformatf("device strobes %h are not one aligned group", transfer.wstrb);
      end

      // Take a beat of the line write in progress
      if (transfer.data && !(transfer.cmd && transfer.write) && open_write_beats > 0) begin
        write_beat_t beat;
        open_write_beats--;
        beat.data = transfer.wdata;
        beat.strb = transfer.wstrb;
        beat.last = (open_write_beats == 0);
        w_expected.push_back(beat);
      end

      if (transfer.cmd) begin
        request_t request;
        request = request_for(transfer.device, transfer.addr, transfer.wstrb);
        serial++;
        if (transfer.write) begin
          write_record record;
          write_beat_t beat;
          record = new();
          record.serial = serial;
          record.device = transfer.device;
          record.core = transfer.core;
          record.tag = transfer.tag;
          record.addr = transfer.addr;
          record.id = request.id;
          aw_expected.push_back(request);
          aw_records.push_back(record);
          write_list[request.id].push_back(record);
          beat.data = transfer.wdata;
          beat.strb = transfer.wstrb;
          beat.last = transfer.device;
          w_expected.push_back(beat);
          if (transfer.device) begin
            device_writes++;
            device_writes_accepted++;
            device_write_wait.push_back(device_reads_accepted);
          end else begin
            write_lines++;
            open_write_beats = 3;
          end
        end else begin
          read_record record;
          record = new();
          record.serial = serial;
          record.device = transfer.device;
          record.core = transfer.core;
          record.tag = transfer.tag;
          record.addr = transfer.addr;
          record.id = request.id;
          ar_expected.push_back(request);
          ar_records.push_back(record);
          read_list[request.id].push_back(record);
          core_list[transfer.core].push_back(record);
          if (transfer.device) begin
            device_reads++;
            device_reads_accepted++;
            device_read_wait.push_back(device_writes_accepted);
          end else begin
            read_lines++;
          end
        end
      end
      return complaint;
    endfunction

    // AR valid on the east edge; returns a complaint or ""
    function string check_ar(request_t seen);
      if (ar_expected.size() == 0) begin
        return {"AR valid with no read outstanding: ", request_text(seen)};
      end
      if (seen != ar_expected[0]) begin
        return {"AR ", request_text(seen), ", expected ", request_text(ar_expected[0])};
      end
      if (ar_records[0].device && device_writes_answered < device_read_wait[0]) begin
        return "device read issued while an earlier device write lacks its B";
      end
      return "";
    endfunction

    function string check_aw(request_t seen);
      if (aw_expected.size() == 0) begin
        return {"AW valid with no write outstanding: ", request_text(seen)};
      end
      if (seen != aw_expected[0]) begin
        return {"AW ", request_text(seen), ", expected ", request_text(aw_expected[0])};
      end
      if (aw_records[0].device && device_reads_answered < device_write_wait[0]) begin
        return "device write issued while an earlier device read lacks its R";
      end
      return "";
    endfunction

    function string check_w(write_beat_t seen);
      if (w_expected.size() == 0) begin
        return "W valid with no write beat outstanding";
      end
      if (seen != w_expected[0]) begin
        return $sformatf("W data %h strb %h last %0d, expected data %h strb %h last %0d", seen.data,
                         seen.strb, seen.last, w_expected[0].data, w_expected[0].strb,
                         w_expected[0].last);
      end
      return "";
    endfunction

    // Address and data handshakes
    function void ar_accepted();
      ar_records[0].issued = 1;
      if (ar_records[0].device) device_read_wait.pop_front();
      ar_expected.pop_front();
      ar_records.pop_front();
    endfunction

    function void aw_accepted();
      aw_records[0].issued = 1;
      if (aw_records[0].device) device_write_wait.pop_front();
      aw_expected.pop_front();
      aw_records.pop_front();
    endfunction

    function void w_accepted();
      w_expected.pop_front();
    endfunction

    // Stray test for the next R burst or B on an ID
    // Each test of a head is kept apart from the test for an empty list, since one simulator
    // evaluates both sides of || and would follow a null handle
    function bit read_would_stray(bit [5:0] id);
      if (burst_active[id]) return burst_stray[id];
      if (read_list[id].size() == 0) return 1;
      return !read_list[id][0].issued;
    endfunction

    function bit write_would_stray(bit [5:0] id);
      if (write_list[id].size() == 0) return 1;
      return !write_list[id][0].issued;
    endfunction

    // R beat accepted; the stray decision is taken on the first beat and held to RLAST
    function string r_beat(bit [5:0] id, bit [127:0] data, bit [1:0] resp, bit last, longint cycle);
      read_record record;
      if (!burst_active[id]) begin
        burst_stray[id] = read_would_stray(id);
        burst_active[id] = 1;
        burst_beat[id] = 0;
        burst_record[id] = null;
        if (burst_stray[id]) strays++;
        else burst_record[id] = read_list[id][0];
      end

      if (!burst_stray[id]) begin
        record = burst_record[id];
        if (burst_beat[id] > (record.device ? 0 : 3)) begin
          return $sformatf("R burst on ID %0d longer than its read", id);
        end
        record.data[burst_beat[id]] = data;
        if (resp[1] && !record.error) begin
          record.error = 1;
          errors++;
        end
      end
      burst_beat[id]++;

      if (last) begin
        burst_active[id] = 0;
        if (!burst_stray[id]) begin
          if (burst_beat[id] != (record.device ? 1 : 4)) begin
            return $sformatf("R burst on ID %0d ended after %0d beats", id, burst_beat[id]);
          end
          record.complete = 1;
          record.complete_cycle = cycle;
          read_list[id].pop_front();
          if (record.device) device_reads_answered++;
        end
      end
      return "";
    endfunction

    // B accepted; a matched B makes an acknowledgement due
    function void b_response(bit [5:0] id, bit [1:0] resp, longint cycle);
      write_record record;
      ack_t ack;
      if (write_would_stray(id)) begin
        strays++;
        return;
      end
      record = write_list[id].pop_front();
      if (record.device) device_writes_answered++;
      if (resp[1]) errors++;
      ack.core = record.core;
      ack.tag = record.tag;
      ack.error = resp[1];
      ack.due_cycle = cycle;
      ack_expected.push_back(ack);
    endfunction

    // Write acknowledgement on the west edge
    function string check_ack(bit [2:0] core, bit [4:0] tag, bit error);
      ack_t ack;
      if (ack_expected.size() == 0) begin
        return $sformatf("acknowledgement core %0d tag %0d with no B matched", core, tag);
      end
      ack = ack_expected.pop_front();
      writes_acked++;
      if (ack.core != core || ack.tag != tag || ack.error != error) begin
        return $sformatf("acknowledgement core %0d tag %0d error %0d, expected core %0d tag %0d error %0d",
                         core, tag, error, ack.core, ack.tag, ack.error);
      end
      return "";
    endfunction

    // Cycle from which a core's head line has been due, or -1
    function longint due_since(int core);
      read_record head;
      if (core_list[core].size() == 0) return -1;
      head = core_list[core][0];
      if (!head.complete) return -1;
      return (head.complete_cycle > core_free_cycle[core]) ? head.complete_cycle : core_free_cycle[core];
    endfunction

    function bit return_open();
      return return_record != null;
    endfunction

    // One beat on the west return
    function string check_return(bit [2:0] core, bit [4:0] tag, bit [127:0] data, bit last, bit error,
                                 longint cycle);
      read_record record;
      bit final_beat;
      if (return_record == null) begin
        if (core_list[core].size() == 0) begin
          return $sformatf("return to core %0d tag %0d, which has no read outstanding", core, tag);
        end
        if (!core_list[core][0].complete) begin
          return $sformatf("return to core %0d tag %0d before its line %0d is complete", core, tag,
                           core_list[core][0].serial);
        end
        return_record = core_list[core][0];
        return_beat = 0;
      end

      record = return_record;
      final_beat = record.device || return_beat == 3;
      if (core != record.core || tag != record.tag) begin
        return $sformatf("return beat %0d to core %0d tag %0d, expected core %0d tag %0d (read %0d)",
                         return_beat, core, tag, record.core, record.tag, record.serial);
      end
      if (data != record.data[return_beat] || error != record.error || last != final_beat) begin
        return $sformatf("return beat %0d core %0d tag %0d: data %h error %0d last %0d, expected %h %0d %0d",
                         return_beat, core, tag, data, error, last, record.data[return_beat],
                         record.error, final_beat);
      end

      return_beat++;
      if (final_beat) begin
        core_list[core].pop_front();
        core_free_cycle[core] = cycle;
        return_record = null;
        reads_returned++;
      end
      return "";
    endfunction

    // Read slots certainly held, and possibly held
    function int reads_held_low();
      int count;
      count = 0;
      for (int core = 0; core < 8; core++) begin
        for (int i = 0; i < core_list[core].size(); i++) begin
          if (core_list[core][i].issued && core_list[core][i] != return_record) count++;
        end
      end
      return count;
    endfunction

    function int reads_held_high();
      int count;
      count = 0;
      for (int core = 0; core < 8; core++) count += core_list[core].size();
      return count;
    endfunction

    function int writes_held_low();
      int count;
      count = 0;
      for (int id = 0; id < 64; id++) begin
        for (int i = 0; i < write_list[id].size(); i++) begin
          if (write_list[id][i].issued) count++;
        end
      end
      return count;
    endfunction

    function int writes_held_high();
      int count;
      count = ack_expected.size();
      for (int id = 0; id < 64; id++) count += write_list[id].size();
      return count;
    endfunction

    // Reads and writes at the slave, for the slot limit
    function int reads_at_slave();
      int count;
      count = 0;
      for (int id = 0; id < 64; id++) begin
        for (int i = 0; i < read_list[id].size(); i++) begin
          if (read_list[id][i].issued) count++;
        end
      end
      return count;
    endfunction

    function int writes_at_slave();
      return writes_held_low();
    endfunction

    // Nothing left to happen
    function bit idle();
      return reads_held_high() == 0 && writes_held_high() == 0 && w_expected.size() == 0 &&
             open_write_beats == 0;
    endfunction

    function string outstanding_text();
      return $sformatf("%0d reads, %0d writes, %0d AR, %0d AW, %0d W, %0d acks due", reads_held_high(),
                       writes_held_high(), ar_expected.size(), aw_expected.size(), w_expected.size(),
                       ack_expected.size());
    endfunction

  endclass

endpackage
