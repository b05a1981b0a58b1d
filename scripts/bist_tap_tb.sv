// Memory BIST through the TAP
`timescale 1ns / 1ps
module bist_tap_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         l2_req_valid = 1'b0;
  logic         l2_req_ready;
  logic         l2_req_cmd = 1'b0;
  logic         l2_req_write = 1'b0;
  logic         l2_req_device = 1'b0;
  logic [39:0]  l2_req_addr = '0;
  logic [2:0]   l2_req_core = '0;
  logic [4:0]   l2_req_tag = '0;
  logic         l2_req_data = 1'b0;
  logic [127:0] l2_req_wdata = '0;
  logic [15:0]  l2_req_wstrb = '0;
  logic         l2_ret_valid;
  logic [2:0]   l2_ret_core;
  logic [4:0]   l2_ret_tag;
  logic [127:0] l2_ret_data;
  logic         l2_ret_last;
  logic         l2_ret_error;
  logic         l2_wack_valid;
  logic [2:0]   l2_wack_core;
  logic [4:0]   l2_wack_tag;
  logic         l2_wack_error;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [5:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [5:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [5:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [5:0]   axi_rid = '0;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         tap_tck = 1'b0;
  logic         tap_tms = 1'b0;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         tap_trst_n;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  idmap dut (.*);

  // Clocks: core and fabric free running, TCK driven by the tasks below
  // The core period is the speed grade's, from +period_ns
  real period_ns = 0.0;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $error("bist_tap: FAIL no core clock period given (+period_ns)");
      $finish;
    end
    $display("bist_tap: core clock period %0.3f ns", period_ns);
  end
  always begin
    wait (period_ns > 0.0);
    #(period_ns / 2.0) clk = ~clk;
  end
  always #2.5 fab_clk = ~fab_clk;

  // Test registers as the description gives them
  typedef struct {
    string name;
    int    code;
    string register_name;
  } instruction_t;

  typedef struct {
    string name;
    int    length;
    string capture;
  } register_t;

  typedef struct {
    string register_name;
    string name;
    int    lsb;
    int    msb;
    string macro;
  } field_t;

  string        description = "handoff/idmap_test_registers.toml";
  int           ir_length;
  string        ir_capture;
  instruction_t instructions[$];
  register_t    registers[$];
  field_t       fields[$];
  string        start_register;
  string        start_value;
  string        status_register;
  string        result_field;
  string        finished_fields[$];
  int           macro_count;
  int           failures;

  // Register-file instances bound with a fault switch, and the ones switched on
  bit           present[string];
  bit           faulty[string];
  event         faults_changed;

  function automatic void fail(string message);
    failures++;
    $error("bist_tap: FAIL %s", message);
  endfunction

  function automatic void register_macro(string path);
    string prefix = "bist_tap_tb.dut.";
    string suffix = ".u_fault";
    present[path.substr(prefix.len(), path.len() - suffix.len() - 1)] = 1'b1;
  endfunction

  // Read a TOML value: a binary, hexadecimal or decimal number, a string or a list of strings
  function automatic longint number_of(string text);
    longint value;
    int     count;
    if (text.len() > 2 && text.substr(0, 1) == "0b") begin
      count = $sscanf(text.substr(2, text.len() - 1), "%b", value);
    end else if (text.len() > 2 && text.substr(0, 1) == "0x") begin
      count = $sscanf(text.substr(2, text.len() - 1), "%h", value);
    end else begin
      count = $sscanf(text, "%d", value);
    end
    if (count != 1) begin
      fail($sformatf("%s is not a number", text));
    end
    return value;
  endfunction

  function automatic void words_of(string text, ref string words[$]);
    int start = -1;
    words.delete();
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "\"" && start < 0) begin
        start = i + 1;
      end else if (text[i] == "\"") begin
        words.push_back(text.substr(start, i - 1));
        start = -1;
      end
    end
  endfunction

  function automatic string word_of(string text);
    string words[$];
    words_of(text, words);
    if (words.size() != 1) begin
      fail($sformatf("%s is not one string", text));
      return "";
    end
    return words[0];
  endfunction

  // Read the description line by line, one table at a time
  task automatic read_description();
    int    file;
    string line;
    string table_name;
    string key;
    string value;
    int    equals;
    string words[$];

    file = $fopen(description, "r");
    if (file == 0) begin
      fail($sformatf("can't read %s", description));
      $finish;
    end
    while ($fgets(line, file)) begin
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r")) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if (line[0] == "[") begin
        table_name = line;
        if (line == "[[instruction]]") instructions.push_back('{"", -1, ""});
        if (line == "[[register]]") registers.push_back('{"", 0, ""});
        if (line == "[[field]]") fields.push_back('{"", "", -1, -1, ""});
        continue;
      end
      equals = -1;
      for (int i = 0; i < line.len() && equals < 0; i++) begin
        if (line[i] == "=") equals = i;
      end
      if (equals < 2) begin
        fail($sformatf("can't read the line '%s'", line));
        continue;
      end
      key = line.substr(0, equals - 2);
      value = line.substr(equals + 2, line.len() - 1);
      case (table_name)
        "[instruction_register]": begin
          if (key == "length") ir_length = number_of(value);
          if (key == "capture") ir_capture = value;
        end
        "[[instruction]]": begin
          if (key == "name") instructions[$].name = word_of(value);
          if (key == "code") instructions[$].code = number_of(value);
          if (key == "register") instructions[$].register_name = word_of(value);
        end
        "[[register]]": begin
          if (key == "name") registers[$].name = word_of(value);
          if (key == "length") registers[$].length = number_of(value);
          if (key == "capture") registers[$].capture = value;
        end
        "[[field]]": begin
          if (key == "register") fields[$].register_name = word_of(value);
          if (key == "name") fields[$].name = word_of(value);
          if (key == "lsb") fields[$].lsb = number_of(value);
          if (key == "msb") fields[$].msb = number_of(value);
          if (key == "macro") fields[$].macro = word_of(value);
        end
        "[bist]": begin
          if (key == "start_register") start_register = word_of(value);
          if (key == "start_value") start_value = value;
          if (key == "status_register") status_register = word_of(value);
          if (key == "result_field") result_field = word_of(value);
          if (key == "finished_fields") words_of(value, finished_fields);
          if (key == "macros") macro_count = number_of(value);
        end
        default: ;
      endcase
    end
    $fclose(file);
    $display("bist_tap: %s gives a %0d-bit instruction register, %0d instructions, %0d registers, %0d fields",
             description, ir_length, instructions.size(), registers.size(), fields.size());
    if (ir_length < 1 || ir_length > 8 || instructions.size() == 0 || status_register == "" || start_register == "") begin
      fail("the description lacks the instruction register, the instructions or the BIST table");
      $finish;
    end
  endtask

  // Look up the description
  function automatic int register_index(string name);
    foreach (registers[i]) begin
      if (registers[i].name == name) return i;
    end
    fail($sformatf("no register %s", name));
    return 0;
  endfunction

  function automatic int code_of(string register_name);
    foreach (instructions[i]) begin
      if (instructions[i].register_name == register_name && instructions[i].name == register_name) begin
        return instructions[i].code;
      end
    end
    fail($sformatf("no instruction selects %s", register_name));
    return 0;
  endfunction

  function automatic int field_of(string name, logic [63:0] value);
    foreach (fields[i]) begin
      if (fields[i].register_name == status_register && fields[i].name == name) begin
        return value[fields[i].lsb];
      end
    end
    fail($sformatf("%s has no field %s", status_register, name));
    return 0;
  endfunction

  function automatic logic [63:0] low_bits(logic [63:0] value, int length);
    return value & ((64'd1 << length) - 1);
  endfunction

  function automatic string binary(logic [63:0] value, int length);
    string text = "";
    for (int i = length - 1; i >= 0; i--) begin
      text = {text, value[i] === 1'b1 ? "1" : value[i] === 1'b0 ? "0" : "x"};
    end
    return text;
  endfunction

  // One TCK period; TDO is sampled on the rising edge
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #10;
    tdo = tap_tdo;
    tap_tck = 1'b1;
    #10;
    tap_tck = 1'b0;
  endtask

  // Load the instruction register from Run-Test/Idle and return there
  task automatic scan_ir(input int value, output logic [7:0] captured);
    logic tdo;
    captured = '0;
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < ir_length; i++) begin
      tck_cycle(i == ir_length - 1, value[i], tdo);
      captured[i] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  // Shift a data register of up to 64 bits from Run-Test/Idle and return there
  task automatic scan_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic tdo;
    captured = '0;
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, value[i], tdo);
      captured[i] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  // Select every code in turn, and measure the length and capture of the register it selects.
  // The marker goes in first and zeros last, so an Update-DR of MBIST_CTRL never starts a run.
  task automatic check_instructions();
    logic [7:0]  ir_captured;
    logic [63:0] shifted;
    logic [63:0] captured;
    logic [7:0]  marker = 8'b1011_0011;
    string       name;
    string       register_name;
    int          index;
    int          length;
    int          listed;

    for (int code = 0; code < (1 << ir_length); code++) begin
      name = "unlisted";
      register_name = "BYPASS";
      listed = 0;
      foreach (instructions[i]) begin
        if (instructions[i].code == code) begin
          name = instructions[i].name;
          register_name = instructions[i].register_name;
          listed++;
        end
      end
      if (listed > 1) begin
        fail($sformatf("code %s is listed %0d times", binary(code, ir_length), listed));
      end
      index = register_index(register_name);
      length = registers[index].length;
      if (length < 1 || length > 56) begin
        fail($sformatf("register %s has a length of %0d", register_name, length));
        continue;
      end

      scan_ir(code, ir_captured);
      if (low_bits(ir_captured, ir_length) !== number_of(ir_capture)) begin
        fail($sformatf("Capture-IR gave %s, the description says %s", binary(ir_captured, ir_length), ir_capture));
      end
      scan_dr(length + 8, 64'(marker), captured);
      shifted = captured >> length;
      if (shifted[7:0] !== marker) begin
        fail($sformatf("code %s (%s) shifts %b after %0d bits, so %s is not %0d bits long",
                       binary(code, ir_length), name, shifted[7:0], length, register_name, length));
      end else if (registers[index].capture != "\"status\"" &&
                   (low_bits(captured, length)) !== number_of(registers[index].capture)) begin
        fail($sformatf("code %s (%s) captured %s, the description says %s",
                       binary(code, ir_length), name, binary(captured, length), registers[index].capture));
      end else begin
        $display("bist_tap: code %s (%s) selects %s, %0d bits, captured %s", binary(code, ir_length), name,
                 register_name, length, binary(captured, length));
      end
    end
  endtask

  // Start a run and poll the status until a finishing field is set
  task automatic run_bist(output logic [63:0] status);
    logic [7:0]  ir_captured;
    logic [63:0] unused;
    int          status_length;
    int          polls;
    bit          finished;

    scan_ir(code_of(start_register), ir_captured);
    scan_dr(registers[register_index(start_register)].length, 64'(number_of(start_value)), unused);
    scan_ir(code_of(status_register), ir_captured);
    status_length = registers[register_index(status_register)].length;
    polls = 0;
    do begin
      repeat (20) begin
        tck_cycle(1'b0, 1'b0, unused[0]);
      end
      scan_dr(status_length, 64'd0, status);
      polls++;
      finished = 1'b0;
      foreach (finished_fields[i]) begin
        finished |= field_of(finished_fields[i], status);
      end
    end while (!finished && polls < 100);
    $display("bist_tap: status %s after %0d polls", binary(status, status_length), polls);
    if (!finished) begin
      fail("BIST did not finish");
    end
  endtask

  // Decode the status, each macro by name, against the macros switched to fail
  task automatic check_status(input logic [63:0] status, input string run);
    string verdict;
    bit    expect_fail;
    bit    any_fault = faulty.size() != 0;

    $display("bist_tap: %s: busy %0d running %0d done %0d pass %0d", run, field_of("busy", status),
             field_of("running", status), field_of("done", status), field_of(result_field, status));
    if (field_of("busy", status) !== 0 || field_of("done", status) !== 1 || field_of(result_field, status) !== !any_fault) begin
      fail($sformatf("%s: %s reads %0d with %0d macros switched to fail", run, result_field,
                     field_of(result_field, status), faulty.size()));
    end
    foreach (fields[i]) begin
      if (fields[i].register_name != status_register || fields[i].macro == "") continue;
      expect_fail = faulty.exists(fields[i].macro);
      verdict = status[fields[i].lsb] ? "fail" : "pass";
      $display("bist_tap: %s: bit %0d %s %s", run, fields[i].lsb, fields[i].macro, verdict);
      if (status[fields[i].lsb] !== expect_fail) begin
        fail($sformatf("%s: bit %0d, which the description gives to %s, reads %s, expected %s", run,
                       fields[i].lsb, fields[i].macro, verdict, expect_fail ? "fail" : "pass"));
      end
    end
  endtask

  logic [63:0] status;
  logic        tdo;
  string       macros[$];
  int          fault_runs;

  // TRST goes low just after power-up, so the asynchronous resets see an edge
  initial begin
    #0.1;
    tap_trst_n = 1'b0;
  end

  initial begin
    void'($value$plusargs("registers=%s", description));
    read_description();

    $display("bist_tap: resets asserted");
    repeat (40) @(posedge clk);
    fab_rst_n = 1'b1;
    rst_n = 1'b1;
    #50;
    tap_trst_n = 1'b1;
    repeat (100) @(posedge clk);
    $display("bist_tap: resets released, TAP to Run-Test/Idle");

    for (int i = 0; i < 5; i++) begin
      tck_cycle(1'b1, 1'b0, tdo);
    end
    tck_cycle(1'b0, 1'b0, tdo);

    // Every code against the description
    check_instructions();

    // Match the described macros with the register files in the design
    foreach (fields[i]) begin
      if (fields[i].macro == "") continue;
      macros.push_back(fields[i].macro);
      if (!present.exists(fields[i].macro)) begin
        fail($sformatf("the description names %s, which is no register file of the design", fields[i].macro));
      end
    end
    if (macros.size() != present.size() || macros.size() != macro_count) begin
      fail($sformatf("the description names %0d macros, the design has %0d", macros.size(), present.size()));
    end
    if (failures != 0) begin
      $display("bist_tap: FAIL %0d differences from the description before any run", failures);
      $finish;
    end

    // A clean run
    run_bist(status);
    check_status(status, "clean run");

    // Runs with a coded set of macros switched to fail, so every fail bit is told apart
    fault_runs = $clog2(macros.size() + 1);
    for (int run = 0; run < fault_runs; run++) begin
      faulty.delete();
      foreach (macros[i]) begin
        if (((i + 1) >> run) & 1) faulty[macros[i]] = 1'b1;
      end
      -> faults_changed;
      #1;
      run_bist(status);
      check_status(status, $sformatf("fault run %0d", run + 1));
    end
    faulty.delete();
    -> faults_changed;

    if (failures == 0) begin
      $display("bist_tap: PASS %0d macros passed, and %0d fault runs matched every fail bit to its macro",
               macros.size(), fault_runs);
    end else begin
      $display("bist_tap: FAIL %0d differences from the description", failures);
    end
    $finish;
  end

endmodule

// Fault switches, bound into every register file. A switched macro reads all zeros, which the
// march's read-one elements must flag.
module bist_fault_128x64;
  string path;
  initial begin
    path = $sformatf("%m");
    bist_tap_tb.register_macro(path);
    forever begin
      @(bist_tap_tb.faults_changed);
      if (bist_tap_tb.faulty.exists(path.substr(16, path.len() - 9))) begin
        force fakeregfile_128x64.rdata_out = '0;
      end else begin
        release fakeregfile_128x64.rdata_out;
      end
    end
  end
endmodule

module bist_fault_64x64;
  string path;
  initial begin
    path = $sformatf("%m");
    bist_tap_tb.register_macro(path);
    forever begin
      @(bist_tap_tb.faults_changed);
      if (bist_tap_tb.faulty.exists(path.substr(16, path.len() - 9))) begin
        force fakeregfile_64x64.rdata_out = '0;
      end else begin
        release fakeregfile_64x64.rdata_out;
      end
    end
  end
endmodule

bind fakeregfile_128x64 bist_fault_128x64 u_fault ();
bind fakeregfile_64x64 bist_fault_64x64 u_fault ();
