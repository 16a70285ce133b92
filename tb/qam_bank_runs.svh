// Runs of the modulator bank testbench, included in qam_bank_tb

  // ------------------------------------------------------------------
  // Model self-check: the examples of the Coding chapter and the vectors
  // of the Python model
  // ------------------------------------------------------------------

  logic [31:0] vector [4000];

  task automatic expect_model(string what, int got, int expected);
    if (got != expected) begin
      fail($sformatf("model self-check, %s: %0d (%h), expected %0d (%h)", what, got, got, expected, expected));
    end
  endtask

  task automatic check_vector_file(string name, int channel, bit qam256, int depth, int test_packets);
    qam_model_pkg::channel_chain chain;
    int          packets [$];
    logic [31:0] sample;
    int          mismatches;
    packets.delete();
    for (int n = 0; n < test_packets; n++) begin
      packets.push_back(n);
    end
    for (int k = 0; k < 4000; k++) begin
      vector[k] = 32'hDEADBEEF;
    end
    $readmemh({"tests/cases/model/", name}, vector);
    chain = new(channel, qam256, depth, qam_model_pkg::SOURCE_TEST, packets);
    mismatches = 0;
    for (int k = 0; k < 4000; k++) begin
      sample = chain.next_sample();
      if (sample !== vector[k]) begin
        if (mismatches == 0) begin
          fail($sformatf("model self-check, %s sample %0d: bench model %h, Python model %h", name, k, sample,
                         vector[k]));
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      note($sformatf("model self-check, %s: %0d of 4000 samples differ", name, mismatches));
    end
  endtask

  task automatic model_self_check();
    qam_model_pkg::channel_chain chain;
    int          nulls [$];
    logic [7:0]  sums [6];
    logic [6:0]  symbols [7];
    int          i_level;
    int          q_level;
    int          failures_before;
    int          expected_i [5];
    int          expected_q [5];

    failures_before = failures;
    nulls.delete();

    // Checksums, packed symbols and RS parity of a fresh start on nulls
    chain = new(0, 1'b0, 0, qam_model_pkg::SOURCE_BENCH, nulls);
    sums = '{8'h67, 8'hE2, 8'h6D, 8'h70, 8'hB5, 8'hFC};
    for (int n = 0; n < 6; n++) begin
      chain.next_packet();
      expect_model($sformatf("null checksum %0d", n), chain.checksum_previous, sums[n]);
    end
    chain = new(0, 1'b0, 0, qam_model_pkg::SOURCE_BENCH, nulls);
    symbols = '{7'h33, 7'h47, 7'h7F, 7'h71, 7'h07, 7'h7F, 7'h7F};
    for (int n = 0; n < 7; n++) begin
      expect_model($sformatf("null symbol %0d", n), chain.next_packed_symbol(), symbols[n]);
    end
    chain = new(0, 1'b0, 0, qam_model_pkg::SOURCE_BENCH, nulls);
    chain.next_block();
    symbols[0:5] = '{7'h14, 7'h63, 7'h78, 7'h7E, 7'h67, 7'h2E};
    for (int n = 0; n < 6; n++) begin
      expect_model($sformatf("RS check symbol %0d", n), chain.rs_out[122 + n], symbols[n]);
    end

    // QAM symbols of a 64-QAM fresh start at depth 0 on nulls
    chain = new(0, 1'b0, 0, qam_model_pkg::SOURCE_BENCH, nulls);
    expected_i = '{-5, 3, 5, -1, -1};
    expected_q = '{-1, 7, -1, -3, 7};
    for (int n = 0; n < 5; n++) begin
      chain.next_qam_symbol(i_level, q_level);
      expect_model($sformatf("QAM symbol %0d I", n), i_level, expected_i[n]);
      expect_model($sformatf("QAM symbol %0d Q", n), q_level, expected_q[n]);
    end
    // Vectors of the Python model
    check_vector_file("ch0_qam64_depth0.hex", 0, 1'b0, 0, 8);
    check_vector_file("ch1_qam256_depth0.hex", 1, 1'b1, 0, 8);
    check_vector_file("ch2_qam64_depth2.hex", 2, 1'b0, 2, 8);
    check_vector_file("ch3_qam256_depth4.hex", 3, 1'b1, 4, 8);
    check_vector_file("null_qam64_depth0.hex", 0, 1'b0, 0, 0);

    if (failures == failures_before) begin
      note("model self-check passed");
    end
  endtask

  // Throughput window and checksum length of the sixteen-channel runs
  localparam int WINDOW_START = 2800;
  localparam int WINDOW_LENGTH = 4000;
  localparam int CHECKSUM_SAMPLES = 1500;

  task automatic print_rate(string figure);
    int least;
    int rate;
    least = 1000000;
    for (int n = 0; n < 4; n++) begin
      rate = (window_cycles == 0) ? 0 : (window_valid[n] * 1000) / window_cycles;
      note($sformatf("port %0d: %0d valid pairs in %0d cycles", n, window_valid[n], window_cycles));
      if (rate < least) begin
        least = rate;
      end
    end
    if (figure != "") begin
      $display("FIGURE %s %0d", figure, least);
    end else begin
      note($sformatf("least pairs per 1000 cycles %0d", least));
    end
  endtask

  task automatic measure_window();
    wait_until_cycle(WINDOW_START);
    for (int n = 0; n < 4; n++) begin
      window_valid[n] = 0;
    end
    window_cycles = 0;
    window_open = 1'b1;
    wait_until_cycle(WINDOW_START + WINDOW_LENGTH);
    window_open = 1'b0;
  endtask

  // Sixteen channels, each enabled just before its first packet goes out on
  // TS, so every first packet is buffered long before the rebuild ends. No
  // stream then starts with a null, whatever the core period, and the
  // checksum lines of the sky130 reference match those of the IHP build.
  // Modes of the modes run: every pair of mode and depth, and 256-QAM at
  // depth 4 in every quad
  localparam bit MIXED_QAM256 [CHANNELS] = '{0, 1, 0, 1, 1, 0, 1, 0, 0, 1, 1, 1, 1, 0, 1, 0};
  localparam int MIXED_DEPTH [CHANNELS] = '{0, 1, 2, 4, 0, 1, 4, 3, 4, 2, 4, 3, 4, 0, 1, 2};
  localparam int DEEP_CHANNEL [4] = '{3, 2, 2, 0};
  localparam int DEEP_SAMPLES = 4000;

  task automatic start_sixteen(bit qam256_all, bit mixed);
    int tag;
    for (int c = 0; c < CHANNELS; c++) begin
      if (mixed) begin
        enable_fresh(c, MIXED_QAM256[c], MIXED_DEPTH[c]);
      end else begin
        enable_fresh(c, qam256_all, 0);
      end
      tag = send_packet(c);
      while (ts_current_tag < tag) @(posedge core_clk);
    end
  endtask

  // ------------------------------------------------------------------
  // workload and load
  // ------------------------------------------------------------------

  task automatic run_workload(int mode);
    model_self_check();
    power_on_reset();
    start_sixteen(1'b1, 1'b0);
    set_requests(mode, 4'hF);
    start_pacer(3);
    measure_window();
    wait_samples(CHECKSUM_SAMPLES, 6000);
    finish_traffic();
    if (mode == REQUEST_EVERY) begin
      workload_counters();
    end
    check_all_channels();
    if (mode == REQUEST_EVERY) begin
      print_rate("pairs_per_kcycle");
      print_checksums(CHECKSUM_SAMPLES);
      counter_traffic();
    end else begin
      print_rate("");
    end
  endtask

  // ------------------------------------------------------------------
  // Event counters after the workload and after a core reset
  // ------------------------------------------------------------------

  // The pacing keeps a packet buffered from each channel's first symbol on,
  // so the workload sends no null packet. The underruns at the starts are
  // taken as read, because the bench cannot place the end of a rebuild to
  // the cycle. After that every port asks one channel in every cycle, which
  // runs its FIFO dry, and each invalid answer must count exactly once.
  task automatic workload_counters();
    logic [31:0] data;
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(addr_underrun(c), data);
      underrun_expected[c] = int'(data[15:0]);
    end
    expect_counters("after the workload");
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 4; n++) begin
        count_underruns[4 * n + k] = 1'b1;
        request_mode[n] = REQUEST_EVERY;
        request_mask[n] = 4'(1 << k);
      end
      wait_cycles(300);
      set_requests(REQUEST_OFF, 4'h0);
      wait_cycles(10);
      for (int n = 0; n < 4; n++) begin
        count_underruns[4 * n + k] = 1'b0;
      end
    end
    expect_counters("after every port asked one channel in every cycle");
  endtask

  // First sample of a fresh stream that needs byte 0 of its packet p, before
  // the first frame trailer: 1,504 bits a packet in 7-bit symbols, six check
  // symbols after every 122, and 28 or 38 bits to a group of five QAM
  // symbols of four samples each
  function automatic int packet_start_sample(bit qam256, int p);
    int data_symbol;
    int coded_symbol;
    data_symbol = (1504 * p) / 7;
    coded_symbol = data_symbol + 6 * (data_symbol / 122);
    return 20 * ((7 * coded_symbol) / (qam256 ? 38 : 28));
  endfunction

  // The feed takes bytes ahead of the samples by what the quad holds between
  // its symbol input and its sample output, well under this many samples
  localparam int FEED_LEAD_SAMPLES = 400;
  localparam int NULL_STREAM_SAMPLES = 1200;

  // Null packets started by a stream of nulls that has given count samples
  task automatic predict_null_starts(int channel, bit qam256, int count);
    int started;
    started = 0;
    for (int p = 0; p < 100; p++) begin
      if (packet_start_sample(qam256, p) <= count) begin
        started++;
      end else if (packet_start_sample(qam256, p) <= count + FEED_LEAD_SAMPLES) begin
        fail($sformatf("bench: channel %0d stopped at sample %0d, %0d before a null packet starts", channel,
                       count, packet_start_sample(qam256, p) - count));
      end
    end
    null_expected[channel] = started;
    note($sformatf("channel %0d: %0d null samples, %0d null packets started", channel, count, started));
  endtask

  // After a quiet core reset, in every quad: local channel 0 gets two
  // packets before its rebuild ends, channel 1 none, so it sends nulls,
  // channel 2 stays disabled and is offered one packet, and channel 3 is
  // offered five packets for its four slots. Requests start only once every
  // channel is surely live, so each invalid answer is an underrun.
  task automatic counter_traffic();
    int     tag;
    longint live_from;
    int     channel;
    int     last;
    int     count;
    bit     asking;

    wait_ts_idle();
    wait_cycles(60);
    quiet_moment();
    core_reset_pulse(reset_min);
    settle_after_core_reset(0);

    // ts_clk runs at 2.4 ns here, far above the specification's rate, so
    // that the TS FIFO fills and ts_ready throttles most of the burst. Each
    // channel is enabled once the packets queued before it are going out, so
    // its first packet is buffered before its rebuild ends.
    ts_offered = 0;
    ts_stalled = 0;
    ts_half = 1.2;
    for (int n = 0; n < 4; n++) begin
      enable_fresh(4 * n, n % 2 == 0, 0);
      tag = send_packet(4 * n);
      void'(send_packet(4 * n));
      while (ts_current_tag < tag) @(posedge core_clk);
      enable_fresh(4 * n + 3, 1'b1, 2);
      tag = send_packet(4 * n + 3);
      for (int k = 1; k < 4; k++) begin
        void'(send_packet(4 * n + 3));
      end
      void'(send_dropped(4 * n + 3));
      while (ts_current_tag < tag) @(posedge core_clk);
      enable_fresh(4 * n + 1, 1'b0, 0);
    end
    live_from = cycle + REBUILD_CYCLES + REBUILD_SLACK + 100;
    wait_ts_idle();
    ts_half = 3.3;
    for (int n = 0; n < 4; n++) begin
      void'(send_dropped(4 * n + 2));
    end
    // Bad sync byte
    void'(queue_job(6, next_number[6], JOB_BAD_SYNC, 0, -1, -1));
    next_number[6]++;
    malformed_expected++;
    wait_ts_idle();
    ts_half = 8.0;
    note($sformatf("fast TS burst: %0d beats offered, %0d held off", ts_offered, ts_stalled));

    // Underruns
    wait_until_cycle(live_from);
    for (int c = 0; c < CHANNELS; c++) begin
      count_underruns[c] = cfg_shadow[c][0];
    end
    for (int n = 0; n < 4; n++) begin
      request_mode[n] = REQUEST_EVERY;
      request_mask[n] = 4'b0001;
    end
    wait_cycles(400);
    for (int n = 0; n < 4; n++) begin
      request_mask[n] = 4'b1000;
    end
    wait_cycles(300);

    // Null streams, each stopped at a known sample count
    for (int n = 0; n < 4; n++) begin
      request_mask[n] = 4'b0010;
    end
    do begin
      wait_cycles(4);
      asking = 1'b0;
      for (int n = 0; n < 4; n++) begin
        channel = 4 * n + 1;
        last = segments[channel].size() - 1;
        if (samples[channel].size() - segments[channel][last].first_sample >= NULL_STREAM_SAMPLES) begin
          request_mode[n] = REQUEST_OFF;
        end else if (request_mode[n] != REQUEST_OFF) begin
          asking = 1'b1;
        end
      end
    end while (asking && cycle < live_from + 4000);
    set_requests(REQUEST_OFF, 4'h0);
    wait_cycles(10);
    for (int c = 0; c < CHANNELS; c++) begin
      count_underruns[c] = 1'b0;
    end
    for (int n = 0; n < 4; n++) begin
      channel = 4 * n + 1;
      last = segments[channel].size() - 1;
      count = samples[channel].size() - segments[channel][last].first_sample;
      if (count < NULL_STREAM_SAMPLES) begin
        fail($sformatf("null channel %0d gave %0d samples", channel, count));
      end
      predict_null_starts(channel, 1'b0, count);
    end
    expect_counters("after the counter traffic");
    for (int c = 0; c < CHANNELS; c++) begin
      close_segment(c);
    end
    check_all_channels();
  endtask

  // ------------------------------------------------------------------
  // idle: every channel disabled while TS packets arrive
  // ------------------------------------------------------------------

  task automatic run_idle();
    int percent;
    power_on_reset();
    set_requests(REQUEST_EVERY, 4'hF);
    for (int k = 0; k < 64; k++) begin
      void'(send_dropped(k % CHANNELS));
    end
    wait_ts_idle();
    finish_traffic();
    reg_expect(ADDR_MALFORMED, 32'd0, "MALFORMED");
    for (int c = 0; c < CHANNELS; c++) begin
      reg_expect(addr_pkt_null(c), 32'd0, "PKT_NULL");
      reg_expect(addr_underrun(c), 32'd0, "UNDERRUN");
      reg_expect(addr_sts(c), 32'd0, "CHAN_STS");
      if (valid_answers[c] != 0) begin
        fail($sformatf("disabled channel %0d gave %0d valid samples", c, valid_answers[c]));
      end
    end
    percent = (ts_offered == 0) ? 100 : (100 * ts_stalled) / ts_offered;
    note($sformatf("TS beats offered %0d, stalled %0d, longest stall %0d", ts_offered, ts_stalled,
                   ts_longest_stall));
    if (percent > 5 || ts_longest_stall > 8) begin
      fail($sformatf("ts_ready held off %0d%% of the offered cycles, longest %0d cycles", percent,
                     ts_longest_stall));
    end
  endtask

  // ------------------------------------------------------------------
  // modes: 64- and 256-QAM over all five depths
  // ------------------------------------------------------------------

  // The check symbols of an RS block leave a depth 4 interleaver within
  // 1,024 symbols, but the deeper modes hold them for over 1,280, so each
  // quad's 256-QAM depth 4 channel takes every other request until its first
  // blocks are out whole
  task automatic run_modes();
    bit short;
    model_self_check();
    power_on_reset();
    start_sixteen(1'b0, 1'b1);
    set_requests(REQUEST_EVERY, 4'hF);
    for (int n = 0; n < 4; n++) begin
      request_favour[n] = DEEP_CHANNEL[n];
    end
    start_pacer(3);
    measure_window();
    wait_samples(CHECKSUM_SAMPLES, 6000);
    do begin
      wait_cycles(50);
      short = 1'b0;
      for (int n = 0; n < 4; n++) begin
        if (samples[4 * n + DEEP_CHANNEL[n]].size() < DEEP_SAMPLES) begin
          short = 1'b1;
        end
      end
    end while (short && cycle < 20000);
    if (short) begin
      fail($sformatf("a depth 4 channel gave fewer than %0d samples", DEEP_SAMPLES));
    end
    finish_traffic();
    check_all_channels();
    print_rate("");
    print_checksums(CHECKSUM_SAMPLES);
  endtask

  // ------------------------------------------------------------------
  // frame: one channel past its first FEC frame trailer
  // ------------------------------------------------------------------

  // A 64-QAM frame is 53,802 bits, 9,607.5 QAM symbols or 38,430 samples,
  // which only one channel given every request of its port reaches in a
  // short run. Depth 4 keeps the interleaver's start short.
  localparam int FRAME_SAMPLES = 40000;

  task automatic run_frame();
    int tag;
    model_self_check();
    power_on_reset();
    enable_fresh(0, 1'b0, 4);
    tag = send_packet(0);
    while (ts_current_tag < tag) @(posedge core_clk);
    request_mode[0] = REQUEST_EVERY;
    request_mask[0] = 4'b0001;
    start_pacer(3);
    wait_samples(FRAME_SAMPLES, 60000);
    if (samples[0].size() < FRAME_SAMPLES) begin
      fail($sformatf("channel 0 gave %0d samples, the frame needs %0d", samples[0].size(), FRAME_SAMPLES));
    end
    finish_traffic();
    check_all_channels();
  endtask

  // ------------------------------------------------------------------
  // depth_change: rebuild one channel while its quad runs
  // ------------------------------------------------------------------

  task automatic expect_status(int channel, bit rebuilding, bit live, string when);
    logic [31:0] status;
    reg_read(addr_sts(channel), status);
    if (status[8] !== rebuilding || status[9] !== live) begin
      fail($sformatf("channel %0d %s: CHAN_STS %h, expected rebuilding %0d live %0d", channel, when, status,
                     rebuilding, live));
    end
  endtask

  // Change a running channel's configuration, optionally change it again
  // during the rebuild and then write the same value once more
  task automatic rebuild_running(int channel, logic [31:0] first_value, int again_after, logic [31:0] second_value,
                                 int same_after);
    int          quad;
    int          earlier [4];
    int          later [4];
    longint      written;
    longint      last_change;
    logic [31:0] status;
    logic [31:0] nulls;
    int          last;
    logic [31:0] final_value;

    quad = channel / 4;
    for (int k = 0; k < 4; k++) begin
      earlier[k] = valid_answers[4 * quad + k];
    end
    wait_cycles(REBUILD_CYCLES);
    for (int k = 0; k < 4; k++) begin
      earlier[k] = valid_answers[4 * quad + k] - earlier[k];
    end

    pause_channel(channel);
    checkpoint_nulls(channel);
    for (int k = 0; k < 4; k++) begin
      later[k] = valid_answers[4 * quad + k];
    end
    reg_write(addr_cfg(channel), first_value);
    written = cycle;
    last_change = written;
    invalid_from[channel] = written + 1;
    invalid_until[channel] = written + REBUILD_CYCLES - REBUILD_SLACK;
    cfg_shadow[channel] = first_value;
    final_value = first_value;

    // Restart point from the buffer state while the feed is held
    wait_cycles(8);
    reg_read(addr_sts(channel), status);
    reg_read(addr_pkt_null(channel), nulls);
    if (status[8] !== 1'b1 || status[9] !== 1'b0) begin
      fail($sformatf("channel %0d CHAN_STS %h after a depth change", channel, status));
    end
    last = segments[channel].size() - 1;
    segments[channel][last].null_last = int'(nulls[15:0]);
    open_segment(channel, first_value[1], int'(first_value[4:2]), accepted[channel].size() - int'(status[2:0]),
                 int'(nulls[15:0]));
    note($sformatf("channel %0d rebuild: %0d packets buffered, restart at packet %0d", channel, status[2:0],
                   accepted[channel].size() - int'(status[2:0])));
    pace_hold[channel] = 1'b0;

    if (again_after > 0) begin
      wait_until_cycle(written + again_after);
      reg_write(addr_cfg(channel), second_value);
      last_change = cycle;
      invalid_until[channel] = last_change + REBUILD_CYCLES - REBUILD_SLACK;
      cfg_shadow[channel] = second_value;
      final_value = second_value;
      last = segments[channel].size() - 1;
      segments[channel][last].qam256 = second_value[1];
      segments[channel][last].depth = int'(second_value[4:2]);
    end
    if (same_after > 0) begin
      wait_until_cycle(last_change + same_after);
      reg_write(addr_cfg(channel), final_value);
    end

    // The rebuild ends 1,024 cycles after the last changing write
    wait_until_cycle(last_change + REBUILD_CYCLES - REBUILD_SLACK - 20);
    expect_status(channel, 1'b1, 1'b0, "just before the end of its rebuild");
    wait_until_cycle(last_change + REBUILD_CYCLES + REBUILD_SLACK);
    expect_status(channel, 1'b0, 1'b1, "just after the end of its rebuild");

    // Siblings keep their rate
    for (int k = 0; k < 4; k++) begin
      later[k] = valid_answers[4 * quad + k] - later[k];
    end
    for (int k = 0; k < 4; k++) begin
      if (4 * quad + k == channel) begin
        continue;
      end
      note($sformatf("channel %0d: %0d valid pairs in the %0d cycles before, %0d in the %0d cycles of the rebuild",
                     4 * quad + k, earlier[k], REBUILD_CYCLES, later[k], cycle - written));
      if (longint'(later[k]) * REBUILD_CYCLES < longint'(earlier[k] - 2) * (cycle - written)) begin
        fail($sformatf("channel %0d slowed down while channel %0d was rebuilt", 4 * quad + k, channel));
      end
    end
  endtask

  task automatic run_depth_change();
    model_self_check();
    power_on_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      enable_fresh(c, 1'b1, 1);
      void'(send_packet(c));
    end
    set_requests(REQUEST_EVERY, 4'hF);
    start_pacer(3);
    wait_until_cycle(1600);
    fork
      rebuild_running(5, cfg_value(1'b1, 1'b1, 4), 300, cfg_value(1'b1, 1'b1, 3), 300);
      begin
        wait_until_cycle(3600);
        rebuild_running(10, cfg_value(1'b1, 1'b0, 1), 0, 32'd0, 500);
      end
    join
    wait_cycles(1500);
    finish_traffic();
    check_all_channels();
  endtask

  // ------------------------------------------------------------------
  // drain: disable the last channel of a quad under full-rate requests
  // ------------------------------------------------------------------

  task automatic run_drain();
    int     channel [4];
    int     depth [4];
    int     quad;
    int     gap;
    model_self_check();
    power_on_reset();
    for (int n = 0; n < 4; n++) begin
      channel[n] = 5 * n;
      depth[n] = n + 1;
      enable_fresh(channel[n], 1'b1, depth[n]);
      void'(send_packet(channel[n]));
      request_mode[n] = REQUEST_EVERY;
      request_mask[n] = 4'(1 << n);
    end
    start_pacer(3);
    wait_until_cycle(1700);

    // Each round disables the four channels one by one, starting with the
    // round's own quad, so each quad in turn is the last of the bank
    for (int round = 0; round < 4; round++) begin
      for (int n = 0; n < 4; n++) begin
        pause_channel(channel[n]);
        checkpoint_nulls(channel[n]);
      end
      @(posedge axi_clk);
      for (int k = 0; k < 4; k++) begin
        quad = (round + k) % 4;
        repeat (round + 2 * k + 1) @(posedge axi_clk);
        cfg_shadow[channel[quad]] = cfg_shadow[channel[quad]] & ~32'd1;
        reg_write(addr_cfg(channel[quad]), cfg_shadow[channel[quad]]);
        close_segment(channel[quad]);
        invalid_from[channel[quad]] = cycle + 1;
        invalid_until[channel[quad]] = NEVER;
        allow_edge[channel[quad]] = 0;
        pace_on[channel[quad]] = 1'b0;
      end
      gap = (round == 3) ? 600 : 3 + 5 * round;
      wait_cycles(gap);
      for (int n = 0; n < 4; n++) begin
        pace_hold[channel[n]] = 1'b0;
        enable_channel(channel[n], 1'b1, depth[n]);
        void'(send_packet(channel[n]));
      end
      wait_cycles(REBUILD_CYCLES + 350);
    end

    // Enable after a core reset
    for (int n = 0; n < 4; n++) begin
      pause_channel(channel[n]);
      checkpoint_nulls(channel[n]);
    end
    quiet_moment();
    core_reset_pulse(reset_min);
    settle_after_core_reset(0);

    // One packet each and no more, so the streams end in null packets
    for (int n = 0; n < 4; n++) begin
      enable_fresh(channel[n], 1'b1, depth[n]);
      void'(send_packet(channel[n]));
      pace_on[channel[n]] = 1'b0;
    end
    wait_cycles(REBUILD_CYCLES + 400);
    for (int n = 0; n < 4; n++) begin
      checkpoint_nulls(channel[n]);
    end
    wait_cycles(1100);
    finish_traffic();
    check_all_channels();

    idle_phase_trials();
    check_all_channels();
  endtask

  // ------------------------------------------------------------------
  // drain, last part: the gated packet path waits through an idle phase
  // ------------------------------------------------------------------

  // With every channel disabled the feed gate and the quads' root gates are
  // closed, so the feeds and the quads hold their state however long the
  // bank idles. Each trial starts from a core reset released at the same
  // phase of both clocks, idles one AXI cycle longer than the one before and
  // then enables one channel per quad. The answers must match the first
  // trial's cycle for cycle. Every feed and quad steps through its channels
  // by a two-bit slot count, so a feed clocked during the idle phase meets
  // its quad two cycles off in every other trial.
  localparam int IDLE_TRIALS = 4;
  localparam int IDLE_BASE = 300;
  localparam int IDLE_ASK_FROM = 900;
  localparam int IDLE_WATCH_FROM = 1000;
  localparam int IDLE_WATCH = 300;

  logic        idle_valid [IDLE_TRIALS][4][IDLE_WATCH];
  logic [31:0] idle_sample [IDLE_TRIALS][4][IDLE_WATCH];

  // Reset asserted and released 1.3 ns after the core falling edge that
  // precedes an axi_clk rising edge
  task automatic aligned_core_reset();
    @(posedge axi_probe);
    #(1.3);
    core_rst_n = 1'b0;
    core_reset_bookkeeping();
    #(reset_min);
    @(posedge axi_probe);
    #(1.3);
    core_rst_n = 1'b1;
  endtask

  task automatic idle_phase_trials();
    longint start;
    int     first_valid;
    int     differ;
    for (int trial = 0; trial < IDLE_TRIALS; trial++) begin
      aligned_core_reset();
      wait_cycles(IDLE_BASE);
      repeat (trial + 1) @(posedge axi_clk);

      start = cycle;
      for (int n = 0; n < 4; n++) begin
        enable_fresh(5 * n, 1'b0, 0);
        pace_on[5 * n] = 1'b0;
      end
      wait_until_cycle(start + IDLE_ASK_FROM);
      for (int n = 0; n < 4; n++) begin
        request_mode[n] = REQUEST_EVERY;
        request_mask[n] = 4'(1 << n);
      end

      // The combiner reads the answers at the same falling edges
      wait_until_cycle(start + IDLE_WATCH_FROM);
      for (int k = 0; k < IDLE_WATCH; k++) begin
        @(negedge core_clk);
        for (int n = 0; n < 4; n++) begin
          idle_valid[trial][n][k] = smp_valid[n];
          idle_sample[trial][n][k] = {smp_i[n], smp_q[n]};
        end
      end
      set_requests(REQUEST_OFF, 4'h0);
      wait_cycles(8);
      for (int n = 0; n < 4; n++) begin
        disable_channel(5 * n);
      end

      for (int n = 0; n < 4; n++) begin
        first_valid = -1;
        differ = -1;
        for (int k = IDLE_WATCH - 1; k >= 0; k--) begin
          if (idle_valid[trial][n][k]) begin
            first_valid = k;
          end
          if (idle_valid[trial][n][k] !== idle_valid[0][n][k]
              || idle_sample[trial][n][k] !== idle_sample[0][n][k]) begin
            differ = k;
          end
        end
        if (first_valid < 0) begin
          fail($sformatf("idle trial %0d: channel %0d gave no valid answer", trial, 5 * n));
        end
        if (differ >= 0) begin
          fail($sformatf("idle trial %0d: channel %0d answers %b %h at cycle %0d of the enable, trial 0 %b %h",
                         trial, 5 * n, idle_valid[trial][n][differ], idle_sample[trial][n][differ],
                         IDLE_WATCH_FROM + differ, idle_valid[0][n][differ], idle_sample[0][n][differ]));
        end
        note($sformatf("idle trial %0d: channel %0d first valid at cycle %0d of the enable", trial, 5 * n,
                       IDLE_WATCH_FROM + first_valid));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------

  task automatic run_resets();
    case (case_name)
      "traffic": run_resets_traffic();
      "axi": begin
        model_self_check();
        transfer_trials();
        run_resets_axi();
      end
      "transfer": transfer_trials();
      "ts": run_resets_ts();
      "start": run_resets_start();
      default: fail($sformatf("unknown resets case %s", case_name));
    endcase
  endtask

  // Core-domain counters after a core reset. Packets that arrive whole after
  // it are dropped, because every channel is disabled, and a packet that the
  // reset cut is dropped without being counted. Every other counter stays at
  // zero, since no channel is enabled.
  task automatic settle_after_core_reset(int whole);
    int drops;
    wait_ts_idle();
    wait_cycles(60);
    drops = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      drops += expected_drops[c];
      reg_expect(addr_cfg(c), 32'd0, "CHAN_CFG after a core reset");
    end
    if (drops != whole) begin
      fail($sformatf("bench: %0d whole packets after a core reset, %0d drops predicted", whole, drops));
    end
    expect_counters("after a core reset");
  endtask

  task automatic check_all_cfg(string when);
    for (int c = 0; c < CHANNELS; c++) begin
      reg_expect(addr_cfg(c), cfg_shadow[c], when);
    end
  endtask

  // Each reset alone in the middle of sixteen-channel traffic
  task automatic run_resets_traffic();
    int          tag_test;
    int          tag_follow;
    int          queued;
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    model_self_check();
    power_on_reset();
    start_sixteen(1'b1, 1'b0);
    set_requests(REQUEST_EVERY, 4'hF);
    start_pacer(3);
    wait_until_cycle(2600);

    // AXI reset while the pacer reads, then a write in the first AXI cycle
    #(0.7);
    axi_reset_pulse(reset_min);
    axi_write(addr_cfg(0), cfg_shadow[0], 4'hF, response, completed);
    if (!completed || response != RESP_OKAY) begin
      fail($sformatf("first write after the AXI reset: completed %0d response %b", completed, response));
    end
    check_all_cfg("CHAN_CFG after an AXI reset");
    wait_until_cycle(3200);

    // TS reset in the middle of a packet, then a packet in the first TS cycle
    tag_test = queue_job(3, next_number[3], JOB_PACKET, 0, 23, -1);
    next_number[3]++;
    tag_follow = send_packet(3);
    wait_tag(tag_follow);
    if (!ts_job_aborted[tag_test] || ts_job_beats[tag_test] != 23) begin
      fail("the TS reset did not cut the packet at beat 23");
    end
    wait_until_cycle(3900);

    // Core reset
    for (int c = 0; c < CHANNELS; c++) begin
      checkpoint_nulls(c);
    end
    quiet_moment();
    queued = ts_jobs.size() + ((ts_busy && ts_current_beats == 0) ? 1 : 0);
    core_reset_pulse(reset_min);
    predict_queued_drops();
    fork
      begin
        axi_read(ADDR_ID, data, response, completed);
        if (!completed || response != RESP_OKAY || data != ID_VALUE) begin
          fail($sformatf("first read after the core reset: %h %b", data, response));
        end
      end
      begin
        void'(send_dropped(0));
      end
    join
    settle_after_core_reset(queued + 1);
    for (int c = 0; c < CHANNELS; c++) begin
      enable_fresh(c, 1'b1, c % 5);
      void'(send_packet(c));
    end
    wait_cycles(REBUILD_CYCLES + 1600);
    finish_traffic();
    check_all_channels();
    reg_expect(ADDR_MALFORMED, 32'd0, "MALFORMED");
  endtask

  // AXI reset and core reset in each cycle of a register write and read. A
  // response counts as given before a reset when the AXI edge that launched
  // it (one and a half core cycles before the probe that saw it) came first.
  task automatic run_resets_axi();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] after;
    logic [1:0]  response;
    logic [1:0]  after_response;
    bit          completed;
    bit          after_completed;
    realtime     reset_time;
    realtime     release_time;
    realtime     answer_time;
    realtime     accept_time;
    int          target;
    int          early;
    int          first_edge_writes;
    int          first_edge_reads;
    longint      start;

    start = cycle;
    first_edge_writes = 0;
    first_edge_reads = 0;
    power_on_reset();
    for (int c = 0; c < 12; c++) begin
      enable_fresh(c, 1'b1, c % 5);
    end
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 12; c++) begin
        void'(send_packet(c));
      end
    end
    set_requests(REQUEST_EVERY, 4'hF);
    wait_until_cycle(start + 1500);

    // AXI reset in each cycle of a write
    early = 0;
    for (int offset = 0; offset < 24 && early < 2; offset++) begin
      target = 12 + offset % 4;
      old_value = cfg_shadow[target];
      new_value = cfg_value(1'b0, ~old_value[1], (int'(old_value[4:2]) + 1) % 5);
      @(posedge axi_clk);
      fork
        begin
          axi_write(addr_cfg(target), new_value, 4'hF, response, completed);
          answer_time = last_write_answer - 1.5 * period_ns;
        end
        begin
          repeat (offset) @(posedge core_clk);
          #(1.3);
          reset_time = $realtime;
          axi_reset_pulse(reset_min);
          axi_read(addr_cfg(target), after, after_response, after_completed);
        end
      join
      if (!after_completed || after_response != RESP_OKAY) begin
        fail("read in the first cycle after an AXI reset failed");
      end
      if (completed && answer_time < reset_time) begin
        early++;
        if (response != RESP_OKAY || after != new_value) begin
          fail($sformatf("write answered before the AXI reset: response %b, register %h, written %h", response,
                         after, new_value));
        end
      end else if (completed && response != RESP_OKAY) begin
        fail($sformatf("write presented after the AXI reset answered %b", response));
      end else if (after != old_value && after != new_value) begin
        fail($sformatf("AXI reset at offset %0d left CHAN_CFG[%0d] at %h, neither old %h nor new %h", offset,
                       target, after, old_value, new_value));
      end
      if (completed && answer_time > reset_time) begin
        reg_read(addr_cfg(target), after);
        if (after != new_value) begin
          fail($sformatf("write presented after the AXI reset left %h, written %h", after, new_value));
        end
      end
      cfg_shadow[target] = after;
      check_all_cfg("CHAN_CFG after an AXI reset during a write");
    end

    // AXI reset in each cycle of a read
    early = 0;
    for (int offset = 0; offset < 24 && early < 2; offset++) begin
      target = 12 + offset % 4;
      new_value = cfg_value(1'b0, offset % 2 == 0, offset % 5);
      @(posedge axi_clk);
      fork
        begin
          axi_read(addr_cfg(target), data, response, completed);
          answer_time = last_read_answer - 1.5 * period_ns;
        end
        begin
          repeat (offset) @(posedge core_clk);
          #(1.3);
          reset_time = $realtime;
          axi_reset_pulse(reset_min);
          axi_write(addr_cfg(target), new_value, 4'hF, after_response, after_completed);
        end
      join
      if (completed && answer_time < reset_time) begin
        early++;
        if (response != RESP_OKAY || data != cfg_shadow[target]) begin
          fail($sformatf("read answered before the AXI reset: %h %b, expected %h", data, response,
                         cfg_shadow[target]));
        end
      end else if (completed && (response != RESP_OKAY || (data != cfg_shadow[target] && data != new_value))) begin
        fail($sformatf("read presented after the AXI reset: %h %b", data, response));
      end
      cfg_shadow[target] = new_value;
      check_all_cfg("CHAN_CFG after an AXI reset during a read");
    end

    // Core reset in each cycle of a write. The first one ends the traffic.
    wait_ts_idle();
    for (int c = 0; c < 12; c++) begin
      checkpoint_nulls(c);
    end
    early = 0;
    for (int offset = 0; offset < 24 && early < 2; offset++) begin
      target = 12 + offset % 4;
      new_value = cfg_value(1'b0, 1'b1, 1 + offset % 4);
      @(posedge axi_clk);
      fork
        begin
          axi_write(addr_cfg(target), new_value, 4'hF, response, completed);
          answer_time = last_write_answer - 1.5 * period_ns;
          accept_time = (last_write_accept < 0.0) ? -1.0 : last_write_accept + 0.5 * period_ns;
        end
        begin
          repeat (offset) @(posedge core_clk);
          #(1.3);
          reset_time = $realtime;
          core_reset_pulse(reset_min);
          release_time = $realtime;
          axi_read(ADDR_ID, data, after_response, after_completed);
          if (!after_completed || after_response != RESP_OKAY || data != ID_VALUE) begin
            fail($sformatf("ID read in the first cycle after a core reset: %h %b", data, after_response));
          end
        end
      join
      reg_read(addr_cfg(target), after);
      if (!completed) begin
        fail($sformatf("write with a core reset at offset %0d got no response", offset));
      end else if (answer_time < reset_time) begin
        early++;
        if (response != RESP_OKAY || after != 32'd0) begin
          fail($sformatf("write answered before the core reset: %b, register %h after it", response, after));
        end
      end else if (accept_time >= 0.0 && accept_time < reset_time) begin
        if ((response != RESP_SLVERR && response != RESP_OKAY) || after != 32'd0) begin
          fail($sformatf("write accepted before a core reset at offset %0d: response %b, register %h", offset,
                         response, after));
        end
      end else if (at_core_reset_edge(accept_time)) begin
        first_edge_writes++;
        if (response != RESP_SLVERR || after != 32'd0) begin
          fail($sformatf("write accepted at the first axi_clk edge of a core reset at offset %0d: response %b, register %h",
                         offset, response, after));
        end
      end else if (accept_time > release_time) begin
        if (response != RESP_OKAY || after != new_value) begin
          fail($sformatf("write accepted after the core reset: response %b, register %h, written %h", response,
                         after, new_value));
        end
      end else begin
        fail($sformatf("write accepted while the core was in reset (offset %0d) at %0.3f ns, the reset's first axi_clk edge at %0.3f ns",
                       offset, accept_time, core_reset_edge));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        cfg_shadow[c] = 32'd0;
      end
      cfg_shadow[target] = after;
      check_all_cfg("CHAN_CFG after a core reset during a write");
    end

    // Core reset in each cycle of a read
    early = 0;
    for (int offset = 0; offset < 24 && early < 2; offset++) begin
      target = 12 + offset % 4;
      new_value = cfg_value(1'b0, 1'b1, 1 + offset % 4);
      reg_write(addr_cfg(target), new_value);
      @(posedge axi_clk);
      fork
        begin
          axi_read(addr_cfg(target), data, response, completed);
          answer_time = last_read_answer - 1.5 * period_ns;
          accept_time = (last_read_accept < 0.0) ? -1.0 : last_read_accept + 0.5 * period_ns;
        end
        begin
          repeat (offset) @(posedge core_clk);
          #(1.3);
          reset_time = $realtime;
          core_reset_pulse(reset_min);
          release_time = $realtime;
          axi_write(addr_cfg(target), new_value, 4'hF, after_response, after_completed);
          if (!after_completed || after_response != RESP_OKAY) begin
            fail("write in the first cycle after a core reset failed");
          end
        end
      join
      if (!completed) begin
        fail($sformatf("read with a core reset at offset %0d got no response", offset));
      end else if (answer_time < reset_time) begin
        early++;
        if (response != RESP_OKAY || data != new_value) begin
          fail($sformatf("read answered before the core reset: %h %b", data, response));
        end
      end else if (accept_time >= 0.0 && accept_time < reset_time) begin
        if ((response != RESP_SLVERR && response != RESP_OKAY) ||
            (response == RESP_OKAY && data != new_value && data != 32'd0)) begin
          fail($sformatf("read accepted before a core reset at offset %0d: %h %b", offset, data, response));
        end
      end else if (at_core_reset_edge(accept_time)) begin
        first_edge_reads++;
        if (response != RESP_SLVERR || data != 32'd0) begin
          fail($sformatf("read accepted at the first axi_clk edge of a core reset at offset %0d: %h %b", offset, data,
                         response));
        end
      end else if (accept_time > release_time) begin
        if (response != RESP_OKAY || (data != 32'd0 && data != new_value)) begin
          fail($sformatf("read accepted after the core reset: %h %b", data, response));
        end
      end else begin
        fail($sformatf("read accepted while the core was in reset (offset %0d) at %0.3f ns, the reset's first axi_clk edge at %0.3f ns",
                       offset, accept_time, core_reset_edge));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        cfg_shadow[c] = 32'd0;
      end
      cfg_shadow[target] = new_value;
      check_all_cfg("CHAN_CFG after a core reset during a read");
    end
    note($sformatf("core resets: %0d writes and %0d reads taken at the first axi_clk edge after the assertion",
                   first_edge_writes, first_edge_reads));

    finish_traffic();
    check_all_channels();
  endtask

  // ------------------------------------------------------------------
  // Transfer trials: a response held through a core reset and an AXI
  // reset, and a transaction taken just before a core reset with axi_clk
  // stopped until a chosen core edge after the release
  // ------------------------------------------------------------------

  localparam int TRANSFER_WRITE = 0;
  localparam int TRANSFER_READ_CONFIG = 1;
  localparam int TRANSFER_READ_ID = 2;

  // Restarts of axi_clk, counted in core edges after the core reset's release
  localparam int RESTART_EARLY_LAST = 8;
  localparam int RESTART_LATE = 40;
  localparam int RESTART_NONE = -1;

  // A stopped-clock trial releases its core reset 1.3 ns after this core
  // edge, counted from the handshake edge
  localparam int RELEASE_EDGE = 35;

  // Trials with the request up, in core edges counted from H. The request
  // rises at REQUEST_EDGE and the core side answers a write or a read that
  // many edges later. The core reset asserts before the answer and lasts
  // HELD_EDGES core cycles.
  localparam int CUT_BEFORE_REQUEST = 0;
  localparam int REQUEST_EDGE = 2;
  localparam int WRITE_ANSWER = 2;
  localparam int READ_ANSWER = 4;
  localparam int HELD_EDGES = 34;

  function automatic int between(int low, int high);
    return low + pick(high - low + 1);
  endfunction

  function automatic realtime reset_length(int cycles);
    return reset_min + (cycles - 32) * period_ns;
  endfunction

  function automatic string response_name(logic [1:0] response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_SLVERR: return "SLVERR";
      RESP_DECERR: return "DECERR";
      default: return "EXOKAY";
    endcase
  endfunction

  // The reset asserts 1.3 ns after a probe, so an axi_clk edge passes before
  // the next pin check and the trial does not judge when the readies drop
  task automatic probe_core_reset(int cycles);
    @(posedge axi_probe);
    #(1.3);
    core_reset_pulse(reset_length(cycles));
  endtask

  task automatic edge_axi_reset(int cycles);
    @(posedge core_clk);
    #(1.3);
    axi_reset_pulse(reset_length(cycles));
  endtask

  task automatic preset_config();
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_shadow[c] = cfg_value(1'b0, c % 2 == 1, c % 5);
      reg_write(addr_cfg(c), cfg_shadow[c]);
    end
  endtask

  // Write presented at the next probe with bready low, returning once its
  // response is up
  task automatic held_write(logic [11:0] address, logic [31:0] data, output bit answered,
                            output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    int waited;
    @(posedge axi_probe);
    axi_bready = 1'b0;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    waited = 0;
    while (!axi_bvalid && waited < 40) begin
      address_taken = axi_awvalid && axi_awready;
      data_taken = axi_wvalid && axi_wready;
      @(posedge axi_probe);
      if (address_taken) begin
        axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        axi_wvalid = 1'b0;
      end
      waited++;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    answered = axi_bvalid;
    response = axi_bresp;
  endtask

  // Read presented at the next probe with rready low, returning once its
  // response is up
  task automatic held_read(logic [11:0] address, output bit answered, output logic [1:0] response,
                           output logic [31:0] data);
    bit address_taken;
    int waited;
    @(posedge axi_probe);
    axi_rready = 1'b0;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    waited = 0;
    while (!axi_rvalid && waited < 40) begin
      address_taken = axi_arvalid && axi_arready;
      @(posedge axi_probe);
      if (address_taken) begin
        axi_arvalid = 1'b0;
      end
      waited++;
    end
    axi_arvalid = 1'b0;
    answered = axi_rvalid;
    response = axi_rresp;
    data = axi_rdata;
  endtask

  // The interrupted transaction must stay unanswered, with its ready low
  // for the given core cycles and then high
  task automatic expect_no_response(bit write, int cycles, string trial);
    int seen;
    seen = 0;
    for (int k = 0; k < cycles / 2 + 8; k++) begin
      if (k == cycles / 2 && write) begin
        axi_bready = 1'b1;
      end else if (k == cycles / 2) begin
        axi_rready = 1'b1;
      end
      @(posedge axi_probe);
      if (write ? axi_bvalid : axi_rvalid) begin
        seen++;
      end
    end
    if (seen > 0) begin
      fail($sformatf("%s: %s high in %0d AXI cycles after the AXI reset", trial, write ? "bvalid" : "rvalid",
                     seen));
    end
  endtask

  // A write or read is answered OKAY and its response waits for the ready,
  // through a core reset when asked and then through an AXI reset. It must
  // not be performed again, and the AXI reset must change no register.
  task automatic held_response_trial(bit write, bit with_core_reset, int target, logic [31:0] value);
    string       trial;
    logic [1:0]  response;
    logic [31:0] data;
    logic [31:0] later;
    bit          answered;
    int          quiet;

    trial = $sformatf("%s of CHAN_CFG[%0d] held through %s", write ? "write" : "read", target,
                      with_core_reset ? "a core reset and an AXI reset" : "an AXI reset");

    // Answered, response waiting
    if (write) begin
      held_write(addr_cfg(target), value, answered, response);
      if (!answered || response != RESP_OKAY) begin
        fail($sformatf("%s: write not answered OKAY before the resets (%0d, %b), trial not run", trial, answered,
                       response));
        axi_bready = 1'b1;
        return;
      end
      cfg_shadow[target] = value;
      reg_expect(addr_cfg(target), value, $sformatf("%s: CHAN_CFG before the resets", trial));
    end else begin
      reg_write(addr_cfg(target), value);
      cfg_shadow[target] = value;
      held_read(addr_cfg(target), answered, response, data);
      if (!answered || response != RESP_OKAY || data != value) begin
        fail($sformatf("%s: read not answered OKAY with %h before the resets (%0d, %b, %h), trial not run", trial,
                       value, answered, response, data));
        axi_rready = 1'b1;
        return;
      end
    end

    // Core reset, then an access in its first cycle on the free channel
    if (with_core_reset) begin
      wait_cycles(between(5, 25));
      probe_core_reset(between(32, 42));
      if (write) begin
        reg_expect(addr_cfg(target), 32'd0, $sformatf("%s: first read after the core reset", trial));
      end else begin
        later = cfg_value(1'b0, ~value[1], (int'(value[4:2]) + 2) % 5);
        reg_write(addr_cfg(target), later);
        cfg_shadow[target] = later;
      end
      wait_cycles(between(10, 50));
    end

    // AXI reset, then an access in its first cycle and no old response
    edge_axi_reset(between(32, 42));
    quiet = between(10, 50);
    fork
      begin
        if (write) begin
          reg_expect(addr_cfg(target), cfg_shadow[target], $sformatf("%s: first read after the AXI reset", trial));
        end else begin
          later = cfg_value(1'b0, 1'b1, (target + 1) % 5);
          reg_write(addr_cfg(target), later);
          cfg_shadow[target] = later;
        end
      end
      begin
        expect_no_response(write, quiet, trial);
      end
    join

    // The channel that was interrupted works again
    if (write) begin
      later = cfg_value(1'b0, 1'b0, (target + 3) % 5);
      reg_write(addr_cfg(target), later);
      cfg_shadow[target] = later;
    end
    reg_expect(addr_cfg(target), cfg_shadow[target], $sformatf("%s: next read", trial));
    check_all_cfg($sformatf("%s: CHAN_CFG after the trial", trial));
  endtask

  // Response of a stopped-clock trial, taken at once with its ready high.
  // The core edge that launched it is the one before the probe that sees it.
  task automatic watch_response(bit write, output bit answered, output logic [1:0] response,
                                output logic [31:0] data, output longint launch_edge);
    answered = 1'b0;
    response = 2'b00;
    data = 32'd0;
    launch_edge = -1;
    for (int k = 0; k < 80 && !answered; k++) begin
      @(posedge axi_probe);
      if (write ? axi_bvalid : axi_rvalid) begin
        answered = 1'b1;
        response = write ? axi_bresp : axi_rresp;
        data = axi_rdata;
        launch_edge = core_edges - 1;
      end
    end
  endtask

  // A write or read is taken at axi_clk edge H, and the core reset asserts
  // before the next axi_clk edge, or after core edge cut_edge when the
  // request is already up. axi_clk stops with it and rises again at the
  // given core edge after the release, or runs on. The transaction must be
  // answered SLVERR, a read with zero data, and leave CHAN_CFG as the reset
  // left it.
  task automatic stopped_clock_trial(int kind, int cut_edge, int restart, int target);
    string       trial;
    string       clock;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] data;
    logic [31:0] first_data;
    logic [31:0] next_data;
    logic [31:0] later;
    logic [1:0]  response;
    logic [1:0]  first_response;
    logic [1:0]  next_response;
    bit          answered;
    bit          first_completed;
    bit          next_completed;
    longint      taken_edge;
    longint      launch_edge;
    longint      reset_edge;
    longint      release_edge;
    longint      restart_edge;
    int          other;

    other = (target + 7) % CHANNELS;
    value = cfg_value(1'b0, 1'b1, 1 + target % 4);
    address = (kind == TRANSFER_READ_ID) ? ADDR_ID : addr_cfg(target);
    if (restart == RESTART_NONE) begin
      clock = "axi_clk running";
    end else begin
      clock = $sformatf("axi_clk restarted %0d core edges after the release", restart);
    end
    if (cut_edge != CUT_BEFORE_REQUEST) begin
      clock = $sformatf("request up, core reset after core edge %0d from the handshake, %s", cut_edge, clock);
    end
    case (kind)
      TRANSFER_WRITE: trial = $sformatf("write of %h to CHAN_CFG[%0d], %s", value, target, clock);
      TRANSFER_READ_CONFIG: trial = $sformatf("read of CHAN_CFG[%0d], %s", target, clock);
      default: trial = $sformatf("read of ID, %s", clock);
    endcase
    if (kind == TRANSFER_READ_CONFIG) begin
      reg_write(addr_cfg(target), value);
      cfg_shadow[target] = value;
    end

    // Handshake at edge H
    @(posedge axi_probe);
    if (kind == TRANSFER_WRITE ? !(axi_awready && axi_wready) : !axi_arready) begin
      fail($sformatf("%s: the slave was not ready, trial not run", trial));
      return;
    end
    if (kind == TRANSFER_WRITE) begin
      axi_awvalid = 1'b1;
      axi_awaddr = address;
      axi_wvalid = 1'b1;
      axi_wdata = value;
      axi_wstrb = 4'hF;
      axi_bready = 1'b1;
    end else begin
      axi_arvalid = 1'b1;
      axi_araddr = address;
      axi_rready = 1'b1;
    end
    @(posedge axi_clk);
    taken_edge = core_edges;

    fork
      watch_response(kind == TRANSFER_WRITE, answered, response, data, launch_edge);
      begin

        // Core reset half a core cycle after H with axi_clk stopped, after
        // the probe before the next edge with axi_clk running, or after core
        // edge cut_edge with the request up
        if (restart == RESTART_NONE) begin
          @(posedge axi_probe);
        end else begin
          @(negedge core_clk);
        end
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        while (core_edges < taken_edge + cut_edge) @(posedge core_clk);
        #(1.3);
        core_rst_n = 1'b0;
        core_reset_bookkeeping();
        reset_edge = core_edges;
        if (cut_edge == CUT_BEFORE_REQUEST) begin
          release_edge = taken_edge + RELEASE_EDGE;
        end else begin
          release_edge = reset_edge + HELD_EDGES;
        end
        restart_edge = release_edge + 1 + restart;
        if (restart != RESTART_NONE) begin
          axi_restart_edge = restart_edge;
          axi_stopped = 1'b1;
        end
        while (core_edges < release_edge) @(posedge core_clk);
        #(1.3);
        core_rst_n = 1'b1;
        while (axi_stopped) @(posedge core_clk);

        // Access in the first AXI cycle after the restart edge
        if (kind == TRANSFER_WRITE) begin
          axi_read(addr_cfg(target), first_data, first_response, first_completed);
        end else begin
          later = cfg_value(1'b0, target % 2 == 0, other % 5);
          axi_write(addr_cfg(other), later, 4'hF, first_response, first_completed);
          cfg_shadow[other] = later;
        end
      end
    join

    if (!answered) begin
      fail($sformatf("%s: no response", trial));
    end else if (kind == TRANSFER_WRITE && response != RESP_SLVERR) begin
      fail($sformatf("%s: answered %s, expected SLVERR", trial, response_name(response)));
    end else if (kind != TRANSFER_WRITE && (response != RESP_SLVERR || data != 32'd0)) begin
      fail($sformatf("%s: answered %s with %h, expected SLVERR with zero data", trial, response_name(response),
                     data));
    end

    // SLVERR at the second edge of the restarted axi_clk, or within four core
    // cycles of the reset with axi_clk running
    if (answered && restart != RESTART_NONE && launch_edge != restart_edge + 2) begin
      fail($sformatf("%s: answered at core edge %0d counted from the restart edge, expected 2 (the second axi_clk edge)",
                     trial, launch_edge - restart_edge));
    end else if (answered && restart == RESTART_NONE && launch_edge > reset_edge + 4) begin
      fail($sformatf("%s: answered at core edge %0d after the reset asserted, expected at most 4", trial,
                     launch_edge - reset_edge));
    end
    if (!first_completed || first_response != RESP_OKAY) begin
      fail($sformatf("%s: first access after the reset answered %s (completed %0d)", trial,
                     response_name(first_response), first_completed));
    end else if (kind == TRANSFER_WRITE && first_data != 32'd0) begin
      fail($sformatf("%s: CHAN_CFG[%0d] reads %h in the first cycle after the reset, expected 0", trial, target,
                     first_data));
    end

    // Lasting effect of the write, or the next read
    expected = (kind == TRANSFER_READ_ID) ? ID_VALUE : 32'd0;
    axi_read(address, next_data, next_response, next_completed);
    if (kind == TRANSFER_WRITE) begin
      if (next_data != 32'd0) begin
        fail($sformatf("%s: answered %s and CHAN_CFG[%0d] reads %h afterwards, expected 0", trial,
                       answered ? response_name(response) : "nothing", target, next_data));
      end
    end else if (!next_completed || next_response != RESP_OKAY || next_data != expected) begin
      fail($sformatf("%s: next read answered %s with %h, expected OKAY with %h", trial,
                     response_name(next_response), next_data, expected));
    end

    // Every other channel as the reset and the first access left it
    if (kind == TRANSFER_WRITE) begin
      cfg_shadow[target] = next_data;
    end
    check_all_cfg($sformatf("%s: CHAN_CFG after the trial", trial));
  endtask

  // ------------------------------------------------------------------
  // Link trials: core_clk stopped through an AXI reset, and transactions
  // presented just before the first axi_clk edge of a core reset
  // ------------------------------------------------------------------

  localparam int LINK_NONE = 0;
  localparam int LINK_WRITE = 1;
  localparam int LINK_READ = 2;

  function automatic string link_name(int kind);
    case (kind)
      LINK_WRITE: return "write";
      LINK_READ: return "read";
      default: return "nothing";
    endcase
  endfunction

  // A first write of CHAN_CFG[target] or read of ID is taken at axi_clk edge
  // H, and the AXI reset asserts 1.3 ns after core edge H + ran, with
  // core_clk stopped from the next core edge on. Without a first
  // transaction core_clk runs on for ran core edges into the AXI reset.
  // core_clk restarts ten AXI cycles after the release, at an axi_clk rising
  // edge or a core cycle later. The second transaction, on CHAN_CFG[other]
  // and presented in the first AXI cycle after the release, must not be
  // taken before the restart and must then be answered OKAY with its own
  // data. The first write is applied whole or not at all.
  task automatic stopped_core_trial(int first, int ran, int second, int target, int other, bit late_phase);
    string       trial;
    logic [31:0] old_value;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] data;
    logic [31:0] after;
    logic [1:0]  response;
    bit          completed;
    bit          restarted;
    bit          answered;
    longint      reset_edge;
    realtime     reset_time;
    realtime     restart_time;
    realtime     accept_time;
    int          ready_seen;
    int          stray_seen;

    trial = $sformatf("%s of CHAN_CFG[%0d] after an AXI reset with core_clk stopped (first %s, %0d core edges)",
                      link_name(second), other, link_name(first), ran);
    if (second == LINK_READ && cfg_shadow[other] == 32'd0) begin
      cfg_shadow[other] = cfg_value(1'b0, 1'b1, other % 5);
      reg_write(addr_cfg(other), cfg_shadow[other]);
    end
    old_value = cfg_shadow[target];
    first_value = cfg_value(1'b0, ~old_value[1], (int'(old_value[4:2]) + 2) % 5);
    second_value = cfg_value(1'b0, ~cfg_shadow[other][1], (int'(cfg_shadow[other][4:2]) + 1) % 5);
    restarted = 1'b0;
    answered = 1'b0;
    ready_seen = 0;
    stray_seen = 0;

    // First transaction at edge H
    if (first == LINK_NONE) begin
      @(posedge core_clk);
      reset_edge = core_edges;
    end else begin
      @(posedge axi_probe);
      if (!(axi_awready && axi_wready && axi_arready)) begin
        fail($sformatf("%s: the slave was not ready, trial not run", trial));
        return;
      end
      if (first == LINK_WRITE) begin
        axi_awvalid = 1'b1;
        axi_awaddr = addr_cfg(target);
        axi_wvalid = 1'b1;
        axi_wdata = first_value;
        axi_wstrb = 4'hF;
      end else begin
        axi_arvalid = 1'b1;
        axi_araddr = ADDR_ID;
      end
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      @(posedge axi_clk);
      reset_edge = core_edges + ran;
      @(negedge core_clk);
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
    end

    fork
      begin
        while (core_edges < reset_edge) @(posedge core_clk);
        #(1.3);
        axi_rst_n = 1'b0;
        reset_time = $realtime;
        if (first == LINK_NONE) begin
          while (core_edges < reset_edge + ran) @(posedge core_clk);
        end
        core_restart_edge = NEVER;
        core_stopped = 1'b1;
        #(reset_min - ($realtime - reset_time));
        axi_rst_n = 1'b1;
        repeat (10) @(posedge axi_probe);
        core_restart_edge = core_edges + (late_phase ? 2 : 1);
        @(posedge core_clk);
        restart_time = $realtime;
        restarted = 1'b1;
      end
      begin
        wait (!axi_rst_n);
        if (second == LINK_WRITE) begin
          axi_write(addr_cfg(other), second_value, 4'hF, response, completed);
          accept_time = last_write_accept + 0.5 * period_ns;
        end else begin
          axi_read(addr_cfg(other), data, response, completed);
          accept_time = last_read_accept + 0.5 * period_ns;
        end
        answered = 1'b1;
      end
      begin
        wait (!axi_rst_n);
        @(posedge axi_rst_n);
        while (!answered) begin
          @(posedge axi_probe);
          if (!restarted && (axi_awready || axi_wready || axi_arready)) begin
            ready_seen++;
          end
          if (!answered && (second == LINK_WRITE ? axi_rvalid : axi_bvalid)) begin
            stray_seen++;
          end
        end
      end
    join

    if (ready_seen > 0) begin
      fail($sformatf("%s: an AXI ready high in %0d AXI cycles after the reset with core_clk stopped", trial,
                     ready_seen));
    end
    if (stray_seen > 0) begin
      fail($sformatf("%s: %s high in %0d AXI cycles after the reset", trial,
                     second == LINK_WRITE ? "rvalid" : "bvalid", stray_seen));
    end
    if (!completed || response != RESP_OKAY) begin
      fail($sformatf("%s: answered %s (completed %0d)", trial, response_name(response), completed));
    end else if (accept_time < restart_time) begin
      fail($sformatf("%s: taken at %0.3f ns, core_clk stopped until %0.3f ns", trial, accept_time, restart_time));
    end
    if (second == LINK_WRITE) begin
      cfg_shadow[other] = second_value;
    end else if (completed && data != cfg_shadow[other]) begin
      fail($sformatf("%s: read %h, expected %h", trial, data, cfg_shadow[other]));
    end

    // The first write whole or not at all, and no other register changed
    if (first == LINK_WRITE) begin
      reg_read(addr_cfg(target), after);
      if (after != old_value && after != first_value) begin
        fail($sformatf("%s: CHAN_CFG[%0d] reads %h, neither old %h nor written %h", trial, target, after, old_value,
                       first_value));
      end
      cfg_shadow[target] = after;
    end
    check_all_cfg($sformatf("%s: CHAN_CFG after the trial", trial));
  endtask

  localparam int EDGE_WRITE = 0;
  localparam int EDGE_READ = 1;
  localparam int EDGE_ADDRESS = 2;
  localparam int EDGE_DATA = 3;

  localparam int PHASE_AT_EDGE = 0;
  localparam int PHASE_AFTER_EDGE = 1;
  localparam int PHASE_MIDDLE = 2;
  localparam int PHASE_AFTER_PROBE = 3;

  // A core reset asserts at an axi_clk edge E0, 1.3 ns after it, 1.3 ns
  // after the core edge between, or 1.3 ns after the probe before the next
  // edge E1. The master presents at that probe a write of CHAN_CFG[target],
  // a read of ID, or the address or data of the write alone with the other
  // half one AXI cycle later. The readies fall only at E1, so what was
  // presented is taken there. A transaction complete at E1 is answered
  // SLVERR (a read with zero data) within four core edges of the reset, and
  // the write has no effect. A half write waits and is carried out after
  // the reset. With the reset at E0 itself the readies may also fall at E0,
  // and then the transaction is taken after the reset.
  task automatic first_edge_trial(int kind, int phase, int target, output bit at_first_edge);
    string       trial;
    string       moment;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;
    bit          address_taken;
    bit          data_taken;
    longint      reset_edge;
    longint      launch_edge;
    realtime     release_time;
    realtime     address_edge;
    realtime     data_edge;
    realtime     taken_edge;
    realtime     first_half;
    realtime     edge_time;

    case (phase)
      PHASE_AT_EDGE: moment = "at an axi_clk edge";
      PHASE_AFTER_EDGE: moment = "1.3 ns after an axi_clk edge";
      PHASE_MIDDLE: moment = "1.3 ns after the core edge between";
      default: moment = "1.3 ns after the probe";
    endcase
    value = cfg_value(1'b0, target % 2 == 0, 1 + target % 4);
    case (kind)
      EDGE_WRITE: trial = $sformatf("write of %h to CHAN_CFG[%0d], core reset %s", value, target, moment);
      EDGE_READ: trial = $sformatf("read of ID, core reset %s", moment);
      EDGE_ADDRESS: trial = $sformatf("address first of a write to CHAN_CFG[%0d], core reset %s", target, moment);
      default: trial = $sformatf("data first of a write to CHAN_CFG[%0d], core reset %s", target, moment);
    endcase
    at_first_edge = 1'b0;
    answered = 1'b0;
    response = 2'b00;
    data = 32'd0;
    address_edge = -1.0;
    data_edge = -1.0;
    launch_edge = -1;

    @(posedge axi_probe);
    if (!(axi_awready && axi_wready && axi_arready)) begin
      fail($sformatf("%s: the slave was not ready, trial not run", trial));
      return;
    end
    @(posedge axi_clk);
    fork
      begin
        case (phase)
          PHASE_AFTER_EDGE: #(1.3);
          PHASE_MIDDLE: begin
            @(posedge core_clk);
            #(1.3);
          end
          PHASE_AFTER_PROBE: begin
            @(posedge axi_probe);
            #(1.3);
          end
          default: ;
        endcase
        reset_edge = core_edges;
        core_reset_pulse(reset_min);
        release_time = $realtime;
      end
      begin
        @(posedge axi_probe);
        axi_awaddr = addr_cfg(target);
        axi_wdata = value;
        axi_wstrb = 4'hF;
        axi_araddr = ADDR_ID;
        axi_awvalid = kind == EDGE_WRITE || kind == EDGE_ADDRESS;
        axi_wvalid = kind == EDGE_WRITE || kind == EDGE_DATA;
        axi_arvalid = kind == EDGE_READ;
        axi_bready = 1'b1;
        axi_rready = 1'b1;
        for (int k = 0; k < 100 && !answered; k++) begin
          if (kind == EDGE_READ ? axi_rvalid : axi_bvalid) begin
            answered = 1'b1;
            response = kind == EDGE_READ ? axi_rresp : axi_bresp;
            data = kind == EDGE_READ ? axi_rdata : 32'd0;
            launch_edge = core_edges - 1;
          end
          address_taken = (axi_awvalid && axi_awready) || (axi_arvalid && axi_arready);
          data_taken = axi_wvalid && axi_wready;
          edge_time = $realtime + 0.5 * period_ns;
          @(posedge axi_probe);
          if (address_taken) begin
            axi_awvalid = 1'b0;
            axi_arvalid = 1'b0;
            address_edge = edge_time;
          end
          if (data_taken) begin
            axi_wvalid = 1'b0;
            data_edge = edge_time;
          end
          if (k == 0 && kind == EDGE_ADDRESS) begin
            axi_wvalid = 1'b1;
          end
          if (k == 0 && kind == EDGE_DATA) begin
            axi_awvalid = 1'b1;
          end
        end
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
      end
    join

    // What was presented before E1 is taken there
    first_half = (kind == EDGE_DATA) ? data_edge : address_edge;
    taken_edge = (kind == EDGE_READ || address_edge > data_edge) ? address_edge : data_edge;
    if (answered && phase != PHASE_AT_EDGE && !at_core_reset_edge(first_half)) begin
      fail($sformatf("%s: taken at %0.3f ns, not at the reset's first axi_clk edge at %0.3f ns", trial, first_half,
                     core_reset_edge));
    end
    if (!answered) begin
      fail($sformatf("%s: no response", trial));
    end else if (at_core_reset_edge(taken_edge)) begin
      at_first_edge = 1'b1;
      if (kind == EDGE_READ && (response != RESP_SLVERR || data != 32'd0)) begin
        fail($sformatf("%s: taken at the reset's first axi_clk edge, answered %s with %h, expected SLVERR with zero data",
                       trial, response_name(response), data));
      end else if (response != RESP_SLVERR) begin
        fail($sformatf("%s: taken at the reset's first axi_clk edge, answered %s, expected SLVERR", trial,
                       response_name(response)));
      end else if (launch_edge > reset_edge + 4) begin
        fail($sformatf("%s: answered at core edge %0d after the reset asserted, expected at most 4", trial,
                       launch_edge - reset_edge));
      end
    end else if (taken_edge > release_time) begin
      if (response != RESP_OKAY || (kind == EDGE_READ && data != ID_VALUE)) begin
        fail($sformatf("%s: taken after the reset, answered %s with %h", trial, response_name(response), data));
      end
      if (kind != EDGE_READ) begin
        cfg_shadow[target] = value;
      end
    end else begin
      fail($sformatf("%s: taken at %0.3f ns in the reset, its first axi_clk edge at %0.3f ns", trial, taken_edge,
                     core_reset_edge));
    end
    check_all_cfg($sformatf("%s: CHAN_CFG after the trial", trial));
  endtask

  task automatic transfer_trials();
    int restarts [$];
    int late_restarts [$] = '{0, 5, 8, RESTART_LATE};
    int errors_before;
    int trial;
    int request_trials;
    int link;
    int edge_trials;
    int taken_first;
    bit at_first_edge;

    power_on_reset();
    errors_before = failures;

    // Responses held through resets, the last of each kind without the core reset
    for (int k = 0; k < 4; k++) begin
      if (k == 3) begin
        preset_config();
      end
      held_response_trial(1'b1, k != 3, 2 + 3 * k, cfg_value(1'b1, k % 2 == 0, 2 + k % 3));
    end
    for (int k = 0; k < 4; k++) begin
      if (k == 3) begin
        preset_config();
      end
      held_response_trial(1'b0, k != 3, 3 + 3 * k, cfg_value(1'b0, k % 2 == 1, 1 + k));
    end

    // Transactions cut by a core reset with axi_clk stopped
    for (int restart = 0; restart <= RESTART_EARLY_LAST; restart++) begin
      restarts.push_back(restart);
    end
    restarts.push_back(RESTART_LATE);
    restarts.push_back(RESTART_NONE);
    trial = 0;
    foreach (restarts[r]) begin
      for (int kind = TRANSFER_WRITE; kind <= TRANSFER_READ_ID; kind++) begin
        stopped_clock_trial(kind, CUT_BEFORE_REQUEST, restarts[r], (5 * trial + 1) % CHANNELS);
        trial++;
      end
    end

    // The same with the request already up, so the core side must not take
    // it after its reset
    request_trials = 0;
    foreach (late_restarts[r]) begin
      for (int cut = REQUEST_EDGE; cut < REQUEST_EDGE + WRITE_ANSWER; cut++) begin
        stopped_clock_trial(TRANSFER_WRITE, cut, late_restarts[r], (5 * request_trials + 4) % CHANNELS);
        request_trials++;
      end
      for (int cut = REQUEST_EDGE; cut < REQUEST_EDGE + READ_ANSWER; cut++) begin
        stopped_clock_trial(TRANSFER_READ_ID, cut, late_restarts[r], (5 * request_trials + 4) % CHANNELS);
        request_trials++;
      end
    end

    // core_clk stopped through an AXI reset, with nothing, a write or a read
    // of ID left in the transfer
    preset_config();
    link = 0;
    for (int ran = 0; ran <= 12; ran += 12) begin
      for (int second = LINK_WRITE; second <= LINK_READ; second++) begin
        stopped_core_trial(LINK_NONE, ran, second, 0, (3 * link + 1) % CHANNELS, link % 2 == 1);
        link++;
      end
    end
    for (int ran = 2; ran <= 4; ran++) begin
      for (int second = LINK_WRITE; second <= LINK_READ; second++) begin
        stopped_core_trial(LINK_WRITE, ran, second, (3 * link + 2) % CHANNELS, (3 * link + 1) % CHANNELS,
                           link % 2 == 1);
        link++;
      end
    end
    for (int ran = 3; ran <= 6; ran++) begin
      for (int second = LINK_WRITE; second <= LINK_READ; second++) begin
        stopped_core_trial(LINK_READ, ran, second, 0, (3 * link + 1) % CHANNELS, link % 2 == 1);
        link++;
      end
    end

    // Transactions presented just before the first axi_clk edge of a core
    // reset
    edge_trials = 0;
    taken_first = 0;
    for (int phase = PHASE_AT_EDGE; phase <= PHASE_AFTER_PROBE; phase++) begin
      for (int kind = EDGE_WRITE; kind <= EDGE_DATA; kind++) begin
        first_edge_trial(kind, phase, (5 * edge_trials + 3) % CHANNELS, at_first_edge);
        edge_trials++;
        taken_first += at_first_edge;
      end
    end

    if (failures == errors_before) begin
      note($sformatf("transfer trials: 8 held responses, %0d stopped-clock trials (%0d with the request up), %0d stopped-core trials and %0d first-edge trials (%0d complete at that edge) as expected",
                     trial + request_trials, request_trials, link, edge_trials, taken_first));
    end
  endtask

  // TS reset in each cycle of a packet and of its transfer to the core. The
  // buffers are filled before the cut packets hold up the TS stream, and a
  // channel gets its test packet and the one after only with room for both.
  task automatic run_resets_ts();
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] malformed;
    int          channel;
    int          earlier_count;
    int          delta;
    int          test_number;
    int          follow_number;
    int          tags [PACKET_BEATS];
    int          tag_test;
    int          tag_follow;
    int          kept;
    model_self_check();
    power_on_reset();
    start_sixteen(1'b1, 1'b0);
    set_requests(REQUEST_EVERY, 4'hF);
    start_pacer(4);
    wait_until_cycle(2500);
    wait_ts_idle();

    // One packet cut after each number of beats, back to back, so each first
    // beat comes in the first TS cycle after the previous reset. A whole
    // packet follows the last one.
    pause_channel(0);
    reg_read(addr_pkt_in(0), count);
    earlier_count = int'(count[15:0]);
    reg_read(ADDR_MALFORMED, malformed);
    for (int beat = 0; beat < PACKET_BEATS; beat++) begin
      tags[beat] = queue_job(0, next_number[0], JOB_PACKET, 0, beat, -1);
      next_number[0]++;
    end
    tag_follow = send_packet(0);
    wait_tag(tag_follow);
    wait_cycles(40);
    for (int beat = 0; beat < PACKET_BEATS; beat++) begin
      if (!ts_job_aborted[tags[beat]] || ts_job_beats[tags[beat]] != beat) begin
        fail($sformatf("TS reset at beat %0d: job aborted %0d after %0d beats", beat, ts_job_aborted[tags[beat]],
                       ts_job_beats[tags[beat]]));
      end
    end
    reg_read(addr_pkt_in(0), count);
    if (int'(count[15:0]) != earlier_count + 1) begin
      fail($sformatf("47 packets cut by TS resets and one whole packet raised PKT_IN by %0d",
                     int'(count[15:0]) - earlier_count));
    end
    reg_expect(ADDR_MALFORMED, malformed, "MALFORMED after packets cut by TS resets");
    pace_hold[0] = 1'b0;
    pace_target = 2;

    // A reset 0 to 7 TS cycles after a packet's last beat, then a whole packet
    kept = 0;
    for (int wait_after = 0; wait_after < 8; wait_after++) begin
      channel = 1 + 2 * wait_after;
      pause_channel(channel);
      reg_read(addr_sts(channel), status);
      while (status[2:0] > 3'd2) begin
        wait_cycles(300);
        reg_read(addr_sts(channel), status);
      end
      earlier_count = sent_epoch[channel];
      test_number = next_number[channel];
      follow_number = test_number + 1;
      next_number[channel] += 2;
      tag_test = queue_job(channel, test_number, JOB_PACKET, 0, -1, wait_after);
      tag_follow = queue_job(channel, follow_number, JOB_PACKET, 0, -1, -1);
      wait_tag(tag_follow);
      wait_cycles(40);
      if (ts_job_aborted[tag_test] || ts_job_beats[tag_test] != PACKET_BEATS) begin
        fail($sformatf("packet before the TS reset %0d cycles after it was not sent whole", wait_after));
      end
      reg_read(addr_pkt_in(channel), count);
      delta = int'(count[15:0]) - earlier_count;
      if (delta == 2) begin
        kept++;
        accepted[channel].push_back(test_number);
        sent_epoch[channel]++;
      end else if (delta != 1) begin
        fail($sformatf("TS reset %0d cycles after the last beat: PKT_IN went up by %0d", wait_after, delta));
      end
      note($sformatf("TS reset %0d cycles after the last beat: the packet was %s", wait_after,
                     (delta == 2) ? "kept" : "dropped"));
      accepted[channel].push_back(follow_number);
      sent_epoch[channel]++;
      pace_hold[channel] = 1'b0;
    end
    reg_expect(ADDR_MALFORMED, malformed, "MALFORMED after TS resets");
    wait_cycles(1000);
    finish_traffic();
    check_all_channels();
    stopped_ts_clock();
  endtask

  // TS edges from the release of a TS reset to ts_ready, seen half a cycle
  // after each edge
  task automatic ts_reset_to_ready(output int edges);
    @(negedge ts_clk);
    #(1.3);
    ts_rst_n = 1'b0;
    #(reset_min);
    ts_rst_n = 1'b1;
    edges = 0;
    do begin
      @(posedge ts_clk);
      edges++;
      @(negedge ts_clk);
    end while (!ts_ready && edges < 200);
  endtask

  task automatic wait_tag_limited(int tag, int limit, output bit done);
    int waited;
    waited = 0;
    while (!ts_job_beats.exists(tag) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    done = ts_job_beats.exists(tag);
  endtask

  // A TS reset starts a flush handshake of the TS FIFO, and a core reset is
  // asserted in each of the TS cycles around its end. ts_clk stops with the
  // core reset and runs again from its release, as the interface allows, so
  // the TS side wakes up holding the state of the old flush. The packet sent
  // in the first TS cycle must then be taken whole and counted as a drop.
  // The trials run in functional mode and in test_mode, where every reset
  // reaches its domain straight from the pin.
  task automatic stopped_ts_clock();
    int      edges;
    int      tag;
    int      channel;
    bit      done;
    string   mode_name;
    realtime longer [2];

    longer = '{0.0, 4.1};
    channel = 0;
    for (int v = 0; v < 3; v++) begin
      test_mode = (v != 0);
      mode_name = test_mode ? "test mode" : "functional mode";
      wait_cycles(20);
      ts_reset_to_ready(edges);
      note($sformatf("%s: ts_ready %0d TS cycles after a TS reset", mode_name, edges));
      wait_cycles(20);
      for (int offset = edges - 3; offset <= edges; offset++) begin
        @(negedge ts_clk);
        #(1.3);
        ts_rst_n = 1'b0;
        #(reset_min);
        ts_rst_n = 1'b1;
        repeat (offset) @(posedge ts_clk);
        #(1.3);
        core_rst_n = 1'b0;
        ts_hold = 1'b1;
        core_reset_bookkeeping();
        #(reset_min + longer[v / 2]);
        core_rst_n = 1'b1;
        ts_hold = 1'b0;
        tag = send_dropped(channel);
        wait_tag_limited(tag, 400, done);
        if (!done) begin
          fail($sformatf("%s: ts_ready low for 400 cycles after a core reset %0d TS cycles after a TS reset",
                         mode_name, offset));
          ts_reset_pulse();
          wait_tag(tag);
        end
        wait_cycles(60);
        expect_counters($sformatf("%s, core reset %0d TS cycles after a TS reset, ts_clk stopped", mode_name,
                                  offset));
        channel = (channel + 1) % CHANNELS;
      end
    end
  endtask

  // Pins driven at random while every domain runs out of reset from an
  // unknown state
  task automatic random_pins(int count);
    request_mode[0] = REQUEST_RANDOM;
    request_mode[1] = REQUEST_RANDOM;
    request_mode[2] = REQUEST_RANDOM;
    request_mode[3] = REQUEST_RANDOM;
    for (int n = 0; n < 4; n++) begin
      request_mask[n] = 4'hF;
    end
    repeat (count) begin
      @(negedge core_clk);
      axi_awvalid = pick(2) == 1;
      axi_awaddr = 12'(pick(4096));
      axi_wvalid = pick(2) == 1;
      axi_wdata = next_random(random_state);
      axi_wstrb = 4'(pick(16));
      axi_bready = pick(2) == 1;
      axi_arvalid = pick(2) == 1;
      axi_araddr = 12'(pick(4096));
      axi_rready = pick(2) == 1;
      ts_valid = pick(2) == 1;
      ts_sop = pick(8) == 0;
      ts_data = next_random(random_state);
      ts_chan = 4'(pick(16));
    end
  endtask

  task automatic pins_idle();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    ts_valid = 1'b0;
    ts_sop = 1'b0;
    set_requests(REQUEST_OFF, 4'h0);
  endtask

  task automatic first_cycle_accesses(int ts_channel, bit ts_enabled);
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    fork
      begin
        axi_read(ADDR_ID, data, response, completed);
        if (!completed || response != RESP_OKAY || data != ID_VALUE) begin
          fail($sformatf("ID read in the first cycle after a reset: %h %b", data, response));
        end
      end
      begin
        if (ts_enabled) begin
          void'(send_packet(ts_channel));
        end else begin
          void'(send_dropped(ts_channel));
        end
      end
    join
  endtask

  // Every reset at its minimum length, together from a random start and then alone
  task automatic run_resets_start();
    int channel [4];
    model_self_check();
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    ts_rst_n = 1'b1;
    random_pins(60);
    #(1.7);
    pins_idle();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    core_reset_bookkeeping();
    #(45.0);
    armed = 1'b1;
    judge_samples = 1'b1;
    #(reset_min - 45.0);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    ts_rst_n = 1'b1;
    set_requests(REQUEST_EVERY, 4'hF);
    first_cycle_accesses(3, 1'b0);
    wait_ts_idle();

    // Traffic on one channel of each quad
    for (int n = 0; n < 4; n++) begin
      channel[n] = 5 * n;
      enable_fresh(channel[n], 1'b1, n);
      void'(send_packet(channel[n]));
    end
    start_pacer(3);
    wait_cycles(REBUILD_CYCLES + 500);
    reg_expect(addr_pkt_drop(3), 32'd1, "PKT_DROP of the packet sent in the first TS cycle");

    // Core reset alone
    for (int n = 0; n < 4; n++) begin
      pace_hold[channel[n]] = 1'b1;
      checkpoint_nulls(channel[n]);
    end
    while (pacer_active) @(posedge core_clk);
    wait_ts_idle();
    wait_cycles(30);
    quiet_moment();
    core_reset_pulse(reset_min);
    first_cycle_accesses(5, 1'b0);
    settle_after_core_reset(1);
    for (int n = 0; n < 4; n++) begin
      enable_fresh(channel[n], 1'b1, 4 - n);
      void'(send_packet(channel[n]));
    end
    wait_cycles(REBUILD_CYCLES + 500);

    // AXI reset alone
    #(1.9);
    axi_reset_pulse(reset_min);
    first_cycle_accesses(channel[2], 1'b1);
    check_all_cfg("CHAN_CFG after an AXI reset");

    // TS reset alone
    for (int n = 0; n < 4; n++) begin
      pace_hold[channel[n]] = 1'b1;
    end
    while (pacer_active) @(posedge core_clk);
    wait_ts_idle();
    wait_cycles(30);
    #(2.1);
    ts_rst_n = 1'b0;
    #(reset_min);
    ts_rst_n = 1'b1;
    first_cycle_accesses(channel[3], 1'b1);
    for (int n = 0; n < 4; n++) begin
      pace_hold[channel[n]] = 1'b0;
    end
    wait_cycles(600);

    // All three together in traffic
    for (int n = 0; n < 4; n++) begin
      checkpoint_nulls(channel[n]);
    end
    stop_pacer();
    wait_ts_idle();
    quiet_moment();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    core_reset_bookkeeping();
    #(reset_min);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    ts_rst_n = 1'b1;
    first_cycle_accesses(channel[1], 1'b0);
    settle_after_core_reset(1);
    for (int n = 0; n < 4; n++) begin
      enable_fresh(channel[n], 1'b0, n);
      void'(send_packet(channel[n]));
    end
    start_pacer(3);
    wait_cycles(REBUILD_CYCLES + 500);
    finish_traffic();
    check_all_channels();
    test_mode_traffic();
  endtask

  // test_mode holds every clock gate open and takes every reset straight
  // from its pin, and the streams must not change: one channel per quad
  // asked in every cycle, all four disabled for 600 cycles, when their gates
  // would otherwise close, and enabled again
  task automatic test_mode_traffic();
    int channel [4];
    test_mode = 1'b1;
    wait_ts_idle();
    wait_cycles(30);
    quiet_moment();
    core_reset_pulse(reset_min);
    settle_after_core_reset(0);
    for (int n = 0; n < 4; n++) begin
      channel[n] = 4 * n + (n + 2) % 4;
      enable_fresh(channel[n], n % 2 == 1, 3 - n);
      void'(send_packet(channel[n]));
      request_mode[n] = REQUEST_EVERY;
      request_mask[n] = 4'(1 << (channel[n] % 4));
    end
    start_pacer(3);
    wait_cycles(REBUILD_CYCLES + 600);
    for (int n = 0; n < 4; n++) begin
      disable_channel(channel[n]);
    end
    wait_cycles(600);
    for (int n = 0; n < 4; n++) begin
      pace_hold[channel[n]] = 1'b0;
      enable_channel(channel[n], n % 2 == 0, n + 1);
      void'(send_packet(channel[n]));
    end
    wait_cycles(REBUILD_CYCLES + 600);
    finish_traffic();
    check_all_channels();
  endtask

  // ------------------------------------------------------------------
  // regs: register map, responses, TS packet rules, sample rules
  // ------------------------------------------------------------------

  task automatic expect_response(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                 logic [1:0] expected, string what);
    logic [31:0] read_data;
    logic [1:0]  response;
    bit          completed;
    if (write) begin
      axi_write(address, data, strobe, response, completed);
    end else begin
      axi_read(address, read_data, response, completed);
    end
    if (!completed || response != expected) begin
      fail($sformatf("%s at %h: response %b, expected %b", what, address, response, expected));
    end
    if (!write && expected == RESP_DECERR && read_data != 32'd0) begin
      fail($sformatf("%s at %h returned data %h", what, address, read_data));
    end
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] read_back;
    logic [1:0]  response;
    logic [1:0]  read_response;
    bit          completed;
    bit          read_completed;
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];
    logic [31:0] held [$];
    longint      enabled_at;
    realtime     write_taken;
    realtime     read_taken;
    int          malformed;
    int          underrun_before;
    int          invalid_before;

    model_self_check();
    power_on_reset();
    set_requests(REQUEST_EVERY, 4'hF);

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_MALFORMED, 32'd0, "MALFORMED");
    for (int c = 0; c < CHANNELS; c++) begin
      reg_expect(addr_cfg(c), 32'd0, "CHAN_CFG reset value");
      reg_expect(addr_sts(c), 32'd0, "CHAN_STS reset value");
      reg_expect(addr_pkt_in(c), 32'd0, "PKT_IN reset value");
      reg_expect(addr_pkt_drop(c), 32'd0, "PKT_DROP reset value");
      reg_expect(addr_pkt_null(c), 32'd0, "PKT_NULL reset value");
      reg_expect(addr_underrun(c), 32'd0, "UNDERRUN reset value");
    end

    // Address bits 1:0 are ignored
    for (int b = 1; b < 4; b++) begin
      reg_expect(ADDR_ID | 12'(b), ID_VALUE, "ID at an unaligned address");
    end

    // Unmapped addresses
    unmapped = '{12'h004, 12'h008, 12'h00C, 12'h014, 12'h020, 12'h0FC, 12'h140, 12'h17C, 12'h1FC, 12'h240,
                 12'h2FC, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[k]) begin
      expect_response(1'b0, unmapped[k], 32'd0, 4'hF, RESP_DECERR, "read of an unmapped address");
      expect_response(1'b1, unmapped[k], 32'hFFFFFFFF, 4'hF, RESP_DECERR, "write to an unmapped address");
    end
    check_all_cfg("CHAN_CFG after writes to unmapped addresses");

    // Read-only registers
    read_only = '{ADDR_ID, ADDR_MALFORMED, addr_sts(3), addr_pkt_in(3), addr_pkt_drop(3), addr_pkt_null(3),
                  addr_underrun(3)};
    held.delete();
    foreach (read_only[k]) begin
      reg_read(read_only[k], data);
      held.push_back(data);
      expect_response(1'b1, read_only[k], 32'hFFFFFFFF, 4'hF, RESP_SLVERR, "write to a read-only register");
    end
    foreach (read_only[k]) begin
      reg_expect(read_only[k], held[k], "read-only register after a write");
    end
    check_all_cfg("CHAN_CFG after writes to read-only registers");

    // Fields, unlisted bits, reserved codes and strobes of CHAN_CFG
    reg_write(addr_cfg(4), 32'hFFFFFFE0 | cfg_value(1'b0, 1'b1, 3));
    cfg_shadow[4] = cfg_value(1'b0, 1'b1, 3);
    reg_expect(addr_cfg(4), cfg_shadow[4], "CHAN_CFG unlisted bits");
    for (int code = 5; code < 8; code++) begin
      expect_response(1'b1, addr_cfg(4), cfg_value(1'b0, 1'b0, code), 4'hF, RESP_SLVERR, "reserved depth code");
      reg_expect(addr_cfg(4), cfg_shadow[4], "CHAN_CFG after a reserved depth code");
    end
    expect_response(1'b1, addr_cfg(4), cfg_value(1'b0, 1'b0, 2), 4'b1110, RESP_OKAY, "write without byte 0");
    reg_expect(addr_cfg(4), cfg_shadow[4], "CHAN_CFG after a write without byte 0");
    expect_response(1'b1, addr_cfg(4), cfg_value(1'b0, 1'b0, 5), 4'b1110, RESP_OKAY,
                    "reserved code in a byte that is not written");
    reg_expect(addr_cfg(4), cfg_shadow[4], "CHAN_CFG after a reserved code in a byte not written");
    expect_response(1'b1, addr_cfg(4), 32'hABCDEF00 | cfg_value(1'b0, 1'b0, 2), 4'b0001, RESP_OKAY,
                    "write of byte 0");
    cfg_shadow[4] = cfg_value(1'b0, 1'b0, 2);
    reg_expect(addr_cfg(4), cfg_shadow[4], "CHAN_CFG after a write of byte 0");
    expect_response(1'b1, addr_cfg(4), cfg_value(1'b0, 1'b1, 4), 4'b0000, RESP_OKAY, "write with no strobe");
    reg_expect(addr_cfg(4), cfg_shadow[4], "CHAN_CFG after a write with no strobe");
    reg_write(addr_cfg(4) | 12'd3, cfg_value(1'b0, 1'b1, 1));
    cfg_shadow[4] = cfg_value(1'b0, 1'b1, 1);
    reg_expect(addr_cfg(4), cfg_shadow[4], "CHAN_CFG written at an unaligned address");
    check_all_cfg("CHAN_CFG after the field tests");

    // Responses held while the master is not ready
    bready_stall = 5;
    reg_write(addr_cfg(6), cfg_value(1'b0, 1'b1, 2));
    bready_stall = 0;
    cfg_shadow[6] = cfg_value(1'b0, 1'b1, 2);
    rready_stall = 5;
    reg_expect(addr_cfg(6), cfg_shadow[6], "CHAN_CFG read with rready held low");
    rready_stall = 0;

    // A read and a write of one register presented in the same cycle. When
    // both are taken at one edge the read must see the write.
    reg_write(addr_cfg(7), cfg_value(1'b0, 1'b0, 1));
    value = cfg_value(1'b0, 1'b1, 4);
    wait_cycles(8);
    @(posedge axi_clk);
    fork
      begin
        axi_write(addr_cfg(7), value, 4'hF, response, completed);
        write_taken = last_write_accept;
      end
      begin
        axi_read(addr_cfg(7), read_back, read_response, read_completed);
        read_taken = last_read_accept;
      end
    join
    cfg_shadow[7] = value;
    if (!completed || response != RESP_OKAY || !read_completed || read_response != RESP_OKAY) begin
      fail("read and write in one cycle were not both answered OKAY");
    end else if (write_taken == read_taken && read_back != value) begin
      fail($sformatf("read taken with a write returned %h, the new value is %h", read_back, value));
    end else if (write_taken != read_taken) begin
      note($sformatf("read and write presented together were taken at %0t and %0t", read_taken, write_taken));
      if (read_back != value && read_back != cfg_value(1'b0, 1'b0, 1)) begin
        fail($sformatf("read beside a write returned %h", read_back));
      end
    end

    // Packets for a disabled channel
    void'(send_dropped(1));
    void'(send_dropped(1));
    wait_ts_idle();
    wait_cycles(40);
    reg_expect(addr_pkt_drop(1), 32'd2, "PKT_DROP of a disabled channel");
    reg_expect(addr_pkt_in(1), 32'd0, "PKT_IN of a disabled channel");

    // Malformed and mis-sized packets while channel 1 rebuilds
    enable_channel(1, 1'b1, 0);
    enabled_at = cycle;
    malformed = 0;
    void'(queue_job(1, next_number[1], JOB_BAD_SYNC, 0, -1, -1));
    next_number[1]++;
    malformed++;
    void'(queue_job(1, next_number[1], JOB_SHORT, 20, -1, -1));
    next_number[1]++;
    malformed++;
    void'(send_packet(1));
    void'(queue_job(1, next_number[1], JOB_HEADLESS, 5, -1, -1));
    next_number[1]++;
    malformed++;
    void'(queue_job(1, next_number[1], JOB_LONG, 3, -1, -1));
    accepted[1].push_back(next_number[1]);
    next_number[1]++;
    sent_epoch[1]++;
    malformed++;
    wait_ts_idle();
    ts_bubble_percent = 30;
    void'(send_packet(1));
    void'(send_packet(1));
    wait_ts_idle();
    ts_bubble_percent = 0;
    wait_cycles(40);
    reg_expect(ADDR_MALFORMED, 32'(malformed), "MALFORMED");
    reg_expect(addr_pkt_in(1), 32'd4, "PKT_IN after the malformed packets");
    reg_expect(addr_pkt_drop(1), 32'd2, "PKT_DROP after the malformed packets");

    // A packet for a full channel
    void'(send_dropped(1));
    wait_ts_idle();
    wait_cycles(40);
    reg_expect(addr_pkt_drop(1), 32'd3, "PKT_DROP of a full channel");
    reg_expect(addr_sts(1), 32'h104, "CHAN_STS of a full channel in rebuild");
    if (cycle > enabled_at + REBUILD_CYCLES - 200) begin
      fail("the full-channel test ran past the rebuild");
    end

    // Requests during the rebuild are not underruns
    wait_until_cycle(enabled_at + REBUILD_CYCLES - REBUILD_SLACK - 20);
    reg_expect(addr_underrun(1), 32'd0, "UNDERRUN after requests during a rebuild");
    expect_status(1, 1'b1, 1'b0, "at the end of its rebuild");
    wait_until_cycle(enabled_at + REBUILD_CYCLES + REBUILD_SLACK);
    expect_status(1, 1'b0, 1'b1, "after its rebuild");

    // Underruns: one channel asked for every cycle runs its FIFO empty
    wait_cycles(300);
    request_mode[0] = REQUEST_OFF;
    wait_cycles(10);
    reg_read(addr_underrun(1), data);
    underrun_before = int'(data[15:0]);
    invalid_before = invalid_answers[1];
    request_mode[0] = REQUEST_EVERY;
    request_mask[0] = 4'b0010;
    wait_cycles(400);
    request_mode[0] = REQUEST_OFF;
    wait_cycles(10);
    reg_read(addr_underrun(1), data);
    note($sformatf("channel 1: %0d invalid answers, UNDERRUN went up by %0d", invalid_answers[1] - invalid_before,
                   int'(data[15:0]) - underrun_before));
    if (int'(data[15:0]) - underrun_before != invalid_answers[1] - invalid_before) begin
      fail($sformatf("UNDERRUN counted %0d, the combiner saw %0d invalid answers", int'(data[15:0]) - underrun_before,
                     invalid_answers[1] - invalid_before));
    end
    if (invalid_answers[1] == invalid_before) begin
      note("no underrun was provoked");
    end
    request_mode[0] = REQUEST_EVERY;
    request_mask[0] = 4'hF;

    // Disabling discards the buffered packets
    disable_channel(1);
    wait_cycles(20);
    reg_expect(addr_sts(1), 32'd0, "CHAN_STS after a disable");
    wait_cycles(100);
    reg_expect(addr_underrun(0), 32'd0, "UNDERRUN of a disabled channel");

    finish_traffic();
    check_all_channels();
  endtask
