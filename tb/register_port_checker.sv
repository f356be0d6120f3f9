// Four-phase rules of the register port
module register_port_checker (
  input  logic        clk,
  input  logic        enable,
  input  logic        reset_guard,
  input  logic        req,
  input  logic        write,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata,
  output int          errors
);

  logic        last_req;
  logic        last_ack;
  logic        last_write;
  logic [15:0] last_addr;
  logic [31:0] last_wdata;
  logic [31:0] last_rdata;

  function automatic void report(string message);
    errors++;
    $display("ERROR %t: register port: %s", $realtime, message);
  endfunction

  initial begin
    errors = 0;
    last_req = 0;
    last_ack = 0;
  end

  always @(posedge clk) begin
    if (!enable || reset_guard) begin
      last_req = 0;
      last_ack = 0;
    end else begin
      if ($isunknown(ack)) report("reg_ack is unknown");

      // handshake order
      if (ack === 1'b1 && !last_ack && !last_req) report("reg_ack rose without a request");
      if (ack !== 1'b1 && last_ack && last_req) report("reg_ack fell while reg_req was high");
      if (ack === 1'b1 && last_ack && last_rdata !== rdata) report("reg_rdata changed while reg_ack was high");
      if (ack === 1'b1 && write === 1'b1 && req === 1'b1 && rdata !== '0) report("reg_rdata is not zero after a write");

      // the requester holds its fields
      if (req === 1'b1 && last_req && (write !== last_write || addr !== last_addr || wdata !== last_wdata))
        report("request fields changed while reg_req was high");

      last_req = (req === 1'b1);
      last_ack = (ack === 1'b1);
      last_write = write;
      last_addr = addr;
      last_wdata = wdata;
      last_rdata = rdata;
    end
  end

endmodule
