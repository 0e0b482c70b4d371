`timescale 1ns/1ps

// Four-state reset simulation: every control output is known from the first cycle after reset
module reset_xcheck_tb;

  localparam real CORE_HALF_NS = 0.4706;
  localparam real RING_HALF_NS = 5.0;
  localparam int RESET_RING_CYCLES = 6;
  localparam int RUN_CORE_CYCLES = 400;
  localparam int ACTING_EDGES = 3;

  // run.sh defines the top and its ID from the design.json and model of the RTL under test
  localparam logic [31:0] EXPECTED_ID = `SOUNDING_ID;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic        sc_valid = 1'b0;
  logic [15:0] sc_i = '0;
  logic [15:0] sc_q = '0;
  logic        sc_symbol_start = 1'b0;
  logic [2:0]  sc_channel = '0;
  logic [10:0] sc_index = '0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_start = 1'b0;
  logic [15:0] timing_in = '0;
  logic [63:0] result_in_data = '0;
  logic        result_in_valid = 1'b0;
  logic        result_in_first = 1'b0;
  logic        result_in_last = 1'b0;
  logic        result_out_ready = 1'b1;

  wire [7:0]  scan_out;
  wire [7:0]  ring_out_data;
  wire        ring_out_valid;
  wire        ring_out_start;
  wire [15:0] timing_out;
  wire        result_in_ready;
  wire [63:0] result_out_data;
  wire        result_out_valid;
  wire        result_out_first;
  wire        result_out_last;

  `SOUNDING_TOP dut (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .sc_valid         (sc_valid),
    .sc_i             (sc_i),
    .sc_q             (sc_q),
    .sc_symbol_start  (sc_symbol_start),
    .sc_channel       (sc_channel),
    .sc_index         (sc_index),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_in_start    (ring_in_start),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_start   (ring_out_start),
    .timing_in        (timing_in),
    .timing_out       (timing_out),
    .result_in_data   (result_in_data),
    .result_in_valid  (result_in_valid),
    .result_in_first  (result_in_first),
    .result_in_last   (result_in_last),
    .result_in_ready  (result_in_ready),
    .result_out_data  (result_out_data),
    .result_out_valid (result_out_valid),
    .result_out_first (result_out_first),
    .result_out_last  (result_out_last),
    .result_out_ready (result_out_ready)
  );

  always #(CORE_HALF_NS) core_clk = !core_clk;
  always #(RING_HALF_NS) ring_clk = !ring_clk;

  // Planted faults, chosen by +damage=NAME
  string damage = "";
  initial void'($value$plusargs("damage=%s", damage));

  function automatic bit unknown(input logic value);
    return value === 1'bx || value === 1'bz;
  endfunction

  // Check bookkeeping, one row per output bit
  localparam int SIGNALS = 8;
  string names [SIGNALS] = '{"result_in_ready", "result_out_valid", "result_out_first",
                             "result_out_last", "ring_out_valid", "ring_out_start",
                             "timing_out", "scan_out"};
  int unknown_samples [SIGNALS];
  real first_unknown_ns [SIGNALS];
  string first_unknown_bit [SIGNALS];
  int checked_samples [SIGNALS];

  task automatic note(input int index, input string bit_name, input logic value);
    checked_samples[index]++;
    if (unknown(value)) begin
      if (unknown_samples[index] == 0) begin
        first_unknown_ns[index] = $realtime;
        first_unknown_bit[index] = bit_name;
      end
      unknown_samples[index]++;
    end
  endtask

  // Outputs are sampled at every falling edge from the third rising edge on. The pins are low
  // from time 0, the synchronizer takes two edges and the registers reset on the third.
  int core_edges = 0;
  int ring_edges = 0;
  bit running = 1'b1;

  always @(posedge core_clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  always @(negedge core_clk) begin
    if (running && core_edges >= ACTING_EDGES) begin
      note(0, "result_in_ready", result_in_ready);
      note(1, "result_out_valid", result_out_valid);
      note(2, "result_out_first", result_out_first);
      note(3, "result_out_last", result_out_last);
      for (int k = 0; k < 16; k++)
        note(6, $sformatf("timing_out[%0d]", k), timing_out[k]);
      for (int k = 0; k < 7; k++)
        note(7, $sformatf("scan_out[%0d]", k), scan_out[k]);
    end
  end

  always @(negedge ring_clk) begin
    if (running && ring_edges >= ACTING_EDGES) begin
      note(4, "ring_out_valid", ring_out_valid);
      note(5, "ring_out_start", ring_out_start);
      note(7, "scan_out[7]", scan_out[7]);
    end
  end

  // Ring read request of ID, hop count 0
  task automatic ring_read_id();
    byte unsigned request [7] = '{8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    repeat (4) @(posedge ring_clk);
    for (int k = 0; k < 7; k++) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_start = k == 0;
      ring_in_data = request[k];
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = '0;
  endtask

  // Window start and end on the timing broadcast
  task automatic timing_command(input logic [15:0] command);
    @(posedge core_clk);
    #0.1;
    timing_in = command;
    @(posedge core_clk);
    #0.1;
    timing_in = '0;
  endtask

  // Response to the ID read, bytes collected at ring_out
  logic [7:0] response [7];
  int response_bytes = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_out_start === 1'b1)
        response_bytes = 0;
      if (response_bytes < 7)
        response[response_bytes] = ring_out_data;
      response_bytes++;
    end
  end

  int words_out = 0;
  int bytes_out = 0;
  int failures = 0;

  always @(posedge core_clk)
    if (result_out_valid === 1'b1 && result_out_ready === 1'b1)
      words_out++;

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1)
      bytes_out++;

  initial begin
    if (damage == "x_input")
      result_out_ready = 1'bx;

    // Both resets low for RESET_RING_CYCLES ring cycles, well over 4 cycles of each clock
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #2;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    fork
      ring_read_id();
      begin
        repeat (100) @(posedge core_clk);
        timing_command(16'h4007);
        repeat (50) @(posedge core_clk);
        timing_command(16'h8000);
      end
    join
    repeat (RUN_CORE_CYCLES - 150) @(posedge core_clk);
    running = 1'b0;

    $display("core cycles %0d, ring cycles %0d, result words out %0d, ring bytes out %0d", core_edges, ring_edges,
             words_out, bytes_out);
    begin
      for (int index = 0; index < SIGNALS; index++) begin
        if (checked_samples[index] == 0) begin
          $display("FAIL %-16s never sampled", names[index]);
          failures++;
        end else if (unknown_samples[index] != 0) begin
          $display("FAIL %-16s unknown in %0d of %0d samples, first %s at %0.3f ns", names[index],
                   unknown_samples[index], checked_samples[index], first_unknown_bit[index],
                   first_unknown_ns[index]);
          failures++;
        end else begin
          $display("ok   %-16s known in all %0d samples", names[index], checked_samples[index]);
        end
      end
      if (response_bytes != 7 || response[1] !== 8'h81 || response[2] !== 8'h00) begin
        $display("FAIL %-16s no read response to the ID request (%0d bytes, opcode %h, address %h)", "id",
                 response_bytes, response[1], response[2]);
        failures++;
      end else if ({response[3], response[4], response[5], response[6]} !== EXPECTED_ID) begin
        $display("FAIL %-16s reads %h, the model's ID is %h", "id",
                 {response[3], response[4], response[5], response[6]}, EXPECTED_ID);
        failures++;
      end else begin
        $display("ok   %-16s reads %h, the model's ID", "id", EXPECTED_ID);
      end
      if (failures == 0)
        $display("RESET XCHECK PASS");
      else
        $display("RESET XCHECK FAIL");
    end
    $finish;
  end

endmodule
