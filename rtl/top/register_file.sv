// Register file on the core clock, with the core side of the AXI transfer. A
// write is captured and applied in the next cycle. A read is captured,
// decoded, sampled one edge after a write captured with it is applied, and
// returned one cycle later. The transfer flops are reset by transfer_rst_n,
// which is asserted and released on core_clk, stay idle while the copy of the
// AXI side's transfer reset is asserted, and take a request only once they
// have seen it low after either reset. They and the read path run on the
// ungated clock, while CHAN_CFG and MALFORMED sit behind clock gates that
// open only when they change.
module register_file (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   test_mode,
  output logic                   transfer_rst_n,
  input  logic                   axi_linked,
  output logic                   axi_up,
  input  logic                   write_request,
  input  logic [9:0]             write_address,
  input  logic [4:0]             write_data,
  input  logic                   write_strobe,
  output logic                   write_ack,
  output logic [1:0]             write_response,
  input  logic                   read_request,
  input  logic [9:0]             read_address,
  output logic                   read_ack,
  output logic [1:0]             read_response,
  output logic [31:0]            read_data,
  input  logic [1:0]             malformed_increment,
  input  logic [3:0][15:0][15:0] counters,
  input  logic [15:0][2:0]       written_pointer,
  input  logic [15:0][2:0]       taken_pointer,
  input  logic [15:0]            rebuild,
  input  logic [15:0]            live,
  output logic [15:0]            channel_enable,
  output logic [15:0]            channel_qam256,
  output logic [15:0][2:0]       channel_depth
);

  localparam logic [31:0] ID_VALUE = 32'h4A383342;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;
  localparam logic [2:0] DEPTH_LAST = 3'd4;

  // transfer reset
  sync_bit u_transfer_reset (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (transfer_rst_n)
  );

  // copy of the AXI side's link
  logic link_up;

  always_ff @(posedge core_clk) begin
    if (!transfer_rst_n) begin
      axi_up <= 1'b0;
    end else begin
      axi_up <= axi_linked;
    end
  end

  assign link_up = transfer_rst_n & axi_up;

  // A request that is already up when the core side comes out of reset was
  // raised before the AXI side could see that reset, and its transaction is
  // answered SLVERR there, so a request counts only once it has been low
  logic write_armed;
  logic read_armed;

  always_ff @(posedge core_clk) begin
    if (!transfer_rst_n) begin
      write_armed <= 1'b0;
      read_armed  <= 1'b0;
    end else if (!link_up) begin
      write_armed <= 1'b0;
      read_armed  <= 1'b0;
    end else begin
      write_armed <= write_armed | ~write_request;
      read_armed  <= read_armed | ~read_request;
    end
  end

  // write capture
  logic        write_busy;
  logic [1:0]  write_result;
  logic [9:0]  write_address_core;
  logic [4:0]  write_data_core;
  logic        write_strobe_core;

  always_ff @(posedge core_clk) begin
    if (!transfer_rst_n) begin
      write_busy         <= 1'b0;
      write_ack          <= 1'b0;
      write_response     <= '0;
      write_address_core <= '0;
      write_data_core    <= '0;
      write_strobe_core  <= '0;
    end else if (!link_up) begin
      write_busy <= 1'b0;
      write_ack  <= 1'b0;
    end else if (write_busy) begin
      write_busy     <= 1'b0;
      write_ack      <= 1'b1;
      write_response <= write_result;
    end else if (write_ack) begin
      write_ack <= write_request;
    end else if (write_request && write_armed) begin
      write_busy         <= 1'b1;
      write_address_core <= write_address;
      write_data_core    <= write_data;
      write_strobe_core  <= write_strobe;
    end
  end

  // write decode
  logic [3:0] write_channel;
  logic       write_config;
  logic       write_read_only;
  logic       depth_reserved;
  logic       write_apply;

  assign write_channel = write_address_core[3:0];
  assign write_config = write_address_core[9:4] == 6'b000100;
  assign write_read_only = write_address_core == 10'h000
                         | write_address_core == 10'h004
                         | write_address_core[9:4] == 6'b001000
                         | write_address_core[9:6] == 4'b0011;
  assign depth_reserved = write_strobe_core & (write_data_core[4:2] > DEPTH_LAST);
  assign write_apply = write_busy & write_config & write_strobe_core & ~depth_reserved;

  always_comb begin
    if (write_config) begin
      write_result = depth_reserved ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end else if (write_read_only) begin
      write_result = RESPONSE_SLVERR;
    end else begin
      write_result = RESPONSE_DECERR;
    end
  end

  // The gates are also open while reset is asserted, so that the clear is
  // taken on a clock edge in simulation as well, where the reset may be low
  // from time zero without an edge
  logic reset_done;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  // channel configuration
  // One clock gate per channel, open for a write applied to it. The write
  // condition stays on the flops too, because test_mode holds every gate open
  // and must not change the configuration.
  for (genvar channel = 0; channel < 16; channel++) begin : g_config
    logic config_write;
    logic gate_enable;
    logic config_clk;

    assign config_write = write_apply & write_channel == 4'(channel);
    assign gate_enable = config_write | ~reset_done;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (gate_enable),
      .test_enable (test_mode),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        channel_enable[channel] <= 1'b0;
        channel_qam256[channel] <= 1'b0;
        channel_depth[channel]  <= '0;
      end else if (config_write) begin
        channel_enable[channel] <= write_data_core[0];
        channel_qam256[channel] <= write_data_core[1];
        channel_depth[channel]  <= write_data_core[4:2];
      end
    end
  end

  // malformed packets
  logic        malformed_enable;
  logic        malformed_clk;
  logic [15:0] malformed;

  assign malformed_enable = |malformed_increment | ~reset_done;

  clock_gate u_malformed_gate (
    .clk         (core_clk),
    .enable      (malformed_enable),
    .test_enable (test_mode),
    .gated_clk   (malformed_clk)
  );

  always_ff @(posedge malformed_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      malformed <= '0;
    end else begin
      malformed <= malformed + {14'd0, malformed_increment};
    end
  end

  // read pipeline
  logic       read_captured;
  logic       read_decoded;
  logic       read_sampled;
  logic [9:0] read_address_core;
  logic       read_busy;

  assign read_busy = read_captured | read_decoded | read_sampled | read_ack;

  always_ff @(posedge core_clk) begin
    if (!transfer_rst_n) begin
      read_captured     <= 1'b0;
      read_decoded      <= 1'b0;
      read_sampled      <= 1'b0;
      read_ack          <= 1'b0;
      read_address_core <= '0;
    end else if (!link_up) begin
      read_captured <= 1'b0;
      read_decoded  <= 1'b0;
      read_sampled  <= 1'b0;
      read_ack      <= 1'b0;
    end else begin
      read_captured <= read_request & read_armed & ~read_busy;
      read_decoded  <= read_captured;
      read_sampled  <= read_decoded;
      if (read_sampled) begin
        read_ack <= 1'b1;
      end else if (read_ack) begin
        read_ack <= read_request;
      end
      if (read_request && read_armed && !read_busy) begin
        read_address_core <= read_address;
      end
    end
  end

  // read decode
  typedef enum logic [2:0] {
    SOURCE_NONE,
    SOURCE_ID,
    SOURCE_MALFORMED,
    SOURCE_CONFIG,
    SOURCE_STATUS,
    SOURCE_COUNTER
  } source_t;

  source_t     read_source;
  source_t     read_source_decoded;
  logic [15:0] read_channel;
  logic [3:0]  read_kind;
  logic [3:0]  channel_index;

  always_comb begin
    read_source = SOURCE_NONE;
    if (read_address_core == 10'h000) begin
      read_source = SOURCE_ID;
    end
    if (read_address_core == 10'h004) begin
      read_source = SOURCE_MALFORMED;
    end
    if (read_address_core[9:4] == 6'b000100) begin
      read_source = SOURCE_CONFIG;
    end
    if (read_address_core[9:4] == 6'b001000) begin
      read_source = SOURCE_STATUS;
    end
    if (read_address_core[9:6] == 4'b0011) begin
      read_source = SOURCE_COUNTER;
    end
  end

  assign channel_index = read_source == SOURCE_COUNTER ? read_address_core[5:2] : read_address_core[3:0];

  // Channel and kind are kept one-hot, so the sample stage is a plain AND-OR
  // over the 64 counters with no wide select fanout
  always_ff @(posedge core_clk) begin
    if (!transfer_rst_n) begin
      read_source_decoded <= SOURCE_NONE;
      read_channel        <= '0;
      read_kind           <= '0;
    end else if (read_captured) begin
      read_source_decoded <= read_source;
      read_channel        <= 16'd1 << channel_index;
      read_kind           <= 4'd1 << read_address_core[1:0];
    end
  end

  // read sample
  logic [4:0]  config_value;
  logic [9:0]  status_value;
  logic [15:0] counter_value;

  always_comb begin
    config_value = '0;
    status_value = '0;
    counter_value = '0;
    for (int channel = 0; channel < 16; channel++) begin
      if (read_channel[channel]) begin
        config_value = config_value | {channel_depth[channel], channel_qam256[channel], channel_enable[channel]};
        status_value = status_value | {live[channel], rebuild[channel], 5'd0, written_pointer[channel] - taken_pointer[channel]};
      end
    end
    for (int kind = 0; kind < 4; kind++) begin
      logic [15:0] kind_value;
      kind_value = '0;
      for (int channel = 0; channel < 16; channel++) begin
        kind_value = kind_value | (counters[kind][channel] & {16{read_channel[channel]}});
      end
      counter_value = counter_value | (kind_value & {16{read_kind[kind]}});
    end
  end

  source_t     read_source_sampled;
  logic [4:0]  config_sample;
  logic [9:0]  status_sample;
  logic [15:0] counter_sample;
  logic [15:0] malformed_sample;

  always_ff @(posedge core_clk) begin
    if (!transfer_rst_n) begin
      read_source_sampled <= SOURCE_NONE;
      config_sample       <= '0;
      status_sample       <= '0;
      counter_sample      <= '0;
      malformed_sample    <= '0;
    end else if (read_decoded) begin
      read_source_sampled <= read_source_decoded;
      config_sample       <= config_value;
      status_sample       <= status_value;
      counter_sample      <= counter_value;
      malformed_sample    <= malformed;
    end
  end

  // read return
  logic [31:0] read_value;
  logic [1:0]  read_result;

  always_comb begin
    read_value = 32'd0;
    read_result = RESPONSE_OKAY;
    case (read_source_sampled)
      SOURCE_ID: read_value = ID_VALUE;
      SOURCE_MALFORMED: read_value = {16'd0, malformed_sample};
      SOURCE_CONFIG: read_value = {27'd0, config_sample};
      SOURCE_STATUS: read_value = {22'd0, status_sample};
      SOURCE_COUNTER: read_value = {16'd0, counter_sample};
      default: read_result = RESPONSE_DECERR;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!transfer_rst_n) begin
      read_data     <= '0;
      read_response <= '0;
    end else if (read_sampled) begin
      read_data     <= read_value;
      read_response <= read_result;
    end
  end

endmodule
