`timescale 1ns/1ps

// Four copies in a column, north of copy k+1 to south of copy k
module sounding_column_tb;
  import sounding_reference_pkg::*;

  localparam int COPIES = 4;
  localparam real CORE_PERIOD_NS = 0.941;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int WAIT_LIMIT_CYCLES = 120000;

  // run.sh defines the top and its ID from the design.json and model of the RTL under test
  localparam logic [31:0] EXPECTED_ID = `SOUNDING_ID;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n [COPIES];
  logic ring_rst_n = 1'b0;

  // West side of every copy
  logic sc_valid [COPIES];
  logic [15:0] sc_i [COPIES];
  logic [15:0] sc_q [COPIES];
  logic sc_symbol_start [COPIES];
  logic [2:0] sc_channel [COPIES];
  logic [10:0] sc_index [COPIES];
  wire [7:0] scan_out [COPIES];

  // Index k is the north side of copy k, and index k + 1 its south side.
  logic [7:0] ring_data [COPIES + 1];
  logic ring_valid [COPIES + 1];
  logic ring_start [COPIES + 1];
  logic [15:0] timing [COPIES + 1];
  logic [63:0] result_data [COPIES + 1];
  logic result_valid [COPIES + 1];
  logic result_first [COPIES + 1];
  logic result_last [COPIES + 1];
  logic result_ready [COPIES + 1];

  initial begin
    for (int k = 0; k < COPIES; k++) begin
      core_rst_n[k] = 1'b0;
      sc_valid[k] = 1'b0;
      sc_i[k] = '0;
      sc_q[k] = '0;
      sc_symbol_start[k] = 1'b0;
      sc_channel[k] = '0;
      sc_index[k] = '0;
    end
    ring_data[0] = '0;
    ring_valid[0] = 1'b0;
    ring_start[0] = 1'b0;
    timing[0] = '0;
    result_data[0] = '0;
    result_valid[0] = 1'b0;
    result_first[0] = 1'b0;
    result_last[0] = 1'b0;
    result_ready[COPIES] = 1'b1;
  end

  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    `SOUNDING_TOP dut (
      .core_clk(core_clk),
      .ring_clk(ring_clk),
      .core_rst_n(core_rst_n[k]),
      .ring_rst_n(ring_rst_n),
      .sc_valid(sc_valid[k]),
      .sc_i(sc_i[k]),
      .sc_q(sc_q[k]),
      .sc_symbol_start(sc_symbol_start[k]),
      .sc_channel(sc_channel[k]),
      .sc_index(sc_index[k]),
      .scan_en(1'b0),
      .test_mode(1'b0),
      .scan_in(8'h00),
      .scan_out(scan_out[k]),
      .ring_in_data(ring_data[k]),
      .ring_in_valid(ring_valid[k]),
      .ring_in_start(ring_start[k]),
      .timing_in(timing[k]),
      .result_in_data(result_data[k]),
      .result_in_valid(result_valid[k]),
      .result_in_first(result_first[k]),
      .result_in_last(result_last[k]),
      .result_in_ready(result_ready[k]),
      .ring_out_data(ring_data[k + 1]),
      .ring_out_valid(ring_valid[k + 1]),
      .ring_out_start(ring_start[k + 1]),
      .timing_out(timing[k + 1]),
      .result_out_data(result_data[k + 1]),
      .result_out_valid(result_valid[k + 1]),
      .result_out_first(result_first[k + 1]),
      .result_out_last(result_last[k + 1]),
      .result_out_ready(result_ready[k + 1])
    );
  end

  // Run control
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("COLUMN PASS");
    else
      $display("COLUMN FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin
    #(400000.0);
    fail("watchdog expired");
    finish_run();
  end

  // Clocks
  initial begin
    #(CORE_PERIOD_NS / 2.0);
    forever begin
      core_clk = 1'b1;
      #(0.470);
      core_clk = 1'b0;
      #(CORE_PERIOD_NS - 0.470);
    end
  end

  initial begin
    #(1.337);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Reset state of each copy's core
  logic [1:0] core_reset_sync [COPIES];
  bit checks_on = 0;

  initial
    for (int k = 0; k < COPIES; k++)
      core_reset_sync[k] = 2'b00;

  always @(posedge core_clk)
    for (int k = 0; k < COPIES; k++)
      core_reset_sync[k] <= {core_reset_sync[k][0], core_rst_n[k]};

  // Monitors sample at the falling edge
  always @(negedge core_clk)
    for (int k = 0; k < COPIES; k++)
      if (checks_on && !core_reset_sync[k][1] && (result_ready[k] !== 1'b0 || result_valid[k + 1] !== 1'b0))
        fail($sformatf("copy %0d offers or accepts a result word while its core is in reset", k));

  // Timing broadcast: three cycles in every copy
  logic [15:0] timing_history [COPIES][3];
  int timing_samples = 0;

  always @(negedge core_clk) begin
    for (int k = 0; k < COPIES; k++) begin
      if (timing_samples >= 3 + 3 * k && timing[k + 1] !== timing_history[k][2])
        fail($sformatf("timing_out of copy %0d is %h, its timing_in three cycles earlier was %h",
                       k, timing[k + 1], timing_history[k][2]));
      timing_history[k][2] <= timing_history[k][1];
      timing_history[k][1] <= timing_history[k][0];
      timing_history[k][0] <= timing[k];
    end
    if (timing_samples < 100)
      timing_samples <= timing_samples + 1;
  end

  // Stimulus alignment
  realtime stim_core_edge = -1.0;
  realtime stim_ring_edge = -1.0;

  // Inputs change a quarter period after an edge, never at the edge itself
  task automatic next_core_edge();
    @(posedge core_clk);
    #(CORE_PERIOD_NS / 4.0);
    stim_core_edge = $realtime;
  endtask

  task automatic next_ring_edge();
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    stim_ring_edge = $realtime;
  endtask

  task automatic core_cycles(input int count);
    repeat (count)
      next_core_edge();
  endtask

  task automatic ring_cycles(input int count);
    repeat (count)
      next_ring_edge();
  endtask

  // Ring controller
  typedef logic [0:6][7:0] ring_packet_t;
  ring_packet_t ring_received [$];
  ring_packet_t ring_assembly;
  int ring_assembly_count = -1;

  always @(negedge ring_clk) begin
    if (checks_on && ring_valid[COPIES] && ring_start[COPIES]) begin
      ring_assembly[0] = ring_data[COPIES];
      ring_assembly_count = 1;
    end else if (checks_on && ring_valid[COPIES] && ring_assembly_count > 0 && ring_assembly_count < 7) begin
      ring_assembly[ring_assembly_count] = ring_data[COPIES];
      ring_assembly_count++;
    end else
      ring_assembly_count = -1;
    if (ring_assembly_count == 7) begin
      ring_received.push_back(ring_assembly);
      ring_assembly_count = -1;
    end
  end

  typedef struct {
    logic [7:0] hop;
    logic [7:0] opcode;
    logic [7:0] address;
    logic [31:0] data;
  } ring_request_t;

  // Requests go out back to back, and the responses come back in the same order.
  task automatic ring_burst(input ring_request_t requests[$], output logic [31:0] values[$],
                            output logic [7:0] opcodes[$]);
    int waited;
    ring_packet_t packet;
    ring_received.delete();
    if ($realtime != stim_ring_edge)
      next_ring_edge();
    foreach (requests[k]) begin
      for (int b = 0; b < 7; b++) begin
        ring_valid[0] <= 1'b1;
        ring_start[0] <= b == 0;
        case (b)
          0: ring_data[0] <= requests[k].hop;
          1: ring_data[0] <= requests[k].opcode;
          2: ring_data[0] <= requests[k].address;
          default: ring_data[0] <= requests[k].data[8 * (6 - b) +: 8];
        endcase
        next_ring_edge();
      end
    end
    ring_valid[0] <= 1'b0;
    ring_start[0] <= 1'b0;
    waited = 0;
    while (ring_received.size() < requests.size() && waited < 40) begin
      next_ring_edge();
      waited++;
    end
    values.delete();
    opcodes.delete();
    if (ring_received.size() != requests.size())
      fail($sformatf("%0d ring responses for %0d requests", ring_received.size(), requests.size()));
    foreach (ring_received[k]) begin
      packet = ring_received[k];
      if (k < requests.size()) begin
        if (packet[0] !== 8'd0 || (packet[1] & 8'h9F) !== (8'h80 | requests[k].opcode) ||
            packet[2] !== requests[k].address)
          fail($sformatf("response %h %h %h to request hop %0d opcode %h address %h", packet[0],
                         packet[1], packet[2], requests[k].hop, requests[k].opcode, requests[k].address));
        if (packet[1][6])
          fail($sformatf("request to copy %0d address %h answered busy", requests[k].hop,
                         requests[k].address));
      end
      values.push_back({packet[3], packet[4], packet[5], packet[6]});
      opcodes.push_back(packet[1]);
    end
  endtask

  function automatic ring_request_t request(input int copy, input logic [7:0] opcode,
                                            input logic [7:0] address, input logic [31:0] data);
    ring_request_t item;
    item.hop = 8'(copy);
    item.opcode = opcode;
    item.address = address;
    item.data = data;
    return item;
  endfunction

  // Packet references, one per copy
  window_reference reference [COPIES];
  int unsigned data_state = 32'h1F2E_3D4C;
  logic [7:0] control_value [COPIES];

  task automatic configure_copies(input int first_copy, input int last_copy, input bit new_seeds);
    ring_request_t requests [$];
    logic [31:0] values [$];
    logic [7:0] opcodes [$];
    bit busy;
    for (int copy = first_copy; copy <= last_copy; copy++) begin
      for (int t = 0; t < 16; t++) begin
        if (new_seeds) begin
          reference[copy].seed[t] = 12'(next_random(data_state));
          reference[copy].code[t] = 4'(next_random(data_state));
        end
        requests.push_back(request(copy, 8'h02, 8'h10 + 8'(t), 32'(reference[copy].seed[t])));
        requests.push_back(request(copy, 8'h02, 8'h20 + 8'(t), 32'(reference[copy].code[t])));
      end
      requests.push_back(request(copy, 8'h02, 8'h01, 32'(control_value[copy])));
      requests.push_back(request(copy, 8'h02, 8'h03, 32'h1));
    end
    ring_burst(requests, values, opcodes);

    // Every copy answers for itself
    requests.delete();
    for (int copy = first_copy; copy <= last_copy; copy++) begin
      requests.push_back(request(copy, 8'h01, 8'h01, 32'h0));
      requests.push_back(request(copy, 8'h01, 8'h10, 32'h0));
      requests.push_back(request(copy, 8'h01, 8'h2F, 32'h0));
    end
    ring_burst(requests, values, opcodes);
    for (int copy = first_copy; copy <= last_copy; copy++) begin
      int base;
      base = 3 * (copy - first_copy);
      if (values.size() > base + 2 &&
          (values[base] !== 32'(control_value[copy]) || values[base + 1] !== 32'(reference[copy].seed[0]) ||
           values[base + 2] !== 32'(reference[copy].code[15])))
        fail($sformatf("copy %0d reads CONTROL %h SEED0 %h CODE15 %h", copy, values[base],
                       values[base + 1], values[base + 2]));
    end

    // Wait for every commit
    for (int attempt = 0; attempt < 50; attempt++) begin
      requests.delete();
      for (int copy = first_copy; copy <= last_copy; copy++)
        requests.push_back(request(copy, 8'h01, 8'h03, 32'h0));
      ring_burst(requests, values, opcodes);
      busy = 0;
      foreach (values[k])
        busy |= values[k][0];
      if (!busy)
        break;
    end
    if (busy)
      fail("COMMIT.busy did not return to 0");
  endtask

  // Subcarriers of one copy: groups of 16, then 13 idle cycles
  task automatic send_group(input int copy, input int channel, input int group, input bit symbol_start);
    logic signed [15:0] values_i [16];
    logic signed [15:0] values_q [16];
    for (int k = 0; k < 16; k++) begin
      values_i[k] = 16'(next_random(data_state));
      values_q[k] = 16'(next_random(data_state));
      sc_valid[copy] <= 1'b1;
      sc_channel[copy] <= 3'(channel);
      sc_index[copy] <= 11'(group * 16 + k);
      sc_symbol_start[copy] <= symbol_start && k == 0;
      sc_i[copy] <= values_i[k];
      sc_q[copy] <= values_q[k];
      @(posedge core_clk);
      #(CORE_PERIOD_NS / 4.0);
    end
    sc_valid[copy] <= 1'b0;
    sc_symbol_start[copy] <= 1'b0;
    repeat (13)
      @(posedge core_clk);
    #(CORE_PERIOD_NS / 4.0);
    reference[copy].add_group(channel, group, symbol_start, values_i, values_q);
  endtask

  task automatic copy_traffic(input int copy, input int variant);
    send_group(copy, variant % 6, 0, 1);
    send_group(copy, variant % 6, 1, 0);
    send_group(copy, (variant + 2) % 6, 30 + variant, 1);
    send_group(copy, variant % 6, 0, 1);
    send_group(copy, variant % 6, 7, 0);
  endtask

  // A window at the top; every copy in active_mask gets subcarriers
  task automatic column_window(input logic [7:0] window, input bit [COPIES-1:0] active_mask);
    if ($realtime != stim_core_edge)
      next_core_edge();
    timing[0] <= {2'b01, 6'b0, window};
    next_core_edge();
    timing[0] <= '0;
    for (int k = 0; k < COPIES; k++)
      if (core_reset_sync[k][1])
        reference[k].start_window();
    core_cycles(14);
    for (int k = 0; k < COPIES; k++) begin
      automatic int copy = k;
      fork
        if (active_mask[copy])
          copy_traffic(copy, copy + int'(window));
      join_none
    end
    core_cycles(5 * 29 + 4);
    wait fork;
    if ($realtime != stim_core_edge)
      next_core_edge();
    timing[0] <= {2'b10, 6'b0, 8'h00};
    next_core_edge();
    timing[0] <= '0;
    for (int k = 0; k < COPIES; k++)
      reference[k].end_window();
  endtask

  // Expected packets by copy and window
  typedef packet_word_t packet_t [$];
  packet_t expected_packet [int];
  int packet_order_copy [$];
  int packet_order_window [$];
  int notices_received = 0;
  int notice_position [$];
  packet_word_t current_packet [$];
  int packets_received = 0;
  int unsigned ready_state = 32'h0BAD_5EED;

  function automatic int packet_key(input int copy, input int window);
    return copy * 256 + window;
  endfunction

  function automatic void expect_data(input int copy, input logic [7:0] window, input logic [3:0] copy_id);
    packet_word_t words [$];
    reference[copy].packet(copy_id, window, words);
    expected_packet[packet_key(int'(copy_id), int'(window))] = words;
  endfunction

  function automatic void expect_header(input logic [3:0] copy_id, input logic [7:0] window,
                                        input int flag_bit);
    packet_word_t words [$];
    words.push_back(exact_word(1, 1, header_word(copy_id, window, flag(flag_bit) | flag(FLAG_HEADER_ONLY))));
    expected_packet[packet_key(int'(copy_id), int'(window))] = words;
  endfunction

  // Bottom of the column: random ready, packets collected and compared whole
  always @(negedge core_clk) begin
    packet_word_t word;
    logic [63:0] header;
    int key;
    if (checks_on && result_valid[COPIES] && result_ready[COPIES]) begin
      word = exact_word(result_first[COPIES], result_last[COPIES], result_data[COPIES]);
      if (word.first && current_packet.size() > 0)
        fail("a packet at the bottom of the column was cut");
      if (word.first)
        current_packet.delete();
      if (!word.first && current_packet.size() == 0)
        fail("a word without first at the start of a packet");
      current_packet.push_back(word);
      if (word.last) begin
        header = current_packet[0].data;
        packets_received++;
        if (header[FLAG_RESET]) begin
          notices_received++;
          notice_position.push_back(packet_order_copy.size());
          if (current_packet.size() != 1 || header !== header_word(4'd0, 8'd0, flag(FLAG_RESET) | flag(FLAG_HEADER_ONLY)))
            fail($sformatf("reset notice %h of %0d words", header, current_packet.size()));
        end else begin
          key = packet_key(int'(header[63:60]), int'(header[59:52]));
          packet_order_copy.push_back(int'(header[63:60]));
          packet_order_window.push_back(int'(header[59:52]));
          if (!expected_packet.exists(key))
            fail($sformatf("unexpected packet with header %h", header));
          else begin
            if (expected_packet[key].size() != current_packet.size())
              fail($sformatf("packet %h has %0d words, expected %0d", header, current_packet.size(),
                             expected_packet[key].size()));
            else
              foreach (current_packet[k])
                if (current_packet[k] !== expected_packet[key][k]) begin
                  fail($sformatf("packet %h word %0d is %h, expected %h", header, k,
                                 current_packet[k].data, expected_packet[key][k].data));
                  break;
                end
            expected_packet.delete(key);
          end
        end
        current_packet.delete();
      end
    end
  end

  always @(posedge core_clk) begin
    #(CORE_PERIOD_NS / 4.0);
    result_ready[COPIES] = (next_random(ready_state) % 100) < 80;
  end

  task automatic wait_for_packets(input int count);
    int waited;
    waited = 0;
    while (packets_received < count && waited < WAIT_LIMIT_CYCLES) begin
      next_core_edge();
      waited++;
    end
    if (packets_received < count)
      fail($sformatf("%0d packets received, expected %0d", packets_received, count));
  endtask

  // A copy below the head sends for window w only after a packet of a copy above it for w or
  // later, or after the reset notice of a copy above it.
  function automatic void check_order(input int notice_copy, input int notice_index, input int notice_window);
    for (int p = 0; p < packet_order_copy.size(); p++) begin
      int copy;
      int window;
      bit released;
      copy = packet_order_copy[p];
      window = packet_order_window[p];
      released = copy == 0;
      for (int q = 0; q < p && !released; q++)
        if (packet_order_copy[q] < copy && 8'(packet_order_window[q] - window) < 8'd128)
          released = 1;
      if (!released && copy > notice_copy && notice_index >= 0 && notice_index <= p && window == notice_window)
        released = 1;
      if (!released)
        fail($sformatf("copy %0d sent window %0d before any packet of a copy above it for that window",
                       copy, window));
      for (int q = 0; q < p; q++)
        if (packet_order_copy[q] == copy && 8'(window - packet_order_window[q]) >= 8'd128)
          fail($sformatf("copy %0d sent window %0d after window %0d", copy, window, packet_order_window[q]));
    end
  endfunction

  initial begin
    ring_request_t requests [$];
    logic [31:0] values [$];
    logic [7:0] opcodes [$];
    int received_before;

    for (int k = 0; k < COPIES; k++)
      reference[k] = new();
    control_value = '{8'h01, 8'h10, 8'h20, 8'h30};

    // Reset both domains of every copy
    core_cycles(4);
    checks_on = 1;
    ring_cycles(6);
    ring_rst_n <= 1'b1;
    ring_cycles(3);
    next_core_edge();
    for (int k = 0; k < COPIES; k++)
      core_rst_n[k] <= 1'b1;
    wait_for_packets(COPIES);
    if (notices_received != COPIES)
      fail($sformatf("%0d reset notices after the reset, expected %0d", notices_received, COPIES));

    // ID of every copy
    requests.delete();
    for (int copy = 0; copy < COPIES; copy++)
      requests.push_back(request(copy, 8'h01, 8'h00, 32'h0));
    ring_burst(requests, values, opcodes);
    foreach (values[copy]) begin
      $display("copy %0d ID %h, expected %h", copy, values[copy], EXPECTED_ID);
      if (values[copy] !== EXPECTED_ID)
        fail($sformatf("ID of copy %0d is %h, expected %h", copy, values[copy], EXPECTED_ID));
    end

    // Ring addressing by hop count: CONTROL, seeds and codes of each copy
    configure_copies(0, COPIES - 1, 1);
    requests.delete();
    for (int copy = 0; copy < COPIES; copy++)
      requests.push_back(request(copy, 8'h01, 8'h04, 32'h0));
    ring_burst(requests, values, opcodes);
    for (int copy = 0; copy < COPIES; copy++)
      if (values.size() > copy && values[copy] !== 32'h0000_0004)
        fail($sformatf("STATUS of copy %0d is %h after its commit", copy, values[copy]));

    // Window 1: copy 2 is an idle port
    column_window(8'd1, 4'b1011);
    for (int copy = 0; copy < COPIES; copy++)
      if (copy == 2)
        expect_header(4'd2, 8'd1, FLAG_EMPTY);
      else
        expect_data(copy, 8'd1, 4'(copy));

    // Window 2 starts once copy 0's packet has reached the bottom, while the copies below it read out
    begin
      int waited;
      waited = 0;
      while (expected_packet.exists(packet_key(0, 1)) && waited < WAIT_LIMIT_CYCLES) begin
        next_core_edge();
        waited++;
      end
    end
    received_before = packets_received;
    column_window(8'd2, 4'b1011);
    expect_data(0, 8'd2, 4'd0);
    expect_header(4'd1, 8'd2, FLAG_DROPPED);
    expect_header(4'd2, 8'd2, FLAG_EMPTY);
    expect_header(4'd3, 8'd2, FLAG_DROPPED);
    wait_for_packets(COPIES + 8);

    // Window 3: copy 1 takes a core reset in mid-window
    fork
      column_window(8'd3, 4'b1011);
      begin
        core_cycles(60);
        core_rst_n[1] <= 1'b0;
        core_cycles(12);
        core_rst_n[1] <= 1'b1;
      end
    join
    expect_data(0, 8'd3, 4'd0);
    expect_header(4'd2, 8'd3, FLAG_EMPTY);
    expect_data(3, 8'd3, 4'd3);
    wait_for_packets(COPIES + 8 + 4);
    if (notices_received != COPIES + 1)
      fail($sformatf("%0d reset notices, expected %0d", notices_received, COPIES + 1));

    // Copy 1 takes its configuration again, and window 4 has all four packets
    configure_copies(1, 1, 0);
    column_window(8'd4, 4'b1011);
    for (int copy = 0; copy < COPIES; copy++)
      if (copy == 2)
        expect_header(4'd2, 8'd4, FLAG_EMPTY);
      else
        expect_data(copy, 8'd4, 4'(copy));
    wait_for_packets(COPIES + 8 + 4 + 4);
    core_cycles(500);

    if (expected_packet.size() != 0)
      foreach (expected_packet[key])
        fail($sformatf("packet of copy %0d window %0d never arrived", key / 256, key % 256));
    check_order(1, notice_position.size() > COPIES ? notice_position[COPIES] : -1, 3);
    $display("%0d packets at the bottom, order:", packets_received);
    foreach (packet_order_copy[p])
      $display("  copy %0d window %0d", packet_order_copy[p], packet_order_window[p]);
    finish_run();
  end

endmodule
