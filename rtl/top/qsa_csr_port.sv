// Register port on reg_clk: four-phase host handshake, the held access and a level request to the core domain.
// A new request goes to the core only once the core has dropped its response to the previous one,
// so an access cut short by a reg reset can never acknowledge the next one.
module qsa_csr_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [9:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        request,
  output logic        access_we,
  output logic [9:0]  access_addr,
  output logic [31:0] access_data,
  input  logic        response,
  input  logic [31:0] response_data
);

  logic response_sync;
  logic launch;

  qsa_sync u_response_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(response),
    .sync_out(response_sync)
  );

  // handshake
  assign launch = rst_n && !request && !csr_ack && csr_req && !response_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      csr_ack <= 1'b0;
    end else if (request) begin
      if (response_sync) begin
        request <= 1'b0;
        csr_ack <= 1'b1;
      end
    end else if (csr_ack) begin
      csr_ack <= csr_req;
    end else begin
      request <= launch;
    end
  end

  // The access is captured on reg_clk in the cycle in which the request rises and holds until the next
  // one. The core reads these registers only after its synchronized copy of the request is high.
  always_ff @(posedge clk) begin
    if (launch) begin
      access_we <= csr_we;
      access_addr <= csr_addr;
      access_data <= csr_wdata;
    end
  end

  // The core holds response_data from before it raises response until it sees request fall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_rdata <= '0;
    end else if (request && response_sync) begin
      csr_rdata <= response_data;
    end
  end

endmodule
