`timescale 1ns/1ps

// Shift through all eight chains of the stitched netlist, one clock domain at a time
module scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;
  localparam real HALF_NS = 5.0;
  localparam int EXTRA_BITS = 200;
  localparam int MAX_EDGES = 16384;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // run.sh defines the top from design.json
  `SOUNDING_TOP dut (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (1'b1),
    .ring_rst_n       (1'b1),
    .sc_valid         (1'b0),
    .sc_i             (16'h0000),
    .sc_q             (16'h0000),
    .sc_symbol_start  (1'b0),
    .sc_channel       (3'd0),
    .sc_index         (11'd0),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .ring_in_data     (8'h00),
    .ring_in_valid    (1'b0),
    .ring_in_start    (1'b0),
    .ring_out_data    (),
    .ring_out_valid   (),
    .ring_out_start   (),
    .timing_in        (16'h0000),
    .timing_out       (),
    .result_in_data   (64'h0),
    .result_in_valid  (1'b0),
    .result_in_first  (1'b0),
    .result_in_last   (1'b0),
    .result_in_ready  (),
    .result_out_data  (),
    .result_out_valid (),
    .result_out_first (),
    .result_out_last  (),
    .result_out_ready (1'b1)
  );

  // Bit sent into chain k before its clock edge number e, and the checks made on it
  bit sent [CHAINS][MAX_EDGES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int held_changes [CHAINS];
  logic [31:0] lfsr [CHAINS];

  function automatic bit next_bit(input int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // One domain shifts while the other clock stays low; every chain of that domain is fed and checked.
  task automatic shift(input bit ring_domain, input int edges);
    logic [7:0] held;
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == RING_CHAIN) == ring_domain) begin
          scan_in[chain] = next_bit(chain);
          sent[chain][edge_count - 1] = scan_in[chain];
        end
      end
      held = scan_out;

      #(HALF_NS);
      if (ring_domain)
        ring_clk = 1'b1;
      else
        core_clk = 1'b1;
      #(HALF_NS);
      if (ring_domain)
        ring_clk = 1'b0;
      else
        core_clk = 1'b0;

      // After edge e the chain end holds the bit sent before edge e - length + 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == RING_CHAIN) == ring_domain) begin
          if (edge_count >= chain_length(chain)) begin
            compared[chain]++;
            if (scan_out[chain] !== (sent[chain][edge_count - chain_length(chain)] ^ chain_inverts(chain))) begin
              if (mismatches[chain] == 0)
                first_mismatch[chain] = edge_count;
              mismatches[chain]++;
            end
          end
        end else if (scan_out[chain] !== held[chain]) begin
          held_changes[chain]++;
        end
      end
    end
  endtask

  int core_edges;
  int failures = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h1234_5678 * (chain + 1) + 1;

    core_edges = 0;
    for (int chain = 0; chain < RING_CHAIN; chain++)
      core_edges = chain_length(chain) > core_edges ? chain_length(chain) : core_edges;
    if (core_edges + EXTRA_BITS > MAX_EDGES || chain_length(RING_CHAIN) + EXTRA_BITS > MAX_EDGES) begin
      $display("chains longer than the bench holds (%0d edges)", MAX_EDGES);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    shift(1'b0, core_edges + EXTRA_BITS);
    shift(1'b1, chain_length(RING_CHAIN) + EXTRA_BITS);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] < EXTRA_BITS || mismatches[chain] != 0 || held_changes[chain] != 0) begin
        failures++;
        $display("FAIL chain %0d: length %0d, %0d of %0d bits wrong (first after edge %0d), output moved %0d times on the other clock",
                 chain, chain_length(chain), mismatches[chain], compared[chain], first_mismatch[chain], held_changes[chain]);
      end else begin
        $display("ok   chain %0d: length %0d, %0s, %0d bits through", chain, chain_length(chain),
                 chain_inverts(chain) ? "inverting" : "not inverting", compared[chain]);
      end
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
