// Packet writer on the ungated core clock. It takes FIFO entries, packs two
// beats into one 64-bit word and passes each word through a one-word staging
// register to the packet buffer of its channel. A packet is accepted when its
// channel is enabled and has a free slot at its first entry. It is committed,
// and counted in PKT_IN, when its last word is written. Every other packet end
// passes the staging register as a drop marker, so packet events leave one at
// a time.
module packet_writer (
  input  logic             core_clk,
  input  logic             gated_clk,
  input  logic             core_rst_n,
  input  logic             fifo_running,
  input  logic             entry_valid,
  input  logic [37:0]      entry,
  input  logic [3:0]       entry_kind,
  output logic             entry_taken,
  input  logic [15:0]      channel_enable,
  input  logic [15:0][2:0] taken_pointer,
  output logic [15:0][2:0] written_pointer,
  output logic [1:0]       stage_request,
  output logic [9:0]       stage_address,
  output logic [63:0]      stage_data,
  input  logic [1:0]       stage_done,
  output logic             packet_event,
  output logic             packet_dropped,
  output logic [3:0]       packet_channel,
  output logic [1:0]       malformed_increment
);

  logic        entry_body;
  logic        entry_first;
  logic        entry_last;
  logic        entry_abort;
  logic [3:0]  entry_channel;
  logic [31:0] entry_data;

  assign entry_body = entry_kind[0];
  assign entry_first = entry_kind[1];
  assign entry_last = entry_kind[2];
  assign entry_abort = entry_kind[3];
  assign entry_channel = entry[35:32];
  assign entry_data = entry[31:0];

  // staging register, control part on the ungated clock
  logic       stage_valid;
  logic       stage_word;
  logic       stage_last;
  logic [3:0] stage_channel;
  logic       stage_keep;
  logic       stage_leave;
  logic       stage_written;

  // stage_keep follows the staged channel's enable one cycle late, which
  // keeps the enable select out of the port path
  assign stage_request[0] = stage_valid & stage_word & stage_keep & ~stage_channel[3];
  assign stage_request[1] = stage_valid & stage_word & stage_keep & stage_channel[3];
  assign stage_written = |(stage_done & stage_request);

  // A word of a channel disabled meanwhile leaves without a write, and a drop
  // marker leaves at once
  assign stage_leave = stage_valid & (stage_written | ~stage_keep | ~stage_word);

  // packet state
  logic        active;
  logic        accept;
  logic [3:0]  channel;
  logic [1:0]  slot;
  logic [5:0]  beat;
  logic [31:0] upper;
  logic        keep;

  // An entry that loads the staging register waits until it is empty. The
  // first entry of a packet waits too, so the commit of the previous packet
  // has moved the written pointer before a slot is chosen.
  logic entry_stages;

  assign entry_stages = ~entry_body | beat[0];
  assign entry_taken = entry_valid & ~(entry_stages & stage_valid);

  // accept follows the channel's enable one cycle late, which keeps the
  // enable select out of the load path of the staging register
  assign keep = accept & channel_enable[channel];

  // slot check
  logic [2:0] entry_written;
  logic [2:0] entry_taken_pointer;
  logic [2:0] entry_count;
  logic       entry_accept;

  assign entry_written = written_pointer[entry_channel];
  assign entry_taken_pointer = taken_pointer[entry_channel];
  assign entry_count = entry_written - entry_taken_pointer;
  assign entry_accept = channel_enable[entry_channel] & entry_count != 3'd4;

  // entry decode
  logic        load_stage;
  logic        load_word;
  logic        load_last;
  logic [63:0] load_data;
  logic [4:0]  load_word_index;
  logic [1:0]  malformed_next;

  always_comb begin
    load_stage = 1'b0;
    load_word = 1'b0;
    load_last = 1'b0;
    load_data = {upper, entry_data};
    load_word_index = beat[5:1];
    malformed_next = 2'd0;

    if (entry_last) begin
      load_data = {entry_data, 32'd0};
    end

    if (entry_taken && active) begin
      if (entry_body && beat[0]) begin
        load_stage = accept;
        load_word = 1'b1;
      end
      if (entry_last) begin
        load_stage = 1'b1;
        load_word = accept;
        load_last = 1'b1;
      end
    end

    if (entry_taken) begin
      if (entry_first) begin
        malformed_next = {1'b0, active};
      end
      if (entry_abort) begin
        malformed_next = active ? 2'd2 : 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active  <= 1'b0;
      accept  <= 1'b0;
      channel <= '0;
      slot    <= '0;
      beat    <= '0;
    end else if (!fifo_running) begin
      active <= 1'b0;
      accept <= 1'b0;
    end else begin
      accept <= keep;
      if (entry_taken) begin
        if (entry_first) begin
          active  <= 1'b1;
          accept  <= entry_accept;
          channel <= entry_channel;
          slot    <= entry_written[1:0];
          beat    <= 6'd1;
        end else if (entry_body) begin
          beat <= beat + 6'd1;
        end else begin
          active <= 1'b0;
        end
      end
    end
  end

  // An entry that fills the upper half never waits, except a first entry,
  // which loads the same data again when it is taken
  always_ff @(posedge core_clk) begin
    if (entry_valid && (entry_first || (entry_body && !beat[0]))) begin
      upper <= entry_data;
    end
  end

  // staging control
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid   <= 1'b0;
      stage_word    <= 1'b0;
      stage_last    <= 1'b0;
      stage_channel <= '0;
      stage_keep    <= 1'b0;
    end else if (load_stage) begin
      stage_valid   <= 1'b1;
      stage_word    <= load_word;
      stage_last    <= load_last;
      stage_channel <= channel;
      stage_keep    <= 1'b1;
    end else begin
      stage_keep <= stage_keep & channel_enable[stage_channel];
      if (stage_leave) begin
        stage_valid <= 1'b0;
      end
    end
  end

  // The data half follows the entry at every edge of its clock at which the
  // staging register is empty, so its 74 enables come from one flop and not
  // from the take decision. It holds once a word is staged, and only a staged word
  // is ever written. A word is staged for a channel that was enabled a cycle
  // ago, so the gate is then open, because it stays open for eight cycles
  // after the quads see the last enable fall.
  always_ff @(posedge gated_clk) begin
    if (!stage_valid) begin
      stage_data    <= load_data;
      stage_address <= {channel[2:0], slot, load_word_index};
    end
  end

  // commit
  logic commit;

  assign commit = stage_leave & stage_last & stage_written & channel_enable[stage_channel];

  for (genvar index = 0; index < 16; index++) begin : g_written
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        written_pointer[index] <= '0;
      end else if (!channel_enable[index]) begin
        written_pointer[index] <= taken_pointer[index];
      end else if (commit && stage_channel == index) begin
        written_pointer[index] <= written_pointer[index] + 3'd1;
      end
    end
  end

  // events
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      packet_event        <= 1'b0;
      packet_dropped      <= 1'b0;
      packet_channel      <= '0;
      malformed_increment <= '0;
    end else begin
      packet_event        <= stage_leave & stage_last;
      packet_dropped      <= ~commit;
      packet_channel      <= stage_channel;
      malformed_increment <= malformed_next;
    end
  end

endmodule
