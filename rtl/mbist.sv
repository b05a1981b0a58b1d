// March C- memory BIST
module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  // TAP side, crossed here
  input  logic        tap_logic_reset,
  output logic        tap_reset_acknowledge,
  input  logic        mbist_start_request,
  output logic        mbist_start_acknowledge,
  input  logic        mbist_status_request,
  output logic        mbist_status_acknowledge,
  output logic [14:0] mbist_status,

  // Datapath
  output logic        bist_hold,
  output logic        bist_active,
  input  logic        intake_empty,
  input  logic [7:0]  read_slots_in_use,
  input  logic [7:0]  write_slots_in_use,

  // Macro wrappers
  output logic        bist_rd_en,
  output logic        bist_wr_en,
  output logic        bist_compare,
  output logic        bist_rd_en_half,
  output logic        bist_wr_en_half,
  output logic        bist_compare_half,
  output logic [6:0]  bist_rd_addr,
  output logic [6:0]  bist_wr_addr,
  output logic        bist_wr_value,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic [10:0] bist_fail,
  output logic        bist_running
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    HOLD   = 2'd1,
    MARCH  = 2'd2,
    FINISH = 2'd3
  } bist_state_t;

  // Cycles the intake must read empty under hold before the slots are checked
  localparam logic [2:0] QUIET_CYCLES = 3'd6;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] FINISH_CYCLES = 2'd3;

  bist_state_t state;
  logic        start_request_core;
  logic        start_event;
  logic        tap_reset_core;
  logic        abort;
  logic        status_request_core;
  logic        slots_free;
  logic        intake_quiet;
  logic [2:0]  quiet_count;
  logic        hold_register;
  logic        active_register;
  logic        busy;
  logic        done;
  logic        pass;
  logic [10:0] fail;

  // March sequencer
  logic [2:0]  element;
  logic [6:0]  address;
  logic        gap;
  logic        issue;
  logic        element_read;
  logic        element_write;
  logic        element_down;
  logic [2:0]  next_element;
  logic        next_down;
  logic        element_expect;
  logic        element_value;
  logic        last_address;
  logic        step;
  logic        step_read;
  logic        step_write;
  logic        step_expect;
  logic        step_value;
  logic [1:0]  finish_count;

  // Clock gates
  logic        status_clk;
  logic        fail_enable;
  logic        fail_clk;
  logic        counters_clear;
  logic        read_stage_clear;
  logic        write_stage_clear;
  logic        sequencer_enable;
  logic        sequencer_clk;

  // Cross the TAP's start request and Test-Logic-Reset flag
  bit_synchronizer u_start_request_sync (
    .clk      (clk),
    .async_in (mbist_start_request),
    .sync_out (start_request_core)
  );

  bit_synchronizer u_tap_reset_sync (
    .clk      (clk),
    .async_in (tap_logic_reset),
    .sync_out (tap_reset_core)
  );

  // Leave the acknowledges and the status hold without reset, so a core reset never breaks a
  // handshake that the TAP has in flight. During a core reset the start acknowledge may fall but
  // not rise, so a start made then waits and is served after the reset.
  always_ff @(posedge clk) begin
    mbist_start_acknowledge <= start_request_core && (rst_n || mbist_start_acknowledge);
  end

  always_ff @(posedge clk) begin
    tap_reset_acknowledge <= tap_reset_core;
  end

  assign start_event = start_request_core && !mbist_start_acknowledge;
  assign abort = tap_reset_core || scan_mode;

  // Answer each toggle of the status request with a fresh snapshot
  bit_synchronizer u_status_request_sync (
    .clk      (clk),
    .async_in (mbist_status_request),
    .sync_out (status_request_core)
  );

  always_ff @(posedge clk) begin
    mbist_status_acknowledge <= status_request_core;
  end

  clock_gate u_gate_status (
    .clk         (clk),
    .enable      (status_request_core != mbist_status_acknowledge),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (status_request_core != mbist_status_acknowledge) begin
      mbist_status <= {fail, pass, done, bist_running, busy};
    end
  end

  // Register the datapath's inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_free <= 1'b1;
      intake_quiet <= 1'b0;
    end else begin
      slots_free <= read_slots_in_use == 8'd0 && write_slots_in_use == 8'd0;
      intake_quiet <= intake_empty;
    end
  end

  // Register the wrappers' fail flags, gated until one of them differs
  assign fail_enable = (fail != bist_fail) || !gate_rst_n;

  clock_gate u_gate_fail (
    .clk         (clk),
    .enable      (fail_enable),
    .test_enable (scan_en),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    if (!rst_n) begin
      fail <= 11'd0;
    end else begin
      fail <= bist_fail;
    end
  end

  // Gate the sequencer while idle. Its counters and address stages settle for up to three
  // cycles after the state returns to IDLE, so the enable also opens for any of them away
  // from its idle value.
  assign counters_clear = quiet_count == 3'd0 && finish_count == 2'd0 && element == 3'd0
                       && address == 7'd0 && !gap;
  assign read_stage_clear = !bist_rd_en && !bist_rd_en_half && bist_rd_addr == 7'd0 && !step
                         && !step_read && step_write && !step_expect && !step_value;
  assign write_stage_clear = !bist_wr_en && !bist_wr_en_half && bist_wr_addr == 7'd0
                          && !bist_compare && !bist_compare_half && !bist_expect && !bist_wr_value;
  assign sequencer_enable = state != IDLE || start_event || bist_clear || hold_register
                         || active_register || !counters_clear || !read_stage_clear
                         || !write_stage_clear || !gate_rst_n;

  clock_gate u_gate_sequencer (
    .clk         (clk),
    .enable      (sequencer_enable),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  // Sequence start, hold, march and result
  always_ff @(posedge sequencer_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      hold_register <= 1'b0;
      active_register <= 1'b0;
      bist_clear <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      hold_register <= 1'b0;
      active_register <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start_event && !slots_free) begin
            busy <= 1'b1;
            done <= 1'b0;
            pass <= 1'b0;
            bist_clear <= 1'b1;
          end else if (start_event) begin
            state <= HOLD;
            hold_register <= 1'b1;
            busy <= 1'b0;
            done <= 1'b0;
            pass <= 1'b0;
            bist_clear <= 1'b1;
          end
        end
        HOLD: begin
          if (quiet_count == QUIET_CYCLES && !slots_free) begin
            state <= IDLE;
            hold_register <= 1'b0;
            busy <= 1'b1;
          end else if (quiet_count == QUIET_CYCLES) begin
            state <= MARCH;
            active_register <= 1'b1;
          end
        end
        MARCH: begin
          if (gap && element == LAST_ELEMENT) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (finish_count == FINISH_CYCLES) begin
            state <= IDLE;
            hold_register <= 1'b0;
            active_register <= 1'b0;
            done <= 1'b1;
            pass <= fail == 11'd0;
          end
        end
      endcase
    end
  end

  // Count the cycles that the intake reads empty under hold. A transfer accepted in
  // the first cycle of the hold shows up a cycle or two later, so the count runs past
  // that before the slots are checked.
  always_ff @(posedge sequencer_clk) begin
    if (!rst_n || state != HOLD || !intake_quiet) begin
      quiet_count <= 3'd0;
    end else if (quiet_count != QUIET_CYCLES) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  // Wait for the last compare to reach the fail flags
  always_ff @(posedge sequencer_clk) begin
    if (!rst_n || state != FINISH) begin
      finish_count <= 2'd0;
    end else begin
      finish_count <= finish_count + 2'd1;
    end
  end

  // Keep BIST off the request channel and the macros in scan mode
  assign bist_hold = hold_register && !scan_mode;

  // Report running only while the macros are on their BIST ports
  assign bist_running = active_register;
  assign bist_active = active_register && !scan_mode;

  // Decode the March C- element: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign element_read = element != 3'd0;
  assign element_write = element != LAST_ELEMENT;
  assign element_down = element == 3'd3 || element == 3'd4;
  assign element_expect = element == 3'd2 || element == 3'd4;
  assign element_value = element == 3'd1 || element == 3'd3;
  assign next_element = element + 3'd1;
  assign next_down = next_element == 3'd3 || next_element == 3'd4;
  assign last_address = element_down ? address == 7'd0 : address == 7'd127;
  assign issue = state == MARCH && !gap && !abort;

  // Step through the addresses. An idle cycle after each element lets its last write
  // land before the next element reads that word, which a change of direction would
  // otherwise do in the same cycle.
  always_ff @(posedge sequencer_clk) begin
    if (!rst_n || state != MARCH) begin
      element <= 3'd0;
      address <= 7'd0;
      gap <= 1'b0;
    end else if (gap) begin
      element <= next_element;
      address <= next_down ? 7'd127 : 7'd0;
      gap <= 1'b0;
    end else if (last_address) begin
      gap <= 1'b1;
    end else if (element_down) begin
      address <= address - 7'd1;
    end else begin
      address <= address + 7'd1;
    end
  end

  // Read each address in the cycle after it is issued
  always_ff @(posedge sequencer_clk) begin
    if (!rst_n) begin
      bist_rd_en <= 1'b0;
      bist_rd_en_half <= 1'b0;
      bist_rd_addr <= 7'd0;
      step <= 1'b0;
      step_read <= 1'b0;
      step_write <= 1'b0;
      step_expect <= 1'b0;
      step_value <= 1'b0;
    end else begin
      bist_rd_en <= issue && element_read;
      bist_rd_en_half <= issue && element_read && !address[6];
      bist_rd_addr <= address;
      step <= issue;
      step_read <= element_read;
      step_write <= element_write;
      step_expect <= element_expect;
      step_value <= element_value;
    end
  end

  // Write and compare one cycle later, alongside the read of the next address
  always_ff @(posedge sequencer_clk) begin
    if (!rst_n) begin
      bist_wr_en <= 1'b0;
      bist_wr_en_half <= 1'b0;
      bist_wr_addr <= 7'd0;
      bist_compare <= 1'b0;
      bist_compare_half <= 1'b0;
      bist_expect <= 1'b0;
      bist_wr_value <= 1'b0;
    end else begin
      bist_wr_en <= step && step_write;
      bist_wr_en_half <= step && step_write && !bist_rd_addr[6];
      bist_wr_addr <= bist_rd_addr;
      bist_compare <= step && step_read;
      bist_compare_half <= step && step_read && !bist_rd_addr[6];
      bist_expect <= step_expect;
      bist_wr_value <= step_value;
    end
  end

endmodule
