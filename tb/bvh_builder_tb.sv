`timescale 1ns/1ps

module bvh_builder_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_NODES = 16384;
  localparam int STALL_LIMIT = 20000;
  localparam longint RUN_LIMIT = 600000;
  localparam int MAX_ERRORS = 25;
  localparam int CROSSING_WAIT = 30;
  localparam int REUSE_STALL = 600;

  // clocks and resets
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // design ports
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [511:0] in_data = '0;
  logic [1:0]   in_keep = 2'b00;
  logic         in_last = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [511:0] out_data;
  logic [1:0]   out_keep;
  logic [63:0]  out_index;
  logic         out_last;
  logic [31:0]  out_root;
  logic [7:0]   ring_in = 8'h00;
  logic [7:0]   ring_out;
  logic         ring_shift = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_update = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  bvh_builder dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_keep      (in_keep),
    .in_last      (in_last),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_keep     (out_keep),
    .out_index    (out_index),
    .out_last     (out_last),
    .out_root     (out_root),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // 200 MHz, started off the main clock's phase
  initial begin
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // run options and bookkeeping
  string test = "workload";
  int unsigned random_state = 32'h2545_F491;
  int errors = 0;
  bit completed = 1'b0;
  longint cycle = 0;
  longint last_progress = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic void error(string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void finish_run();
    $display("output: %0d transfers, %0d stall cycles", run_beats, run_stalls);
    $display("FIGURE cycles %0d", cycle);
    if (completed && errors == 0)
      $display("BENCH PASS");
    else if (completed)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH FAIL: %0d errors, run not completed", errors);
    $finish;
  endfunction

  // reset windows seen from the logic side
  int main_low_edges = 0;
  int main_since_release = 0;
  int ring_low_edges = 0;
  int ring_since_release = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      main_low_edges <= main_low_edges + 1;
      main_since_release <= 0;
    end else begin
      main_low_edges <= 0;
      if (main_since_release < 1000)
        main_since_release <= main_since_release + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges <= ring_low_edges + 1;
      ring_since_release <= 0;
    end else begin
      ring_low_edges <= 0;
      if (ring_since_release < 1000)
        ring_since_release <= ring_since_release + 1;
    end
  end

  // the synchroniser holds the logic in reset for two edges after the pin rises
  function automatic bit main_in_reset();
    return (!rst_n && main_low_edges >= 1) || (rst_n && main_since_release >= 1 && main_since_release <= 2);
  endfunction

  function automatic bit ring_in_reset();
    return (!ring_rst_n && ring_low_edges >= 1) || (ring_rst_n && ring_since_release >= 1 && ring_since_release <= 2);
  endfunction

  // input side
  logic [519:0] beat_mem [0:MAX_BEATS-1];
  logic [31:0]  input_meta [0:15];
  string        input_queue [$];
  string        input_name = "";
  bit           input_busy = 1'b0;
  int           beat_index = 0;
  int           beat_total = 0;
  int           gap_pct = 0;
  int           pause_at = -1;
  int           pause_length = 0;
  int           pause_left = 0;
  longint       records_accepted = 0;
  longint       first_accept = -1;
  longint       last_accept = -1;
  real          steady_start_ns = 0.0;
  real          steady_end_ns = 0.0;
  real          min_prims_per_cycle = 0.0;
  longint       in_last_count = 0;
  longint       in_last_cycle [$];

  // per build, for the sustained rate
  longint       offer_cycle [$];
  longint       span_first [$];
  longint       span_last [$];
  longint       span_records [$];

  function automatic string case_file(string name, string kind);
    return {"tests/cases/", name, ".", kind, ".hex"};
  endfunction

  function automatic void start_input();
    input_name = input_queue.pop_front();
    $readmemh(case_file(input_name, "in"), beat_mem);
    $readmemh(case_file(input_name, "meta"), input_meta);
    beat_total = int'(input_meta[0]);
    if (beat_total < 1 || beat_total > MAX_BEATS) begin
      error($sformatf("case %s: beat count %0d out of range", input_name, beat_total));
      beat_total = 1;
    end
    if (!beat_mem[beat_total-1][514])
      error($sformatf("case %s: beat %0d has no in_last", input_name, beat_total - 1));
    beat_index = 0;
    records_accepted = 0;
    first_accept = -1;
    last_accept = -1;
    input_busy = 1'b1;
    offer_cycle.push_back(cycle);
  endfunction

  function automatic int records_of(logic [1:0] keep);
    return keep == 2'b11 ? 2 : keep == 2'b01 ? 1 : 0;
  endfunction

  function automatic void drive_input();
    if (!input_busy && input_queue.size() > 0)
      start_input();
    if (!input_busy) begin
      in_valid = 1'b0;
      in_data = '0;
      in_keep = 2'b00;
      in_last = 1'b0;
    end else if (pause_left > 0) begin
      pause_left--;
      in_valid = 1'b0;
    end else if (gap_pct > 0 && random_below(100) < gap_pct) begin
      in_valid = 1'b0;
    end else begin
      in_valid = 1'b1;
      in_data = beat_mem[beat_index][511:0];
      in_keep = beat_mem[beat_index][513:512];
      in_last = beat_mem[beat_index][514];
    end
  endfunction

  function automatic void input_taken();
    if (main_in_reset())
      error("input beat taken while the main domain is in reset");
    if (beat_index == 0 && (ring_low_edges >= 10 || ring_in_reset()))
      error("first beat of a build taken while the ring domain is in reset");
    if (in_last_count > builds_done)
      error("input beat taken before the previous build's out_last");
    last_progress = cycle;
    if (first_accept < 0)
      first_accept = cycle;
    last_accept = cycle;
    records_accepted += longint'(records_of(in_keep));

    // steady window of the first build only
    if (builds_done == 0 && beat_index == beat_total / 10)
      steady_start_ns = $realtime;
    if (builds_done == 0 && beat_index == beat_total * 9 / 10)
      steady_end_ns = $realtime;

    if (pause_at >= 0 && records_accepted >= longint'(pause_at)) begin
      pause_left = pause_length;
      pause_at = -1;
      $display("input paused for %0d cycles after record %0d", pause_length, records_accepted);
    end
    beat_index++;
    if (in_last) begin
      if (beat_index != beat_total)
        error($sformatf("case %s: in_last on beat %0d of %0d", input_name, beat_index, beat_total));
      in_last_count++;
      in_last_cycle.push_back(cycle);
      span_first.push_back(first_accept);
      span_last.push_back(cycle);
      span_records.push_back(records_accepted);
      input_busy = 1'b0;
    end
  endfunction

  // output side
  logic [255:0] node_mem [0:MAX_NODES-1];
  logic [31:0]  meta [0:15];
  logic [31:0]  done_meta [0:15];
  bit           node_seen [0:MAX_NODES-1];
  string        build_queue [$];
  string        build_name = "";
  string        done_name = "";
  bit           build_open = 1'b0;
  int           node_total = 0;
  int           upper_base = 0;
  int           nodes_seen = 0;
  int           chunk_nodes_seen = 0;
  int           mismatches = 0;
  int           early_upper = 0;
  longint       builds_done = 0;
  bit           output_held = 1'b0;
  bit           hold_after_build = 1'b1;
  longint       out_last_cycle [$];
  int           stall_pct = 0;
  int           long_stall = 0;
  longint       stall_from = -1;
  longint       node_time [0:MAX_NODES-1];
  bit           awaiting_ready = 1'b0;
  longint       ready_from = 0;
  longint       build_beats = 0;
  longint       build_stalls = 0;
  longint       build_stall_starts = 0;
  longint       run_beats = 0;
  longint       run_stalls = 0;
  longint       records_received = 0;

  // faults injected in the bench alone, to show that its checks fail
  // (+fault=drop, repeat or alter on received record +fault_at, hold on the
  // beat waiting in stall cycle +fault_at)
  string        fault = "";
  longint       fault_at = 0;

  function automatic void open_build();
    build_name = build_queue.pop_front();
    $readmemh(case_file(build_name, "out"), node_mem);
    $readmemh(case_file(build_name, "meta"), meta);
    node_total = int'(meta[1]);
    upper_base = int'(meta[7]);
    if (node_total > MAX_NODES || upper_base > node_total) begin
      error($sformatf("case %s: node count %0d or upper base %0d out of range", build_name, node_total, upper_base));
      node_total = 0;
      upper_base = 0;
    end
    for (int i = 0; i < MAX_NODES; i++)
      node_seen[i] = 1'b0;
    nodes_seen = 0;
    chunk_nodes_seen = 0;
    mismatches = 0;
    early_upper = 0;
    build_beats = 0;
    build_stalls = 0;
    build_stall_starts = 0;
    build_open = 1'b1;
  endfunction

  function automatic void check_record(logic [31:0] index, logic [255:0] record);
    if (index >= node_total) begin
      error($sformatf("%s: record index %0d outside 0 to %0d", build_name, index, node_total - 1));
      return;
    end
    if (node_seen[index]) begin
      error($sformatf("%s: node %0d sent twice", build_name, index));
      return;
    end
    if (index >= upper_base && chunk_nodes_seen != upper_base) begin
      early_upper++;
      if (early_upper == 1)
        error($sformatf("%s: upper node %0d sent with %0d of %0d chunk nodes still to come",
                        build_name, index, upper_base - chunk_nodes_seen, upper_base));
    end
    node_seen[index] = 1'b1;
    node_time[index] = cycle;
    nodes_seen++;
    if (index < upper_base)
      chunk_nodes_seen++;
    if (record != node_mem[index]) begin
      mismatches++;
      if (mismatches <= 4)
        error($sformatf("%s: node %0d\n  got    %064h\n  expect %064h", build_name, index, record, node_mem[index]));
    end
  endfunction

  function automatic void receive_record(logic [31:0] index, logic [255:0] record);
    records_received++;
    if (records_received != fault_at) begin
      check_record(index, record);
      return;
    end
    case (fault)
      "drop":
        $display("fault: record %0d (node %0d) dropped", records_received, index);
      "repeat": begin
        $display("fault: record %0d (node %0d) received twice", records_received, index);
        check_record(index, record);
        check_record(index, record);
      end
      "alter": begin
        $display("fault: record %0d (node %0d) received with bit 0 inverted", records_received, index);
        check_record(index, record ^ 256'd1);
      end
      default: check_record(index, record);
    endcase
  endfunction

  function automatic void output_taken();
    last_progress = cycle;
    build_beats++;
    run_beats++;
    if (main_in_reset())
      error("output beat sent while the main domain is in reset");
    if (!build_open) begin
      error($sformatf("output beat with no build in progress (keep %b, last %b)", out_keep, out_last));
      return;
    end
    if (out_keep == 2'b10 || (out_keep == 2'b00 && !out_last))
      error($sformatf("%s: out_keep %b on a beat with out_last %b", build_name, out_keep, out_last));
    if (!out_last && out_root != 32'h0)
      error($sformatf("%s: out_root %h on a beat without out_last", build_name, out_root));
    if (!out_keep[0] && (out_data[255:0] != '0 || out_index[31:0] != '0))
      error($sformatf("%s: unused low record half is not zero", build_name));
    if (!out_keep[1] && (out_data[511:256] != '0 || out_index[63:32] != '0))
      error($sformatf("%s: unused high record half is not zero", build_name));
    if (out_keep[0])
      receive_record(out_index[31:0], out_data[255:0]);
    if (out_keep[1])
      receive_record(out_index[63:32], out_data[511:256]);
    if (out_last)
      close_build();
  endfunction

  function automatic void close_build();
    longint stall;
    int     missing;
    if (out_root != meta[2])
      error($sformatf("%s: out_root %h, expected %h", build_name, out_root, meta[2]));
    if (early_upper > 1)
      error($sformatf("%s: %0d upper nodes sent ahead of a chunk node in all", build_name, early_upper));
    if (nodes_seen != node_total) begin
      error($sformatf("%s: out_last after %0d of %0d nodes", build_name, nodes_seen, node_total));
      missing = 0;
      for (int i = 0; i < node_total && missing < 4; i++)
        if (!node_seen[i]) begin
          $display("  node %0d never received", i);
          missing++;
        end
    end
    if (mismatches > 4)
      error($sformatf("%s: %0d nodes differ from the model in all", build_name, mismatches));
    if (in_last_count <= builds_done) begin
      error($sformatf("%s: out_last before the build's in_last", build_name));
      stall = 0;
    end else begin
      stall = cycle + 1 - in_last_cycle.pop_front();
    end
    $display("build %s: %0d nodes, root %h, out_last %0d cycles after in_last", build_name, nodes_seen, out_root, stall);
    $display("build %s: %0d output transfers, %0d stall cycles, %0d of them right after a transfer",
             build_name, build_beats, build_stalls, build_stall_starts);
    out_last_cycle.push_back(cycle);
    done_meta = meta;
    done_name = build_name;
    build_open = 1'b0;
    builds_done++;
    awaiting_ready = 1'b1;
    ready_from = cycle + 1 - stall;
    output_held = hold_after_build;
  endfunction

  // out_ready patterns
  string        ready_pattern = "";
  int           ready_period = 0;
  longint       ready_phase = 0;
  string        segment_pattern = "";
  int           segment_left = 0;
  string        segment_choices [5] = '{"high", "alternate", "two_two", "one_in_n", "random"};

  // the mixed pattern switches to another pattern, and another period for
  // one_in_n, every 20 to 300 cycles
  function automatic logic pattern_ready();
    string pattern;
    pattern = ready_pattern;
    if (pattern == "mixed") begin
      if (segment_left == 0) begin
        segment_left = 20 + random_below(281);
        segment_pattern = segment_choices[random_below(5)];
        ready_period = 2 + random_below(15);
      end
      segment_left--;
      pattern = segment_pattern;
    end
    ready_phase++;
    case (pattern)
      "alternate": return ready_phase[0];
      "two_two":   return ready_phase[1];
      "one_in_n":  return ready_phase % longint'(ready_period) != 0;
      "random":    return random_below(2) == 0;
      default:     return 1'b1;
    endcase
  endfunction

  // stream ports are driven and sampled at the falling edge, where the
  // registered outputs are stable, so the next rising edge's transfers are known
  logic         previous_offer = 1'b0;
  logic [610:0] previous_beat = '0;
  logic         previous_transfer = 1'b0;

  always @(negedge clk) begin
    cycle++;

    if (main_in_reset()) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0 || out_last !== 1'b0)
        error($sformatf("control output active during main reset: in_ready %b out_valid %b out_last %b",
                        in_ready, out_valid, out_last));
    end else if (main_low_edges == 0 && cycle > 4) begin
      if ($isunknown({in_ready, out_valid, out_last}))
        error("control output unknown after reset");
    end

    // held offer
    if (previous_offer && rst_n && !main_in_reset()) begin
      if (!out_valid)
        error("out_valid fell without a transfer");
      else if ({out_data, out_keep, out_index, out_last, out_root} != previous_beat)
        error("output beat changed while out_valid was waiting");
    end

    if (!build_open && build_queue.size() > 0)
      open_build();

    // a long stall timed from the build's first accepted beat
    if (stall_from >= 0 && first_accept >= 0 && cycle - first_accept == stall_from) begin
      $display("out_ready held low for %0d cycles from cycle %0d of the build", REUSE_STALL, stall_from);
      long_stall = REUSE_STALL;
      stall_from = -1;
    end

    if (long_stall > 0) begin
      long_stall--;
      out_ready = 1'b0;
    end else if (output_held) begin
      out_ready = 1'b0;
    end else if (ready_pattern != "") begin
      out_ready = pattern_ready();
    end else begin
      out_ready = stall_pct == 0 || random_below(100) >= stall_pct;
    end

    drive_input();

    if (!main_in_reset() && rst_n && out_valid && !build_open)
      error("out_valid with no build in progress");
    if (in_last_count > builds_done && in_ready)
      error("in_ready high between in_last and out_last");

    // the next edge finds the logic in reset, so nothing moves
    if (rst_n && in_valid && in_ready)
      input_taken();
    if (rst_n && out_valid && out_ready)
      output_taken();
    if (rst_n && out_valid && !out_ready) begin
      build_stalls++;
      run_stalls++;
      if (previous_transfer)
        build_stall_starts++;
    end
    previous_transfer = rst_n && out_valid && out_ready;
    previous_offer = rst_n && out_valid && !out_ready;
    previous_beat = {out_data, out_keep, out_index, out_last, out_root};
    if (fault == "hold" && previous_offer && run_stalls == fault_at) begin
      $display("fault: bench copy of the beat waiting in stall cycle %0d changed", run_stalls);
      previous_beat[0] = ~previous_beat[0];
    end
    if (awaiting_ready && in_ready) begin
      $display("input held off %0d cycles after in_last", cycle - ready_from);
      awaiting_ready = 1'b0;
    end

    if ((build_open || input_busy) && cycle - last_progress > longint'(STALL_LIMIT)) begin
      error($sformatf("watchdog: no transfer for %0d cycles (input beat %0d of %s, %0d of %0d nodes of %s)",
                      STALL_LIMIT, beat_index, input_name, nodes_seen, node_total, build_name));
      finish_run();
    end
    if (cycle > RUN_LIMIT) begin
      error($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
      finish_run();
    end
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  end

  always @(negedge ring_clk) begin
    if (ring_in_reset() && ring_out !== 8'h00)
      error($sformatf("ring_out %h during ring reset", ring_out));
    else if (ring_since_release > 2 && $isunknown(ring_out))
      error("ring_out unknown after reset");
  end

  // ring access
  logic [7:0] ring_control = 8'h3F;
  logic [7:0] ring_max_chunk = 8'hFF;
  int         ring_updates = 0;
  logic [7:0] chain [0:11];

  task automatic ring_wait(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic ring_write(logic [7:0] control, logic [7:0] max_chunk);
    for (int i = 0; i < 12; i++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in = i == 0 ? control : i == 1 ? max_chunk : 8'h00;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 8'h00;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_control = control & 8'h3F;
    ring_max_chunk = max_chunk;
    ring_updates++;
    $display("ring: CONTROL %h MAX_CHUNK %h (update %0d)", control, max_chunk, ring_updates);

    // a build within about 10 ring cycles of an update may take either copy
    ring_wait(CROSSING_WAIT);
  endtask

  task automatic ring_read();
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    for (int i = 0; i < 12; i++) begin
      chain[i] = ring_out;
      ring_shift = 1'b1;
      ring_in = 8'h00;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
  endtask

  task automatic check_status();
    logic [31:0] root;
    logic [23:0] prims;
    logic [15:0] chunks;
    ring_wait(CROSSING_WAIT);
    ring_read();
    chunks = {chain[4], chain[3]};
    prims = {chain[7], chain[6], chain[5]};
    root = {chain[11], chain[10], chain[9], chain[8]};
    $display("ring after %s: CONTROL %h MAX_CHUNK %h STATUS %h CHUNKS %0d PRIMS %0d ROOT %h",
             done_name, chain[0], chain[1], chain[2], chunks, prims, root);
    if (chain[0] != ring_control || chain[1] != ring_max_chunk)
      error($sformatf("ring settings read %h %h, expected %h %h", chain[0], chain[1], ring_control, ring_max_chunk));
    if (chain[2] != done_meta[3][7:0])
      error($sformatf("%s: STATUS %h, expected %h", done_name, chain[2], done_meta[3][7:0]));
    if (chunks != done_meta[4][15:0])
      error($sformatf("%s: CHUNKS %0d, expected %0d", done_name, chunks, done_meta[4]));
    if (prims != done_meta[5][23:0])
      error($sformatf("%s: PRIMS %0d, expected %0d", done_name, prims, done_meta[5]));
    if (root != done_meta[2])
      error($sformatf("%s: ROOT %h, expected %h", done_name, root, done_meta[2]));
    output_held = 1'b0;
  endtask

  // shifts are offered from the first ring cycle after the pin rises, and the
  // first two fall in the synchroniser's window, so they must be ignored
  task automatic ring_reset(int cycles);
    logic [7:0] expected;
    @(posedge ring_clk);
    #0.3;
    ring_rst_n = 1'b0;
    ring_control = 8'h3F;
    ring_max_chunk = 8'hFF;
    ring_updates = 0;
    repeat (cycles) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    $display("ring reset released at %0.3f ns", $realtime);
    for (int i = 0; i < 12; i++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in = 8'h10 + 8'(i);
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 8'h00;
    for (int i = 0; i < 12; i++) begin
      chain[i] = ring_out;
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    for (int i = 0; i < 12; i++) begin
      expected = i < 2 ? 8'h00 : 8'h10 + 8'(i);
      if (chain[i] != expected)
        error($sformatf("chain byte %0d after the shifts that followed ring reset: %h, expected %h", i, chain[i], expected));
    end
  endtask

  // main domain
  task automatic main_reset_pulse(int cycles);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    input_queue.delete();
    input_busy = 1'b0;
    build_queue.delete();
    build_open = 1'b0;
    output_held = 1'b0;
    long_stall = 0;
    in_last_count = builds_done;
    in_last_cycle.delete();
    awaiting_ready = 1'b0;
    $display("main reset at %0.3f ns, input beat %0d of %s", $realtime, beat_index, input_name);
    repeat (cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic queue_build(string name);
    logic [31:0] words [0:15];
    $readmemh(case_file(name, "meta"), words);
    if (words[6][7:0] != ring_max_chunk)
      error($sformatf("case %s assumes MAX_CHUNK %0d, the ring holds %0d", name, words[6], ring_max_chunk));
    input_queue.push_back(name);
    build_queue.push_back(name);
  endtask

  task automatic wait_builds(longint count);
    while (builds_done < count)
      @(posedge clk);
  endtask

  task automatic wait_records(longint count);
    while (input_busy || input_queue.size() > 0) begin
      if (records_accepted >= count && input_busy)
        break;
      @(posedge clk);
    end
  endtask

  task automatic run_build(string name);
    longint target;
    target = builds_done + 1;
    @(posedge clk);
    queue_build(name);
    wait_builds(target);
    check_status();
  endtask

  task automatic settle();
    repeat (4) @(posedge clk);
  endtask

  // runs
  task automatic run_workload();
    longint target;
    longint records;
    longint span;
    longint cycles;
    real    rate;

    // three builds back to back with out_ready high throughout. Each status
    // is read while the next build loads, thousands of cycles before the
    // next out_last can change it, so out_ready is not held after out_last
    hold_after_build = 1'b0;
    target = builds_done + 3;
    @(posedge clk);
    repeat (3)
      queue_build("workload");
    for (longint build = target - 2; build <= target; build++) begin
      wait_builds(build);
      check_status();
    end

    if (span_records.size() != 3 || out_last_cycle.size() != 3 || offer_cycle.size() != 3) begin
      error($sformatf("workload: %0d offers, %0d input spans and %0d out_last beats recorded, expected 3 each",
                      offer_cycle.size(), span_records.size(), out_last_cycle.size()));
      return;
    end

    // per build
    records = 0;
    for (int k = 0; k < 3; k++) begin
      span = span_last[k] - span_first[k] + 1;
      records += span_records[k];
      if (k > 0 && offer_cycle[k] != span_last[k-1] + 1)
        error($sformatf("workload: build %0d first offered %0d cycles after the previous in_last",
                        k + 1, offer_cycle[k] - span_last[k-1]));
      if (k < 2)
        $display("workload build %0d: %0d primitives in %0d input cycles, %0.3f per cycle; out_last %0d cycles after in_last; next first beat taken %0d cycles after out_last",
                 k + 1, span_records[k], span, real'(span_records[k]) / real'(span),
                 out_last_cycle[k] - span_last[k], span_first[k+1] - out_last_cycle[k]);
      else
        $display("workload build %0d: %0d primitives in %0d input cycles, %0.3f per cycle; out_last %0d cycles after in_last",
                 k + 1, span_records[k], span, real'(span_records[k]) / real'(span),
                 out_last_cycle[k] - span_last[k]);
    end

    // sustained rate
    cycles = out_last_cycle[2] - span_first[0] + 1;
    rate = real'(records) / real'(cycles);
    $display("workload: %0d primitives in %0d cycles from the first accepted beat to the third out_last", records, cycles);
    $display("FIGURE prims_per_cycle %0.3f", rate);
    $display("FIGURE steady_start_ns %0.1f", steady_start_ns);
    $display("FIGURE steady_end_ns %0.1f", steady_end_ns);

    // The target is checked only when +min_prims_per_cycle is given (scripts/throughput.sh). At sign-off a
    // failing run loses its figures, so the goal and the power window would go unmeasured, and the mutant
    // runs need every run to pass with no mutant on. The goal on this figure holds the same bound there.
    if (min_prims_per_cycle > 0.0 && rate < min_prims_per_cycle)
      error($sformatf("workload: %0.3f primitives per cycle over three builds back to back, below the target of %0.2f",
                      rate, min_prims_per_cycle));
  endtask

  task automatic run_random();
    gap_pct = 20;
    stall_pct = 30;
    run_build("random_a");
    run_build("random_b");
  endtask

  // the choice of lane is free, so the edge cases are repeated on subsets of
  // lanes to bring them to every lane
  task automatic run_on_lanes(string name, logic [7:0] control);
    ring_write(control, ring_max_chunk);
    run_build(name);
  endtask

  task automatic run_edges();
    run_build("sizes");
    run_build("one_prim");
    run_build("empty");
    run_build("equal_keys");
    run_build("equal_runs");
    run_build("fp_special");
    run_build("unsorted");
    run_build("keep_error");
    run_on_lanes("one_prim", 8'h08);
    run_on_lanes("equal_keys", 8'h30);
    run_on_lanes("fp_special", 8'h18);
    run_on_lanes("unsorted", 8'h24);
    run_on_lanes("keep_error", 8'h10);
    run_on_lanes("sizes", 8'h38);
    run_on_lanes("empty", 8'h3F);
  endtask

  // long output stalls at several points of the stream, so some of them
  // hold lanes across chunk boundaries
  task automatic stall_across_chunks(logic [7:0] control);
    longint target;
    int length;
    ring_write(control, ring_max_chunk);
    target = builds_done + 1;
    @(posedge clk);
    queue_build("stall_mix");
    for (int point = 1; point <= 5; point++) begin
      wait_records(longint'(point) * 330);
      if (!input_busy)
        break;
      length = 300 + random_below(701);
      $display("out_ready held low for %0d cycles after record %0d", length, records_accepted);
      long_stall = length;
    end
    wait_builds(target);
    check_status();
  endtask

  // last global node of every chunk but the build's last, from the input
  // beats of the case in hand and the ring's MAX_CHUNK
  function automatic void chunk_last_nodes(ref int last_nodes[$]);
    logic [255:0] record;
    logic [7:0]   treelet;
    int           size = 0;
    int           node_base = 0;
    last_nodes.delete();
    for (int beat = 0; beat < beat_total; beat++) begin
      for (int half = 0; half < records_of(beat_mem[beat][513:512]); half++) begin
        record = beat_mem[beat][256*half +: 256];
        if (size > 0 && (record[29:22] != treelet || size == int'(ring_max_chunk) + 1)) begin
          if (size > 1)
            last_nodes.push_back(node_base + size - 2);
          node_base += size - 1;
          size = 0;
        end
        treelet = record[29:22];
        size++;
      end
    end
  endfunction

  // one lane takes every chunk, so a short chunk follows a long one on it.
  // The stall start is swept across the cycle at which each chunk's last
  // node left in a clean build, so that in some builds the older chunk's
  // last records wait between the lane and the top while the short chunk
  // completes its root. A chunk index limits the sweep to that chunk's end
  task automatic reuse_sweep(logic [7:0] control, int earliest, int latest, int step, int only_chunk = -1);
    int     last_nodes[$];
    longint marks[$];
    longint mark;
    int     first_node;
    ring_write(control, ring_max_chunk);
    stall_pct = 0;
    run_build("reuse_one_lane");
    chunk_last_nodes(last_nodes);
    first_node = 0;
    foreach (last_nodes[k]) begin
      mark = 0;
      for (int node = first_node; node <= last_nodes[k]; node++)
        if (node_time[node] - first_accept > mark)
          mark = node_time[node] - first_accept;
      marks.push_back(mark);
      $display("reuse_one_lane: nodes %0d to %0d out by cycle %0d of the build", first_node, last_nodes[k], mark);
      first_node = last_nodes[k] + 1;
    end
    foreach (marks[k]) begin
      if (only_chunk >= 0 && k != only_chunk)
        continue;
      for (int offset = earliest; offset <= latest; offset += step) begin
        stall_from = marks[k] + longint'(offset);
        run_build("reuse_one_lane");
        if (stall_from >= 0) begin
          error($sformatf("reuse_one_lane: stall at cycle %0d never applied", stall_from));
          stall_from = -1;
        end
      end
    end
  endtask

  task automatic run_backpressure();
    stall_pct = 10;
    stall_across_chunks(8'h3F);
    stall_across_chunks(8'h1C);
    reuse_sweep(8'h01, -30, 6, 3);
    reuse_sweep(8'h20, -30, 6, 3);
  endtask

  // the same stall on lanes 1 to 4, from the end of the two-primitive chunk,
  // so that its root report leaves the lane just ahead of the next chunk's
  // first node
  task automatic run_lane_reuse();
    for (int lane = 1; lane <= 4; lane++)
      reuse_sweep(8'h01 << lane, 0, 8, 2, 1);
  endtask

  task automatic run_back_to_back();
    longint target;
    target = builds_done + 2;
    @(posedge clk);
    queue_build("b2b_a");
    queue_build("b2b_b");
    wait_builds(target - 1);
    check_status();
    wait_builds(target);
    check_status();
  endtask

  task automatic run_overflow();
    run_build("overflow");
    run_build("one_prim");
    run_on_lanes("overflow", 8'h30);
    run_on_lanes("one_prim", 8'h3F);
  endtask

  // a build cut off by a main reset, then offered again from the first cycle
  // after the reset ends, and the settings must survive the reset
  task automatic reset_mid_build(string name, longint records);
    longint target;
    @(posedge clk);
    queue_build(name);
    wait_records(records);
    main_reset_pulse(8);
    target = builds_done + 1;
    queue_build(name);
    wait_builds(target);
    check_status();
  endtask

  task automatic run_main_reset();
    ring_write(8'h3F, 8'd127);
    ring_write(8'h3F, 8'd63);
    reset_mid_build("ring_64", 400);
    ring_write(8'h3F, 8'd63);
    reset_mid_build("ring_64", 700);
    stall_pct = 25;
    reset_mid_build("ring_64", 100);
  endtask

  task automatic ring_reset_mid_build();
    longint target;
    target = builds_done + 1;
    @(posedge clk);
    queue_build("ring_64");
    wait_records(300);
    ring_reset(4);
    wait_builds(target);
    check_status();
    run_build("ring_256");
  endtask

  task automatic ring_reset_between_builds();
    fork
      ring_reset(3);
      begin
        @(posedge ring_rst_n);
        run_build("ring_256");
      end
    join
  endtask

  task automatic run_ring_reset();
    longint target;

    // odd and even update counts, reset in mid-build
    ring_write(8'h3F, 8'd63);
    ring_reset_mid_build();
    ring_write(8'h3F, 8'd127);
    ring_write(8'h3F, 8'd63);
    ring_reset_mid_build();

    // between builds, with the next build offered as the reset ends
    ring_write(8'h15, 8'd63);
    ring_write(8'h3F, 8'd63);
    ring_reset_between_builds();
    ring_write(8'h3F, 8'd63);
    ring_reset_between_builds();

    // held across the start of a build, offered once the main side has had
    // time to see the reset
    ring_write(8'h3F, 8'd63);
    @(posedge ring_clk);
    #0.3;
    ring_rst_n = 1'b0;
    ring_control = 8'h3F;
    ring_max_chunk = 8'hFF;
    $display("ring reset asserted at %0.3f ns", $realtime);
    ring_wait(10);
    target = builds_done + 1;
    @(posedge clk);
    queue_build("ring_256");
    repeat (200) @(posedge clk);
    if (records_accepted != 0 || !input_busy)
      error("build started while ring_rst_n was low");
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    wait_builds(target);
    check_status();
  endtask

  task automatic run_lane_disable();
    ring_write(8'hC5, 8'hFF);
    run_build("b2b_a");
    ring_write(8'h20, 8'hFF);
    run_build("b2b_b");
    ring_write(8'h00, 8'hFF);
    run_build("sizes");
    stall_pct = 30;
    ring_write(8'h38, 8'hFF);
    run_build("random_a");
    ring_write(8'h3F, 8'hFF);
  endtask

  // box values that share sign, exponent and upper mantissa inside each
  // treelet, so every merge is decided by mantissa bits 10:0. Each lane then
  // takes all eight chunks alone, so that every climber merges them
  task automatic run_near_values();
    run_build("near_values");
    for (int lane = 0; lane < 6; lane++)
      run_on_lanes("near_values", 8'h01 << lane);
    ring_write(8'h3F, ring_max_chunk);
  endtask

  // the input runs at full rate while out_ready follows each pattern for a
  // whole build, so that a ready registered at the pin meets every spacing
  // of its edges against a full output queue
  task automatic run_ready_patterns();
    string patterns [7] = '{"high", "alternate", "two_two", "one_in_n", "one_in_n", "random", "mixed"};
    int    periods [7] = '{0, 0, 0, 3, 8, 0, 0};
    foreach (patterns[k]) begin
      ready_pattern = patterns[k];
      ready_period = periods[k];
      ready_phase = 0;
      segment_left = 0;
      if (ready_pattern == "one_in_n")
        $display("out_ready pattern one_in_n, one low cycle in every %0d", ready_period);
      else
        $display("out_ready pattern %s", ready_pattern);
      run_build("workload");
      if (ready_pattern != "high" && build_stall_starts == 0)
        error($sformatf("out_ready pattern %s never held off a beat that followed a transfer", ready_pattern));
    end
    ready_pattern = "";
  endtask

  // short main resets swept across a build under toggling out_ready and
  // into the cycles around the out_last beat, each followed by the build
  // offered again from the first cycle after it. A pin pulse held over no
  // rising edge gives the synchroniser's shortest reset of two edges
  task automatic reset_at(string name, longint offset, string pattern, int hold);
    longint start;
    longint target;
    ready_pattern = pattern;
    ready_phase = 0;
    segment_left = 0;
    @(posedge clk);
    queue_build(name);
    start = cycle;
    while (cycle - start < offset)
      @(posedge clk);
    ready_pattern = "";
    main_reset_pulse(hold);
    target = builds_done + 1;
    queue_build(name);
    wait_builds(target);
    check_status();
  endtask

  // every lane, then the farthest lane alone, so that a credit or record
  // that outlives the reset would stop the build rather than move it to
  // another lane
  task automatic reset_sweep(logic [7:0] control);
    longint start;
    longint length;
    longint step;
    ring_write(control, 8'd63);
    ready_pattern = "alternate";
    ready_phase = 0;
    @(posedge clk);
    queue_build("ring_64");
    start = cycle;
    wait_builds(builds_done + 1);
    length = cycle - start;
    ready_pattern = "";
    check_status();
    step = length / 24;
    $display("reset sweep on lanes %h: build of %0d cycles, step %0d", control, length, step);
    for (longint offset = 2; offset < length - 40; offset += step)
      reset_at("ring_64", offset, (offset / step) % 2 == 0 ? "alternate" : "random", int'((offset / step) % 2));
    for (longint offset = length - 40; offset < length + 8; offset += 2)
      reset_at("ring_64", offset, "alternate", 0);
  endtask

  task automatic run_reset_sweep();
    reset_sweep(8'h3F);
    reset_sweep(8'h20);
    ring_write(8'h3F, 8'd63);
  endtask

  task automatic run_pause();
    pause_at = 256;
    pause_length = 2000;
    run_build("pause_300");
  endtask

  // the first reset comes from power-up, then two short ones in mid-build
  task automatic run_power_up();
    ring_write(8'h3F, 8'd63);
    run_build("ring_64");
    reset_at("ring_64", 200, "alternate", 1);
    reset_at("ring_64", 300, "random", 0);
  endtask

  initial begin
    int unsigned seed;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("fault_at=%d", fault_at));
    void'($value$plusargs("min_prims_per_cycle=%f", min_prims_per_cycle));
    if ($value$plusargs("seed=%d", seed))
      random_state = seed * 32'h9E37_79B9 + 32'h1;
    $display("test %s, clk period %0.3f ns", test, period_ns);

    // both resets fall at time zero, so the synchronisers' asynchronous stages see an edge whatever their start state
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // both resets from time zero, released apart
    repeat (6) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    settle();

    case (test)
      "workload":       run_workload();
      "random":         run_random();
      "edges":          run_edges();
      "backpressure":   run_backpressure();
      "lane_reuse":     run_lane_reuse();
      "back_to_back":   run_back_to_back();
      "overflow":       run_overflow();
      "main_reset":     run_main_reset();
      "ring_reset":     run_ring_reset();
      "lane_disable":   run_lane_disable();
      "pause":          run_pause();
      "near_values":    run_near_values();
      "ready_patterns": run_ready_patterns();
      "reset_sweep":    run_reset_sweep();
      "power_up":       run_power_up();
      default:          error($sformatf("unknown test %s", test));
    endcase

    settle();
    completed = 1'b1;
    finish_run();
  end

endmodule
