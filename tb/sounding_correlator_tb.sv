`timescale 1ns/1ps

// Top-level testbench of sounding_correlator
module sounding_correlator_tb;
  import sounding_reference_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam int WAIT_LIMIT_CYCLES = 60000;
  localparam realtime WATCHDOG_NS = 150000.0;

  // Ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic sc_valid = 1'b0;
  logic [15:0] sc_i = '0;
  logic [15:0] sc_q = '0;
  logic sc_symbol_start = 1'b0;
  logic [2:0] sc_channel = '0;
  logic [10:0] sc_index = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_start = 1'b0;
  logic [15:0] timing_in = '0;
  logic [63:0] result_in_data = '0;
  logic result_in_valid = 1'b0;
  logic result_in_first = 1'b0;
  logic result_in_last = 1'b0;
  wire result_in_ready;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire ring_out_start;
  wire [15:0] timing_out;
  wire [63:0] result_out_data;
  wire result_out_valid;
  wire result_out_first;
  wire result_out_last;
  logic result_out_ready = 1'b1;

  sounding_correlator dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .sc_valid(sc_valid),
    .sc_i(sc_i),
    .sc_q(sc_q),
    .sc_symbol_start(sc_symbol_start),
    .sc_channel(sc_channel),
    .sc_index(sc_index),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .timing_in(timing_in),
    .result_in_data(result_in_data),
    .result_in_valid(result_in_valid),
    .result_in_first(result_in_first),
    .result_in_last(result_in_last),
    .result_in_ready(result_in_ready),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .timing_out(timing_out),
    .result_out_data(result_out_data),
    .result_out_valid(result_out_valid),
    .result_out_first(result_out_first),
    .result_out_last(result_out_last),
    .result_out_ready(result_out_ready)
  );

  // Run control
  string test_name = "";
  int error_count = 0;
  bit run_finished = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == 40)
      $display("ERROR: further errors are counted but not printed");
  endfunction

  task automatic finish_run();
    run_finished = 1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  // Clocks
  real core_period_ns = 0.941;
  realtime core_high_ns;
  realtime core_low_ns;
  realtime quarter_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    quarter_ns = core_period_ns / 4.0;
    #(core_low_ns);
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  // The ring clock starts at an odd offset so that its edges fall between core edges.
  initial begin
    #(1.337);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  int unsigned core_cycle = 0;
  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Xorshift random numbers
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Reset state of each domain
  // Checks and monitors sample at the falling edge, half a cycle after the outputs last changed.
  // In test mode the pins act directly, and the handshake outputs follow them between edges.
  logic [1:0] core_reset_sync = 2'b00;
  logic [1:0] ring_reset_sync = 2'b00;
  wire core_in_reset = test_mode ? !core_rst_n : !core_reset_sync[1];
  wire ring_in_reset = test_mode ? !ring_rst_n : !ring_reset_sync[1];
  bit core_checks_on = 0;
  bit ring_checks_on = 0;
  realtime core_edge_time = -1.0;
  realtime ring_edge_time = -1.0;
  realtime core_pin_time = -1.0;
  realtime ring_pin_time = -1.0;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    core_reset_sync <= {core_reset_sync[0], core_rst_n};
  end

  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
    ring_reset_sync <= {ring_reset_sync[0], ring_rst_n};
  end

  // Handshake outputs low in reset
  always @(negedge core_clk) begin
    if (core_checks_on && core_in_reset) begin
      if (result_in_ready !== 1'b0)
        fail("result_in_ready is not low while the core is in reset");
      if (result_out_valid !== 1'b0)
        fail("result_out_valid is not low while the core is in reset");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checks_on && ring_in_reset && ring_out_valid !== 1'b0)
      fail("ring_out_valid is not low while the ring is in reset");
  end

  // Handshake outputs change only on their own clock edge, or with the pin in test mode
  always @(result_in_ready or result_out_valid) begin
    if (core_checks_on && $realtime != core_edge_time && !(test_mode && $realtime == core_pin_time))
      fail("result_in_ready or result_out_valid changed between core_clk edges");
  end

  always @(ring_out_valid) begin
    if (ring_checks_on && $realtime != ring_edge_time && !(test_mode && $realtime == ring_pin_time))
      fail("ring_out_valid changed between ring_clk edges");
  end

  // Timing broadcast latency
  logic [15:0] timing_history [3];
  int timing_samples = 0;

  always @(negedge core_clk) begin
    if (timing_samples >= 3 && timing_out !== timing_history[2])
      fail($sformatf("timing_out is %h, timing_in three cycles earlier was %h",
                     timing_out, timing_history[2]));
    timing_history[2] <= timing_history[1];
    timing_history[1] <= timing_history[0];
    timing_history[0] <= timing_in;
    if (timing_samples < 3)
      timing_samples <= timing_samples + 1;
  end

  // Ring pass-through model
  typedef struct packed {
    logic valid;
    logic start;
    logic [7:0] data;
    logic [3:0] position;
    logic [7:0] hop;
    logic [7:0] opcode;
    logic opcode_known;
  } ring_stage_t;

  ring_stage_t ring_stage [2];
  logic [3:0] ring_position = 4'd15;
  logic [7:0] ring_hop = '0;
  logic [7:0] ring_opcode = '0;

  function automatic bit is_request(input logic [7:0] opcode);
    return opcode == 8'h01 || opcode == 8'h02;
  endfunction

  always @(negedge ring_clk) begin
    ring_stage_t incoming;
    ring_stage_t leaving;
    logic [7:0] expected;
    logic [7:0] mask;

    leaving = ring_stage[1];
    if (ring_checks_on) begin
      if (ring_out_valid !== (leaving.valid && !ring_in_reset))
        fail($sformatf("ring_out_valid is %b, expected %b two ring cycles after the input",
                       ring_out_valid, leaving.valid && !ring_in_reset));
      else if (leaving.valid && !ring_in_reset) begin
        expected = leaving.data;
        mask = 8'hFF;
        if (!leaving.opcode_known || leaving.position > 6)
          mask = 8'h00;
        else if (is_request(leaving.opcode) && leaving.hop != 0) begin
          if (leaving.position == 0)
            expected = leaving.hop - 8'd1;
        end else if (is_request(leaving.opcode)) begin
          if (leaving.position == 1) begin
            expected = 8'h80 | leaving.opcode;
            mask = 8'h9F;
          end else if (leaving.position >= 3)
            mask = 8'h00;
        end
        if (ring_out_start !== leaving.start)
          fail("ring_out_start differs from ring_in_start two ring cycles earlier");
        if (((ring_out_data ^ expected) & mask) != 0)
          fail($sformatf("ring_out_data byte %0d is %h, expected %h under mask %h",
                         leaving.position, ring_out_data, expected, mask));
      end
    end

    // The opcode arrives one cycle after the hop byte, so byte 0 is patched then.
    incoming = '0;
    if (ring_in_valid && ring_in_start) begin
      ring_position = 0;
      ring_hop = ring_in_data;
    end else if (ring_in_valid && ring_position < 7)
      ring_position = ring_position + 1;
    else
      ring_position = 15;
    if (ring_position == 1) begin
      ring_opcode = ring_in_data;
      ring_stage[0].opcode = ring_in_data;
      ring_stage[0].opcode_known = ring_stage[0].position == 0 && ring_stage[0].valid;
    end
    incoming.valid = ring_in_valid;
    incoming.start = ring_in_start;
    incoming.data = ring_in_data;
    incoming.position = ring_position > 7 ? 4'd15 : ring_position;
    incoming.hop = ring_hop;
    incoming.opcode = ring_opcode;
    incoming.opcode_known = ring_position >= 1 && ring_position <= 6;
    if (ring_in_reset) begin
      ring_stage[1] = '0;
      ring_stage[0] = '0;
      ring_position = 15;
    end else begin
      ring_stage[1] = ring_stage[0];
      ring_stage[0] = incoming;
    end
  end

  // Ring packets at ring_out
  typedef logic [0:6][7:0] ring_packet_t;
  ring_packet_t ring_received [$];
  ring_packet_t ring_assembly;
  int ring_assembly_count = -1;

  always @(negedge ring_clk) begin
    if (ring_checks_on && !ring_in_reset) begin
      if (ring_out_valid && ring_out_start) begin
        ring_assembly[0] = ring_out_data;
        ring_assembly_count = 1;
      end else if (ring_out_valid && ring_assembly_count > 0 && ring_assembly_count < 7) begin
        ring_assembly[ring_assembly_count] = ring_out_data;
        ring_assembly_count++;
      end else
        ring_assembly_count = -1;
      if (ring_assembly_count == 7) begin
        ring_received.push_back(ring_assembly);
        ring_assembly_count = -1;
      end
    end else
      ring_assembly_count = -1;
  end

  // Copy above
  packet_word_t upstream_queue [$];
  int upstream_taken = 0;

  bit upstream_transfer = 0;

  always @(negedge core_clk)
    upstream_transfer = result_in_valid && result_in_ready;

  always @(posedge core_clk) begin
    bit taken;
    taken = upstream_transfer;
    upstream_transfer = 0;
    #(quarter_ns);
    if (taken) begin
      void'(upstream_queue.pop_front());
      upstream_taken++;
    end
    if (upstream_queue.size() > 0) begin
      result_in_valid = 1'b1;
      result_in_first = upstream_queue[0].first;
      result_in_last = upstream_queue[0].last;
      result_in_data = upstream_queue[0].data;
    end else begin
      result_in_valid = 1'b0;
      result_in_first = 1'b0;
      result_in_last = 1'b0;
      result_in_data = '0;
    end
  end

  // Ready policy at result_out
  bit ready_random = 0;
  int ready_percent = 100;
  int unsigned ready_state = 1;

  always @(posedge core_clk) begin
    #(quarter_ns);
    if (ready_random)
      result_out_ready = (next_random(ready_state) % 100) < ready_percent;
    else
      result_out_ready = 1'b1;
  end

  task automatic set_ready_always();
    ready_random = 0;
  endtask

  task automatic set_ready_random(input int percent, input int unsigned seed);
    ready_random = 1;
    ready_percent = percent;
    ready_state = seed == 0 ? 32'h1234_5678 : seed;
  endtask

  // Expected words at result_out
  typedef struct {
    packet_word_t word;
    bit resume;
    int body_check;
  } expected_t;

  localparam int BODY_NONE = 0;
  localparam int BODY_WHEN_UPSTREAM_IDLE = 1;
  localparam int BODY_ALWAYS = 2;

  expected_t expected_queue [$];
  int words_received = 0;
  int packets_received = 0;
  int mismatches = 0;
  bit cut_allowed = 0;
  int lost_flags_seen = 0;
  logic [63:0] lost_ignore_mask = '1;

  // Headers received, for the throughput figure
  logic [63:0] header_by_window [int];

  // Hold rule and data packet body at result_out
  bit pending_word = 0;
  logic [65:0] pending_content;
  int body_remaining = 0;

  function automatic void push_expected(input packet_word_t word, input bit resume = 0,
                                        input int body_check = BODY_NONE);
    expected_t item;
    item.word = word;
    item.resume = resume;
    item.body_check = body_check;
    expected_queue.push_back(item);
  endfunction

  function automatic void push_packet(ref packet_word_t words[$], input int body_check = BODY_NONE);
    foreach (words[k])
      push_expected(words[k], 0, k == 0 ? body_check : BODY_NONE);
  endfunction

  function automatic bit word_matches(input packet_word_t expected, input logic first,
                                      input logic last, input logic [63:0] data);
    return expected.first === first && expected.last === last &&
           ((data ^ expected.data) & expected.mask & (first ? lost_ignore_mask : 64'hFFFF_FFFF_FFFF_FFFF)) == 0;
  endfunction

  function automatic void receive_word(input logic first, input logic last, input logic [63:0] data);
    expected_t item;
    int resume_index;

    words_received++;
    if (first)
      header_by_window[int'(data[59:52])] = data;
    if (first && data[FLAG_LOST])
      lost_flags_seen++;

    if (expected_queue.size() == 0) begin
      fail($sformatf("unexpected word at result_out: first %b last %b data %h",
                     first, last, data));
      if (last)
        packets_received++;
      return;
    end

    item = expected_queue[0];
    if (!word_matches(item.word, first, last, data) && cut_allowed) begin
      // A core reset may cut the stream anywhere before the resume point.
      resume_index = -1;
      foreach (expected_queue[k])
        if (resume_index < 0 && expected_queue[k].resume)
          resume_index = k;
      if (resume_index >= 0 && word_matches(expected_queue[resume_index].word, first, last, data)) begin
        $display("NOTE at %0.3f ns: stream cut by the core reset, %0d expected words skipped",
                 $realtime, resume_index);
        for (int k = 0; k < resume_index; k++)
          void'(expected_queue.pop_front());
        item = expected_queue[0];
        cut_allowed = 0;
      end
    end
    void'(expected_queue.pop_front());
    if (item.resume)
      cut_allowed = 0;

    if (!word_matches(item.word, first, last, data)) begin
      mismatches++;
      fail($sformatf("result_out word %0d: got first %b last %b data %h, expected first %b last %b data %h mask %h",
                     words_received, first, last, data, item.word.first, item.word.last,
                     item.word.data, item.word.mask));
    end

    if (first && !last) begin
      if (item.body_check == BODY_ALWAYS ||
          (item.body_check == BODY_WHEN_UPSTREAM_IDLE && upstream_queue.size() == 0 && !result_in_valid))
        body_remaining = PACKET_WORDS - 1;
    end else if (body_remaining > 0)
      body_remaining--;
    if (last) begin
      packets_received++;
      if (body_remaining != 0)
        fail($sformatf("data packet ended with %0d words of its body missing", body_remaining));
      body_remaining = 0;
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_checks_on && !core_in_reset) begin
      if (pending_word && (!result_out_valid ||
                           {result_out_first, result_out_last, result_out_data} !== pending_content))
        fail("result_out word changed or was withdrawn before it was taken");
      if (body_remaining > 0 && result_out_ready && !result_out_valid)
        fail("gap in a data packet while result_out_ready was 1");
      if (result_out_valid && result_out_ready)
        receive_word(result_out_first, result_out_last, result_out_data);
      pending_word = result_out_valid && !result_out_ready;
      pending_content = {result_out_first, result_out_last, result_out_data};
    end else begin
      pending_word = 0;
      body_remaining = 0;
    end
  end

  // Every stimulus task returns a quarter period after an edge of its clock. Inputs change there
  // and never at an edge, because Verilator lets a process resumed by the edge update a signal
  // before the design's flip-flops have sampled it.
  realtime stim_core_edge = -1.0;
  realtime stim_ring_edge = -1.0;

  task automatic next_core_edge();
    @(posedge core_clk);
    #(quarter_ns);
    stim_core_edge = $realtime;
  endtask

  task automatic next_ring_edge();
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    stim_ring_edge = $realtime;
  endtask

  task automatic align_core();
    if ($realtime != stim_core_edge)
      next_core_edge();
  endtask

  task automatic align_ring();
    if ($realtime != stim_ring_edge)
      next_ring_edge();
  endtask

  task automatic core_cycles(input int count);
    repeat (count)
      next_core_edge();
  endtask

  task automatic ring_cycles(input int count);
    repeat (count)
      next_ring_edge();
  endtask

  // Core-side inputs
  task automatic drive_core_idle();
    sc_valid <= 1'b0;
    sc_symbol_start <= 1'b0;
    sc_channel <= '0;
    sc_index <= '0;
    sc_i <= '0;
    sc_q <= '0;
    timing_in <= '0;
  endtask

  task automatic idle(input int count);
    align_core();
    drive_core_idle();
    core_cycles(count);
  endtask

  task automatic subcarrier(input int channel, input int index, input bit start,
                            input logic [15:0] value_i, input logic [15:0] value_q);
    align_core();
    sc_valid <= 1'b1;
    sc_channel <= 3'(channel);
    sc_index <= 11'(index);
    sc_symbol_start <= start;
    sc_i <= value_i;
    sc_q <= value_q;
    timing_in <= '0;
    next_core_edge();
  endtask

  task automatic timing_command(input int command, input int window);
    align_core();
    drive_core_idle();
    timing_in <= {2'(command), 6'b0, 8'(window)};
    next_core_edge();
  endtask

  task automatic core_reset(input int cycles);
    align_core();
    drive_core_idle();
    core_rst_n <= 1'b0;
    core_cycles(cycles);
    core_rst_n <= 1'b1;
  endtask

  // The task ends two ring cycles after the release, so the next access falls in the first cycle out of reset.
  task automatic ring_reset(input int cycles);
    align_core();
    drive_core_idle();
    align_ring();
    ring_rst_n <= 1'b0;
    ring_cycles(cycles);
    ring_rst_n <= 1'b1;
    ring_cycles(2);
  endtask

  // Ring controller
  typedef struct packed {
    logic valid;
    logic start;
    logic [7:0] data;
  } ring_slot_t;

  task automatic ring_play(input ring_slot_t slots[$]);
    align_core();
    drive_core_idle();
    align_ring();
    foreach (slots[k]) begin
      ring_in_valid <= slots[k].valid;
      ring_in_start <= slots[k].start;
      ring_in_data <= slots[k].data;
      next_ring_edge();
    end
    ring_in_valid <= 1'b0;
    ring_in_start <= 1'b0;
    ring_in_data <= '0;
  endtask

  function automatic void ring_packet_slots(ref ring_slot_t slots[$], input logic [7:0] hop,
                                            input logic [7:0] opcode, input logic [7:0] address,
                                            input logic [31:0] data, input int length = 7);
    logic [7:0] bytes [7];
    bytes = '{hop, opcode, address, data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int k = 0; k < length; k++)
      slots.push_back('{1'b1, k == 0, bytes[k]});
  endfunction

  task automatic ring_wait_packet(output ring_packet_t packet, output bit received);
    received = 0;
    for (int k = 0; k < 40 && ring_received.size() == 0; k++)
      next_ring_edge();
    if (ring_received.size() > 0) begin
      packet = ring_received.pop_front();
      received = 1;
    end else
      fail("no ring packet came back");
  endtask

  task automatic ring_access(input logic [7:0] opcode, input logic [7:0] address,
                             input logic [31:0] data, output logic [7:0] response_opcode,
                             output logic [31:0] value);
    ring_slot_t slots [$];
    ring_packet_t packet;
    bit received;

    ring_received.delete();
    ring_packet_slots(slots, 8'd0, opcode, address, data);
    ring_play(slots);
    ring_wait_packet(packet, received);
    response_opcode = 8'hFF;
    value = '0;
    if (received) begin
      if (packet[0] !== 8'd0 || packet[2] !== address)
        fail($sformatf("ring response header %h %h %h to request %h at %h",
                       packet[0], packet[1], packet[2], opcode, address));
      if ((packet[1] & 8'h9F) !== (8'h80 | opcode))
        fail($sformatf("ring response opcode %h to request %h", packet[1], opcode));
      response_opcode = packet[1];
      value = {packet[3], packet[4], packet[5], packet[6]};
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value,
                           output logic [7:0] response_opcode);
    ring_access(8'h01, address, 32'h0, response_opcode, value);
    if (response_opcode[6])
      fail($sformatf("read of %h answered busy", address));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data,
                            input bit expect_busy, output logic [31:0] value,
                            output logic [7:0] response_opcode);
    ring_access(8'h02, address, data, response_opcode, value);
    if (response_opcode[6] !== expect_busy)
      fail($sformatf("write of %h to %h: busy is %b, expected %b",
                     data, address, response_opcode[6], expect_busy));
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    logic [7:0] response_opcode;
    ring_read(address, value, response_opcode);
    if (((value ^ expected) & mask) != 0)
      fail($sformatf("register %h reads %h, expected %h under mask %h",
                     address, value, expected, mask));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic [7:0] response_opcode;
    ring_write(address, data, 0, value, response_opcode);
  endtask

  task automatic commit();
    logic [31:0] value;
    logic [7:0] response_opcode;
    bit done;
    write_register(8'h03, 32'h1);
    done = 0;
    for (int k = 0; k < 100 && !done; k++) begin
      ring_read(8'h03, value, response_opcode);
      done = value[0] == 1'b0;
    end
    if (!done)
      fail("COMMIT.busy did not return to 0");
  endtask

  task automatic wait_for_packets(input int count);
    int waited;
    waited = 0;
    align_core();
    drive_core_idle();
    while (packets_received < count && waited < WAIT_LIMIT_CYCLES) begin
      next_core_edge();
      waited++;
    end
    if (packets_received < count)
      fail($sformatf("timeout waiting for %0d packets, %0d received", count, packets_received));
  endtask

  task automatic wait_for_expected();
    int waited;
    waited = 0;
    align_core();
    drive_core_idle();
    while (expected_queue.size() > 0 && waited < WAIT_LIMIT_CYCLES) begin
      next_core_edge();
      waited++;
    end
    if (expected_queue.size() > 0)
      fail($sformatf("timeout with %0d expected words not received, first: first %b last %b data %h",
                     expected_queue.size(), expected_queue[0].word.first,
                     expected_queue[0].word.last, expected_queue[0].word.data));
  endtask

  task automatic expect_silence(input int cycles);
    align_core();
    drive_core_idle();
    repeat (cycles) begin
      next_core_edge();
      if (result_out_valid)
        fail("result_out_valid is high after the last expected word");
    end
  endtask

  task automatic end_of_run();
    wait_for_expected();
    expect_silence(200);
    $display("%0d words in %0d packets received, %0d core cycles", words_received, packets_received,
             core_cycle);
  endtask

  // Both resets at the start of every run
  task automatic initial_reset();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    next_ring_edge();
    next_core_edge();
    core_cycles(3);
    core_checks_on = 1;
    next_ring_edge();
    next_ring_edge();
    next_ring_edge();
    ring_checks_on = 1;
    ring_cycles(3);
    ring_rst_n <= 1'b1;
    ring_cycles(3);
    next_core_edge();
    core_rst_n <= 1'b1;
  endtask

  `include "sounding_correlator_tb_edge_pulses.svh"
  `include "sounding_correlator_tb_vectors.svh"
  `include "sounding_correlator_tb_ring.svh"
  `include "sounding_correlator_tb_chain.svh"
  `include "sounding_correlator_tb_reset_edges.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
      finish_run();
    end
    $display("run %s, core_clk period %0.4f ns", test_name, core_period_ns);
    initial_reset();
    if (test_name == "ring")
      run_ring();
    else if (test_name == "chain")
      run_chain();
    else if (test_name == "reset_edges")
      run_reset_edges();
    else
      run_vectors(test_name);
    finish_run();
  end

endmodule
