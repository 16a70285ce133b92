// Core side of the TS FIFO. It pops entries into a one-entry output register
// for the packet writer, on the ungated clock. After a core reset, or when the
// ingress reports its own reset by a low settled flag, it waits until the
// acknowledge is low, holds flush_request until the ingress has cleared its
// write pointer, then waits for the acknowledge to fall before it reads again.
module ts_fifo_reader (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic [15:0][37:0] storage,
  input  logic [4:0]        write_gray,
  output logic [4:0]        read_gray,
  output logic              flush_request,
  input  logic              flush_ack,
  input  logic              settled,
  output logic              running,
  output logic              entry_valid,
  output logic [37:0]       entry,
  output logic [3:0]        entry_kind,
  input  logic              entry_taken
);

  logic [4:0] write_gray_seen;
  logic       ack_seen;
  logic       settled_seen;

  // synchronizers
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_write_sync
    sync_bit u_sync (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .async_in (write_gray[bit_index]),
      .sync_out (write_gray_seen[bit_index])
    );
  end

  sync_bit u_ack_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (flush_ack),
    .sync_out (ack_seen)
  );

  sync_bit u_settled_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (settled),
    .sync_out (settled_seen)
  );

  // Every flop of the handshake resets to zero, so no crossing needs a set
  // flop. A new request is raised only once flush_ack is seen low, because
  // ts_clk may have stopped during a core reset with the acknowledge of the
  // old session still high. The acknowledge synchronizer shows its reset value
  // for two cycles after a core reset, so that check waits for ack_current.
  logic       waiting;
  logic [1:0] ack_age;
  logic       ack_current;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_age <= '0;
    end else begin
      ack_age <= {ack_age[0], 1'b1};
    end
  end

  assign ack_current = ack_age[1];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_request <= 1'b0;
      waiting       <= 1'b0;
      running       <= 1'b0;
    end else if (flush_request) begin
      if (ack_seen && settled_seen) begin
        flush_request <= 1'b0;
        waiting       <= 1'b1;
      end
    end else if (waiting) begin
      if (!ack_seen) begin
        waiting <= 1'b0;
        running <= 1'b1;
      end
    end else if (!running || !settled_seen) begin
      flush_request <= ack_current & ~ack_seen;
      running       <= 1'b0;
    end
  end

  // read pointer
  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_next;
  logic [15:0] read_select;
  logic        empty;
  logic        pop;

  assign empty = read_gray == write_gray_seen;
  assign pop = running & ~empty & (~entry_valid | entry_taken);
  assign read_pointer_next = read_pointer + 5'd1;

  // The one-hot copy of the pointer selects the entry, which keeps the
  // fanout of each select bit at one entry
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_select  <= 16'd1;
    end else if (!running) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_select  <= 16'd1;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      read_select  <= {read_select[14:0], read_select[15]};
    end
  end

  logic [37:0] selected;

  always_comb begin
    selected = '0;
    for (int index = 0; index < 16; index++) begin
      selected = selected | (storage[index] & {38{read_select[index]}});
    end
  end

  // output register
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry_valid <= 1'b0;
    end else if (!running) begin
      entry_valid <= 1'b0;
    end else if (pop) begin
      entry_valid <= 1'b1;
    end else if (entry_taken) begin
      entry_valid <= 1'b0;
    end
  end

  // The mark is also kept decoded, one flop per kind (body, first, last,
  // abort), so the packet writer's take and staging decisions start from a
  // register instead of a decode of the mark bits.
  always_ff @(posedge core_clk) begin
    if (pop) begin
      entry      <= selected;
      entry_kind <= 4'd1 << selected[37:36];
    end
  end

endmodule
