// Test-mode reset pulses between rising edges

// In test mode the core reset pin acts on the logic at once, so a pulse that covers a falling
// edge of core_clk and no rising edge must leave every register of the core as it was. A
// register or clock gate that takes the falling edge (an operand slot, for example) loads during
// the pulse, and the packets of the vector run then differ from their expected words. The
// handshake outputs drop with the pin, so a pulse goes only into a cycle in which no word can
// cross either result port. It also keeps clear of ring_clk edges, because the ring node samples
// the core reset on its own clock.
localparam int EDGE_PULSE_SPACING = 7;
localparam real EDGE_PULSE_MARGIN_NS = 0.1;
localparam int EDGE_PULSE_FAULT_AT = 100;

bit edge_pulses_on = 0;
bit edge_pulse_fault = 0;
bit edge_pulse_long;
int edge_pulse_count = 0;
int edge_pulse_wait = 0;
realtime ring_change_time = 0.0;

// Both edges are named, because a bare @(ring_clk) on this variable never woke under Verilator.
always @(posedge ring_clk or negedge ring_clk)
  ring_change_time = $realtime;

function automatic bit edge_pulse_allowed(input realtime pulse_ns);
  realtime next_ring_change;
  next_ring_change = ring_change_time + RING_PERIOD_NS / 2.0;
  return !test_mode && core_rst_n && ring_rst_n && core_reset_sync == 2'b11 &&
         ring_reset_sync == 2'b11 && !result_out_valid && !result_in_valid &&
         upstream_queue.size() == 0 && !pending_word && body_remaining == 0 &&
         $realtime - ring_change_time > EDGE_PULSE_MARGIN_NS &&
         next_ring_change - $realtime > pulse_ns + EDGE_PULSE_MARGIN_NS;
endfunction

// The pulse runs from 30% to 75% of the cycle, after the stimulus has settled and clear of the
// next rising edge. Test mode is left a little later, so the edge check takes the release as a
// test-mode pin change. With +edge_pulse_fault one pulse in the stream is stretched over the next
// rising edge, which resets the core and must fail the run.
always @(posedge core_clk) begin
  if (edge_pulses_on) begin
    #(core_period_ns * 0.3);
    edge_pulse_long = edge_pulse_fault && edge_pulse_count == EDGE_PULSE_FAULT_AT;
    if (edge_pulse_wait > 0)
      edge_pulse_wait--;
    else if (edge_pulse_allowed(core_period_ns * (edge_pulse_long ? 1.05 : 0.55))) begin
      test_mode = 1'b1;
      drive_core_pin(1'b0);
      #(core_period_ns * (edge_pulse_long ? 0.95 : 0.45));
      drive_core_pin(1'b1);
      #(core_period_ns * 0.1);
      test_mode = 1'b0;
      edge_pulse_count++;
      edge_pulse_wait = EDGE_PULSE_SPACING - 1;
    end
  end
end

task automatic start_edge_pulses();
  edge_pulse_fault = $test$plusargs("edge_pulse_fault");
  edge_pulse_count = 0;
  edge_pulse_wait = 0;
  edge_pulses_on = 1;
endtask

task automatic stop_edge_pulses();
  edge_pulses_on = 0;
  if (edge_pulse_count == 0)
    fail("no cycle was quiet enough for a test-mode reset pulse");
  else
    $display("%0d test-mode reset pulses between rising edges", edge_pulse_count);
endtask
