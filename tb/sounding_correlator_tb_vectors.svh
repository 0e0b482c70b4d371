// Vector runs from tests/cases/vectors

function automatic void split_line(input string line, ref string tokens[$]);
  int token_start;
  byte character;
  tokens.delete();
  token_start = -1;
  for (int k = 0; k <= line.len(); k++) begin
    character = k < line.len() ? line.getc(k) : 8'h20;
    if (character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D) begin
      if (token_start >= 0)
        tokens.push_back(line.substr(token_start, k - 1));
      token_start = -1;
    end else if (token_start < 0)
      token_start = k;
  end
endfunction

function automatic bit parse_hex(input string text, output logic [63:0] value);
  int first_digit;
  byte character;
  value = '0;
  first_digit = 0;
  if (text.len() > 2 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X"))
    first_digit = 2;
  if (text.len() - first_digit < 1 || text.len() - first_digit > 16)
    return 0;
  for (int k = first_digit; k < text.len(); k++) begin
    character = text.getc(k);
    if (character >= "0" && character <= "9")
      value = {value[59:0], 4'(character - "0")};
    else if (character >= "a" && character <= "f")
      value = {value[59:0], 4'(character - "a" + 10)};
    else if (character >= "A" && character <= "F")
      value = {value[59:0], 4'(character - "A" + 10)};
    else
      return 0;
  end
  return 1;
endfunction

// Decimal with an optional sign, or hexadecimal after 0x
function automatic bit parse_number(input string text, output logic signed [63:0] value);
  bit negative;
  int first_digit;
  byte character;
  logic [63:0] magnitude;
  value = '0;
  if (text.len() > 2 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X")) begin
    parse_number = parse_hex(text, magnitude);
    value = magnitude;
    return parse_number;
  end
  negative = text.len() > 0 && text.getc(0) == "-";
  first_digit = negative ? 1 : 0;
  if (text.len() <= first_digit)
    return 0;
  magnitude = '0;
  for (int k = first_digit; k < text.len(); k++) begin
    character = text.getc(k);
    if (character < "0" || character > "9")
      return 0;
    magnitude = magnitude * 10 + 64'(character - "0");
  end
  value = negative ? -magnitude : magnitude;
  return 1;
endfunction

task automatic load_expected(input string path);
  int file;
  int line_number;
  string line;
  string tokens [$];
  logic [63:0] first;
  logic [63:0] last;
  packet_word_t word;
  int header_index;

  file = $fopen(path, "r");
  if (file == 0) begin
    fail($sformatf("cannot open %s", path));
    return;
  end
  line_number = 0;
  while ($fgets(line, file) > 0) begin
    line_number++;
    split_line(line, tokens);
    if (tokens.size() == 0 || tokens[0].getc(0) == "#")
      continue;
    if (tokens.size() != 4 || !parse_number(tokens[0], first) || !parse_number(tokens[1], last) ||
        first > 1 || last > 1 || !parse_hex(tokens[2], word.data) || !parse_hex(tokens[3], word.mask)) begin
      fail($sformatf("%s line %0d cannot be read: %s", path, line_number, line));
      continue;
    end
    word.first = first[0];
    word.last = last[0];
    push_expected(word);
  end
  $fclose(file);

  // Data packets get the body check
  header_index = -1;
  foreach (expected_queue[k]) begin
    if (expected_queue[k].word.first)
      header_index = k;
    if (expected_queue[k].word.last) begin
      if (header_index >= 0 && k - header_index + 1 == PACKET_WORDS)
        expected_queue[header_index].body_check = BODY_WHEN_UPSTREAM_IDLE;
      header_index = -1;
    end
  end
  $display("%s: %0d expected words", path, expected_queue.size());
endtask

// The offered rate of a window counts its subcarriers over whole 136-cycle periods from the first one.
function automatic real offered_rate(ref int unsigned cycles[$]);
  int unsigned span;
  int unsigned periods;
  int count;
  if (cycles.size() == 0)
    return 0.0;
  span = cycles[cycles.size() - 1] - cycles[0] + 1;
  periods = span / 136;
  if (periods == 0)
    return real'(cycles.size()) / real'(span);
  count = 0;
  foreach (cycles[k])
    if (cycles[k] < cycles[0] + periods * 136)
      count++;
  return real'(count) / real'(periods * 136);
endfunction

task automatic run_vectors(input string name);
  string stim_path;
  int file;
  int line_number;
  string line;
  string tokens [$];
  string command;
  logic signed [63:0] argument [5];
  logic [63:0] word_data;
  packet_word_t word;
  bit parsed;
  bit ended;
  logic [31:0] value;
  logic [7:0] response_opcode;

  bit window_measured;
  int measured_window;
  int unsigned window_cycles [$];
  real rate_by_window [int];
  real best_rate;

  load_expected({"tests/cases/vectors/", name, ".exp"});

  // The workload run goes without pulses, because its activity gives the power figure.
  if (name != "workload")
    start_edge_pulses();

  stim_path = {"tests/cases/vectors/", name, ".stim"};
  file = $fopen(stim_path, "r");
  if (file == 0) begin
    fail($sformatf("cannot open %s", stim_path));
    return;
  end

  ended = 0;
  window_measured = 0;
  measured_window = 0;
  line_number = 0;
  while (!ended && $fgets(line, file) > 0) begin
    line_number++;
    split_line(line, tokens);
    if (tokens.size() == 0 || tokens[0].getc(0) == "#")
      continue;
    command = tokens[0];

    // Numeric arguments, except the hexadecimal words of upstream lines
    parsed = 1;
    foreach (argument[k])
      argument[k] = '0;
    for (int k = 1; k < tokens.size() && k <= 5; k++)
      if (!(command == "upstream" && k == 3) && !(command == "ready" && k == 1))
        parsed &= parse_number(tokens[k], argument[k - 1]);
    if (tokens.size() > 6)
      parsed = 0;

    if (!parsed)
      fail($sformatf("%s line %0d cannot be read: %s", stim_path, line_number, line));
    else if ((command == "ring_write" || command == "ring_write_busy") && tokens.size() == 3)
      ring_write(8'(argument[0]), 32'(argument[1]), command == "ring_write_busy", value, response_opcode);
    else if (command == "ring_read" && (tokens.size() == 3 || tokens.size() == 4))
      check_read(8'(argument[0]), 32'(argument[1]), tokens.size() == 4 ? 32'(argument[2]) : 32'hFFFF_FFFF);
    else if (command == "commit" && tokens.size() == 1)
      commit();
    else if (command == "idle" && tokens.size() == 2)
      idle(int'(argument[0]));
    else if (command == "sc" && tokens.size() == 6) begin
      if (window_measured)
        window_cycles.push_back(core_cycle);
      subcarrier(int'(argument[0]), int'(argument[1]), argument[2][0], 16'(argument[3]), 16'(argument[4]));
    end else if (command == "timing" && tokens.size() == 3) begin
      if (argument[0] == 1 && !window_measured) begin
        window_measured = 1;
        measured_window = int'(argument[1][7:0]);
        window_cycles.delete();
      end else if (argument[0] == 2 && window_measured) begin
        window_measured = 0;
        rate_by_window[measured_window] = offered_rate(window_cycles);
      end
      timing_command(int'(argument[0]), int'(argument[1]));
    end else if (command == "core_reset" && tokens.size() == 2)
      core_reset(int'(argument[0]));
    else if (command == "ring_reset" && tokens.size() == 2)
      ring_reset(int'(argument[0]));
    else if (command == "wait_packets" && tokens.size() == 2)
      wait_for_packets(int'(argument[0]));
    else if (command == "ready" && tokens.size() == 2 && tokens[1] == "ALWAYS")
      set_ready_always();
    else if (command == "ready" && tokens.size() == 4 && tokens[1] == "RANDOM")
      set_ready_random(int'(argument[1]), 32'(argument[2]));
    else if (command == "upstream" && tokens.size() == 4 && argument[0] <= 1 && argument[1] <= 1 &&
             parse_hex(tokens[3], word_data)) begin
      word = exact_word(argument[0][0], argument[1][0], word_data);
      upstream_queue.push_back(word);
    end else if (command == "end" && tokens.size() == 1) begin
      end_of_run();
      ended = 1;
    end else
      fail($sformatf("%s line %0d cannot be read: %s", stim_path, line_number, line));
  end
  $fclose(file);
  if (!ended) begin
    fail($sformatf("%s has no end line", stim_path));
    end_of_run();
  end
  if (name != "workload")
    stop_edge_pulses();

  // Throughput figure
  if (name == "capacity") begin
    best_rate = 0.0;
    foreach (rate_by_window[window]) begin
      if (header_by_window.exists(window)) begin
        $display("window %0d: offered %0.4f subcarriers a cycle, header %h", window,
                 rate_by_window[window], header_by_window[window]);
        if (!header_by_window[window][FLAG_HEADER_ONLY] && !header_by_window[window][FLAG_OVERRUN] &&
            header_by_window[window][15:8] == 0 && rate_by_window[window] > best_rate)
          best_rate = rate_by_window[window];
      end
    end
    if (best_rate == 0.0)
      fail("no window of the capacity run finished without overrun");
    $display("FIGURE throughput_msps %0.1f", best_rate * 1062.5);
  end
endtask
