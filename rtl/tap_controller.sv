// IEEE 1149.1 test access port
module tap_controller (
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  // Memory BIST in the core domain
  output logic        tap_logic_reset,
  input  logic        tap_reset_acknowledge,
  output logic        mbist_start_request,
  input  logic        mbist_start_acknowledge,
  output logic        mbist_status_request,
  input  logic        mbist_status_acknowledge,
  input  logic [14:0] mbist_status
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  // Instructions
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction;
  logic        select_control;
  logic        select_status;
  logic        bypass_bit;
  logic        control_bit;
  logic [15:0] status_shift;
  logic        data_out;
  logic [1:0]  settle;
  logic        settled;
  logic        reset_acknowledge_tck;
  logic        start_wanted;
  logic        start_acknowledge_tck;
  logic        start_launch;
  logic        status_asked;
  logic        status_acknowledge_tck;
  logic        status_answered;
  logic [14:0] status_copy;

  // Step the state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Flag Test-Logic-Reset from a flop of its own, since it crosses to the core. Keep the
  // flag until the core acknowledges it, because a slow or stopped core clock can miss a
  // Test-Logic-Reset of one TCK cycle.
  bit_synchronizer u_reset_acknowledge_sync (
    .clk      (tap_tck),
    .async_in (tap_reset_acknowledge),
    .sync_out (reset_acknowledge_tck)
  );

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_logic_reset <= 1'b1;
    end else if (state_next == TEST_LOGIC_RESET) begin
      tap_logic_reset <= 1'b1;
    end else if (settled && reset_acknowledge_tck) begin
      tap_logic_reset <= 1'b0;
    end
  end

  // Shift and update the instruction
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tap_tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      instruction <= BYPASS;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= BYPASS;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Decode the data register, with BYPASS for every other code
  assign select_control = instruction == MBIST_CTRL;
  assign select_status = instruction == MBIST_STATUS;

  // Bypass register
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      bypass_bit <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      bypass_bit <= 1'b0;
    end else if (state == SHIFT_DR) begin
      bypass_bit <= tap_tdi;
    end
  end

  // MBIST_CTRL register
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      control_bit <= 1'b0;
    end else if (state == CAPTURE_DR && select_control) begin
      control_bit <= 1'b0;
    end else if (state == SHIFT_DR && select_control) begin
      control_bit <= tap_tdi;
    end
  end

  // MBIST_STATUS register
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      status_shift <= 16'd0;
    end else if (state == CAPTURE_DR && select_status) begin
      status_shift <= {1'b0, status_copy};
    end else if (state == SHIFT_DR && select_status) begin
      status_shift <= {tap_tdi, status_shift[15:1]};
    end
  end

  // Drive TDO from the falling edge, low outside the shift states
  always_comb begin
    if (select_status) begin
      data_out = status_shift[0];
    end else if (select_control) begin
      data_out = control_bit;
    end else begin
      data_out = bypass_bit;
    end
  end

  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= data_out;
    end else begin
      tap_tdo <= 1'b0;
    end
  end

  // The constraints let the TDO flop leave reset at either of the two falling edges after TRST
  // rises. It loads its reset value at both, because Test-Logic-Reset leads only to itself or to
  // Run-Test/Idle, and neither is a shift state.
  assert property (@(posedge tap_tck) disable iff (tap_trst_n !== 1'b1)
    state == TEST_LOGIC_RESET |=> state == TEST_LOGIC_RESET || state == RUN_TEST_IDLE);

  // Ignore both acknowledge synchronizers for two edges after a reset, because
  // they may still hold samples taken before TCK stopped.
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      settle <= 2'b00;
    end else if (state == TEST_LOGIC_RESET) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // Request a BIST start on Update-DR of MBIST_CTRL with a one
  bit_synchronizer u_start_acknowledge_sync (
    .clk      (tap_tck),
    .async_in (mbist_start_acknowledge),
    .sync_out (start_acknowledge_tck)
  );

  // Launch only once the core has seen the reset flag fall, so the start can't meet an abort
  assign start_launch = start_wanted && !mbist_start_request && !start_acknowledge_tck && settled
                        && !tap_logic_reset && !reset_acknowledge_tck;

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      start_wanted <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      start_wanted <= 1'b0;
    end else if (state == UPDATE_DR && select_control && control_bit) begin
      start_wanted <= 1'b1;
    end else if (start_launch) begin
      start_wanted <= 1'b0;
    end
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      mbist_start_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start_request <= 1'b0;
    end else if (start_launch) begin
      mbist_start_request <= 1'b1;
    end else if (start_acknowledge_tck) begin
      mbist_start_request <= 1'b0;
    end
  end

  // Refresh the status copy continuously, one snapshot for each toggle of the request
  bit_synchronizer u_status_acknowledge_sync (
    .clk      (tap_tck),
    .async_in (mbist_status_acknowledge),
    .sync_out (status_acknowledge_tck)
  );

  assign status_answered = status_asked && status_acknowledge_tck == mbist_status_request;

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      mbist_status_request <= 1'b0;
      status_asked <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_status_request <= 1'b0;
      status_asked <= 1'b0;
    end else if (settled && (!status_asked || status_answered)) begin
      mbist_status_request <= !mbist_status_request;
      status_asked <= 1'b1;
    end
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      status_copy <= 15'd0;
    end else if (status_answered) begin
      status_copy <= mbist_status;
    end
  end

endmodule
