// Four-phase crossing of register accesses from the register clock to the core clock.
module ftl_csr_cdc (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  // REGISTER PORT
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // CORE ACCESS
  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  logic        request;            // level toward the core half
  logic        ack_synced;
  logic        start;
  logic        capture;
  logic        request_clock;
  logic        response_clock;
  logic        write_hold;
  logic [15:0] addr_hold;
  logic [31:0] wdata_hold;
  logic        request_synced;
  logic        issued;
  logic        acknowledge;        // level toward the register half
  logic        load_rdata;
  logic        read_clock;
  logic [31:0] rdata_hold;

  // REGISTER HALF

  // A new access starts only once the core half has dropped its
  // acknowledge, so the holding registers never change under an access.
  assign start   = ~reg_rst & csr_req & ~csr_ack & ~request & ~ack_synced;
  assign capture = ~reg_rst & request & ack_synced;

  ftl_sync u_ack_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (acknowledge),
    .q   (ack_synced)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (ack_synced) begin
        request <= 1'b0;
      end

      if (capture) begin
        csr_ack <= 1'b1;
      end else if (!csr_req) begin
        csr_ack <= 1'b0;
      end
    end
  end

  // Holding registers
  ftl_clock_gate u_request_gate (
    .clk_in  (reg_clk),
    .enable  (start),
    .test_en (scan_en),
    .clk_out (request_clock)
  );

  always_ff @(posedge request_clock) begin
    write_hold <= csr_write;
    addr_hold  <= csr_addr;
    wdata_hold <= csr_wdata;
  end

  ftl_clock_gate u_response_gate (
    .clk_in  (reg_clk),
    .enable  (capture),
    .test_en (scan_en),
    .clk_out (response_clock)
  );

  always_ff @(posedge response_clock) begin
    csr_rdata <= rdata_hold;
  end

  // CORE HALF

  ftl_sync u_request_sync (
    .clk (clk),
    .rst (core_rst),
    .d   (request),
    .q   (request_synced)
  );

  // One access per rising edge of the synchronized request. The acknowledge
  // follows the access and falls with the request.
  assign load_rdata = ~core_rst & issued & ~acknowledge & acc_done;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      issued      <= 1'b0;
      acc_valid   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      issued      <= request_synced;
      acc_valid   <= request_synced & ~issued;
      acknowledge <= request_synced & (acknowledge | load_rdata);
    end
  end

  assign acc_write = write_hold;
  assign acc_addr  = addr_hold;
  assign acc_wdata = wdata_hold;

  // The read data holding register has no reset, so data returned just
  // before a core reset still reaches the host with its acknowledge.
  ftl_clock_gate u_read_gate (
    .clk_in  (clk),
    .enable  (load_rdata),
    .test_en (scan_en),
    .clk_out (read_clock)
  );

  always_ff @(posedge read_clock) begin
    rdata_hold <= acc_rdata;
  end

endmodule
