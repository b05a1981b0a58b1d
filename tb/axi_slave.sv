// AXI4 memory and device slave for the testbench
module axi_slave (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [5:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,

  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [5:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [5:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,

  output logic         rvalid,
  input  logic         rready,
  output logic [5:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // One read burst, answered or injected
  class read_job;
    bit [5:0]   id;
    bit [39:0]  addr;
    bit [2:0]   size;
    int         beats;
    int         beat;
    bit         stray;
    bit         started;
    longint     due;
    bit [1:0]   resp [4];
    bit [127:0] data [4];
  endclass

  // One write, from its AW (or an injected B) to its B
  class write_job;
    bit [5:0]  id;
    bit [39:0] addr;
    int        beats;
    int        received;
    bit        stray;
    longint    due;
    bit [1:0]  resp;
  endclass

  // Settings, written by the tests
  int  read_latency;
  int  read_jitter;
  int  write_latency;
  int  write_jitter;
  int  ar_stall_pct;
  int  aw_stall_pct;
  int  w_stall_pct;
  bit  hold_ar;
  bit  hold_aw;
  bit  hold_r;
  bit  hold_b;
  bit  park_lines;
  bit  ar_with_stray;
  bit  aw_with_stray;
  bit  hold_w;
  bit  reorder;
  bit  interleave;
  int  read_error_pct;
  int  write_error_pct;
  bit  slverr_only;
  bit  exokay;
  bit  serial;
  bit  memory_data;
  bit  [39:0] clear_addr;

  // Cycle count and failures
  longint cycle;
  int     failures;

  // Transactions in flight
  typedef struct packed {
    bit [127:0] data;
    bit [15:0]  strb;
    bit         last;
  } write_beat_t;

  read_job     reads [$];
  write_job    writes [$];
  write_job    wait_data [$];
  write_beat_t write_beats [$];
  read_job  current_read;
  write_job current_write;
  bit [127:0] memory [bit [35:0]];

  // Serial mode state
  typedef enum logic [1:0] {SERIAL_IDLE, SERIAL_READ, SERIAL_WRITE} serial_state_t;
  serial_state_t serial_state;

  // Return every setting to its value at time 0
  function automatic void defaults();
    read_latency = 8;
    read_jitter = 0;
    write_latency = 8;
    write_jitter = 0;
    ar_stall_pct = 0;
    aw_stall_pct = 0;
    w_stall_pct = 0;
    hold_ar = 0;
    hold_aw = 0;
    hold_r = 0;
    hold_b = 0;
    park_lines = 0;
    ar_with_stray = 0;
    aw_with_stray = 0;
    hold_w = 0;
    reorder = 0;
    interleave = 0;
    read_error_pct = 0;
    write_error_pct = 0;
    slverr_only = 0;
    exokay = 0;
    serial = 0;
    memory_data = 0;
    clear_addr = '1;
  endfunction

  initial begin
    defaults();
    cycle = 0;
    failures = 0;
    current_read = null;
    current_write = null;
    serial_state = SERIAL_IDLE;
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
  end

  function automatic void complain(string text);
    failures++;
    $display("BENCH FAIL: %0t slave: %s", $realtime, text);
  endfunction

  // Memory image, with a fixed pattern where nothing was written
  function automatic bit [127:0] memory_read(bit [35:0] beat_addr);
    if (memory.exists(beat_addr)) return memory[beat_addr];
    return {beat_addr[31:0] ^ 32'h5A5A_0F0F, ~beat_addr[31:0], beat_addr[35:4], beat_addr[31:0] * 32'h9E37_79B9};
  endfunction

  function automatic void memory_write(bit [35:0] beat_addr, bit [127:0] data, bit [15:0] strobes);
    bit [127:0] word;
    word = memory_read(beat_addr);
    for (int i = 0; i < 16; i++) begin
      if (strobes[i]) word[i*8 +: 8] = data[i*8 +: 8];
    end
    memory[beat_addr] = word;
  endfunction

  function automatic bit [127:0] random_beat();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic bit [1:0] good_resp();
    return (exokay && $urandom_range(0, 3) == 0) ? 2'b01 : 2'b00;
  endfunction

  function automatic bit [1:0] bad_resp();
    bit [1:0] resp;
    resp = $urandom_range(0, 1) ? 2'b10 : 2'b11;
    return slverr_only ? 2'b10 : resp;
  endfunction

  function automatic int latency(int base, int jitter);
    return base + ((jitter > 0) ? $urandom_range(0, jitter) : 0);
  endfunction

  // Read data, taken when the burst starts; a device read clears the register at offset 8
  function automatic void fill_read(read_job job);
    int error_beat;
    error_beat = ($urandom_range(0, 99) < read_error_pct) ? $urandom_range(0, job.beats - 1) : -1;
    for (int k = 0; k < job.beats; k++) begin
      bit [35:0] beat_addr;
      beat_addr = (job.beats == 1) ? job.addr[39:4] : {job.addr[39:6], 2'(k)};
      job.data[k] = (memory_data || job.beats == 1) ? memory_read(beat_addr) : random_beat();
      job.resp[k] = (k == error_beat) ? bad_resp() : good_resp();
    end
    if (job.beats == 1 && job.addr[39:4] == clear_addr[39:4]) begin
      int first;
      int last;
      first = int'(job.addr[3:0]);
      last = first + (1 << job.size) - 1;
      if (first <= 11 && last >= 8) memory_write(job.addr[39:4], 128'd0, 16'h0F00);
    end
  endfunction

  // Injected responses that match nothing the slave was asked for
  task automatic inject_read(bit [5:0] id, int beats, longint due);
    read_job job;
    job = new();
    job.id = id;
    job.beats = beats;
    job.stray = 1;
    job.due = due;
    for (int k = 0; k < beats; k++) begin
      job.data[k] = random_beat();
      job.resp[k] = 2'b00;
    end
    reads.push_back(job);
  endtask

  task automatic inject_write_response(bit [5:0] id, longint due);
    write_job job;
    job = new();
    job.id = id;
    job.stray = 1;
    job.due = due;
    job.resp = 2'b00;
    writes.push_back(job);
  endtask

  // Reads taken on AR that have not yet had a beat
  function automatic int reads_parked();
    int count;
    count = 0;
    foreach (reads[i]) begin
      if (!reads[i].stray && !reads[i].started) count++;
    end
    return count;
  endfunction

  function automatic bit idle();
    return reads.size() == 0 && writes.size() == 0 && wait_data.size() == 0 && write_beats.size() == 0 &&
           !rvalid && !bvalid;
  endfunction

  // Pick the next R burst: per-ID order always, across IDs in order or at random. With
  // park_lines set, a line read that has not begun waits and holds back later reads on its ID.
  function automatic read_job pick_read();
    read_job candidates [$];
    bit [63:0] blocked;
    bit oldest_seen;
    if (!interleave) begin
      foreach (reads[i]) begin
        if (reads[i].started) return reads[i];
      end
    end
    blocked = '0;
    oldest_seen = 0;
    foreach (reads[i]) begin
      read_job job;
      job = reads[i];
      if (job.started) begin
        candidates.push_back(job);
      end else if (!(park_lines && !job.stray && job.beats > 1)) begin
        if (!blocked[job.id] && job.due <= cycle && (reorder || !oldest_seen)) candidates.push_back(job);
        oldest_seen = 1;
      end
      blocked[job.id] = 1;
    end
    if (candidates.size() == 0) return null;
    if (reorder || interleave) return candidates[$urandom_range(0, candidates.size() - 1)];
    return candidates[0];
  endfunction

  function automatic write_job pick_write();
    write_job candidates [$];
    bit [63:0] blocked;
    blocked = '0;
    foreach (writes[i]) begin
      if (!blocked[writes[i].id] && writes[i].due <= cycle) candidates.push_back(writes[i]);
      blocked[writes[i].id] = 1;
      if (!reorder && candidates.size() > 0) break;
    end
    if (candidates.size() == 0) return null;
    return reorder ? candidates[$urandom_range(0, candidates.size() - 1)] : candidates[0];
  endfunction

  function automatic void drop_read(read_job job);
    foreach (reads[i]) begin
      if (reads[i] == job) begin
        reads.delete(i);
        return;
      end
    end
  endfunction

  function automatic void drop_write(write_job job);
    foreach (writes[i]) begin
      if (writes[i] == job) begin
        writes.delete(i);
        return;
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reads.delete();
      writes.delete();
      wait_data.delete();
      write_beats.delete();
      current_read = null;
      current_write = null;
      serial_state <= SERIAL_IDLE;
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
    end else begin
      read_job  next_read;
      write_job next_write;
      serial_state_t serial_next;
      bit stray_first;
      bit stray_response;
      serial_next = serial_state;

      // Take an AR
      if (arvalid && arready) begin
        read_job job;
        job = new();
        job.id = arid;
        job.addr = araddr;
        job.size = arsize;
        job.beats = int'(arlen) + 1;
        job.due = cycle + latency(read_latency, read_jitter);
        if (job.beats > 4) complain($sformatf("AR with %0d beats", job.beats));
        reads.push_back(job);
        if (serial) serial_next = SERIAL_READ;
      end

      // Take an AW
      if (awvalid && awready) begin
        write_job job;
        job = new();
        job.id = awid;
        job.addr = awaddr;
        job.beats = int'(awlen) + 1;
        job.received = 0;
        wait_data.push_back(job);
        if (serial) serial_next = SERIAL_WRITE;
      end

      // Take a W beat; W may lead its AW
      if (wvalid && wready) begin
        write_beat_t beat;
        beat.data = wdata;
        beat.strb = wstrb;
        beat.last = wlast;
        write_beats.push_back(beat);
      end

      // Give W beats to the oldest write still short of data
      while (wait_data.size() > 0 && write_beats.size() > 0) begin
        write_job job;
        write_beat_t beat;
        bit [35:0] beat_addr;
        job = wait_data[0];
        beat = write_beats.pop_front();
        beat_addr = (job.beats == 1) ? job.addr[39:4] : {job.addr[39:6], 2'(job.received)};
        memory_write(beat_addr, beat.data, beat.strb);
        job.received++;
        if (beat.last != (job.received == job.beats)) begin
          complain($sformatf("WLAST %0d on beat %0d of %0d", beat.last, job.received, job.beats));
        end
        if (job.received == job.beats) begin
          job.due = cycle + latency(write_latency, write_jitter);
          job.resp = ($urandom_range(0, 99) < write_error_pct) ? bad_resp() : good_resp();
          writes.push_back(job);
          void'(wait_data.pop_front());
        end
      end

      // Retire the R beat taken at this edge
      if (rvalid && rready) begin
        current_read.beat++;
        if (current_read.beat == current_read.beats) begin
          drop_read(current_read);
          if (serial && !current_read.stray) serial_next = SERIAL_IDLE;
          current_read = null;
        end else if (interleave) begin
          current_read = null;
        end
      end

      // Retire the B taken at this edge
      if (bvalid && bready) begin
        drop_write(current_write);
        if (serial && !current_write.stray) serial_next = SERIAL_IDLE;
        current_write = null;
      end

      // Present an R beat. While hold_r is set, reads taken on AR stay parked whatever their
      // latency, and only a burst that has begun goes on.
      stray_first = 0;
      if (!(rvalid && !rready)) begin
        next_read = current_read;
        if (next_read == null && !hold_r) next_read = pick_read();
        if (next_read != null) begin
          if (!next_read.started && !next_read.stray) fill_read(next_read);
          next_read.started = 1;
          current_read = next_read;
          stray_first = next_read.stray && next_read.beat == 0;
          rvalid <= 1;
          rid <= next_read.id;
          rdata <= next_read.data[next_read.beat];
          rresp <= next_read.resp[next_read.beat];
          rlast <= (next_read.beat == next_read.beats - 1);
        end else begin
          rvalid <= 0;
          rid <= 6'($urandom());
          rdata <= random_beat();
          rresp <= 2'($urandom());
          rlast <= 1'($urandom());
        end
      end

      // Present a B, none while hold_b is set
      stray_response = 0;
      if (!(bvalid && !bready)) begin
        next_write = hold_b ? null : pick_write();
        if (next_write != null) begin
          current_write = next_write;
          stray_response = next_write.stray;
          bvalid <= 1;
          bid <= next_write.id;
          bresp <= next_write.resp;
        end else begin
          bvalid <= 0;
          bid <= 6'($urandom());
          bresp <= 2'($urandom());
        end
      end

      // A held address channel may open for exactly the cycle in which a stray is presented, so
      // that the stray and the handshake meet at one edge. The serial slave offers one ready at a
      // time, to the channel already waiting.
      if (serial) begin
        awready <= serial_next == SERIAL_IDLE && !hold_aw && awvalid;
        arready <= serial_next == SERIAL_IDLE && !hold_ar && arvalid && !awvalid;
        wready <= wait_data.size() > 0 && !hold_w;
      end else begin
        awready <= hold_aw ? (aw_with_stray && stray_response) : $urandom_range(0, 99) >= aw_stall_pct;
        arready <= hold_ar ? (ar_with_stray && stray_first) : $urandom_range(0, 99) >= ar_stall_pct;
        wready <= !hold_w && $urandom_range(0, 99) >= w_stall_pct;
      end
      serial_state <= serial_next;

    end
  end

endmodule
