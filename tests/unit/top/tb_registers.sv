// Unit testbench of the AXI front end, register file and event counters
`timescale 1ns / 1ps

module tb_registers;

  localparam realtime CORE_HALF = 4.854;
  localparam realtime AXI_HALF = 9.708;
  localparam int RESET_CYCLES = 32;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [31:0] ID_VALUE = 32'h4A383342;
  localparam logic [11:0] UNMAPPED [13] = '{12'h004, 12'h008, 12'h00C, 12'h014, 12'h0FC, 12'h140, 12'h1FC,
                                            12'h240, 12'h2FC, 12'h400, 12'h500, 12'h800, 12'hFFC};

  // clocks, rising edges aligned
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;

  initial forever #(CORE_HALF) core_clk = ~core_clk;
  initial forever #(AXI_HALF) axi_clk = ~axi_clk;

  // pins
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic awvalid = 1'b0;
  logic awready;
  logic [11:0] awaddr = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  logic bvalid;
  logic bready = 1'b0;
  logic [1:0] bresp;
  logic arvalid = 1'b0;
  logic arready;
  logic [11:0] araddr = '0;
  logic rvalid;
  logic rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0] rresp;

  // design inputs from the rest of the block
  logic [1:0] malformed_increment = '0;
  logic packet_event = 1'b0;
  logic packet_dropped = 1'b0;
  logic [3:0] packet_channel = '0;
  logic [3:0] null_event = '0;
  logic [3:0][1:0] null_channel = '0;
  logic [15:0] underrun = '0;
  logic [15:0][2:0] written_pointer = '0;
  logic [15:0][2:0] taken_pointer = '0;
  logic [15:0] rebuild = '0;
  logic [15:0] live = '0;

  logic [15:0] channel_enable;
  logic [15:0] channel_qam256;
  logic [15:0][2:0] channel_depth;

  // design
  logic core_rst_sync_n;
  logic axi_rst_sync_n;
  logic axi_linked;
  logic core_axi_up;
  logic core_transfer_rst_n;
  logic write_request;
  logic [9:0] write_address;
  logic [4:0] write_data;
  logic write_strobe;
  logic write_ack;
  logic [1:0] write_response;
  logic read_request;
  logic [9:0] read_address;
  logic read_ack;
  logic [1:0] read_response;
  logic [31:0] read_data;
  logic [3:0][15:0][15:0] counters;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .test_mode   (1'b0),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  reset_sync u_axi_reset (
    .clk         (axi_clk),
    .test_mode   (1'b0),
    .async_rst_n (axi_rst_n),
    .sync_rst_n  (axi_rst_sync_n)
  );

  axi_front_end u_axi (
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_rst_sync_n),
    .core_rst_n          (core_rst_sync_n),
    .axi_awvalid         (awvalid),
    .axi_awready         (awready),
    .axi_awaddr          (awaddr),
    .axi_wvalid          (wvalid),
    .axi_wready          (wready),
    .axi_wdata           (wdata),
    .axi_wstrb           (wstrb),
    .axi_bvalid          (bvalid),
    .axi_bready          (bready),
    .axi_bresp           (bresp),
    .axi_arvalid         (arvalid),
    .axi_arready         (arready),
    .axi_araddr          (araddr),
    .axi_rvalid          (rvalid),
    .axi_rready          (rready),
    .axi_rdata           (rdata),
    .axi_rresp           (rresp),
    .front_linked        (axi_linked),
    .write_request       (write_request),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_strobe        (write_strobe),
    .read_request        (read_request),
    .read_address        (read_address),
    .core_transfer_rst_n (core_transfer_rst_n),
    .core_axi_up         (core_axi_up),
    .write_ack           (write_ack),
    .write_response      (write_response),
    .read_ack            (read_ack),
    .read_response       (read_response),
    .read_data           (read_data)
  );

  register_file u_registers (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .test_mode           (1'b0),
    .transfer_rst_n      (core_transfer_rst_n),
    .axi_linked          (axi_linked),
    .axi_up              (core_axi_up),
    .write_request       (write_request),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_strobe        (write_strobe),
    .write_ack           (write_ack),
    .write_response      (write_response),
    .read_request        (read_request),
    .read_address        (read_address),
    .read_ack            (read_ack),
    .read_response       (read_response),
    .read_data           (read_data),
    .malformed_increment (malformed_increment),
    .counters            (counters),
    .written_pointer     (written_pointer),
    .taken_pointer       (taken_pointer),
    .rebuild             (rebuild),
    .live                (live),
    .channel_enable      (channel_enable),
    .channel_qam256      (channel_qam256),
    .channel_depth       (channel_depth)
  );

  event_counters u_counters (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .test_mode      (1'b0),
    .channel_enable (channel_enable),
    .packet_event   (packet_event),
    .packet_dropped (packet_dropped),
    .packet_channel (packet_channel),
    .null_event     (null_event),
    .null_channel   (null_channel),
    .underrun       (underrun),
    .counters       (counters)
  );

  // checking
  int errors = 0;
  int checks = 0;
  int slverr_seen [2] = '{0, 0};
  int first_edge_seen [2] = '{0, 0};
  int late_seen = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 40) begin
        $display("ERROR at %0t: %s", $realtime, message);
      end
    end
  endtask

  // First axi_clk edge after the core reset asserts. The readies may stay
  // high until then, and an edge at the moment of the assertion counts as
  // one before it.
  realtime core_reset_asserted_at = 0.0;
  realtime core_reset_edge = 0.0;

  always @(negedge core_rst_n) begin
    core_reset_asserted_at = $realtime;
    core_reset_edge = -1.0;
  end

  always @(posedge axi_clk) begin
    if (core_reset_edge < 0.0 && $realtime > core_reset_asserted_at) begin
      core_reset_edge = $realtime;
    end
  end

  function automatic bit near_core_reset_edge(realtime moment);
    return core_reset_edge >= 0.0 && moment > core_reset_edge - 1.0 && moment < core_reset_edge + 1.0;
  endfunction

  // No ready while either domain is in reset, checked every 0.5 ns
  logic axi_domain_reset;
  logic core_domain_reset;

  assign axi_domain_reset = ~axi_rst_n | ~axi_rst_sync_n;
  assign core_domain_reset = (~core_rst_n | ~core_rst_sync_n) & core_reset_edge >= 0.0;

  initial begin
    #20.123;
    forever begin
      #0.5;
      if ((axi_domain_reset || core_domain_reset) && (awready || wready || arready)) begin
        check(1'b0, $sformatf("an AXI ready is high during a reset: pins %b%b sync %b%b ready %b%b%b", axi_rst_n, core_rst_n, axi_rst_sync_n, core_rst_sync_n, awready, wready, arready));
      end
      if (!axi_rst_n && (bvalid || rvalid)) begin
        check(1'b0, "an AXI valid is high during the AXI reset");
      end
    end
  end

  // AXI master
  bit master_abort = 1'b0;
  realtime write_accepted_at;
  realtime read_accepted_at;
  realtime reset_released_at;

  realtime axi_edge_at = 0.0;

  always @(posedge axi_clk) begin
    axi_edge_at = $realtime;
  end

  task automatic before_edge();
    @(negedge axi_clk);
    #(AXI_HALF - 0.1);
  endtask

  task automatic after_edge();
    #1.1;
  endtask

  task automatic clear_master();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  endtask

  // Each task starts and ends 1 ns after an AXI edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit answered);
    bit address_done;
    bit data_done;
    bit address_handshake;
    bit data_handshake;
    int cycles;

    answered = 1'b0;
    response = 2'bxx;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    while (!(address_done && data_done) && !master_abort && cycles < 200) begin
      before_edge();
      address_handshake = awvalid & awready;
      data_handshake = wvalid & wready;
      after_edge();
      if (address_handshake) begin
        awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_handshake) begin
        wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (address_done && data_done) begin
        write_accepted_at = $realtime;
      end
      cycles++;
    end
    bready = 1'b1;
    while (!answered && !master_abort && cycles < 200) begin
      before_edge();
      if (bvalid) begin
        answered = 1'b1;
        response = bresp;
      end
      after_edge();
      cycles++;
    end
    bready = 1'b0;
    if (master_abort) begin
      clear_master();
      answered = 1'b0;
    end
    check(cycles < 200, $sformatf("write 0x%03h timed out", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit answered);
    bit address_done;
    bit address_handshake;
    int cycles;

    answered = 1'b0;
    response = 2'bxx;
    data = 'x;
    address_done = 1'b0;
    cycles = 0;
    arvalid = 1'b1;
    araddr = address;
    while (!address_done && !master_abort && cycles < 200) begin
      before_edge();
      address_handshake = arvalid & arready;
      after_edge();
      if (address_handshake) begin
        arvalid = 1'b0;
        address_done = 1'b1;
        read_accepted_at = $realtime;
      end
      cycles++;
    end
    rready = 1'b1;
    while (!answered && !master_abort && cycles < 200) begin
      before_edge();
      if (rvalid) begin
        answered = 1'b1;
        response = rresp;
        data = rdata;
      end
      after_edge();
      cycles++;
    end
    rready = 1'b0;
    if (master_abort) begin
      clear_master();
      answered = 1'b0;
    end
    check(cycles < 200, $sformatf("read 0x%03h timed out", address));
  endtask

  // expected register contents
  logic [4:0] config_model [16];
  logic [15:0] counter_model [4][16];
  logic [15:0] malformed_model;

  task automatic clear_model();
    for (int channel = 0; channel < 16; channel++) begin
      config_model[channel] = '0;
      for (int kind = 0; kind < 4; kind++) begin
        counter_model[kind][channel] = '0;
      end
    end
    malformed_model = '0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    bit answered;
    axi_write(address, data, strobe, response, answered);
    check(answered && response == expected,
          $sformatf("write 0x%03h data 0x%08h strobe %b: response %b, expected %b", address, data, strobe,
                    response, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    axi_read(address, data, response, answered);
    check(answered && response == expected && data == expected_data,
          $sformatf("read 0x%03h: data 0x%08h response %b, expected 0x%08h %b", address, data, response,
                    expected_data, expected));
  endtask

  task automatic check_all_config();
    for (int channel = 0; channel < 16; channel++) begin
      read_expect(12'h100 + 12'(4 * channel), {27'd0, config_model[channel]}, OKAY);
    end
  endtask

  // resets
  task automatic pulse_reset(input bit core, input bit axi, input int cycles);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (axi) begin
      axi_rst_n = 1'b0;
    end
    repeat (cycles) @(posedge core_clk);
    #3.3;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    reset_released_at = $realtime;
  endtask

  task automatic start_up();
    clear_master();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #2.1;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    clear_model();
    @(posedge axi_clk);
    #1;
  endtask

  // events into the counters
  task automatic drive_events(input int count);
    for (int index = 0; index < count; index++) begin
      @(posedge core_clk);
      #1;
      packet_event = 1'($urandom_range(0, 1));
      packet_dropped = 1'($urandom_range(0, 1));
      packet_channel = 4'($urandom_range(0, 15));
      malformed_increment = 2'($urandom_range(0, 2));
      for (int quad = 0; quad < 4; quad++) begin
        null_event[quad] = 1'($urandom_range(0, 1));
        null_channel[quad] = 2'($urandom_range(0, 3));
        underrun[4*quad +: 4] = 4'($urandom()) & 4'($urandom());
      end
      if (packet_event) begin
        counter_model[packet_dropped ? 1 : 0][packet_channel]++;
      end
      malformed_model = malformed_model + 16'(malformed_increment);
      for (int quad = 0; quad < 4; quad++) begin
        if (null_event[quad] && config_model[4*quad + null_channel[quad]][0]) begin
          counter_model[2][4*quad + null_channel[quad]]++;
        end
        for (int local_channel = 0; local_channel < 4; local_channel++) begin
          if (underrun[4*quad + local_channel]) begin
            counter_model[3][4*quad + local_channel]++;
          end
        end
      end
    end
    @(posedge core_clk);
    #1;
    packet_event = 1'b0;
    malformed_increment = '0;
    null_event = '0;
    underrun = '0;
    repeat (4) @(posedge core_clk);
  endtask

  // tests
  task automatic test_registers();
    logic [31:0] value;

    $display("test registers");
    read_expect(12'h000, ID_VALUE, OKAY);
    read_expect(12'h003, ID_VALUE, OKAY);
    write_expect(12'h000, 32'h0, 4'hF, SLVERR);
    read_expect(12'h000, ID_VALUE, OKAY);
    read_expect(12'h010, 32'd0, OKAY);

    // configuration, every channel, then read back
    for (int channel = 0; channel < 16; channel++) begin
      value = $urandom();
      value[4:2] = 3'($urandom_range(0, 4));
      write_expect(12'h100 + 12'(4 * channel), value, 4'hF, OKAY);
      config_model[channel] = value[4:0];
    end
    check_all_config();

    // strobe, reserved depth and ignored address bits
    value = 32'h0000_001F;
    write_expect(12'h104, value, 4'b1110, OKAY);
    check_all_config();
    for (int code = 5; code < 8; code++) begin
      write_expect(12'h108, 32'(code << 2) | 32'h1, 4'h1, SLVERR);
    end
    check_all_config();
    write_expect(12'h10F, 32'h0000_0013, 4'h1, OKAY);
    config_model[3] = 5'h13;
    read_expect(12'h10C, 32'h13, OKAY);
    read_expect(12'h10E, 32'h13, OKAY);

    // read-only registers answer SLVERR and keep their value
    write_expect(12'h010, 32'hFFFF, 4'hF, SLVERR);
    write_expect(12'h200, 32'hFFFF, 4'hF, SLVERR);
    write_expect(12'h23C, 32'hFFFF, 4'hF, SLVERR);
    write_expect(12'h300, 32'hFFFF, 4'hF, SLVERR);
    write_expect(12'h3FC, 32'hFFFF, 4'hF, SLVERR);
    check_all_config();

    // unmapped addresses
    for (int index = 0; index < 13; index++) begin
      write_expect(UNMAPPED[index], 32'h1, 4'hF, DECERR);
      read_expect(UNMAPPED[index], 32'd0, DECERR);
    end
    check_all_config();

    // status from slot pointers and quad flags
    for (int channel = 0; channel < 16; channel++) begin
      taken_pointer[channel] = 3'($urandom());
      written_pointer[channel] = taken_pointer[channel] + 3'($urandom_range(0, 4));
      rebuild[channel] = 1'($urandom());
      live[channel] = ~rebuild[channel] & 1'($urandom());
    end
    for (int channel = 0; channel < 16; channel++) begin
      read_expect(12'h200 + 12'(4 * channel),
                  {22'd0, live[channel], rebuild[channel], 5'd0, written_pointer[channel] - taken_pointer[channel]},
                  OKAY);
    end

    // counters
    drive_events(300);
    read_expect(12'h010, {16'd0, malformed_model}, OKAY);
    for (int channel = 0; channel < 16; channel++) begin
      for (int kind = 0; kind < 4; kind++) begin
        read_expect(12'h300 + 12'(16 * channel + 4 * kind), {16'd0, counter_model[kind][channel]}, OKAY);
      end
    end
  endtask

  // A write and a read of the same register in one cycle
  task automatic test_same_cycle();
    logic [1:0] write_response_seen;
    logic [31:0] read_value;
    logic [1:0] read_response_seen;
    bit write_answered;
    bit read_answered;

    $display("test same cycle");
    for (int trial = 0; trial < 8; trial++) begin
      logic [4:0] value;
      value = {3'($urandom_range(0, 4)), 2'($urandom())};
      fork
        axi_write(12'h11C, {27'd0, value}, 4'h1, write_response_seen, write_answered);
        axi_read(12'h11C, read_value, read_response_seen, read_answered);
      join
      config_model[7] = value;
      check(write_answered && write_response_seen == OKAY, "same cycle write response");
      check(read_answered && read_response_seen == OKAY && read_value == {27'd0, value},
            $sformatf("same cycle read 0x%02h, expected the new value 0x%02h", read_value, value));
    end
  endtask

  // One reset alone at every offset of a write and of a read
  task automatic test_resets(input bit core);
    logic [1:0] response;
    logic [31:0] data;
    bit answered;
    realtime accepted_edge;

    $display("test %s reset in each cycle of a transfer", core ? "core" : "axi");
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 96; offset++) begin
        logic [4:0] old_value;
        logic [4:0] new_value;

        start_up();
        for (int channel = 0; channel < 16; channel++) begin
          config_model[channel] = {3'($urandom_range(0, 4)), 2'($urandom())};
          write_expect(12'h100 + 12'(4 * channel), {27'd0, config_model[channel]}, 4'h1, OKAY);
        end
        old_value = config_model[5];
        new_value = old_value ^ 5'b00011;

        // reset falls at a half-core-cycle offset after the transaction starts
        master_abort = 1'b0;
        fork
          begin
            if (kind == 0) begin
              axi_write(12'h114, {27'd0, new_value}, 4'h1, response, answered);
            end else begin
              axi_read(12'h114, data, response, answered);
            end
          end
          begin
            // even offsets fall 0.7 ns after a clock edge, odd ones 1 ns before the next
            #((offset / 2) * CORE_HALF + ((offset % 2) == 0 ? 0.7 : CORE_HALF - 1.0));
            if (!core) begin
              master_abort = 1'b1;
            end
            pulse_reset(core, !core, RESET_CYCLES);
          end
        join
        master_abort = 1'b0;
        clear_master();
        repeat (2) @(posedge axi_clk);
        #1;

        accepted_edge = (kind == 0 ? write_accepted_at : read_accepted_at) - 1.1;
        if (core && kind == 0 && write_accepted_at > reset_released_at) begin
          // accepted only after the reset, so an ordinary write
          check(answered && response == OKAY, $sformatf("core reset at offset %0d: late write %b", offset, response));
          late_seen++;
          clear_model();
          config_model[5] = new_value;
        end else if (core && kind == 1 && read_accepted_at > reset_released_at) begin
          check(answered && response == OKAY && data == 32'd0,
                $sformatf("core reset at offset %0d: late read 0x%08h %b", offset, data, response));
          clear_model();
        end else if (core && accepted_edge > core_reset_asserted_at) begin
          // taken at the first axi_clk edge of the reset, and never later
          check(near_core_reset_edge(accepted_edge),
                $sformatf("core reset at offset %0d: taken at %0.3f ns, after the reset's first axi_clk edge at %0.3f ns",
                          offset, accepted_edge, core_reset_edge));
          check(answered && response == SLVERR && (kind == 0 || data == 32'd0),
                $sformatf("core reset at offset %0d: taken at its first axi_clk edge, answered %b with 0x%08h", offset,
                          response, data));
          first_edge_seen[kind]++;
          clear_model();
        end else if (core) begin
          // exactly one response, then every register is at its reset value
          check(answered, $sformatf("core reset at offset %0d: no response", offset));
          if (response == SLVERR) begin
            slverr_seen[kind]++;
          end
          if (kind == 0) begin
            check(response == OKAY || response == SLVERR,
                  $sformatf("core reset at offset %0d: write response %b", offset, response));
          end else begin
            check((response == OKAY && (data == {27'd0, old_value} || data == 32'd0))
                  || (response == SLVERR && data == 32'd0),
                  $sformatf("core reset at offset %0d: read 0x%08h response %b", offset, data, response));
          end
          clear_model();
        end else if (kind == 0) begin
          // the write is applied whole or not at all, nothing else changes
          logic [31:0] value;
          logic [1:0] read_response_seen;
          bit read_answered;
          axi_read(12'h114, value, read_response_seen, read_answered);
          check(value == {27'd0, old_value} || value == {27'd0, new_value},
                $sformatf("axi reset at offset %0d: CHAN_CFG[5] is 0x%02h", offset, value));
          config_model[5] = value[4:0];
        end

        // the first access after the reset
        check_all_config();
        write_expect(12'h100, 32'h0000_0009, 4'h1, OKAY);
        config_model[0] = 5'h09;
        read_expect(12'h100, 32'h9, OKAY);
      end
    end
  endtask

  // A transaction presented while the core reset is asserted, before its
  // first axi_clk edge or later. Kinds: write, address first, data first
  // (the other half one AXI cycle later), read of ID.
  task automatic test_core_reset_presented();
    realtime phases [4] = '{0.0, 1.2, 10.0, 19.0};
    int slots [3] = '{1, 2, 8};

    $display("test transactions presented in a core reset");
    for (int phase = 0; phase < 4; phase++) begin
      for (int slot = 0; slot < 3; slot++) begin
        for (int kind = 0; kind < 4; kind++) begin
          realtime address_edge;
          realtime data_edge;
          realtime taken_edge;
          realtime edge_time;
          logic [1:0] response;
          logic [31:0] data;
          bit answered;
          bit address_handshake;
          bit data_handshake;
          int cycles;
          string trial;

          trial = $sformatf("core reset %0.1f ns after an AXI edge, kind %0d presented before edge %0d", phases[phase],
                            kind, slots[slot]);
          start_up();
          read_expect(12'h000, ID_VALUE, OKAY);
          @(posedge axi_clk);
          #(phases[phase]);
          fork
            pulse_reset(1'b1, 1'b0, RESET_CYCLES);
            begin

              // presented just after the assertion, or 1 ns after an edge
              if (slots[slot] == 1) begin
                #0.2;
              end else begin
                repeat (slots[slot] - 1) @(posedge axi_clk);
                #1.0;
              end
              address_edge = -1.0;
              data_edge = -1.0;
              answered = 1'b0;
              awaddr = 12'h114;
              wdata = 32'h0000_000E;
              wstrb = 4'h1;
              araddr = 12'h000;
              awvalid = kind == 0 || kind == 1;
              wvalid = kind == 0 || kind == 2;
              arvalid = kind == 3;
              bready = 1'b1;
              rready = 1'b1;
              cycles = 0;
              while (!answered && cycles < 200) begin
                #(axi_edge_at + 2.0 * AXI_HALF - 0.1 - $realtime);
                edge_time = $realtime + 0.1;
                address_handshake = awvalid & awready;
                data_handshake = wvalid & wready;
                if (arvalid & arready) begin
                  address_edge = edge_time;
                end
                if (bvalid || rvalid) begin
                  answered = 1'b1;
                  response = kind == 3 ? rresp : bresp;
                  data = rdata;
                end
                after_edge();
                if (address_handshake) begin
                  awvalid = 1'b0;
                  address_edge = edge_time;
                end
                if (data_handshake) begin
                  wvalid = 1'b0;
                  data_edge = edge_time;
                end
                if (arvalid && address_edge >= 0.0) begin
                  arvalid = 1'b0;
                end
                if (cycles == 0 && kind == 1) begin
                  wvalid = 1'b1;
                end
                if (cycles == 0 && kind == 2) begin
                  awvalid = 1'b1;
                end
                cycles++;
              end
              clear_master();
            end
          join
          repeat (2) @(posedge axi_clk);
          #1;
          check(answered, $sformatf("%s: no response", trial));

          // The half presented before the first edge is taken there, unless
          // the reset asserted at an edge, which may drop the readies at once
          if (slots[slot] == 1 && phase != 0) begin
            check(near_core_reset_edge(kind == 2 ? data_edge : address_edge),
                  $sformatf("%s: not taken at the reset's first axi_clk edge", trial));
          end
          taken_edge = kind == 3 ? address_edge : (address_edge > data_edge ? address_edge : data_edge);
          if (near_core_reset_edge(taken_edge)) begin
            check(response == SLVERR && (kind != 3 || data == 32'd0),
                  $sformatf("%s: taken at the reset's first axi_clk edge, answered %b with 0x%08h", trial, response,
                            data));
            first_edge_seen[kind == 3 ? 1 : 0]++;
          end else if (taken_edge > reset_released_at) begin
            check(response == OKAY && (kind != 3 || data == ID_VALUE),
                  $sformatf("%s: taken after the reset, answered %b with 0x%08h", trial, response, data));
            if (kind != 3) begin
              config_model[5] = 5'h0E;
              late_seen++;
            end
          end else begin
            check(1'b0, $sformatf("%s: taken at %0.3f ns in the reset, its first axi_clk edge at %0.3f ns", trial,
                                  taken_edge, core_reset_edge));
          end
          check_all_config();
        end
      end
    end
  endtask

  // Both resets together from the middle of a write
  task automatic test_both_resets();
    logic [1:0] response;
    bit answered;

    $display("test both resets");
    for (int offset = 0; offset < 24; offset++) begin
      start_up();
      write_expect(12'h100, 32'h5, 4'h1, OKAY);
      master_abort = 1'b0;
      fork
        axi_write(12'h104, 32'h3, 4'h1, response, answered);
        begin
          #(offset * CORE_HALF + 0.3);
          master_abort = 1'b1;
          pulse_reset(1'b1, 1'b1, RESET_CYCLES);
        end
      join
      master_abort = 1'b0;
      clear_master();
      clear_model();
      @(posedge axi_clk);
      #1;
      check_all_config();
    end
  endtask

  // watchdog
  initial begin
    #30ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    start_up();
    test_registers();
    test_same_cycle();
    test_resets(1'b0);
    test_resets(1'b1);
    test_core_reset_presented();
    test_both_resets();
    $display("core reset in a transfer: %0d writes and %0d reads taken before it answered SLVERR, %0d and %0d taken at its first axi_clk edge, %0d writes accepted after it",
             slverr_seen[0], slverr_seen[1], first_edge_seen[0], first_edge_seen[1], late_seen);
    check(slverr_seen[0] > 0 && slverr_seen[1] > 0 && first_edge_seen[0] > 0 && first_edge_seen[1] > 0 && late_seen > 0,
          "the core reset runs did not reach every outcome");
    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
