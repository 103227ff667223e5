// Gate-level BIST testbench

`timescale 1ns/1ps

module gate_bist_tb;

  import sram_fault_pkg::*;

  localparam real CLOCK_HIGH_NS = 4.167;
  localparam real CLOCK_LOW_NS = 4.166;
  localparam real TCK_HALF_NS = 50.0;
  localparam real TCK_START_NS = 31.237;
  localparam real DRIVE_DELAY_NS = 2.0;

  localparam int RESET_CROSSINGS = 8;
  localparam int LOCK_CROSSINGS = 6;
  localparam int OWN_READS = 10;
  localparam int DONE_READS = 100;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  localparam int STATUS_OWNED = 0;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_FAIL = 5;

  // Status after a passing March, with the ports owned and after their release
  localparam logic [31:0] STATUS_PASSED_OWNED = 32'h0000_000D;
  localparam logic [31:0] STATUS_PASSED_RELEASED = 32'h0000_000C;
  localparam logic [31:0] STATUS_FAILED_OWNED = 32'h0000_0005;

  // Chip pins
  logic [15:0] hit_a;
  logic [15:0] hit_b;
  logic [15:0] nc_in;
  wire  [15:0] trk_out;
  logic        clk;
  logic        bx_strobe;
  logic        rst_n;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        trst_n;
  wire         tdo;
  logic        test_mode;
  logic        scan_en;

  sandpiper dut (
    .hit_a     (hit_a),
    .hit_b     (hit_b),
    .nc_in     (nc_in),
    .trk_out   (trk_out),
    .clk       (clk),
    .bx_strobe (bx_strobe),
    .rst_n     (rst_n),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .trst_n    (trst_n),
    .tdo       (tdo),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  logic [31:0] expected_idcode;
  int          failures = 0;
  int          tdo_faults = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("gate_bist: FAIL %s", message);
    end
  endtask

  task automatic give_up(input string message);
    $display("gate_bist: FAIL %s", message);
    $display("GATE_BIST FAIL");
    $finish;
  endtask

  // Clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLOCK_LOW_NS) clk = 1'b1;
      #(CLOCK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    #(TCK_START_NS);
    forever begin
      #(TCK_HALF_NS) tck = 1'b1;
      #(TCK_HALF_NS) tck = 1'b0;
    end
  end

  // Faults to inject, one March each
  string fault_memories;
  string fault_kinds;
  int    fault_count = 0;

  // Flush the output now and then, because vvp buffers it when it goes to a pipe
  initial forever #1000 $fflush();

  // Drive the crossing strobe in phase 0
  int cycle_count = 0;

  always @(posedge clk) begin
    #(DRIVE_DELAY_NS);
    bx_strobe = (cycle_count % 3 == 0);
    cycle_count++;
  end

  task automatic wait_crossings(input int count);
    repeat (3 * count) @(posedge clk);
  endtask

  // Step the TAP, driving after the falling edge and sampling before the rising edge
  // tdo must carry a known level in the Shift states and float everywhere else.
  task automatic tap_step(input logic tms_value, input logic tdi_value, input bit shifting, output logic tdo_value);
    @(negedge tck);
    #1;
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS - 2.0);
    tdo_value = tdo;
    if (shifting ? (tdo !== 1'b0 && tdo !== 1'b1) : (tdo !== 1'bz)) begin
      tdo_faults++;
      if (tdo_faults <= 5)
        $display("gate_bist: FAIL tdo is %b %s a Shift state at %0.1f ns", tdo, shifting ? "in" : "outside", $realtime);
    end
    @(posedge tck);
  endtask

  task automatic shift_ir(input logic [3:0] code);
    logic [3:0] captured;
    logic bit_out;

    tap_step(1'b1, 1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], 1'b1, bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, 1'b0, bit_out);
    check(captured === 4'b0001, $sformatf("Capture-IR gave %b, expected 0001", captured));
  endtask

  task automatic shift_dr(input int width, input logic [31:0] data_in, output logic [31:0] data_out);
    logic bit_out;

    data_out = '0;
    tap_step(1'b1, 1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, 1'b0, bit_out);
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1, data_in[i], 1'b1, bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, 1'b0, bit_out);
  endtask

  task automatic read_idcode(input string when);
    logic [31:0] value;

    shift_dr(32, 32'h0, value);
    $display("gate_bist: IDCODE %h %s, expected %h", value, when, expected_idcode);
    check(value === expected_idcode, $sformatf("IDCODE %h %s, expected %h", value, when, expected_idcode));
  endtask

  task automatic read_status(output logic [31:0] status);
    shift_ir(IR_BIST_STATUS);
    shift_dr(32, 32'h0, status);
  endtask

  task automatic write_control(input logic [1:0] value, input logic [1:0] previous);
    logic [31:0] returned;

    shift_ir(IR_BIST_CTRL);
    shift_dr(2, {30'b0, value}, returned);
    $display("gate_bist: BIST_CTRL %b, read back %b", value, returned[1:0]);
    check(returned[1:0] === previous, $sformatf("BIST_CTRL read back %b, expected %b", returned[1:0], previous));
  endtask

  task automatic wait_status(input int position, input logic value, input int reads, input string what, output logic [31:0] status);
    int count;

    count = 0;
    status = 'x;
    while (status[position] !== value) begin
      if (count == reads)
        give_up($sformatf("%s: status bit %0d not %b after %0d reads", what, position, value, reads));
      count++;
      read_status(status);
      $display("gate_bist: %s, read %0d: status %h", what, count, status);
    end
  endtask

  task automatic report_srams(input logic [31:0] status);
    string result;

    for (int i = 0; i < 10; i++) begin
      result = "pass";
      if (status[5 + i] !== 1'b0)
        result = $sformatf("fail bit %b", status[5 + i]);
      $display("gate_bist: %s %s", sram_name(i), result);
    end
  endtask

  // Run a March with one SRAM fault and check that exactly that SRAM fails
  task automatic fault_march(input int memory, input fault_kind_t kind);
    logic [31:0] status;
    logic [31:0] expected;
    int          changes_before;

    inject(memory, kind);
    changes_before = fault_changes;
    $display("gate_bist: fault %s", describe());
    write_control(2'b01, 2'b11);
    write_control(2'b11, 2'b01);
    wait_status(STATUS_DONE, 1'b1, DONE_READS, $sformatf("March with %s faulty", sram_name(memory)), status);
    report_srams(status);
    $display("gate_bist: fault changed %0d cells", fault_changes - changes_before);
    check(fault_changes > changes_before, $sformatf("fault on %s changed no cell", sram_name(memory)));
    expected = STATUS_FAILED_OWNED | (32'd1 << (STATUS_FAIL + memory));
    check(status === expected, $sformatf("status %h with %s faulty, expected %h", status, sram_name(memory), expected));
    remove();
  endtask

  // Read the fault lists
  initial begin
    string kind;
    string memory;

    if ($value$plusargs("fault_mem=%s", fault_memories)) begin
      if (!$value$plusargs("fault_kind=%s", fault_kinds) || list_length(fault_kinds) == 0)
        give_up("+fault_mem given without +fault_kind");
      while (list_item(fault_memories, fault_count) != "") begin
        kind = list_item(fault_kinds, fault_count % list_length(fault_kinds));
        memory = list_item(fault_memories, fault_count);
        if (memory_from_text(memory) < 0 || kind_from_text(kind) == NO_FAULT)
          give_up($sformatf("bad fault %s:%s", memory, kind));
        fault_count++;
      end
    end
  end

  // Run the reset, IDCODE and March sequence
  initial begin
    logic [31:0] status;
    logic        unused;
    string       kind;

    if (!$value$plusargs("idcode=%h", expected_idcode))
      give_up("no expected IDCODE given (+idcode=HEX)");

    hit_a = 16'h0000;
    hit_b = 16'h0000;
    nc_in = 16'h0000;
    bx_strobe = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    trst_n = 1'b0;

    // Release both resets, rst_n in a strobe cycle
    $display("gate_bist: holding rst_n and trst_n low for %0d crossings", RESET_CROSSINGS);
    wait_crossings(RESET_CROSSINGS);
    wait (cycle_count % 3 == 1);
    rst_n = 1'b1;
    @(negedge tck);
    #1;
    trst_n = 1'b1;
    wait_crossings(LOCK_CROSSINGS);
    $display("gate_bist: resets released at %0.1f ns", $realtime);

    // Read the IDCODE without an instruction scan
    tap_step(1'b0, 1'b0, 1'b0, unused);
    read_idcode("after trst_n");

    // Check the idle status
    read_status(status);
    $display("gate_bist: status after reset %h", status);
    check(status === 32'h0, $sformatf("status %h after reset, expected 00000000", status));

    // Take the SRAM ports
    write_control(2'b01, 2'b00);
    wait_status(STATUS_OWNED, 1'b1, OWN_READS, "own request", status);

    // Run the March
    write_control(2'b11, 2'b01);
    wait_status(STATUS_DONE, 1'b1, DONE_READS, "March", status);
    report_srams(status);
    check(status === STATUS_PASSED_OWNED, $sformatf("status %h after the March, expected %h", status, STATUS_PASSED_OWNED));

    // Repeat the March with each fault, then once more without a fault
    if (fault_count > 0) begin
      check(fault_sites === '1, $sformatf("fault logic found SRAMs %b, expected all ten", fault_sites));
      for (int i = 0; i < fault_count; i++) begin
        kind = list_item(fault_kinds, i % list_length(fault_kinds));
        fault_march(memory_from_text(list_item(fault_memories, i)), kind_from_text(kind));
      end
      write_control(2'b01, 2'b11);
      write_control(2'b11, 2'b01);
      wait_status(STATUS_DONE, 1'b1, DONE_READS, "March after the faults", status);
      report_srams(status);
      check(status === STATUS_PASSED_OWNED, $sformatf("status %h after the faults were removed, expected %h", status, STATUS_PASSED_OWNED));
    end

    // Hand the ports back, keeping done and pass
    write_control(2'b01, 2'b11);
    write_control(2'b00, 2'b01);
    wait_status(STATUS_OWNED, 1'b0, OWN_READS, "ports released", status);
    check(status === STATUS_PASSED_RELEASED, $sformatf("status %h after release, expected %h", status, STATUS_PASSED_RELEASED));

    // Read the IDCODE through its instruction
    shift_ir(IR_IDCODE);
    read_idcode("with IR IDCODE");

    check(tdo_faults == 0, $sformatf("%0d TAP steps with tdo at the wrong level", tdo_faults));
    if (failures == 0)
      $display("GATE_BIST PASS");
    else
      $display("GATE_BIST FAIL %0d checks", failures);
    $finish;
  end

endmodule
