// TS ingress on ts_clk. Each accepted beat is checked against the packet
// format (sync byte 0x47, 47 beats) and written into a 16-entry FIFO as a
// first, body or last entry, and a malformed packet leaves one abort entry
// instead. The read side is ts_fifo_reader. After a reset of either domain
// both sides restart through a flush handshake, which also works when the
// other side's clock is stopped.
module ts_ingress (
  input  logic              ts_clk,
  input  logic              ts_rst_n,
  input  logic              link_rst_n,
  input  logic              test_mode,
  input  logic              ts_valid,
  output logic              ts_ready,
  input  logic [31:0]       ts_data,
  input  logic [3:0]        ts_chan,
  input  logic              ts_sop,
  output logic [15:0][37:0] storage,
  output logic [4:0]        write_gray,
  input  logic [4:0]        read_gray,
  input  logic              flush_request,
  output logic              flush_ack,
  output logic              settled
);

  localparam logic [1:0] MARK_BODY = 2'b00;
  localparam logic [1:0] MARK_FIRST = 2'b01;
  localparam logic [1:0] MARK_LAST = 2'b10;
  localparam logic [1:0] MARK_ABORT = 2'b11;
  localparam logic [5:0] LAST_BEAT = 6'd46;
  localparam logic [7:0] SYNC_BYTE = 8'h47;

  logic       request_seen;
  logic [4:0] read_gray_seen;
  logic       request_observed;
  logic       link_up;
  logic       link_up_next;

  // synchronizers
  // The request synchronizer is cleared by the core reset too. ts_clk may be
  // stopped during a core reset, and a request of the old session left in
  // the stages would otherwise be taken for the new one when it restarts.
  sync_bit u_request_sync (
    .clk      (ts_clk),
    .rst_n    (link_rst_n),
    .async_in (flush_request),
    .sync_out (request_seen)
  );

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_sync
    sync_bit u_sync (
      .clk      (ts_clk),
      .rst_n    (ts_rst_n),
      .async_in (read_gray[bit_index]),
      .sync_out (read_gray_seen[bit_index])
    );
  end

  // flush handshake
  always_ff @(posedge ts_clk or negedge ts_rst_n) begin
    if (!ts_rst_n) begin
      settled   <= 1'b0;
      flush_ack <= 1'b0;
    end else begin
      settled   <= settled | request_seen;
      flush_ack <= request_seen;
    end
  end

  // link_rst_n also carries the core reset, so ts_ready drops at once, and
  // the link only comes up after a flush request seen since. The release is
  // asynchronous to ts_clk, but the core side holds its request low for at
  // least three core cycles after it, so every D input here and in
  // u_request_sync is low around it.
  assign link_up_next = ~request_seen & (link_up | (flush_ack & request_observed));

  always_ff @(posedge ts_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      request_observed <= 1'b0;
      link_up          <= 1'b0;
    end else begin
      request_observed <= request_observed | request_seen;
      link_up          <= link_up_next;
    end
  end

  // packet check
  logic       accept;
  logic       sync_good;
  logic       in_packet;
  logic       discard;
  logic [5:0] beat;
  logic       entry_write;
  logic [1:0] entry_mark;
  logic       in_packet_next;
  logic       discard_next;
  logic [5:0] beat_next;

  assign accept = ts_valid & ts_ready;
  assign sync_good = ts_data[31:24] == SYNC_BYTE;

  always_comb begin
    entry_write = 1'b0;
    entry_mark = MARK_BODY;
    in_packet_next = in_packet;
    discard_next = discard;
    beat_next = beat;

    if (accept) begin
      if (ts_sop) begin
        entry_write = 1'b1;
        if (sync_good) begin
          entry_mark = MARK_FIRST;
          in_packet_next = 1'b1;
          discard_next = 1'b0;
          beat_next = 6'd1;
        end else begin
          entry_mark = MARK_ABORT;
          in_packet_next = 1'b0;
          discard_next = 1'b1;
        end
      end else if (in_packet) begin
        entry_write = 1'b1;
        if (beat == LAST_BEAT) begin
          entry_mark = MARK_LAST;
          in_packet_next = 1'b0;
        end else begin
          entry_mark = MARK_BODY;
          beat_next = beat + 6'd1;
        end
      end else if (!discard) begin
        entry_write = 1'b1;
        entry_mark = MARK_ABORT;
        discard_next = 1'b1;
      end
    end

    // A packet cut by a flush is dropped silently up to the next start
    if (request_seen) begin
      in_packet_next = 1'b0;
      discard_next = 1'b1;
    end
  end

  always_ff @(posedge ts_clk or negedge ts_rst_n) begin
    if (!ts_rst_n) begin
      in_packet <= 1'b0;
      discard   <= 1'b1;
      beat      <= '0;
    end else begin
      in_packet <= in_packet_next;
      discard   <= discard_next;
      beat      <= beat_next;
    end
  end

  // storage
  logic [4:0] write_pointer;
  logic [4:0] write_pointer_plus_one;
  logic [4:0] write_pointer_plus_two;
  logic [4:0] write_gray_plus_one;

  // One clock gate per entry, open in the cycle that writes it. The write
  // condition stays on the flops too, because test_mode holds every gate open
  // and must not change what is stored.
  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = entry_write & write_pointer[3:0] == 4'(index);

    clock_gate u_gate (
      .clk         (ts_clk),
      .enable      (entry_load),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_load) begin
        storage[index] <= {entry_mark, ts_chan, ts_data};
      end
    end
  end

  // write pointer
  assign write_pointer_plus_one = write_pointer + 5'd1;
  assign write_pointer_plus_two = write_pointer + 5'd2;

  // The pointer is cleared by the flush and not by ts_rst_n, so the Gray code
  // never jumps while the core side may still be reading.
  always_ff @(posedge ts_clk) begin
    if (request_seen) begin
      write_pointer       <= '0;
      write_gray          <= '0;
      write_gray_plus_one <= 5'b00001;
    end else if (entry_write) begin
      write_pointer       <= write_pointer_plus_one;
      write_gray          <= write_gray_plus_one;
      write_gray_plus_one <= write_pointer_plus_two ^ (write_pointer_plus_two >> 1);
    end
  end

  // ready
  logic [4:0] full_gray;
  logic       full_now;
  logic       full_after_write;
  logic       ready_next;

  assign full_gray = {~read_gray_seen[4:3], read_gray_seen[2:0]};
  assign full_now = write_gray == full_gray;
  assign full_after_write = write_gray_plus_one == full_gray;
  assign ready_next = link_up_next & ~(entry_write ? full_after_write : full_now);

  always_ff @(posedge ts_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ts_ready <= 1'b0;
    end else begin
      ts_ready <= ready_next;
    end
  end

endmodule
