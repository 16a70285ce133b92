// Self-checking top-level testbench of the modulator bank
module qam_bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import qam_tb_pkg::*;
  import qam_model_pkg::*;

  // Request patterns of the combiner
  localparam int REQUEST_OFF = 0;
  localparam int REQUEST_EVERY = 1;
  localparam int REQUEST_PACED = 2;
  localparam int REQUEST_RANDOM = 3;

  // TS job kinds
  localparam int JOB_PACKET = 0;
  localparam int JOB_BAD_SYNC = 1;
  localparam int JOB_SHORT = 2;
  localparam int JOB_HEADLESS = 3;
  localparam int JOB_LONG = 4;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int REBUILD_CYCLES = 1024;

  // Rebuild windows are checked with this margin for the clock crossing and
  // the configuration capture
  localparam int REBUILD_SLACK = 40;

  // Pins
  logic        core_clk;
  logic        core_rst_n;
  logic        axi_clk;
  logic        axi_rst_n;
  logic        ts_clk;
  logic        ts_rst_n;

  logic        ts_valid;
  logic        ts_ready;
  logic [31:0] ts_data;
  logic [3:0]  ts_chan;
  logic        ts_sop;

  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic [3:0]  smp_req;
  logic [1:0]  smp_chan [4];
  logic [3:0]  smp_valid;
  logic [15:0] smp_i [4];
  logic [15:0] smp_q [4];

  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  qam_bank dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .ts_clk      (ts_clk),
    .ts_rst_n    (ts_rst_n),
    .ts_valid    (ts_valid),
    .ts_ready    (ts_ready),
    .ts_data     (ts_data),
    .ts_chan     (ts_chan),
    .ts_sop      (ts_sop),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .smp0_req    (smp_req[0]),
    .smp0_chan   (smp_chan[0]),
    .smp0_valid  (smp_valid[0]),
    .smp0_i      (smp_i[0]),
    .smp0_q      (smp_q[0]),
    .smp1_req    (smp_req[1]),
    .smp1_chan   (smp_chan[1]),
    .smp1_valid  (smp_valid[1]),
    .smp1_i      (smp_i[1]),
    .smp1_q      (smp_q[1]),
    .smp2_req    (smp_req[2]),
    .smp2_chan   (smp_chan[2]),
    .smp2_valid  (smp_valid[2]),
    .smp2_i      (smp_i[2]),
    .smp2_q      (smp_q[2]),
    .smp3_req    (smp_req[3]),
    .smp3_chan   (smp_chan[3]),
    .smp3_valid  (smp_valid[3]),
    .smp3_i      (smp_i[3]),
    .smp3_q      (smp_q[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Pin rules, sampled half a nanosecond after the bench drives its inputs
  logic armed;
  logic core_check;
  logic axi_check;
  logic ts_check;

  initial begin : check_clocks
    core_check = 1'b0;
    axi_check = 1'b0;
    ts_check = 1'b0;
  end

  always @(negedge core_clk) begin
    #(0.5);
    core_check = 1'b1;
    #(1.0);
    core_check = 1'b0;
  end

  always @(posedge axi_probe) begin
    #(0.5);
    axi_check = 1'b1;
    #(1.0);
    axi_check = 1'b0;
  end

  always @(negedge ts_clk) begin
    #(0.5);
    ts_check = 1'b1;
    #(1.0);
    ts_check = 1'b0;
  end

  qam_port_rules u_rules (
    .core_check  (core_check),
    .axi_check   (axi_check),
    .ts_check    (ts_check),
    .axi_clk     (axi_clk),
    .core_rst_n  (core_rst_n),
    .axi_rst_n   (axi_rst_n),
    .ts_rst_n    (ts_rst_n),
    .armed       (armed),
    .ts_ready    (ts_ready),
    .axi_awready (axi_awready),
    .axi_wready  (axi_wready),
    .axi_arready (axi_arready),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .smp_req     (smp_req),
    .smp_valid   (smp_valid),
    .smp_i       ({smp_i[3], smp_i[2], smp_i[1], smp_i[0]}),
    .smp_q       ({smp_q[3], smp_q[2], smp_q[1], smp_q[0]})
  );

  // Coefficient tables of the Coding chapter, from the generated ROM
  logic signed [11:0] rom_coeff [2][4][qam_model_pkg::TAPS];

  for (genvar r = 0; r < 2; r++) begin : rolloff
    for (genvar p = 0; p < 4; p++) begin : phase
      srrc_coeff_rom u_table (
        .rolloff_012 (r == 1),
        .phase       (2'(p)),
        .coeff       (rom_coeff[r][p])
      );
    end
  end

  task automatic load_coefficients();
    for (int r = 0; r < 2; r++) begin
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < qam_model_pkg::TAPS; k++) begin
          qam_model_pkg::coefficients[r][p][k] = int'(rom_coeff[r][p][k]);
        end
      end
    end
  endtask

  // Run state
  string       test_name;
  string       case_name;
  real         period_ns;
  realtime     reset_min;
  int          failures;
  longint      cycle;
  logic [31:0] random_state;

  function automatic void fail(string text);
    failures++;
    if (failures <= 40) begin
      $display("ERROR %s (cycle %0d, %0t)", text, cycle, $time);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE %s (cycle %0d)", text, cycle);
  endfunction

  function automatic int pick(int range);
    logic [31:0] value;
    value = next_random(random_state);
    return int'(value % 32'(range));
  endfunction

  // Clocks
  // The bench drives and samples every port half a cycle away from its clock
  // edge, because Verilator lets processes woken by an edge see that edge's
  // register updates. axi_probe rises at the core falling edge before each
  // axi_clk rising edge.
  logic   axi_probe;
  longint core_edges;

  // axi_stopped holds axi_clk low from the next core rising edge on. The
  // clock rises again at core edge axi_restart_edge, so its rising edges
  // stay on core rising edges, and no probe comes while it is stopped.
  bit     axi_stopped;
  longint axi_restart_edge;

  // core_stopped does the same to core_clk, while axi_clk runs on. The core
  // edges are still counted while it is stopped.
  bit     core_stopped;
  longint core_restart_edge;

  initial begin : core_clocks
    realtime half;
    core_clk = 1'b0;
    axi_clk = 1'b0;
    axi_probe = 1'b0;
    core_edges = 0;
    axi_stopped = 1'b0;
    axi_restart_edge = 0;
    core_stopped = 1'b0;
    core_restart_edge = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 9.708;
    end
    reset_min = $ceil(32.0 * period_ns);
    half = period_ns / 2.0;
    forever begin
      #(half);
      core_edges++;
      if (core_stopped && core_edges < core_restart_edge) begin
        core_clk = 1'b0;
      end else begin
        core_stopped = 1'b0;
        core_clk = 1'b1;
      end
      if (axi_stopped && core_edges < axi_restart_edge) begin
        axi_clk = 1'b0;
      end else begin
        axi_stopped = 1'b0;
        axi_clk = ~axi_clk;
      end
      axi_probe = 1'b0;
      #(half);
      core_clk = 1'b0;
      if (axi_stopped && core_edges + 1 < axi_restart_edge) begin
        axi_probe = 1'b0;
      end else begin
        axi_probe = ~axi_clk;
      end
    end
  end

  // TS clock, asynchronous. ts_hold stops it low from its next tick on.
  realtime ts_half;
  bit      ts_hold;

  initial begin : ts_clock
    ts_clk = 1'b0;
    ts_half = 8.0;
    ts_hold = 1'b0;
    #(3.217);
    forever begin
      #(ts_half);
      if (ts_hold) begin
        ts_clk = 1'b0;
      end else begin
        ts_clk = ~ts_clk;
      end
    end
  end

  // ------------------------------------------------------------------
  // Combiner model: requests and five-edge sampling
  // ------------------------------------------------------------------

  int          request_mode [4];
  logic [3:0]  request_mask [4];
  int          request_next [4];
  int          request_favour [4];
  bit          favour_turn [4];
  logic        past_req [4][8];
  logic [1:0]  past_chan [4][8];
  longint      past_cycle [4][8];
  bit          judge_samples;

  logic [31:0] samples [CHANNELS][$];
  int          valid_answers [CHANNELS];
  int          invalid_answers [CHANNELS];
  longint      invalid_from [CHANNELS];
  longint      invalid_until [CHANNELS];
  longint      allow_edge [CHANNELS];
  bit          window_open;
  int          window_valid [4];
  int          window_cycles;

  // Counter predictions since the last core reset. An invalid answer counts
  // as an underrun only while count_underruns is set, which the runs do only
  // where the channel is surely live.
  bit          count_underruns [CHANNELS];
  int          underrun_expected [CHANNELS];
  int          null_expected [CHANNELS];
  int          malformed_expected;

  always @(negedge core_clk) begin : combiner
    int        slot;
    int        back;
    int        channel;
    int        local_channel;
    logic      request;

    cycle = cycle + 1;
    slot = int'(cycle % 8);
    back = int'((cycle + 4) % 8);
    if (window_open) begin
      window_cycles++;
    end

    for (int n = 0; n < 4; n++) begin

      // Answer to the request driven four falling edges ago
      if (judge_samples) begin
        channel = 4 * n + int'(past_chan[n][back]);
        if (!smp_valid[n]) begin
          if (smp_i[n] != 16'd0 || smp_q[n] != 16'd0) begin
            fail($sformatf("port %0d valid low with sample %h %h", n, smp_i[n], smp_q[n]));
          end
          if (past_req[n][back]) begin
            invalid_answers[channel]++;
            if (count_underruns[channel]) begin
              underrun_expected[channel]++;
            end
          end
        end else if (!past_req[n][back]) begin
          fail($sformatf("port %0d valid answer without a request", n));
        end else if (past_cycle[n][back] >= invalid_from[channel] && past_cycle[n][back] <= invalid_until[channel]
                     && cycle > allow_edge[channel]) begin
          fail($sformatf("channel %0d answered valid while disabled, rebuilding or in reset", channel));
        end else begin
          samples[channel].push_back({smp_i[n], smp_q[n]});
          valid_answers[channel]++;
          if (window_open) begin
            window_valid[n]++;
          end
        end
      end

      // Next request
      request = 1'b0;
      local_channel = 0;
      case (request_mode[n])
        REQUEST_EVERY: request = 1'b1;
        REQUEST_PACED: request = (cycle % 6) != 5;
        REQUEST_RANDOM: request = pick(2) == 1;
        default: request = 1'b0;
      endcase
      if (request_mask[n] == 4'd0) begin
        request = 1'b0;
      end
      // A favoured channel takes every other request
      if (request && request_favour[n] >= 0 && favour_turn[n]) begin
        local_channel = request_favour[n];
        favour_turn[n] = 1'b0;
      end else if (request) begin
        for (int k = 0; k < 4; k++) begin
          local_channel = (request_next[n] + k) % 4;
          if (request_mask[n][local_channel] && local_channel != request_favour[n]) begin
            break;
          end
        end
        request_next[n] = (local_channel + 1) % 4;
        favour_turn[n] = 1'b1;
      end
      past_req[n][slot] = request;
      past_chan[n][slot] = 2'(local_channel);
      past_cycle[n][slot] = cycle;
      smp_req[n] = request;
      smp_chan[n] = 2'(local_channel);
    end
  end

  // Every channel answers invalid from the first edge after a core reset
  // until it is enabled again
  always @(negedge core_rst_n) begin : core_reset_watch
    for (int c = 0; c < CHANNELS; c++) begin
      invalid_from[c] = 0;
      invalid_until[c] = NEVER;
      allow_edge[c] = cycle + 1;
    end
  end

  // A core reset reaches the AXI readies at the first axi_clk edge after it
  // asserts, so a handshake can still complete there. An edge at the moment
  // of the assertion counts as before it.
  realtime core_reset_fall;
  realtime core_reset_edge;

  initial begin : core_reset_edges
    core_reset_fall = 0.0;
    core_reset_edge = 0.0;
  end

  always @(negedge core_rst_n) begin
    core_reset_fall = $realtime;
    core_reset_edge = -1.0;
  end

  always @(posedge axi_clk) begin
    if (core_reset_edge < 0.0 && $realtime > core_reset_fall) begin
      core_reset_edge = $realtime;
    end
  end

  function automatic bit at_core_reset_edge(realtime moment);
    return core_reset_edge >= 0.0 && moment > core_reset_edge - 0.25 * period_ns
           && moment < core_reset_edge + 0.25 * period_ns;
  endfunction

  task automatic set_requests(int mode, logic [3:0] mask);
    for (int n = 0; n < 4; n++) begin
      request_mode[n] = mode;
      request_mask[n] = mask;
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(posedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // AXI4-Lite master
  // ------------------------------------------------------------------

  // First-come locks on the write and read channels, so the pacer's steady
  // polling cannot starve the run's own accesses
  int          write_ticket;
  int          write_serving;
  int          read_ticket;
  int          read_serving;
  int          bready_stall;
  int          rready_stall;
  // Handshake and response times of the last transaction
  realtime     last_write_accept;
  realtime     last_read_accept;
  realtime     last_address_accept;
  realtime     last_write_answer;
  realtime     last_read_answer;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int waited;
    int stall;
    int ticket;
    ticket = write_ticket;
    write_ticket++;
    while (write_serving != ticket) @(posedge axi_probe);
    @(posedge axi_probe);
    while (!axi_rst_n) @(posedge axi_probe);
    address_done = 1'b0;
    data_done = 1'b0;
    completed = 1'b0;
    response = 2'b00;
    waited = 0;
    stall = bready_stall;
    last_write_accept = -1.0;
    last_address_accept = -1.0;
    last_write_answer = -1.0;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_bready = (stall == 0);
    forever begin

      // What the coming edge will see
      if (!axi_rst_n) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b1;
        break;
      end
      if (axi_bvalid && last_write_answer < 0.0) begin
        last_write_answer = $realtime;
      end
      if (axi_bvalid && axi_bready) begin
        if (!(address_done && data_done)) begin
          fail("write response before its address and data were accepted");
        end
        response = axi_bresp;
        completed = 1'b1;
        break;
      end
      address_taken = axi_awvalid && axi_awready;
      data_taken = axi_wvalid && axi_wready;
      if (axi_bvalid && stall > 0) begin
        stall--;
      end
      if (address_taken) begin
        last_address_accept = $realtime;
      end
      if ((address_taken || address_done) && (data_taken || data_done) && last_write_accept < 0.0) begin
        last_write_accept = $realtime;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("AXI write to %h never answered", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        break;
      end

      // After that edge
      @(posedge axi_probe);
      if (address_taken) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      axi_bready = (stall == 0);
    end
    axi_bready = 1'b1;
    write_serving++;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit completed);
    bit address_done;
    bit address_taken;
    int waited;
    int stall;
    int ticket;
    ticket = read_ticket;
    read_ticket++;
    while (read_serving != ticket) @(posedge axi_probe);
    @(posedge axi_probe);
    while (!axi_rst_n) @(posedge axi_probe);
    address_done = 1'b0;
    completed = 1'b0;
    response = 2'b00;
    data = 32'd0;
    waited = 0;
    stall = rready_stall;
    last_read_accept = -1.0;
    last_read_answer = -1.0;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = (stall == 0);
    forever begin
      if (!axi_rst_n) begin
        axi_arvalid = 1'b0;
        axi_rready = 1'b1;
        break;
      end
      if (axi_rvalid && last_read_answer < 0.0) begin
        last_read_answer = $realtime;
      end
      if (axi_rvalid && axi_rready) begin
        if (!address_done) begin
          fail("read response before its address was accepted");
        end
        data = axi_rdata;
        response = axi_rresp;
        completed = 1'b1;
        break;
      end
      address_taken = axi_arvalid && axi_arready;
      if (address_taken) begin
        last_read_accept = $realtime;
      end
      if (axi_rvalid && stall > 0) begin
        stall--;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("AXI read of %h never answered", address));
        axi_arvalid = 1'b0;
        break;
      end
      @(posedge axi_probe);
      if (address_taken) begin
        address_done = 1'b1;
        axi_arvalid = 1'b0;
      end
      axi_rready = (stall == 0);
    end
    axi_rready = 1'b1;
    read_serving++;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit         completed;
    axi_write(address, data, 4'hF, response, completed);
    if (!completed) begin
      fail($sformatf("write to %h got no response", address));
    end else if (response != RESP_OKAY) begin
      fail($sformatf("write to %h answered %b", address, response));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         completed;
    axi_read(address, data, response, completed);
    if (!completed) begin
      fail($sformatf("read of %h got no response", address));
    end else if (response != RESP_OKAY) begin
      fail($sformatf("read of %h answered %b", address, response));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s at %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  // ------------------------------------------------------------------
  // TS source
  // ------------------------------------------------------------------

  typedef struct {
    int channel;
    int number;
    int kind;
    int extra;
    int tag;
    int reset_at_beat;
    int reset_after_end;
  } ts_job_t;

  ts_job_t     ts_jobs [$];
  int          ts_next_tag;
  bit          ts_busy;
  int          ts_current_tag;
  int          ts_current_channel;
  int          ts_current_beats;
  int          ts_bubble_percent;
  int          ts_job_beats [int];
  bit          ts_job_aborted [int];
  int          ts_offered;
  int          ts_stalled;
  int          ts_longest_stall;

  function automatic logic [7:0] job_byte(ts_job_t job, int j);
    logic [31:0] filler;
    if (j == 0 && job.kind == JOB_BAD_SYNC) begin
      return 8'hB8;
    end
    if (j < PACKET_BYTES) begin
      return packet_byte(job.channel, job.number, j);
    end
    filler = mix(32'(j) ^ 32'hC0FFEE00);
    return filler[7:0];
  endfunction

  task automatic ts_reset_pulse();
    #(1.3);
    ts_rst_n = 1'b0;
    #(reset_min);
    ts_rst_n = 1'b1;
  endtask

  task automatic ts_present(ts_job_t job, int beat);
    ts_valid = 1'b1;
    ts_sop = (beat == 0) && (job.kind != JOB_HEADLESS);
    ts_chan = 4'(job.channel);
    ts_data = {job_byte(job, 4 * beat), job_byte(job, 4 * beat + 1), job_byte(job, 4 * beat + 2),
               job_byte(job, 4 * beat + 3)};
  endtask

  // One job, until its last beat is taken or a TS reset cuts it
  task automatic ts_send(ts_job_t job);
    int  beats;
    int  beat;
    int  stall;
    bit  aborted;
    bit  taken;
    case (job.kind)
      JOB_SHORT: beats = job.extra;
      JOB_HEADLESS: beats = job.extra;
      JOB_LONG: beats = PACKET_BEATS + job.extra;
      default: beats = PACKET_BEATS;
    endcase
    beat = 0;
    aborted = 1'b0;
    stall = 0;
    ts_current_beats = 0;
    ts_present(job, beat);
    forever begin
      if (job.reset_at_beat == beat) begin
        ts_reset_pulse();
        aborted = 1'b1;
        break;
      end
      if (!ts_rst_n) begin
        aborted = 1'b1;
        break;
      end
      taken = ts_ready;
      ts_offered++;
      if (!taken) begin
        ts_stalled++;
        stall++;
        if (stall > ts_longest_stall) begin
          ts_longest_stall = stall;
        end
      end
      @(negedge ts_clk);
      if (taken) begin
        stall = 0;
        beat++;
        ts_current_beats = beat;
        if (beat == beats) begin
          break;
        end
        if (ts_bubble_percent > 0 && pick(100) < ts_bubble_percent) begin
          ts_valid = 1'b0;
          @(negedge ts_clk);
        end
        ts_present(job, beat);
      end
    end
    ts_valid = 1'b0;
    ts_sop = 1'b0;
    if (!aborted && job.reset_after_end >= 0) begin
      repeat (job.reset_after_end) @(negedge ts_clk);
      ts_reset_pulse();
    end
    ts_job_beats[job.tag] = beat;
    ts_job_aborted[job.tag] = aborted;
  endtask

  initial begin : ts_source
    ts_job_t job;
    ts_valid = 1'b0;
    ts_sop = 1'b0;
    ts_data = 32'd0;
    ts_chan = 4'd0;
    forever begin
      @(negedge ts_clk);
      if (ts_jobs.size() != 0 && ts_rst_n) begin
        job = ts_jobs.pop_front();
        ts_busy = 1'b1;
        ts_current_tag = job.tag;
        ts_current_channel = job.channel;
        ts_send(job);
        ts_busy = 1'b0;
      end
    end
  end

  function automatic int queue_job(int channel, int number, int kind, int extra, int reset_at_beat,
                                   int reset_after_end);
    ts_job_t job;
    job.channel = channel;
    job.number = number;
    job.kind = kind;
    job.extra = extra;
    job.tag = ts_next_tag;
    job.reset_at_beat = reset_at_beat;
    job.reset_after_end = reset_after_end;
    ts_next_tag++;
    ts_jobs.push_back(job);
    return job.tag;
  endfunction

  task automatic wait_ts_idle();
    while (ts_jobs.size() != 0 || ts_busy) @(posedge ts_clk);
    repeat (4) @(posedge ts_clk);
  endtask

  task automatic wait_tag(int tag);
    while (!ts_job_beats.exists(tag)) @(posedge ts_clk);
  endtask

  // ------------------------------------------------------------------
  // Channel bookkeeping: accepted packets and stream segments
  // ------------------------------------------------------------------

  typedef struct {
    int     first_sample;
    bit     qam256;
    int     depth;
    int     first_packet;
    int     null_base;
    int     null_last;
    longint opened_at;
    longint closed_at;
  } segment_t;

  segment_t    segments [CHANNELS][$];
  int          segments_checked [CHANNELS];
  int          accepted [CHANNELS][$];
  int          next_number [CHANNELS];
  int          sent_epoch [CHANNELS];
  int          expected_drops [CHANNELS];
  logic [31:0] cfg_shadow [CHANNELS];
  bit          pace_on [CHANNELS];
  bit          pace_hold [CHANNELS];
  int          pace_target;
  bit          pacer_run;
  bit          pacer_active;

  // A normal packet that the channel must accept
  function automatic int send_packet(int channel);
    int tag;
    tag = queue_job(channel, next_number[channel], JOB_PACKET, 0, -1, -1);
    accepted[channel].push_back(next_number[channel]);
    next_number[channel]++;
    sent_epoch[channel]++;
    return tag;
  endfunction

  // A normal packet for a disabled or full channel
  function automatic int send_dropped(int channel);
    int tag;
    tag = queue_job(channel, next_number[channel], JOB_PACKET, 0, -1, -1);
    next_number[channel]++;
    expected_drops[channel]++;
    return tag;
  endfunction

  function automatic void close_segment(int channel);
    int last;
    last = segments[channel].size() - 1;
    if (last >= 0 && segments[channel][last].closed_at < 0) begin
      segments[channel][last].closed_at = cycle;
    end
  endfunction

  function automatic void open_segment(int channel, bit qam256, int depth, int first_packet, int null_base);
    segment_t segment;
    close_segment(channel);
    segment.opened_at = cycle;
    segment.closed_at = -1;
    segment.first_sample = samples[channel].size();
    segment.qam256 = qam256;
    segment.depth = depth;
    segment.first_packet = first_packet;
    segment.null_base = null_base;
    segment.null_last = null_base;
    segments[channel].push_back(segment);
  endfunction

  // Null count of the open segment, read once its leading nulls are over
  task automatic checkpoint_nulls(int channel);
    logic [31:0] data;
    int last;
    if (segments[channel].size() == 0) begin
      return;
    end
    reg_read(addr_pkt_null(channel), data);
    last = segments[channel].size() - 1;
    segments[channel][last].null_last = int'(data[15:0]);
  endtask

  // Enable with the channel's TS held, so its new stream starts with the
  // next accepted packet
  task automatic enable_channel(int channel, bit qam256, int depth);
    logic [31:0] nulls;
    reg_read(addr_pkt_null(channel), nulls);
    cfg_shadow[channel] = cfg_value(1'b1, qam256, depth);
    open_segment(channel, qam256, depth, accepted[channel].size(), int'(nulls[15:0]));
    reg_write(addr_cfg(channel), cfg_shadow[channel]);
    invalid_until[channel] = cycle + REBUILD_CYCLES - REBUILD_SLACK;
    pace_on[channel] = 1'b1;
  endtask

  // Enable after a core reset, with every counter at zero
  task automatic enable_fresh(int channel, bit qam256, int depth);
    cfg_shadow[channel] = cfg_value(1'b1, qam256, depth);
    open_segment(channel, qam256, depth, accepted[channel].size(), 0);
    reg_write(addr_cfg(channel), cfg_shadow[channel]);
    invalid_until[channel] = cycle + REBUILD_CYCLES - REBUILD_SLACK;
    pace_on[channel] = 1'b1;
  endtask

  // Hold a channel's TS and wait until every packet sent to it is counted
  task automatic pause_channel(int channel);
    logic [31:0] count;
    int tries;
    pace_hold[channel] = 1'b1;
    while (pacer_active) @(posedge core_clk);
    wait_ts_idle();
    tries = 0;
    reg_read(addr_pkt_in(channel), count);
    while (int'(count[15:0]) != sent_epoch[channel] && tries < 50) begin
      wait_cycles(20);
      reg_read(addr_pkt_in(channel), count);
      tries++;
    end
    if (int'(count[15:0]) != sent_epoch[channel]) begin
      fail($sformatf("channel %0d PKT_IN %0d, %0d packets were sent", channel, count[15:0], sent_epoch[channel]));
    end
  endtask

  task automatic disable_channel(int channel);
    pause_channel(channel);
    checkpoint_nulls(channel);
    cfg_shadow[channel] = cfg_shadow[channel] & ~32'd1;
    reg_write(addr_cfg(channel), cfg_shadow[channel]);
    close_segment(channel);
    invalid_from[channel] = cycle + 1;
    invalid_until[channel] = NEVER;
    allow_edge[channel] = 0;
    pace_on[channel] = 1'b0;
  endtask

  // Core reset clears every counter and configuration
  function automatic void core_reset_bookkeeping();
    for (int c = 0; c < CHANNELS; c++) begin
      close_segment(c);
      sent_epoch[c] = 0;
      expected_drops[c] = 0;
      cfg_shadow[c] = 32'd0;
      pace_on[c] = 1'b0;
      pace_hold[c] = 1'b0;
      count_underruns[c] = 1'b0;
      underrun_expected[c] = 0;
      null_expected[c] = 0;
    end
    malformed_expected = 0;
  endfunction

  // Packets still waiting on TS at a core reset arrive whole afterwards, for
  // disabled channels, so each is dropped and counted. One that the reset
  // cut after its first beat is not counted at all.
  function automatic void predict_queued_drops();
    foreach (ts_jobs[k]) begin
      expected_drops[ts_jobs[k].channel]++;
    end
    if (ts_busy && ts_current_beats == 0) begin
      expected_drops[ts_current_channel]++;
    end
  endfunction

  // One pass over the paced channels, sending one packet to each that has
  // fewer than pace_target buffered or in flight. One per pass keeps the TS
  // stream shared out fairly while the buffers fill.
  task automatic pace_sweep();
    logic [31:0] count;
    logic [31:0] status;
    logic [1:0]  response;
    bit          completed;
    int          outstanding;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!pace_on[c] || pace_hold[c]) begin
        continue;
      end
      pacer_active = 1'b1;
      axi_read(addr_pkt_in(c), count, response, completed);
      if (completed && response == RESP_OKAY && pace_on[c] && !pace_hold[c]) begin
        axi_read(addr_sts(c), status, response, completed);
        if (completed && response == RESP_OKAY && status[8] && status[9]) begin
          fail($sformatf("channel %0d CHAN_STS %h is rebuilding and live at once", c, status));
        end
        if (completed && response == RESP_OKAY && pace_on[c] && !pace_hold[c]) begin
          outstanding = int'(status[2:0]) + sent_epoch[c] - int'(count[15:0]);
          if (outstanding < pace_target) begin
            void'(send_packet(c));
          end
        end
      end
      pacer_active = 1'b0;
    end
  endtask

  task automatic pacer();
    while (pacer_run) begin
      pace_sweep();
      wait_cycles(8);
    end
  endtask

  task automatic start_pacer(int target);
    pace_target = target;
    pacer_run = 1'b1;
    fork
      pacer();
    join_none
  endtask

  task automatic stop_pacer();
    pacer_run = 1'b0;
    while (pacer_active) @(posedge core_clk);
    wait_cycles(4);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic power_on_reset();
    armed = 1'b0;
    judge_samples = 1'b0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    #(400.0);
    armed = 1'b1;
    judge_samples = 1'b1;
    core_rst_n = 1'b1;
    #(1.1);
    axi_rst_n = 1'b1;
    #(2.3);
    ts_rst_n = 1'b1;
    core_reset_bookkeeping();
    wait_cycles(8);
  endtask

  // A moment just after a ts_clk edge and in the high half of core_clk, so an
  // asynchronous reset reaches every port before the bench's next probe
  task automatic quiet_moment();
    do begin
      @(posedge ts_clk);
      #(1.3);
    end while (!core_clk);
  endtask

  task automatic core_reset_pulse(realtime length);
    core_rst_n = 1'b0;
    core_reset_bookkeeping();
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(realtime length);
    axi_rst_n = 1'b0;
    #(length);
    axi_rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Checking against the model
  // ------------------------------------------------------------------

  task automatic final_counters(int channel);
    logic [31:0] data;
    int last;
    reg_read(addr_pkt_in(channel), data);
    if (int'(data[15:0]) != sent_epoch[channel]) begin
      fail($sformatf("channel %0d PKT_IN %0d, expected %0d", channel, data[15:0], sent_epoch[channel]));
    end
    reg_read(addr_pkt_drop(channel), data);
    if (int'(data[15:0]) != expected_drops[channel]) begin
      fail($sformatf("channel %0d PKT_DROP %0d, expected %0d", channel, data[15:0], expected_drops[channel]));
    end
    if (pace_on[channel] && segments[channel].size() != 0) begin
      reg_read(addr_pkt_null(channel), data);
      last = segments[channel].size() - 1;
      segments[channel][last].null_last = int'(data[15:0]);
    end
  endtask

  // Every event counter against the bench's own count since the last core
  // reset, read with no request or packet in flight
  task automatic expect_counters(string when);
    logic [31:0] data;
    int          errors_before;
    errors_before = failures;
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(addr_pkt_in(c), data);
      if (data !== 32'(sent_epoch[c] % 65536)) begin
        fail($sformatf("%s: channel %0d PKT_IN %0d, expected %0d", when, c, data, sent_epoch[c]));
      end
      reg_read(addr_pkt_drop(c), data);
      if (data !== 32'(expected_drops[c] % 65536)) begin
        fail($sformatf("%s: channel %0d PKT_DROP %0d, expected %0d", when, c, data, expected_drops[c]));
      end
      reg_read(addr_pkt_null(c), data);
      if (data !== 32'(null_expected[c] % 65536)) begin
        fail($sformatf("%s: channel %0d PKT_NULL %0d, expected %0d", when, c, data, null_expected[c]));
      end
      reg_read(addr_underrun(c), data);
      if (data !== 32'(underrun_expected[c] % 65536)) begin
        fail($sformatf("%s: channel %0d UNDERRUN %0d, expected %0d", when, c, data, underrun_expected[c]));
      end
    end
    reg_read(ADDR_MALFORMED, data);
    if (data !== 32'(malformed_expected % 65536)) begin
      fail($sformatf("%s: MALFORMED %0d, expected %0d", when, data, malformed_expected));
    end
    if (failures == errors_before) begin
      note($sformatf("%s: all 65 event counters as expected", when));
    end
  endtask

  task automatic finish_traffic();
    for (int c = 0; c < CHANNELS; c++) begin
      close_segment(c);
    end
    set_requests(REQUEST_OFF, 4'h0);
    wait_cycles(8);
    stop_pacer();
    wait_ts_idle();
    wait_cycles(60);
    for (int c = 0; c < CHANNELS; c++) begin
      final_counters(c);
    end
  endtask

  // Compare every collected sample of a channel with the model
  task automatic check_channel(int channel);
    longint      live_cycles;
    int          mismatches;
    int          segment_end;
    int          count;
    int          nulls;
    int          packets [$];
    logic [31:0] expected [$];
    segment_t    segment;
    mismatches = 0;
    for (int s = segments_checked[channel]; s < segments[channel].size(); s++) begin
      segment = segments[channel][s];
      segment_end = (s + 1 < segments[channel].size()) ? segments[channel][s + 1].first_sample
                                                       : samples[channel].size();
      count = segment_end - segment.first_sample;

      // A live channel that is asked for samples must give them, at least
      // one in every 16 cycles of its live time
      live_cycles = segment.closed_at - segment.opened_at - REBUILD_CYCLES;
      if (live_cycles > 400 && count < live_cycles / 16) begin
        fail($sformatf("channel %0d segment %0d gave %0d samples in %0d live cycles", channel, s, count,
                       live_cycles));
      end
      if (count <= 0) begin
        continue;
      end
      nulls = segment.null_last - segment.null_base;
      if (nulls < 0) begin
        fail($sformatf("channel %0d segment %0d null count went down", channel, s));
        nulls = 0;
      end

      // With the pacing the first packet is buffered within about 1,300
      // cycles of the enable, and a null packet lasts 870 cycles or more, so
      // more than two leading nulls means real packets were not sent
      if (nulls > 2) begin
        fail($sformatf("channel %0d segment %0d sent %0d null packets with %0d packets buffered", channel, s,
                       nulls, accepted[channel].size() - segment.first_packet));
      end
      packets.delete();
      for (int k = 0; k < nulls; k++) begin
        packets.push_back(NULL_PACKET);
      end
      for (int k = segment.first_packet; k < accepted[channel].size(); k++) begin
        packets.push_back(accepted[channel][k]);
      end
      expected.delete();
      channel_samples(channel, segment.qam256, segment.depth, packets, count, expected);
      for (int k = 0; k < count; k++) begin
        if (expected[k] !== samples[channel][segment.first_sample + k]) begin
          if (mismatches == 0) begin
            fail($sformatf("channel %0d segment %0d (%0d-QAM, depth %0d, %0d nulls) sample %0d: expected %h got %h",
                           channel, s, segment.qam256 ? 256 : 64, segment.depth, nulls, k,
                           expected[k], samples[channel][segment.first_sample + k]));
          end
          mismatches++;
        end
      end
      note($sformatf("channel %0d segment %0d: %0d samples, %0d nulls, %0d packets from %0d, %0d mismatches",
                     channel, s, count, nulls, accepted[channel].size() - segment.first_packet,
                     segment.first_packet, mismatches));
    end
    segments_checked[channel] = segments[channel].size();
  endtask

  task automatic check_all_channels();
    for (int c = 0; c < CHANNELS; c++) begin
      check_channel(c);
    end
  endtask

  task automatic print_checksums(int count);
    logic [31:0] crc;
    for (int c = 0; c < CHANNELS; c++) begin
      if (samples[c].size() < count) begin
        fail($sformatf("channel %0d gave %0d samples, the checksum needs %0d", c, samples[c].size(), count));
        continue;
      end
      crc = 32'hFFFFFFFF;
      for (int k = 0; k < count; k++) begin
        crc = crc32_pair(crc, samples[c][k]);
      end
      $display("CHECKSUM chan %0d %08h", c, ~crc);
    end
  endtask

  task automatic wait_samples(int count, int limit);
    bit short;
    longint stop;
    stop = cycle + limit;
    do begin
      wait_cycles(50);
      short = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (pace_on[c] && samples[c].size() < count) begin
          short = 1'b1;
        end
      end
    end while (short && cycle < stop);
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  `include "qam_bank_runs.svh"

  // Watchdog
  initial begin : watchdog
    #(600_000.0);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin : main
    cycle = 0;
    failures = 0;
    random_state = 32'h1D2C3B4A;
    armed = 1'b0;
    judge_samples = 1'b0;
    window_open = 1'b0;
    window_cycles = 0;
    write_ticket = 0;
    write_serving = 0;
    read_ticket = 0;
    read_serving = 0;
    bready_stall = 0;
    rready_stall = 0;
    ts_next_tag = 0;
    ts_busy = 1'b0;
    ts_current_tag = -1;
    ts_current_beats = 0;
    ts_bubble_percent = 0;
    ts_offered = 0;
    ts_stalled = 0;
    ts_longest_stall = 0;
    pacer_run = 1'b0;
    pacer_active = 1'b0;
    pace_target = 3;
    for (int n = 0; n < 4; n++) begin
      request_mode[n] = REQUEST_OFF;
      request_mask[n] = 4'h0;
      request_next[n] = 0;
      request_favour[n] = -1;
      favour_turn[n] = 1'b0;
      window_valid[n] = 0;
      for (int k = 0; k < 8; k++) begin
        past_req[n][k] = 1'b0;
        past_chan[n][k] = 2'd0;
        past_cycle[n][k] = 0;
      end
      smp_req[n] = 1'b0;
      smp_chan[n] = 2'd0;
    end
    malformed_expected = 0;
    ts_current_channel = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      segments_checked[c] = 0;
      count_underruns[c] = 1'b0;
      underrun_expected[c] = 0;
      null_expected[c] = 0;
      valid_answers[c] = 0;
      invalid_answers[c] = 0;
      invalid_from[c] = 0;
      invalid_until[c] = NEVER;
      allow_edge[c] = 0;
      next_number[c] = 0;
      sent_epoch[c] = 0;
      expected_drops[c] = 0;
      cfg_shadow[c] = 32'd0;
      pace_on[c] = 1'b0;
      pace_hold[c] = 1'b0;
    end
    axi_awvalid = 1'b0;
    axi_awaddr = 12'd0;
    axi_wvalid = 1'b0;
    axi_wdata = 32'd0;
    axi_wstrb = 4'd0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = 12'd0;
    axi_rready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 20'd0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    ts_rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
    end
    $display("RUN %s %s period %0.3f ns", test_name, case_name, period_ns);
    #(0.1);
    load_coefficients();

    case (test_name)
      "workload": run_workload(REQUEST_EVERY);
      "load": run_workload(REQUEST_PACED);
      "idle": run_idle();
      "modes": run_modes();
      "frame": run_frame();
      "depth_change": run_depth_change();
      "drain": run_drain();
      "resets": run_resets();
      "regs": run_regs();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", failures);
    end
    $finish;
  end

endmodule
