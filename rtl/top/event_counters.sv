// Per-channel packet and underrun counters, 16 bits and wrapping. The four
// counters of a channel share one clock gate, which opens only in a cycle
// that brings an event of that channel, and during reset.
module event_counters (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   test_mode,
  input  logic [15:0]            channel_enable,
  input  logic                   packet_event,
  input  logic                   packet_dropped,
  input  logic [3:0]             packet_channel,
  input  logic [3:0]             null_event,
  input  logic [3:0][1:0]        null_channel,
  input  logic [15:0]            underrun,
  output logic [3:0][15:0][15:0] counters
);

  localparam int KIND_IN = 0;
  localparam int KIND_DROP = 1;
  localparam int KIND_NULL = 2;
  localparam int KIND_UNDERRUN = 3;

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

  for (genvar channel = 0; channel < 16; channel++) begin : g_channel
    logic [3:0]  hit;
    logic        gate_enable;
    logic        channel_clk;
    logic [15:0] count [4];

    // The feed runs on the gated clock, so its null packet event is only
    // taken for an enabled channel
    assign hit[KIND_IN] = packet_event & ~packet_dropped & packet_channel == 4'(channel);
    assign hit[KIND_DROP] = packet_event & packet_dropped & packet_channel == 4'(channel);
    assign hit[KIND_NULL] = null_event[channel / 4] & null_channel[channel / 4] == 2'(channel % 4) & channel_enable[channel];
    assign hit[KIND_UNDERRUN] = underrun[channel];

    // channel clock gate
    assign gate_enable = |hit | ~reset_done;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (gate_enable),
      .test_enable (test_mode),
      .gated_clk   (channel_clk)
    );

    // A counter of another kind is clocked with its neighbour and adds zero
    for (genvar kind = 0; kind < 4; kind++) begin : g_kind
      always_ff @(posedge channel_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          count[kind] <= '0;
        end else begin
          count[kind] <= count[kind] + {15'd0, hit[kind]};
        end
      end

      assign counters[kind][channel] = count[kind];
    end
  end

endmodule
