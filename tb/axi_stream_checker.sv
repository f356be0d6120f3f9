// AXI4-Stream rules of the readout port
module axi_stream_checker (
  input  logic         clk,
  input  logic         enable,
  input  logic         reset_guard,
  input  logic [255:0] tdata,
  input  logic         tvalid,
  input  logic         tready,
  input  logic         tlast,
  input  logic [1:0]   tuser,
  output int           errors
);

  logic         stalled;
  logic [255:0] stalled_data;
  logic         stalled_last;
  logic [1:0]   stalled_user;
  logic         in_packet;
  logic         in_filler;
  int           packet_kind;
  int           beat;
  int           length;

  function automatic void report(string message);
    errors++;
    $display("ERROR %t: readout protocol: %s", $realtime, message);
  endfunction

  initial begin
    errors = 0;
    stalled = 0;
    in_packet = 0;
    in_filler = 0;
    beat = 0;
    packet_kind = 0;
  end

  always @(posedge clk) begin
    if (!enable || reset_guard) begin
      stalled = 0;
      in_packet = 0;
      in_filler = 0;
      beat = 0;
    end else begin
      if ($isunknown(tvalid)) report("tvalid is unknown");
      if (tvalid === 1'b1 && $isunknown({tlast, tuser})) report("tlast or tuser is unknown with tvalid high");

      // a stalled beat stays, unchanged, until it moves
      if (stalled) begin
        if (tvalid !== 1'b1) report("tvalid fell before its beat moved");
        else if (tdata !== stalled_data || tlast !== stalled_last || tuser !== stalled_user)
          report("beat changed while stalled");
      end

      if (tvalid === 1'b1 && tready === 1'b1) begin
        stalled = 0;

        // framing by kind
        if (!in_packet) begin
          in_packet = 1;
          in_filler = 0;
          beat = 0;
          packet_kind = int'(tuser);
          if (tuser == 2'd2 || tuser == 2'd3)
            report($sformatf("packet begins with tuser %0d", tuser));
        end else if (int'(tuser) != packet_kind) begin
          if (tuser == 2'd3 && !in_filler) in_filler = 1;
          else if (!(tuser == 2'd3 && in_filler))
            report($sformatf("tuser changed from %0d to %0d on beat %0d", packet_kind, tuser, beat));
        end
        if (in_filler && tdata !== '0) report($sformatf("filler beat %0d carries data", beat));

        // tlast on the last beat by kind
        length = (packet_kind == 1) ? 512 : 256;
        beat++;
        if (tlast !== (beat == length))
          report($sformatf("tlast is %b on beat %0d of a %0d-beat packet", tlast, beat - 1, length));
        if (tlast === 1'b1 || beat == length) in_packet = 0;
      end else begin
        stalled = (tvalid === 1'b1);
        stalled_data = tdata;
        stalled_last = tlast;
        stalled_user = tuser;
      end
    end
  end

endmodule
