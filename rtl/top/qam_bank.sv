// Sixteen-channel J.83 Annex B QAM modulator bank, top level. TS packets are
// checked on ts_clk, cross into the core domain through an asynchronous FIFO
// and are written into two packet buffers of eight channels each. One symbol
// feed per quad reads them back as 7-bit symbols for its qam_quad, which
// drives its sample port directly, and software reaches the registers through
// an AXI4-Lite slave on axi_clk.
module qam_bank (
  input  logic        ts_clk,
  input  logic        ts_rst_n,
  input  logic        ts_valid,
  output logic        ts_ready,
  input  logic [31:0] ts_data,
  input  logic [3:0]  ts_chan,
  input  logic        ts_sop,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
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
  input  logic        smp0_req,
  input  logic [1:0]  smp0_chan,
  output logic        smp0_valid,
  output logic [15:0] smp0_i,
  output logic [15:0] smp0_q,
  input  logic        smp1_req,
  input  logic [1:0]  smp1_chan,
  output logic        smp1_valid,
  output logic [15:0] smp1_i,
  output logic [15:0] smp1_q,
  input  logic        smp2_req,
  input  logic [1:0]  smp2_chan,
  output logic        smp2_valid,
  output logic [15:0] smp2_i,
  output logic [15:0] smp2_q,
  input  logic        smp3_req,
  input  logic [1:0]  smp3_chan,
  output logic        smp3_valid,
  output logic [15:0] smp3_i,
  output logic [15:0] smp3_q,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // resets
  logic core_rst_sync_n;
  logic axi_rst_sync_n;
  logic ts_rst_sync_n;
  logic ts_link_rst_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  reset_sync u_axi_reset (
    .clk         (axi_clk),
    .test_mode   (test_mode),
    .async_rst_n (axi_rst_n),
    .sync_rst_n  (axi_rst_sync_n)
  );

  reset_sync u_ts_reset (
    .clk         (ts_clk),
    .test_mode   (test_mode),
    .async_rst_n (ts_rst_n),
    .sync_rst_n  (ts_rst_sync_n)
  );

  // ts_ready also clears at once with the core reset
  assign ts_link_rst_n = ts_rst_sync_n & core_rst_sync_n;

  // configuration and status
  logic [15:0]      channel_enable;
  logic [15:0]      channel_qam256;
  logic [15:0][2:0] channel_depth;
  logic [15:0]      rebuild;
  logic [15:0]      live;
  logic [15:0]      underrun;
  logic [3:0]       active;

  // feed clock gate
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = |channel_enable | |active;

  clock_gate u_feed_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // TS ingress and FIFO
  logic [15:0][37:0] fifo_storage;
  logic [4:0]        fifo_write_gray;
  logic [4:0]        fifo_read_gray;
  logic              flush_request;
  logic              flush_ack;
  logic              ts_settled;
  logic              fifo_running;
  logic              entry_valid;
  logic [37:0]       entry;
  logic [3:0]        entry_kind;
  logic              entry_taken;

  ts_ingress u_ts_ingress (
    .ts_clk        (ts_clk),
    .ts_rst_n      (ts_rst_sync_n),
    .link_rst_n    (ts_link_rst_n),
    .test_mode     (test_mode),
    .ts_valid      (ts_valid),
    .ts_ready      (ts_ready),
    .ts_data       (ts_data),
    .ts_chan       (ts_chan),
    .ts_sop        (ts_sop),
    .storage       (fifo_storage),
    .write_gray    (fifo_write_gray),
    .read_gray     (fifo_read_gray),
    .flush_request (flush_request),
    .flush_ack     (flush_ack),
    .settled       (ts_settled)
  );

  ts_fifo_reader u_fifo_reader (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .storage       (fifo_storage),
    .write_gray    (fifo_write_gray),
    .read_gray     (fifo_read_gray),
    .flush_request (flush_request),
    .flush_ack     (flush_ack),
    .settled       (ts_settled),
    .running       (fifo_running),
    .entry_valid   (entry_valid),
    .entry         (entry),
    .entry_kind    (entry_kind),
    .entry_taken   (entry_taken)
  );

  // packet writer
  logic [15:0][2:0] written_pointer;
  logic [15:0][2:0] taken_pointer;
  logic [1:0]       stage_request;
  logic [9:0]       stage_address;
  logic [63:0]      stage_data;
  logic [1:0]       stage_done;
  logic             packet_event;
  logic             packet_dropped;
  logic [3:0]       packet_channel;
  logic [1:0]       malformed_increment;

  packet_writer u_packet_writer (
    .core_clk            (core_clk),
    .gated_clk           (gated_clk),
    .core_rst_n          (core_rst_sync_n),
    .fifo_running        (fifo_running),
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

  // packet buffers, feeds 2n and 2n+1 on buffer n
  logic [3:0]        read_request;
  logic [3:0][9:0]   read_address;
  logic [3:0]        read_grant;
  logic [3:0]        read_ready;
  logic [1:0][63:0]  read_word;
  logic [1:0]        memory_enable;
  logic [1:0]        memory_write;
  logic [1:0][9:0]   memory_address;
  logic [1:0][63:0]  memory_write_data;
  logic [1:0][63:0]  memory_read_data;

  buffer_port u_port0 (
    .gated_clk         (gated_clk),
    .core_rst_n        (core_rst_sync_n),
    .gate_enable       (gate_enable),
    .feed_a_request    (read_request[0]),
    .feed_a_address    (read_address[0]),
    .feed_b_request    (read_request[1]),
    .feed_b_address    (read_address[1]),
    .write_request     (stage_request[0]),
    .write_address     (stage_address),
    .write_data        (stage_data),
    .feed_a_grant      (read_grant[0]),
    .feed_b_grant      (read_grant[1]),
    .write_done        (stage_done[0]),
    .memory_enable     (memory_enable[0]),
    .memory_write      (memory_write[0]),
    .memory_address    (memory_address[0]),
    .memory_write_data (memory_write_data[0]),
    .memory_read_data  (memory_read_data[0]),
    .read_word         (read_word[0]),
    .read_a_ready      (read_ready[0]),
    .read_b_ready      (read_ready[1])
  );

  sram_1024x64 u_pbuf0 (
    .clk          (gated_clk),
    .enable       (memory_enable[0]),
    .write_enable (memory_write[0]),
    .address      (memory_address[0]),
    .write_data   (memory_write_data[0]),
    .read_data    (memory_read_data[0])
  );

  buffer_port u_port1 (
    .gated_clk         (gated_clk),
    .core_rst_n        (core_rst_sync_n),
    .gate_enable       (gate_enable),
    .feed_a_request    (read_request[2]),
    .feed_a_address    (read_address[2]),
    .feed_b_request    (read_request[3]),
    .feed_b_address    (read_address[3]),
    .write_request     (stage_request[1]),
    .write_address     (stage_address),
    .write_data        (stage_data),
    .feed_a_grant      (read_grant[2]),
    .feed_b_grant      (read_grant[3]),
    .write_done        (stage_done[1]),
    .memory_enable     (memory_enable[1]),
    .memory_write      (memory_write[1]),
    .memory_address    (memory_address[1]),
    .memory_write_data (memory_write_data[1]),
    .memory_read_data  (memory_read_data[1]),
    .read_word         (read_word[1]),
    .read_a_ready      (read_ready[2]),
    .read_b_ready      (read_ready[3])
  );

  sram_1024x64 u_pbuf1 (
    .clk          (gated_clk),
    .enable       (memory_enable[1]),
    .write_enable (memory_write[1]),
    .address      (memory_address[1]),
    .write_data   (memory_write_data[1]),
    .read_data    (memory_read_data[1])
  );

  // symbol feeds
  logic [3:0]      sym_req;
  logic [3:0][1:0] sym_req_chan;
  logic [3:0]      sym_valid;
  logic [3:0][1:0] sym_chan;
  logic [3:0][6:0] sym_data;
  logic [3:0]      null_event;
  logic [3:0][1:0] null_channel;

  for (genvar quad = 0; quad < 4; quad++) begin : g_feed
    symbol_feed #(
      .BUFFER_SIDE (1'(quad % 2))
    ) u_feed (
      .gated_clk       (gated_clk),
      .core_rst_n      (core_rst_sync_n),
      .channel_enable  (channel_enable[4*quad +: 4]),
      .rebuild         (rebuild[4*quad +: 4]),
      .written_pointer (written_pointer[4*quad +: 4]),
      .taken_pointer   (taken_pointer[4*quad +: 4]),
      .sym_req         (sym_req[quad]),
      .sym_req_chan    (sym_req_chan[quad]),
      .sym_valid       (sym_valid[quad]),
      .sym_chan        (sym_chan[quad]),
      .sym_data        (sym_data[quad]),
      .read_request    (read_request[quad]),
      .read_address    (read_address[quad]),
      .read_grant      (read_grant[quad]),
      .read_ready      (read_ready[quad]),
      .read_word       (read_word[quad / 2]),
      .null_event      (null_event[quad]),
      .null_channel    (null_channel[quad])
    );
  end

  // registers
  logic              axi_linked;
  logic              core_axi_up;
  logic              core_transfer_rst_n;
  logic              write_request;
  logic [9:0]        write_address;
  logic [4:0]        write_data;
  logic              write_strobe;
  logic              write_ack;
  logic [1:0]        write_response;
  logic              read_access;
  logic [9:0]        read_access_address;
  logic              read_ack;
  logic [1:0]        read_response;
  logic [31:0]       read_data;
  logic [3:0][15:0][15:0] counters;

  axi_front_end u_axi (
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_rst_sync_n),
    .core_rst_n          (core_rst_sync_n),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .front_linked        (axi_linked),
    .write_request       (write_request),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_strobe        (write_strobe),
    .read_request        (read_access),
    .read_address        (read_access_address),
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
    .test_mode           (test_mode),
    .transfer_rst_n      (core_transfer_rst_n),
    .axi_linked          (axi_linked),
    .axi_up              (core_axi_up),
    .write_request       (write_request),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_strobe        (write_strobe),
    .write_ack           (write_ack),
    .write_response      (write_response),
    .read_request        (read_access),
    .read_address        (read_access_address),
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
    .test_mode      (test_mode),
    .channel_enable (channel_enable),
    .packet_event   (packet_event),
    .packet_dropped (packet_dropped),
    .packet_channel (packet_channel),
    .null_event     (null_event),
    .null_channel   (null_channel),
    .underrun       (underrun),
    .counters       (counters)
  );

  // quads
  qam_quad u_quad0 (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .cfg_enable   (channel_enable[3:0]),
    .cfg_qam256   (channel_qam256[3:0]),
    .cfg_depth    (channel_depth[3:0]),
    .sts_rebuild  (rebuild[3:0]),
    .sts_live     (live[3:0]),
    .sts_underrun (underrun[3:0]),
    .sts_active   (active[0]),
    .sym_req      (sym_req[0]),
    .sym_req_chan (sym_req_chan[0]),
    .sym_valid    (sym_valid[0]),
    .sym_chan     (sym_chan[0]),
    .sym_data     (sym_data[0]),
    .smp_req      (smp0_req),
    .smp_chan     (smp0_chan),
    .smp_valid    (smp0_valid),
    .smp_i        (smp0_i),
    .smp_q        (smp0_q)
  );

  qam_quad u_quad1 (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .cfg_enable   (channel_enable[7:4]),
    .cfg_qam256   (channel_qam256[7:4]),
    .cfg_depth    (channel_depth[7:4]),
    .sts_rebuild  (rebuild[7:4]),
    .sts_live     (live[7:4]),
    .sts_underrun (underrun[7:4]),
    .sts_active   (active[1]),
    .sym_req      (sym_req[1]),
    .sym_req_chan (sym_req_chan[1]),
    .sym_valid    (sym_valid[1]),
    .sym_chan     (sym_chan[1]),
    .sym_data     (sym_data[1]),
    .smp_req      (smp1_req),
    .smp_chan     (smp1_chan),
    .smp_valid    (smp1_valid),
    .smp_i        (smp1_i),
    .smp_q        (smp1_q)
  );

  qam_quad u_quad2 (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .cfg_enable   (channel_enable[11:8]),
    .cfg_qam256   (channel_qam256[11:8]),
    .cfg_depth    (channel_depth[11:8]),
    .sts_rebuild  (rebuild[11:8]),
    .sts_live     (live[11:8]),
    .sts_underrun (underrun[11:8]),
    .sts_active   (active[2]),
    .sym_req      (sym_req[2]),
    .sym_req_chan (sym_req_chan[2]),
    .sym_valid    (sym_valid[2]),
    .sym_chan     (sym_chan[2]),
    .sym_data     (sym_data[2]),
    .smp_req      (smp2_req),
    .smp_chan     (smp2_chan),
    .smp_valid    (smp2_valid),
    .smp_i        (smp2_i),
    .smp_q        (smp2_q)
  );

  qam_quad u_quad3 (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .cfg_enable   (channel_enable[15:12]),
    .cfg_qam256   (channel_qam256[15:12]),
    .cfg_depth    (channel_depth[15:12]),
    .sts_rebuild  (rebuild[15:12]),
    .sts_live     (live[15:12]),
    .sts_underrun (underrun[15:12]),
    .sts_active   (active[3]),
    .sym_req      (sym_req[3]),
    .sym_req_chan (sym_req_chan[3]),
    .sym_valid    (sym_valid[3]),
    .sym_chan     (sym_chan[3]),
    .sym_data     (sym_data[3]),
    .smp_req      (smp3_req),
    .smp_chan     (smp3_chan),
    .smp_valid    (smp3_valid),
    .smp_i        (smp3_i),
    .smp_q        (smp3_q)
  );

  // Scan is inserted by the flow, so the top's own chains are open here
  assign scan_out[3:0] = 4'd0;

endmodule
