// Unit testbench of TS ingress, the TS FIFO and the packet writer with both
// packet buffers
`timescale 1ns / 1ps

module tb_ts_path;

  localparam realtime CORE_HALF = 4.854;
  localparam realtime TS_HALF = 8.0;
  localparam int RESET_CYCLES = 32;
  localparam int BEATS = 47;

  // clocks
  logic core_clk = 1'b0;
  logic ts_clk = 1'b0;
  realtime ts_phase;

  initial forever #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    if (!$value$plusargs("ts_phase=%f", ts_phase)) begin
      ts_phase = 3.3;
    end
    #(ts_phase);
    forever #(TS_HALF) ts_clk = ~ts_clk;
  end

  // pins and stimulus
  logic core_rst_n = 1'b0;
  logic ts_rst_n = 1'b0;
  logic ts_valid = 1'b0;
  logic ts_ready;
  logic [31:0] ts_data = '0;
  logic [3:0] ts_chan = '0;
  logic ts_sop = 1'b0;
  logic [15:0] channel_enable = '0;
  logic [15:0][2:0] taken_pointer = '0;
  logic block_buffers = 1'b0;

  // design
  logic core_rst_sync_n;
  logic ts_rst_sync_n;
  logic gate_enable;
  logic gated_clk;
  logic [15:0][37:0] storage;
  logic [4:0] write_gray;
  logic [4:0] read_gray;
  logic flush_request;
  logic flush_ack;
  logic settled;
  logic running;
  logic entry_valid;
  logic [37:0] entry;
  logic [3:0] entry_kind;
  logic entry_taken;
  logic [15:0][2:0] written_pointer;
  logic [1:0] stage_request;
  logic [9:0] stage_address;
  logic [63:0] stage_data;
  logic [1:0] stage_done;
  logic packet_event;
  logic packet_dropped;
  logic [3:0] packet_channel;
  logic [1:0] malformed_increment;
  logic [1:0] memory_enable;
  logic [1:0] memory_write;
  logic [1:0][9:0] memory_address;
  logic [1:0][63:0] memory_write_data;
  logic [1:0][63:0] memory_read_data;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .test_mode   (1'b0),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  reset_sync u_ts_reset (
    .clk         (ts_clk),
    .test_mode   (1'b0),
    .async_rst_n (ts_rst_n),
    .sync_rst_n  (ts_rst_sync_n)
  );

  // The quads hold sts_active high while their reset is asserted
  assign gate_enable = |channel_enable | ~core_rst_sync_n;

  clock_gate u_feed_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  ts_ingress u_ts_ingress (
    .ts_clk        (ts_clk),
    .ts_rst_n      (ts_rst_sync_n),
    .link_rst_n    (ts_rst_sync_n & core_rst_sync_n),
    .test_mode     (1'b0),
    .ts_valid      (ts_valid),
    .ts_ready      (ts_ready),
    .ts_data       (ts_data),
    .ts_chan       (ts_chan),
    .ts_sop        (ts_sop),
    .storage       (storage),
    .write_gray    (write_gray),
    .read_gray     (read_gray),
    .flush_request (flush_request),
    .flush_ack     (flush_ack),
    .settled       (settled)
  );

  ts_fifo_reader u_fifo_reader (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .storage       (storage),
    .write_gray    (write_gray),
    .read_gray     (read_gray),
    .flush_request (flush_request),
    .flush_ack     (flush_ack),
    .settled       (settled),
    .running       (running),
    .entry_valid   (entry_valid),
    .entry         (entry),
    .entry_kind    (entry_kind),
    .entry_taken   (entry_taken)
  );

  packet_writer u_packet_writer (
    .core_clk            (core_clk),
    .gated_clk           (gated_clk),
    .core_rst_n          (core_rst_sync_n),
    .fifo_running        (running),
    .entry_valid         (entry_valid),
    .entry               (entry),
    .entry_kind          (entry_kind),
    .entry_taken         (entry_taken),
    .channel_enable      (channel_enable),
    .taken_pointer       (taken_pointer),
    .written_pointer     (written_pointer),
    .stage_request       (stage_request),
    .stage_address       (stage_address),
    .stage_data          (stage_data),
    .stage_done          (stage_done),
    .packet_event        (packet_event),
    .packet_dropped      (packet_dropped),
    .packet_channel      (packet_channel),
    .malformed_increment (malformed_increment)
  );

  // The feed request inputs are held high to stall the writer in one test
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic unused_grant_a;
    logic unused_grant_b;
    logic [63:0] unused_word;
    logic unused_ready_a;
    logic unused_ready_b;

    buffer_port u_port (
      .gated_clk         (gated_clk),
      .core_rst_n        (core_rst_sync_n),
      .gate_enable       (gate_enable),
      .feed_a_request    (block_buffers),
      .feed_a_address    (10'd0),
      .feed_b_request    (1'b0),
      .feed_b_address    (10'd0),
      .write_request     (stage_request[buffer]),
      .write_address     (stage_address),
      .write_data        (stage_data),
      .feed_a_grant      (unused_grant_a),
      .feed_b_grant      (unused_grant_b),
      .write_done        (stage_done[buffer]),
      .memory_enable     (memory_enable[buffer]),
      .memory_write      (memory_write[buffer]),
      .memory_address    (memory_address[buffer]),
      .memory_write_data (memory_write_data[buffer]),
      .memory_read_data  (memory_read_data[buffer]),
      .read_word         (unused_word),
      .read_a_ready      (unused_ready_a),
      .read_b_ready      (unused_ready_b)
    );
  end

  sram_1024x64 u_pbuf0 (
    .clk          (gated_clk),
    .enable       (memory_enable[0]),
    .write_enable (memory_write[0]),
    .address      (memory_address[0]),
    .write_data   (memory_write_data[0]),
    .read_data    (memory_read_data[0])
  );

  sram_1024x64 u_pbuf1 (
    .clk          (gated_clk),
    .enable       (memory_enable[1]),
    .write_enable (memory_write[1]),
    .address      (memory_address[1]),
    .write_data   (memory_write_data[1]),
    .read_data    (memory_read_data[1])
  );

  // checking
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 40) begin
        $display("ERROR at %0t: %s", $realtime, message);
      end
    end
  endtask

  // ts_ready stays low while either domain is in reset
  initial begin
    #20.123;
    forever begin
      #0.5;
      if ((!ts_rst_n || !ts_rst_sync_n || !core_rst_n || !core_rst_sync_n) && ts_ready) begin
        check(1'b0, "ts_ready is high during a reset");
      end
    end
  end

  // packets
  typedef logic [7:0] packet_t [188];

  function automatic packet_t make_packet(input int channel, input int serial);
    packet_t bytes;
    bytes[0] = 8'h47;
    bytes[1] = 8'h01;
    bytes[2] = 8'(channel);
    bytes[3] = 8'h10 | 8'(serial % 16);
    for (int index = 4; index < 188; index++) begin
      bytes[index] = 8'(channel * 37 + serial * 11 + index * 5 + serial * serial);
    end
    return bytes;
  endfunction

  // expected packet events, in order
  typedef struct {
    int channel;
    bit dropped;
    bit either;
    packet_t bytes;
  } expected_t;

  expected_t expected_queue [$];
  int malformed_expected = 0;
  int malformed_seen = 0;
  int accepted_seen = 0;
  int dropped_seen = 0;
  bit free_on_commit = 1'b1;

  task automatic expect_packet(input int channel, input bit dropped, input packet_t bytes);
    expected_t item;
    item.channel = channel;
    item.dropped = dropped;
    item.either = 1'b0;
    item.bytes = bytes;
    expected_queue.push_back(item);
  endtask

  function automatic logic [63:0] buffer_word(input int buffer, input logic [9:0] address);
    if (buffer == 0) begin
      return u_pbuf0.u_macro.memory[address];
    end
    return u_pbuf1.u_macro.memory[address];
  endfunction

  // A packet is only committed while its channel is enabled
  logic [15:0] enable_before;
  int either_dropped = 0;
  int either_accepted = 0;

  always @(posedge core_clk) begin
    enable_before <= channel_enable;
    if (core_rst_sync_n) begin
      malformed_seen <= malformed_seen + int'(malformed_increment);
      if (packet_event) begin
        expected_t item;
        if (expected_queue.size() == 0) begin
          check(1'b0, $sformatf("unexpected packet event, channel %0d dropped %b", packet_channel,
                                packet_dropped));
        end else begin
          item = expected_queue.pop_front();
          if (item.either) begin
            item.dropped = packet_dropped;
            if (packet_dropped) begin
              either_dropped++;
            end else begin
              either_accepted++;
            end
          end
          check(packet_dropped || enable_before[packet_channel],
                $sformatf("channel %0d committed while disabled", packet_channel));
          check(item.channel == int'(packet_channel) && item.dropped == packet_dropped,
                $sformatf("packet event channel %0d dropped %b, expected channel %0d dropped %b",
                          packet_channel, packet_dropped, item.channel, item.dropped));
          if (!packet_dropped) begin
            logic [1:0] slot;
            slot = 2'(written_pointer[packet_channel] - 3'd1);
            for (int word = 0; word < 24; word++) begin
              logic [63:0] expected_word;
              logic [63:0] stored;
              for (int index = 0; index < 8; index++) begin
                expected_word[63 - 8 * index -: 8] = (8 * word + index < 188) ? item.bytes[8 * word + index] : 8'd0;
              end
              stored = buffer_word(int'(packet_channel[3]), {packet_channel[2:0], slot, 5'(word)});
              check(stored == expected_word,
                    $sformatf("channel %0d slot %0d word %0d is %h, expected %h", packet_channel, slot, word,
                              stored, expected_word));
            end
            if (free_on_commit) begin
              taken_pointer[packet_channel] <= taken_pointer[packet_channel] + 3'd1;
            end
          end
        end
        if (packet_dropped) begin
          dropped_seen <= dropped_seen + 1;
        end else begin
          accepted_seen <= accepted_seen + 1;
        end
      end
    end
  end

  // TS source
  bit source_abort = 1'b0;
  int beats_accepted = 0;
  int ready_low_run = 0;
  int ready_low_longest = 0;

  always @(posedge ts_clk) begin
    if (ts_valid && !ts_ready) begin
      ready_low_run <= ready_low_run + 1;
      if (ready_low_run + 1 > ready_low_longest) begin
        ready_low_longest <= ready_low_run + 1;
      end
    end else begin
      ready_low_run <= 0;
    end
  end

  realtime beat_finished_at = 0.0;

  // A beat is driven 1.1 ns after a ts_clk edge and sampled 0.1 ns before one
  task automatic send_beat(input logic [31:0] data, input logic [3:0] channel, input bit sop, input int gap);
    bit done;
    int cycles;
    if ($realtime != beat_finished_at) begin
      @(posedge ts_clk);
      #1.1;
    end
    repeat (gap) begin
      @(negedge ts_clk);
      #(TS_HALF - 0.1);
      #1.1;
    end
    ts_valid = 1'b1;
    ts_data = data;
    ts_chan = channel;
    ts_sop = sop;
    done = 1'b0;
    cycles = 0;
    while (!done && !source_abort && cycles < 2000) begin
      @(negedge ts_clk);
      #(TS_HALF - 0.1);
      done = ts_valid & ts_ready;
      #1.1;
      cycles++;
    end
    if (done) begin
      beats_accepted++;
    end
    beat_finished_at = $realtime;
    check(cycles < 2000, "TS beat never accepted");
    ts_valid = 1'b0;
    ts_sop = 1'b0;
  endtask

  // Sends beats first to first + count - 1 of a packet; bit 0 of the flags
  // replaces the sync byte, bit 1 leaves ts_sop low on the first beat
  task automatic send_packet(input int channel, input packet_t bytes, input int first, input int count,
                             input int flags, input int max_gap);
    for (int beat = first; beat < first + count && !source_abort; beat++) begin
      logic [31:0] data;
      if (beat < BEATS) begin
        data = {bytes[4 * beat], bytes[4 * beat + 1], bytes[4 * beat + 2], bytes[4 * beat + 3]};
      end else begin
        data = $urandom();
      end
      if (beat == 0 && flags[0]) begin
        data[31:24] = 8'h46;
      end
      send_beat(data, 4'(channel), beat == 0 && !flags[1], $urandom_range(0, max_gap));
    end
  endtask

  task automatic send_good(input int channel, input int serial, input bit dropped, input int max_gap);
    packet_t bytes;
    bytes = make_packet(channel, serial);
    expect_packet(channel, dropped, bytes);
    send_packet(channel, bytes, 0, BEATS, 0, max_gap);
  endtask

  task automatic drain(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #1;
  endtask

  task automatic check_drained(input string test);
    check(expected_queue.size() == 0, $sformatf("%s: %0d packet events missing", test, expected_queue.size()));
    check(malformed_seen == malformed_expected,
          $sformatf("%s: %0d malformed packets counted, expected %0d", test, malformed_seen, malformed_expected));
    expected_queue.delete();
    malformed_seen = 0;
    malformed_expected = 0;
  endtask

  task automatic start_up();
    source_abort = 1'b0;
    ts_valid = 1'b0;
    core_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #2.7;
    core_rst_n = 1'b1;
    ts_rst_n = 1'b1;
    taken_pointer = '0;
    expected_queue.delete();
    malformed_seen = 0;
    malformed_expected = 0;
    free_on_commit = 1'b1;
    drain(20);
  endtask

  // tests
  task automatic test_well_formed();
    $display("test well formed");
    start_up();
    channel_enable = 16'hFFFF;
    for (int serial = 0; serial < 40; serial++) begin
      send_good($urandom_range(0, 15), serial, 1'b0, serial < 20 ? 0 : 3);
    end
    drain(200);
    check_drained("well formed");
  endtask

  task automatic test_full_and_disabled();
    $display("test full and disabled channels");
    start_up();
    channel_enable = 16'h0008;
    free_on_commit = 1'b0;
    for (int serial = 0; serial < 6; serial++) begin
      send_good(3, serial, serial >= 4, 0);
    end
    send_good(4, 6, 1'b1, 0);
    drain(200);
    taken_pointer[3] = taken_pointer[3] + 3'd1;
    drain(4);
    send_good(3, 7, 1'b0, 0);
    send_good(3, 8, 1'b1, 0);
    drain(200);
    check_drained("full");
    check(written_pointer[3] - taken_pointer[3] == 3'd4, "channel 3 does not hold four packets");

    // every channel disabled: the FIFO keeps draining and every packet is counted
    channel_enable = '0;
    drain(10);
    check(written_pointer[3] == taken_pointer[3], "disabling channel 3 kept its packets");
    ready_low_longest = 0;
    for (int serial = 0; serial < 30; serial++) begin
      send_good($urandom_range(0, 15), serial, 1'b1, 0);
    end
    drain(200);
    check(ready_low_longest <= 2, $sformatf("ts_ready was low for %0d cycles with every channel disabled",
                                            ready_low_longest));
    check_drained("disabled");
  endtask

  task automatic test_disable_during_packet();
    $display("test disable during a packet");
    start_up();
    channel_enable = 16'hFFFF;
    send_good(9, 0, 1'b0, 0);
    fork
      begin
        send_good(9, 1, 1'b1, 0);
      end
      begin
        repeat (20) @(posedge ts_clk);
        channel_enable[9] = 1'b0;
        repeat (5) @(posedge ts_clk);
        channel_enable[9] = 1'b1;
      end
    join
    send_good(9, 2, 1'b0, 0);
    drain(200);
    check_drained("disable during packet");
  endtask

  task automatic test_malformed();
    packet_t bytes;
    $display("test malformed packets");
    start_up();
    channel_enable = 16'hFFFF;

    // bad sync byte
    bytes = make_packet(1, 0);
    send_packet(1, bytes, 0, BEATS, 1, 0);
    malformed_expected++;
    send_good(1, 1, 1'b0, 0);

    // too short, ended by the next start
    bytes = make_packet(2, 2);
    send_packet(2, bytes, 0, 20, 0, 0);
    malformed_expected++;
    send_good(2, 3, 1'b0, 0);

    // too long: the extra beats have no start
    bytes = make_packet(5, 4);
    expect_packet(5, 1'b0, bytes);
    send_packet(5, bytes, 0, BEATS + 3, 0, 0);
    malformed_expected++;
    send_good(5, 5, 1'b0, 0);

    // no start at all
    bytes = make_packet(6, 6);
    send_packet(6, bytes, 0, BEATS, 2, 1);
    malformed_expected++;
    send_good(6, 7, 1'b0, 0);

    // bad sync byte in the middle of a packet counts both
    bytes = make_packet(7, 8);
    send_packet(7, bytes, 0, 30, 0, 0);
    bytes = make_packet(7, 9);
    send_packet(7, bytes, 0, BEATS, 1, 0);
    malformed_expected += 2;
    send_good(7, 10, 1'b0, 0);
    send_good(8, 11, 1'b0, 2);
    drain(200);
    check_drained("malformed");
  endtask

  // The channel is disabled for a while around the end of its packet, at
  // every core cycle from its last beat on. The packet is either committed
  // before the disable or dropped.
  task automatic test_disable_at_end();
    $display("test disable at the end of a packet");
    start_up();
    channel_enable = 16'hFFFF;
    for (int delay = 0; delay < 16; delay++) begin
      packet_t bytes;
      expected_t item;
      bytes = make_packet(12, delay);
      item.channel = 12;
      item.dropped = 1'b0;
      item.either = 1'b1;
      item.bytes = bytes;
      expected_queue.push_back(item);
      beats_accepted = 0;
      fork
        begin
          send_packet(12, bytes, 0, BEATS, 0, 0);
        end
        begin
          while (beats_accepted < BEATS) begin
            @(posedge core_clk);
          end
          repeat (delay) @(posedge core_clk);
          #1;
          channel_enable[12] = 1'b0;
          repeat (6) @(posedge core_clk);
          #1;
          channel_enable[12] = 1'b1;
        end
      join
      drain(20);
    end
    drain(100);
    check_drained("disable at the end");
    $display("packets cut by the disable: %0d committed, %0d dropped", either_accepted, either_dropped);
    check(either_accepted > 0 && either_dropped > 0, "the disable never met the commit window");
  endtask

  // The writer is stalled so the FIFO fills and ts_ready must hold the source
  task automatic test_fifo_full();
    $display("test FIFO full");
    start_up();
    channel_enable = 16'hFFFF;
    fork
      begin
        for (int serial = 0; serial < 6; serial++) begin
          send_good(serial, serial, 1'b0, 0);
        end
      end
      begin
        drain(30);
        block_buffers = 1'b1;
        drain(400);
        block_buffers = 1'b0;
      end
    join
    drain(200);
    check(ready_low_longest > 20, "the FIFO never filled");
    check_drained("FIFO full");
  endtask

  // One reset alone in the middle of a packet, at every beat
  task automatic test_reset_in_packet(input bit core, input bit ts);
    $display("test %s%s reset in a packet", core ? "core " : "", ts ? "ts " : "");
    for (int beat = 0; beat < BEATS - 2; beat += 2) begin
      packet_t bytes;
      int beats_at_reset;
      start_up();
      channel_enable = 16'hFFFF;
      send_good(4, 0, 1'b0, 0);
      drain(100);
      check_drained("before the reset");
      bytes = make_packet(4, 1);
      beats_accepted = 0;
      fork
        begin
          send_packet(4, bytes, 0, BEATS, 0, 0);
        end
        begin
          repeat (beat) @(posedge ts_clk);
          #($urandom_range(0, 15000) / 1000.0);
          beats_at_reset = beats_accepted;
          if (ts) begin
            source_abort = 1'b1;
            ts_rst_n = 1'b0;
          end
          if (core) begin
            core_rst_n = 1'b0;
            taken_pointer = '0;
          end
          repeat (RESET_CYCLES) @(posedge core_clk);
          #1.9;
          ts_rst_n = 1'b1;
          core_rst_n = 1'b1;
        end
      join
      // with the core reset alone, a packet not yet started is sent whole after it
      if (!ts && beats_at_reset == 0) begin
        expect_packet(4, 1'b0, bytes);
      end
      source_abort = 1'b0;
      ts_valid = 1'b0;
      send_good(4, 2, 1'b0, 0);
      send_good(10, 3, 1'b0, 0);
      drain(100);
      check_drained($sformatf("reset at beat %0d", beat));
    end
  endtask

  // watchdog
  initial begin
    #40ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    test_well_formed();
    test_full_and_disabled();
    test_disable_during_packet();
    test_disable_at_end();
    test_malformed();
    test_fifo_full();
    test_reset_in_packet(1'b0, 1'b1);
    test_reset_in_packet(1'b1, 1'b0);
    test_reset_in_packet(1'b1, 1'b1);
    $display("packets accepted %0d dropped %0d", accepted_seen, dropped_seen);
    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
