// AXI4-Lite slave on axi_clk, one outstanding write and one outstanding read.
// Each transaction is handed to the register file as a request level that
// stays up until the core side acknowledges it, over an ordinary timed path
// because axi_clk is core_clk divided by two. The flops that the core side
// reads are reset by transfer_rst_n, which is asserted and released on
// axi_clk. A transaction that finds the core side in reset before it is
// answered is answered SLVERR and does not reach the core side after it.
module axi_front_end (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        front_linked,
  output logic        write_request,
  output logic [9:0]  write_address,
  output logic [4:0]  write_data,
  output logic        write_strobe,
  output logic        read_request,
  output logic [9:0]  read_address,
  input  logic        core_transfer_rst_n,
  input  logic        core_axi_up,
  input  logic        write_ack,
  input  logic [1:0]  write_response,
  input  logic        read_ack,
  input  logic [1:0]  read_response,
  input  logic [31:0] read_data
);

  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // transfer reset
  logic transfer_rst_n;

  sync_bit u_transfer_reset (
    .clk      (axi_clk),
    .rst_n    (1'b1),
    .async_in (axi_rst_n),
    .sync_out (transfer_rst_n)
  );

  // The transfer reset follows the AXI reset only two edges later, so this
  // flag stops new requests at once in between
  logic front_up;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      front_up <= 1'b0;
    end else begin
      front_up <= 1'b1;
    end
  end

  // copy of the core reset
  // core_up clears at once with the core reset, also while axi_clk is
  // stopped, so no request is raised on a stale copy when it restarts.
  // core_live is its registered copy, on which a transaction is finished.
  logic core_up;
  logic core_live;
  logic link_up;

  always_ff @(posedge axi_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
    end else if (!transfer_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= core_transfer_rst_n;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!transfer_rst_n) begin
      core_live <= 1'b0;
    end else begin
      core_live <= core_up;
    end
  end

  // link handshake
  // After its own reset this side waits until the core side shows it down
  // once (echo low) and then up again, so that nothing is taken while
  // core_clk is stopped and the core side may still hold a transfer of the
  // old session. echo resets high, so only a real sample sets front_linked.
  logic echo;

  always_ff @(posedge axi_clk) begin
    if (!transfer_rst_n) begin
      echo         <= 1'b1;
      front_linked <= 1'b0;
    end else begin
      echo         <= core_axi_up;
      front_linked <= front_linked | ~echo;
    end
  end

  assign link_up = transfer_rst_n & front_up & core_up & core_live & front_linked & echo;

  // write channel
  // write_pending is bvalid without its asynchronous clear, so the handshake
  // never acts on a flag that the AXI reset has already dropped
  logic address_full;
  logic data_full;
  logic write_pending;
  logic address_take;
  logic data_take;
  logic address_load;
  logic data_load;
  logic write_held;
  logic write_start;
  logic write_done;
  logic write_finish;
  logic write_release;
  logic address_full_next;
  logic data_full_next;

  assign address_take = axi_awvalid & axi_awready;
  assign data_take = axi_wvalid & axi_wready;
  assign address_load = axi_awvalid & ~address_full;
  assign data_load = axi_wvalid & ~data_full;
  assign write_held = address_full & data_full & ~write_pending;
  assign write_start = write_held & ~write_request & ~write_ack & link_up;
  assign write_done = write_request & write_ack;
  assign write_finish = write_done | (write_held & ~core_live);
  assign write_release = write_pending & axi_bready;
  assign address_full_next = (address_full | address_take) & ~write_release;
  assign data_full_next = (data_full | data_take) & ~write_release;

  always_ff @(posedge axi_clk) begin
    if (!transfer_rst_n) begin
      address_full  <= 1'b0;
      data_full     <= 1'b0;
      write_pending <= 1'b0;
      write_request <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
      write_strobe  <= '0;
      axi_bresp     <= '0;
    end else begin
      address_full <= address_full_next;
      data_full    <= data_full_next;
      if (write_finish) begin
        write_pending <= 1'b1;
      end else if (write_release) begin
        write_pending <= 1'b0;
      end
      if (write_start) begin
        write_request <= 1'b1;
      end else if (write_finish) begin
        write_request <= 1'b0;
        axi_bresp     <= write_done ? write_response : RESPONSE_SLVERR;
      end
      if (address_load) begin
        write_address <= axi_awaddr[11:2];
      end
      if (data_load) begin
        write_data   <= axi_wdata[4:0];
        write_strobe <= axi_wstrb[0];
      end
    end
  end

  // bvalid must drop at once with axi_rst_n
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_bvalid <= 1'b0;
    end else if (!transfer_rst_n) begin
      axi_bvalid <= 1'b0;
    end else if (write_finish) begin
      axi_bvalid <= 1'b1;
    end else if (write_release) begin
      axi_bvalid <= 1'b0;
    end
  end

  // The readies drop at once with the AXI reset, when the master is idle. A
  // core reset reaches them through link_up at the next edge instead, so the
  // master and this side always see the same handshake. The address and
  // data registers load whenever they are empty, so only the full flags
  // depend on the readies.
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
    end else begin
      axi_awready <= ~address_full_next & link_up;
      axi_wready  <= ~data_full_next & link_up;
    end
  end

  // read channel
  logic read_full;
  logic read_pending;
  logic read_take;
  logic read_load;
  logic read_held;
  logic read_start;
  logic read_done;
  logic read_finish;
  logic read_release;
  logic read_full_next;

  assign read_take = axi_arvalid & axi_arready;
  assign read_load = axi_arvalid & ~read_full;
  assign read_held = read_full & ~read_pending;
  assign read_start = read_held & ~read_request & ~read_ack & link_up;
  assign read_done = read_request & read_ack;
  assign read_finish = read_done | (read_held & ~core_live);
  assign read_release = read_pending & axi_rready;
  assign read_full_next = (read_full | read_take) & ~read_release;

  always_ff @(posedge axi_clk) begin
    if (!transfer_rst_n) begin
      read_full    <= 1'b0;
      read_pending <= 1'b0;
      read_request <= 1'b0;
      read_address <= '0;
      axi_rresp    <= '0;
      axi_rdata    <= '0;
    end else begin
      read_full <= read_full_next;
      if (read_finish) begin
        read_pending <= 1'b1;
      end else if (read_release) begin
        read_pending <= 1'b0;
      end
      if (read_start) begin
        read_request <= 1'b1;
      end else if (read_finish) begin
        read_request <= 1'b0;
        axi_rresp    <= read_done ? read_response : RESPONSE_SLVERR;
        axi_rdata    <= read_done ? read_data : 32'd0;
      end
      if (read_load) begin
        read_address <= axi_araddr[11:2];
      end
    end
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_rvalid <= 1'b0;
    end else if (!transfer_rst_n) begin
      axi_rvalid <= 1'b0;
    end else if (read_finish) begin
      axi_rvalid <= 1'b1;
    end else if (read_release) begin
      axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_arready <= 1'b0;
    end else begin
      axi_arready <= ~read_full_next & link_up;
    end
  end

endmodule
