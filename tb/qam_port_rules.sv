// Pin-level rules of the modulator bank, checked once reset has acted. Each
// check clock rises between the bench's drive and the domain's next edge.
module qam_port_rules (
  input logic        core_check,
  input logic        axi_check,
  input logic        ts_check,
  input logic        axi_clk,
  input logic        core_rst_n,
  input logic        axi_rst_n,
  input logic        ts_rst_n,
  input logic        armed,
  input logic        ts_ready,
  input logic        axi_awready,
  input logic        axi_wready,
  input logic        axi_arready,
  input logic        axi_bvalid,
  input logic        axi_bready,
  input logic [1:0]  axi_bresp,
  input logic        axi_rvalid,
  input logic        axi_rready,
  input logic [31:0] axi_rdata,
  input logic [1:0]  axi_rresp,
  input logic [3:0]  smp_req,
  input logic [3:0]  smp_valid,
  input logic [63:0] smp_i,
  input logic [63:0] smp_q
);

  // Sample ports
  for (genvar n = 0; n < 4; n++) begin : port

    valid_low_gives_zero: assert property (
      @(posedge core_check) disable iff (!armed)
      !smp_valid[n] |-> (smp_i[16*n +: 16] == 16'd0 && smp_q[16*n +: 16] == 16'd0)
    );

    // A request driven at one falling edge is answered four falling edges later
    no_request_no_answer: assert property (
      @(posedge core_check) disable iff (!armed)
      !$past(smp_req[n], 4) |-> !smp_valid[n]
    );

    quiet_in_core_reset: assert property (
      @(posedge core_check) disable iff (!armed)
      (!core_rst_n && !$past(core_rst_n)) |-> !smp_valid[n]
    );

  end

  // TS ingress
  ts_ready_low_in_reset: assert property (
    @(posedge ts_check) disable iff (!armed)
    (!ts_rst_n || !core_rst_n) |-> !ts_ready
  );

  // AXI readies and responses
  // A core reset reaches the readies at the first axi_clk edge after it
  // asserts, so they may stay high until then. When it asserts at an edge,
  // that edge still counts as before the reset.
  realtime core_reset_fall;
  logic    core_reset_clocked;

  initial begin
    core_reset_fall = 0.0;
    core_reset_clocked = 1'b0;
  end

  always @(negedge core_rst_n) begin
    core_reset_fall = $realtime;
    core_reset_clocked = 1'b0;
  end

  always @(posedge axi_clk) begin
    if (!core_rst_n && $realtime > core_reset_fall) begin
      core_reset_clocked = 1'b1;
    end
  end

  axi_ready_low_in_reset: assert property (
    @(posedge axi_check) disable iff (!armed)
    (!axi_rst_n || (!core_rst_n && core_reset_clocked)) |-> !(axi_awready || axi_wready || axi_arready)
  );

  axi_no_response_in_reset: assert property (
    @(posedge axi_check) disable iff (!armed)
    !axi_rst_n |-> !(axi_bvalid || axi_rvalid)
  );

  write_response_held: assert property (
    @(posedge axi_check) disable iff (!armed || !axi_rst_n)
    (axi_bvalid && !axi_bready) |=> (axi_bvalid && $stable(axi_bresp))
  );

  read_response_held: assert property (
    @(posedge axi_check) disable iff (!armed || !axi_rst_n)
    (axi_rvalid && !axi_rready) |=> (axi_rvalid && $stable(axi_rdata) && $stable(axi_rresp))
  );

endmodule
