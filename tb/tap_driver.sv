// IEEE 1149.1 TAP driver for the testbench
module tap_driver (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  bit         state_known;
  int         failures;
  int         dr_selects;
  int         dr_updates;
  int         logic_resets;

  initial begin
    state = TEST_LOGIC_RESET;
    state_known = 0;
    failures = 0;
    dr_selects = 0;
    dr_updates = 0;
    logic_resets = 0;
    tms = 1;
    tdi = 0;
  end

  function automatic void complain(string text);
    failures++;
    $display("BENCH FAIL: %0t TAP: %s", $realtime, text);
  endfunction

  function automatic tap_state_t next_state(tap_state_t current, bit mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // Follow the controller; TDO is sampled on the rising edge and must be 0 outside the shift states
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      state_known <= 1;
    end else begin
      if (state_known) begin
        if (state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0) begin
          complain($sformatf("TDO %b outside shift, in %s", tdo, state.name()));
        end
        if ((state == SHIFT_DR || state == SHIFT_IR) && $isunknown(tdo)) begin
          complain("TDO unknown in shift");
        end
      end
      if (next_state(state, tms) == UPDATE_DR) dr_updates <= dr_updates + 1;
      if (next_state(state, tms) == TEST_LOGIC_RESET && state != TEST_LOGIC_RESET) logic_resets <= logic_resets + 1;
      state <= next_state(state, tms);
    end
  end

  // One TCK cycle: TMS and TDI change just after the falling edge, TDO is read on the rising edge
  task automatic step(input bit mode, input bit data_in, output bit data_out);
    @(negedge tck);
    #(1ns);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    #(1ns);
  endtask

  task automatic reset_by_tms();
    bit unused;
    for (int i = 0; i < 5; i++) step(1, 1'($urandom()), unused);
  endtask

  // Walk to Run-Test/Idle from either resting state
  task automatic to_idle();
    bit unused;
    while (state != RUN_TEST_IDLE) step(0, 1'($urandom()), unused);
  endtask

  // Shift a register of the given length, LSB first
  task automatic shift(input int length, input bit [31:0] value, output bit [31:0] captured);
    bit out;
    captured = 0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, value[i], out);
      captured[i] = out;
    end
    step(1, 1'($urandom()), out);
    step(0, 1'($urandom()), out);
  endtask

  // Shift in two parts with a pause between, through Pause, Exit2 and back to Shift
  task automatic shift_paused(input int length, input bit [31:0] value, output bit [31:0] captured);
    bit out;
    int half;
    half = length / 2;
    captured = 0;
    for (int i = 0; i < length; i++) begin
      step(i == half - 1 || i == length - 1, value[i], out);
      captured[i] = out;
      if (i == half - 1) begin
        step(0, 1'($urandom()), out);
        step(0, 1'($urandom()), out);
        step(1, 1'($urandom()), out);
        step(0, 1'($urandom()), out);
      end
    end
    step(1, 1'($urandom()), out);
    step(0, 1'($urandom()), out);
  endtask

  task automatic ir_scan_paused(input bit [3:0] instruction, output bit [3:0] captured);
    bit unused;
    bit [31:0] out;
    to_idle();
    step(1, 1'($urandom()), unused);
    step(1, 1'($urandom()), unused);
    step(0, 1'($urandom()), unused);
    step(0, 1'($urandom()), unused);
    shift_paused(4, {28'd0, instruction}, out);
    captured = out[3:0];
  endtask

  task automatic dr_scan_paused(input int length, input bit [31:0] value, output bit [31:0] captured);
    bit unused;
    to_idle();
    step(1, 1'($urandom()), unused);
    step(0, 1'($urandom()), unused);
    step(0, 1'($urandom()), unused);
    shift_paused(length, value, captured);
  endtask

  // Capture and update without shifting, then leave through Select-IR to Test-Logic-Reset
  task automatic pass_through();
    bit unused;
    bit [12:0] modes;
    modes = 13'b0_1111_1011_1101;
    to_idle();
    for (int i = 0; i < 13; i++) step(modes[i], 1'($urandom()), unused);
  endtask

  task automatic ir_scan(input bit [3:0] instruction, output bit [3:0] captured);
    bit [31:0] out;
    ir_scan_long(4, {28'd0, instruction}, out);
    captured = out[3:0];
  endtask

  // An IR scan of any length; the instruction is the last four bits shifted in
  task automatic ir_scan_long(input int length, input bit [31:0] value, output bit [31:0] captured);
    bit unused;
    to_idle();
    step(1, 1'($urandom()), unused);
    step(1, 1'($urandom()), unused);
    step(0, 1'($urandom()), unused);
    step(0, 1'($urandom()), unused);
    shift(length, value, captured);
  endtask

  task automatic dr_scan(input int length, input bit [31:0] value, output bit [31:0] captured);
    bit unused;
    to_idle();
    step(1, 1'($urandom()), unused);
    dr_selects++;
    step(0, 1'($urandom()), unused);
    step(0, 1'($urandom()), unused);
    shift(length, value, captured);
  endtask

endmodule
